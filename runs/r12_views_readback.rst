r12: hand-off views and their read-back
=======================================

This run built the hand-off views from r11's routed layout (6_final of the second whole run) with the view scripts of this commit, and read them back once as an integrator would. Each OpenROAD session ran with 2 threads. The views are built by ``make views`` into build/flow/views, and none is committed.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``cleburne_sla.v``
     - Logical netlist without fill and tap cells (the layout has no decap cells). The 10,814 antenna diodes stay in, because each loads its net and the SPEF names its pin. The 84 tie cells and the scan chains are in as well.
   * - ``cleburne_sla.pg.v``
     - Netlist with supply pins and every cell, fill (302,906), tap (43,908) and diodes included, for LVS
   * - ``cleburne_sla.lef``
     - Abstract of 3,162.96 by 1,604.80 um with 478 signal pins and the supply pins, antenna areas on each signal pin, and obstructions (below)
   * - ``cleburne_sla_CORNER.spef``
     - Parasitics at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, extracted with the kit's max, nom and min calibre rules after setting the cut resistances to 9.3 (mcon), 4.5 (via), 3.41 (via2, via3) and 0.38 ohms (via4)
   * - ``cleburne_sla_CORNER.lib``
     - Timing model of each corner, written in a session of its own with that corner's library and SPEF only
   * - ``cleburne_sla_MODE_CORNER.sdc``
     - The func and shift constraints at each corner, read as sign-off reads them (scan controls held in func, built tree, that corner's SPEF)
   * - ``6_final.gds``
     - Layout with the cell and SRAM layouts merged, by the existing KLayout rule

The abstract lists the pins as the interface table places them. The frame input, register ring, 1PPS, test, clock and reset pins are on the north edge and the lane, txclk and feedback pins on the south edge, all on met2. The through-bus inputs are on the west edge and its outputs on the east edge, on met3. VDD and VSS are pins on the 57 met5 straps of each net. The earlier abstract had these pins already, but it obstructed every layer over the whole die, its pins included, and gave no antenna areas. The new one obstructs nwell, pwell, li1 and met1 to met4 over the whole die apart from an opening around each edge pin, cleared by the layer's wide-metal spacing (0.28 um on met2, 0.40 um on met3). On met5 only the straps and a 1.6 um clearance on either side of them are open, from one die edge to the other, so that the top can reach each strap from the edge but route nothing else over the block. Each input pin carries the gate area on its net (0.126 to 1.704 um2) and each output the diffusion area of its driver, antenna diodes included.

Each Liberty model is written from func.sdc on the built tree with two changes. The clock ports get no driving cell, since the model counts a clock port's driver into every arc. The txclk generated clocks are removed, so that txclk[n] becomes a clock-to-output arc from core_clk instead of an arc related to itself, as the earlier model had it. You define the txclk clocks again on the instance pins. The scan controls are not held, so the scan ports keep their arcs. The SPEF is read after the constraints, because the timer keeps each net's reduced model from its first delay calculation with the SDC's 10 fF output load inside it.

The six SDC views were compared with the effective constraints of the whole sign-off run on the same layout. They are the same at every mode and corner, reference pins included, except that the loads are written in pF (0.010) and two derate lines stand in another order.

Read-back
---------

``scripts/views_readback.sh`` timed two views at ss and at ff. The flat view is 6_final.odb with that corner's SPEF and library only. The model view is a top (``readback_top``) that passes every port straight to one instance of the block, read from the abstract and that corner's Liberty. Both take the same boundary constraints, with clocks at the clock pins, propagated, and no derate or uncertainty. Every data input is driven by a buf_4 and every output loads 10 fF. Each input is launched at the rising clock edge with no delay, so its setup and hold figures are the times before and after the capture edge at the pin, as a Liberty check gives them. Outputs are given as clock-to-output from the core_clk pin. Each row below is the worst port of its group, and the last columns give the largest difference between the two views on any one port.

.. list-table:: r12 read-back, ns, worst port of each group
   :header-rows: 1

   * - Boundary
     - Figure
     - ss flat
     - ss model
     - ss port diff
     - ff flat
     - ff model
     - ff port diff
   * - frame input
     - setup at core_clk rise
     - 0.161
     - 0.184
     - 0.035
     - -0.076
     - -0.067
     - 0.013
   * - frame input
     - hold at core_clk rise
     - 1.808
     - 1.783
     - 0.040
     - 0.729
     - 0.719
     - 0.015
   * - frame_ready
     - clock to output, late and early
     - 4.348, 4.234
     - 4.348, 4.234
     - 0.000
     - 1.542, 1.526
     - 1.542, 1.525
     - 0.000
   * - through-bus input
     - setup at core_clk rise
     - -0.731
     - -0.686
     - 0.062
     - -0.427
     - -0.411
     - 0.022
   * - through-bus input
     - hold at core_clk rise
     - 1.801
     - 1.761
     - 0.078
     - 0.712
     - 0.697
     - 0.028
   * - through-bus output
     - clock to output, late and early
     - 4.556, 4.148
     - 4.555, 4.148
     - 0.001
     - 1.616, 1.486
     - 1.616, 1.486
     - 0.000
   * - lane_data
     - clock to output, late and early
     - 4.246, 3.817
     - 4.246, 3.817
     - 0.001
     - 1.523, 1.386
     - 1.523, 1.386
     - 0.000
   * - txclk
     - clock to output, late and early
     - 4.219, 3.832
     - 4.219, 3.832
     - 0.000
     - 1.512, 1.390
     - 1.512, 1.390
     - 0.000
   * - lane data to own txclk
     - largest offset, late and early
     - 0.053, 0.034
     - 0.053, 0.034
     - 0.001
     - 0.017, 0.010
     - 0.017, 0.010
     - 0.000
   * - fb_data, fb_valid
     - setup at fb_clk rise, fall
     - 5.840, 5.706
     - 5.878, 5.744
     - 0.045
     - 1.761, 1.687
     - 1.778, 1.704
     - 0.020
   * - fb_data, fb_valid
     - hold at fb_clk rise, fall
     - -4.066, -3.874
     - -4.107, -3.914
     - 0.055
     - -1.353, -1.287
     - -1.365, -1.299
     - 0.017

Every output agrees within 1 ps, and so does each lane data pin's offset from its own txclk. The inputs differ by 9 to 78 ps, always with the model's setup higher and its hold lower, so the model is pessimistic for setup and optimistic for hold. The cause is the SDC's buf_4 on the data inputs. The model's check arcs are scalars that contain that driver's delay into the port's routed load, and the top adds its own driver's delay into the pin capacitance again. The through-bus inputs, whose nets run up to 300 um to stage A, show the most. Note that the hold figures at ff, the corner for hold, are up to 28 ps optimistic, which you must cover from your hold uncertainty.

Two further model views were read back at ss against the same flat figures. With no driving cell on any input, the model was 14 to 29 ps optimistic for setup and 21 to 46 ps pessimistic for hold, because the first cell behind each pin then sees no input slew. That model is not used. With the SPEF read before the constraints, as the earlier views script read it, every clock-to-output was 42 to 62 ps late, the 10 fF load counted twice. This is what reading the SPEF after the constraints removed.

``scripts/views_pin_access.tcl``, run with the abstract, the read-back's top and an output file in ABSTRACT, TOP and OUT, placed the block in a 3,400 by 1,840 um top, put the top pins beside the block's pins and routed all 478 nets to them with the global and detailed router. With the new abstract every net was routed with no router marker. The earlier abstract, with its whole-layer obstructions over the pins, also routed cleanly with this OpenROAD, so the openings are not needed by this router. They are kept for routers that do not route into an obstruction.

The project's own reports were run on the new per-corner parasitics with the commands of ``make clock-tree lane-skew own-checks-fail``, with 2 threads in place of the scripts' 4. The core_clk report fails at ss with 3.095 to 3.731 ns of insertion and 0.636 ns of skew against 3.5 and 0.6 ns. On r11's single SPEF it gave 3.019 to 3.587 ns and 0.567 ns, so the skew at ss now fails as well. At tt it gives 1.727 to 2.076 ns (skew 0.348 ns) and at ff 1.136 to 1.363 ns (0.227 ns), both passing. The lane skew report passes at ss (worst offset 0.091 ns, txclk spread 0.357 ns) and at ff (0.024 ns, 0.117 ns). Each of the four bad-input runs failed as it must, with its message.

Not checked
-----------

The read-back did not cover tt, the shift mode, the register ring, 1PPS, reset and scan ports, or the clock-tree latency arcs of the model (min and max clock_tree_path), which a top that reports skew across the block would use. The SRAMs have typical timing only, so every model arc through them is an estimate. The antenna areas hold no partial metal area of the block's own wires, so a top-level antenna check sees only the top's metal on each pin. On r11's layout 234 clock delay cells have bracketed names that the SPEF reader does not find, so their 468 pins have no parasitics in these views. The names are fixed since 9f92d52, and the next layout will show whether that clears them. DRC and LVS of the GDS were not run here, since sign-off runs them on the same rule's output. The GDS of the main build was opened and holds both SRAM layouts with the die's outline.
