r11: second whole run, with the project's own clock tree and a routed ECO
==========================================================================

This run rebuilt every stage after synthesis with the flow of a5a4dba to 77e632f: the clock tree of r10, the SRAM input, feedback capture and lane registers placed beside their pins, 50 global-route rounds with antenna repair on the global routes, and the new ECO stage on the routed layout. Stages ran with 8 threads, detailed routing and the ECO's routing with 14.

Placement and global routing
----------------------------

r09's routing shorts clustered below FB0's south-east corner. Tracing the nets there showed the write data registers of all four frame buffers in that corner, 128 flip-flops, because every macro's write registers share one input bus from the writer. Four 32-bit buses then left the corner for FB1, FB2 and FB3. The registers that drive each SRAM's address, data and control pins now stand just outside the macro beside their pins (240 registers).

The LVS faults at the SRAM edges of r09 were traced to five nets that the global router, with ten congestion rounds and ``-allow_congestion``, had routed across FB0 and CR_REF on met1 and met2 over gcells of zero capacity. Global routing of the r09 placement alone, one variant at a time, gave:

.. list-table:: Global routing of the r09 placement
   :header-rows: 1

   * - Variant
     - Overflow
     - Nets routed across an SRAM
   * - ten rounds (r09)
     - 733
     - 16
   * - 50 rounds
     - 3
     - 0

On this run's placement, 50 rounds left no overflow on any layer (met1 70.0%, met2 58.4%, met3 61.7%, met4 28.7% used) and no net across an SRAM::

    met1            533850        373758           70.01%             0 /  0 /  0
    global_route: 0 nets routed across an SRAM

Setup on global-route parasitics went from -2.83 ns (TNS -283.4) before repair to -1.25 ns (TNS -155.1) after it, with hold at +0.14 ns. Antenna repair on the global routes, five rounds at a margin of 30%, went from 212 to 57 estimated violations.

Detailed routing
----------------

Detailed routing converged in seven iterations, where r09 still had 704 violations after eight::

    81,231 -> 29,652 -> 26,957 -> 2,589 -> 177 -> 26 -> 0

The antenna check that follows found 170 nets, and its one repair round (207 diodes, four iterations) ended at 9 router violations and 23 antenna nets. The stage took 58 minutes.

ECO on the routed layout
------------------------

The ECO stage extracted the routed wires (setup at ss -1.61 ns, TNS -218.3), repaired 780 slew and 16 load misses (325 buffers, 367 cells resized) and setup, then hold. 1,451 cells were added or resized and 3,004 nets were routed again.
Its detailed routing did not end. It assigned tracks for every net, not only the 3,004, and after its first iteration stopped on 232 wires::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(48.99, 22.1) end=(49.22, 18.7), layer met4 on net net45
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(38.41, 967.47) end=(39.33, 966.79), layer met1 on net net1477

net45 is the tie of FB1's port 1, routed into the die margin beside the flush edge, and net1477 a frame-buffer queue net. Neither sat on a cell whose master changed. The repair had also swapped pins on 436 cells and moved loads to 46 clone gates, and those cells kept their masters, so 20a26c6 compares each cell's pin-to-net map as well as its master. A second trial of the stage with that change (same routed database, 12 threads) stopped on the same error at the start of its routing, on the same kind of wires (net65, FB3's port 1 tie, and nets near the east edge), so the pin swaps are not the cause, or not the whole cause. A plain detailed routing of the routed database without any ECO change showed no DRT-1010, but stopped after its first iteration on a pin without an access point::

    [ERROR DRT-1231] Pin u_fbuf.u_queue.g_carrier\[4\].dibits_q\[2\]$_DFF_PN0_/RESET_B does not have access point

The cause of DRT-1010 in the ECO was not known in this run; runs/r14_eco_routing.rst found it later (extraction rewrites the stored wires). The final stage reads the routed database of the detailed-routing stage directly, and ``make -C flow eco`` is a target of its own until the stage routes cleanly. The trial of r09's database (the same script) stopped before routing and so did not show this.

Own checks on the routed layout
-------------------------------

.. list-table:: core_clk on the routed, extracted layout (``scripts/clock_tree_report.tcl``)
   :header-rows: 1

   * - Corner
     - Insertion (ns)
     - Skew (ns)
     - r09
   * - ss
     - 3.019 to 3.587
     - 0.567
     - 3.263 to 5.137, skew 1.874
   * - tt
     - 1.741 to 2.080
     - 0.339
     - 1.909 to 3.051, skew 1.142
   * - ff
     - 1.192 to 1.443
     - 0.251
     - 1.329 to 2.158, skew 0.829

The skew now meets the specification's 0.6 ns at every corner, and the insertion delay at ss is 87 ps over its 3.5 ns. The lane skew report gives a worst offset of 0.085 ns at ss and 0.028 ns at ff (r09: 0.246 and 0.089), with the txclk pins within 0.347 ns of each other at ss. Its output is in runs/r11/.

Whole sign-off run
------------------

``make signoff-run SIGNOFF_FLAGS=--record`` on the routed database of 34c2780's flow (6_final from 5_2_route). Against r09:

.. list-table::
   :header-rows: 1

   * - Check
     - r09
     - r11
   * - routing
     - 3,789 router markers, 1,222 shorts
     - 8 markers: 3 met1 and 3 met2 spacing, 2 met2 shorts
   * - lvs
     - 53 shorts and 158 wire faults at SRAM edges
     - 2 shorts (the same two met2 shorts); 10 of 11 items pass
   * - antenna
     - 45 nets, worst ratio 511
     - 23 nets, worst ratio 521.66 on met3 (limit 400)
   * - clocks
     - clock-pin slew at tt 842.6 ps on 11,684 pins; port registers spread 1.038 ns at ss
     - 178.4 ps on 14 pins, all on the fb_clk tree; port skew passes
   * - slack, lane output hold
     - -0.075 ns at ss (func), -0.004 ns at ff (shift)
     - passes
   * - slack, setup func ss
     - -1.573 ns, TNS -253.9, 565 endpoints
     - -1.884 ns, TNS -331.7, 577 of 33,520 endpoints, worst from the frame store's state register to frame_ready
   * - slack, recovery func ss
     - passes
     - -0.973 ns on 12 of 9,189 endpoints, core reset synchronizer to lane 0's comb registers
   * - electrical
     - slew over 0.75 ns on 4,673 pins at ss; CR_FB dout0 38.1 fF
     - slew on 1,299 pins at ss (187 at tt, 76 at ff), worst 4.136 ns on an antenna diode's net; CR_FB dout0[20] 30.27 fF against 27.56 fF, 3 pins
   * - parasitics
     - passes
     - no or partial parasitics on 293 nets, the tree nets that drive the clock delay cells

The parasitics miss has a plain cause. The clock tree script named each delay cell after its driver with the hierarchy flattened and the brackets left bare (``u_fbuf_u_queue_g_carrier[5]_u_read_gate_u_cell_clone_1_delay_0``), which the netlist and the SPEF read as a bus index. Commit 9f92d52 names them without brackets. It was found after this run and has not been rerun, so the slack and clock figures of this run lack wire parasitics on those 293 nets.

The 66-minute run ended::

    SIGNOFF FAIL cleburne_sla (not signed off): 19 passed; failed: power, ir, parasitics, slack, clocks; open: routing, antenna, drc, lvs, electrical; not applicable: frozen, rebuilt, levels, faults, record

The power and IR checks stopped with an error on the same name (``the parasitics do not fit the layout (net g_lane\[0\]_u_lane_u_fir_u_fir_gate_u_cell_clone_5_delay_0 not found)``), so this run gives no power or IR figure. DRC found 4 markers (m1.2 1, m2.2 2, npc.2 1) where r09 had 625. Sign-off's own clock figures: mean core_clk arrival 3.240 ns at ss, skew 0.613 ns and port-register spread 0.516 ns over its registers. Utilization routed is 58.6% with the macros.

.. list-table:: Slack by mode and corner (ns); register paths, and the lane windows where they are the worst
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func ss
     - -1.884 (TNS -331.7, 577 endpoints); recovery -0.973
     - +0.523; lane output hold +0.077
   * - func tt
     - +3.723; lane output setup +0.163
     - +0.204; lane output hold +0.168
   * - func ff
     - +4.223; lane output setup +0.197
     - +0.113
   * - shift ss
     - +0.974
     - +0.523
   * - shift tt
     - +5.042
     - +0.204
   * - shift ff
     - +6.377
     - +0.113

Own checks: the core_clk report fails on insertion at ss (above), the lane skew report passes at ss and ff, scan shift passes on all eight chains of the final netlist, and the four-state simulation passes. Each report script failed as it must on its bad input. The floorplan check on the placed database did not run within ``make -k own-checks``, whose own recipe waits for the failed clock report; it was run on its own afterwards and passed.

Stage times
-----------

Floorplan to scan 1 min, global placement 4 min, stitch and detailed placement 10 min, clock tree 4 min, repair 26 min (repair_design added), global routing 36 min (50 rounds, repair, antenna repair), detailed routing 58 min (14 threads), ECO 47 min until it stopped, final 1.5 min, views and GDS 6 min, sign-off run 67 min, own checks about 25 min.

Not done
--------

The ECO stage still stops in routing (DRT-1010, cause found later in runs/r14_eco_routing.rst), and a plain second routing of the database stops on DRT-1231. Setup at ss is 0.31 ns worse than in r09. Its worst paths are the frame store's state logic into frame_ready and the correlator engine, whose registers still spread over about a millimetre. The recovery miss on the core reset tree is new. The clock-pin slew misses are on the fb_clk tree, which the tree builder still makes. None of these was rerun in this session.
