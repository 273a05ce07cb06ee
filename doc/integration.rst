Integration notes
=================

cleburne-sla is one flat hard block in sky130hd with six SRAM macros, placed in the exciter between the receive block (west) and the voter interface (east), long axis east-west. This page is for you if you place it: its outline and pins, its supplies, the timing that it assumes at its boundary, its resets, its power and the views that you build for the top level. The ports and registers are listed in :doc:`interface`. Figures from the layout are from the second whole run (``runs/r11_signoff_second.rst``, flow of commit 34c2780) unless a row names another run.

Outline and pins
----------------

The through bus enters on the west edge and leaves on the east edge at the same height, near the middle of the block. The carrier lanes and the feedback lane are on the south edge, lane 0 at the west and the feedback pins between lanes 3 and 4, each lane's txclk in the middle of its eight data pins. Clock, reset, frame input, register ring, 1PPS and test ports are on the north edge. The outline is fixed at RTL freeze.

Signals use met1 to met4 inside the block. The pins on the north and south edges are on met2 and those on the west and east edges on met3, each on a routing track at the die edge. The tables below are written by ``scripts/port_table.py`` from the final layout. You can write them again from a new layout with::

    openroad -no_init -no_splash -exit -python scripts/port_table.py --db build/flow/6_final.odb

.. include:: ports_generated.rst

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``, which feed the cells (VPWR, VPB and VGND, VNB) and the SRAMs (vccd1 and vssd1). Its grid has met1 rails along the rows, vertical met4 straps at a pitch of 27.14 um and horizontal met5 straps at a pitch of 27.2 um, 1.6 um wide, joined by vias where they cross. The met5 straps cross every SRAM and join its met4 supply pins. They are the block's supply pins and run the full width of the core, ending 20.24 um inside the west and east edges of the die.

met5 is the top metal of sky130, so the top cannot cross the block with a strap of its own. Join the block's met5 straps in the plane of met5 at their ends instead: continue each strap at the same height and width from the top's supply rings or trunks beside the west and east edges, through the die margin to the strap's end. Note that the abstract LEF obstructs every layer, met5 included, over the whole outline, so a tool that reads only the abstract must be allowed to draw these joins over the margin as special wiring.

Clocks
------

core_clk enters at the centre of the north edge and is distributed by the block's own tree. The top balances the insertion delay of core_clk against the receive block and the voter interface, whose registers launch and capture the through bus. Measured from the core_clk pin to every core_clk sink, SRAM clock pins included, on the routed and extracted layout of r11 (``scripts/clock_tree_report.tcl``):

.. list-table:: core_clk insertion delay
   :header-rows: 1

   * - Corner
     - Insertion (ns)
     - Skew (ns)
   * - ss
     - 3.019 to 3.587
     - 0.567
   * - tt
     - 1.741 to 2.080
     - 0.339
   * - ff
     - 1.192 to 1.443
     - 0.251

The specification allows 3.5 ns of insertion delay and 0.6 ns of skew. The latest sink at ss is 87 ps over the 3.5 ns, which is an open item. Sign-off's mean core_clk arrival over the block's registers is 3.240 ns at ss. The means at tt and ff were not reported.

fb_clk and ring_clk have small local trees beside their pins. The txclk pins are driven by flip-flops, one per lane, so txclk0 to txclk7 are generated clocks at half the core_clk rate.

Timing at the boundary
----------------------

The frame port, the through bus and the scan ports are timed against a core_clk edge delayed by the block's mean clock arrival over its registers, not against the clock pin. Give the registers of the neighbouring blocks that launch or capture these ports a clock arrival equal to that mean. The feedback lane and the register ring are timed at their clock pins. Every input is driven by a sky130_fd_sc_hd__buf_4 and every output loads 10 fF in the constraints.

.. list-table:: Port budgets in the func mode
   :header-rows: 1

   * - Ports
     - Reference
     - Outside the block
     - Inside the block at ss
   * - ``frame_data``, ``frame_valid``
     - core_clk, mean arrival
     - input delay 5.4 ns (0 ns minimum)
     - 12.056 - 5.4 - 0.362 = 6.29 ns to the first flip-flop
   * - ``frame_ready``
     - core_clk, mean arrival
     - output delay 5.4 ns (0 ns minimum)
     - 6.29 ns from its flip-flop
   * - ``thru_in_data``, ``thru_in_valid``
     - core_clk, mean arrival
     - input delay 6.6 ns (0 ns minimum)
     - 5.09 ns to stage A
   * - ``thru_out_data``, ``thru_out_valid``
     - core_clk, mean arrival
     - output delay 6.0 ns (0 ns minimum)
     - 5.69 ns from stage B
   * - ``ring_in``, ``ring_out``
     - ring_clk pin
     - input and output delay 20 ns (0 ns minimum)
     - 50 - 20 - 1.5 = 28.5 ns
   * - ``fb_data``, ``fb_valid``
     - fb_clk pin, both edges
     - within 0.4 ns of each edge
     - captured on the following edge
   * - ``lane_data``
     - its txclk pin, both edges
     - every data pin within 0.3 ns of its txclk edge
     - 50 ps of uncertainty
   * - ``scan_in``, ``scan_out``
     - the chain's clock, mean arrival
     - input and output delay 2.0 ns
     -
   * - ``scan_en``, ``test_mode``
     - core_clk, mean arrival
     - input delay 3.6 ns (0.3 of the period)
     - static in the func mode
   * - ``core_rst_n``, ``fb_rst_n``, ``ring_rst_n``, ``pps_in``
     - asynchronous
     - any time
     - at most 12.056 ns from the pin to the first synchronizer stage

The through bus passes ``thru_in_data`` and ``thru_in_valid`` to ``thru_out_data`` and ``thru_out_valid`` through exactly two core_clk register stages, so an output word is the input word of two cycles before. Stage A stands within 300 um of the west pins and stage B within 300 um of the east pins. The run between them crosses the die in a corridor through the middle of the centre band and has 11.69 ns at ss. The valid bits are cleared by the core reset and the data bits are not reset.

The lanes are edge aligned. A lane's data change with each edge of its txclk, both edges carry a beat, and txclk rises with the first and third beats of a sample, so the upconverter must delay its capture into the data eye. The eight lanes leave on the same core_clk edge, and the budget between lanes is 1.5 ns. In r11 the worst data pin was 85 ps from its txclk at ss and 28 ps at ff, and the txclk pins were within 347 ps of each other at ss (``scripts/lane_skew_report.tcl``, output in ``runs/r11/``).

The feedback lane is edge aligned in the other direction. The feedback receiver changes ``fb_data`` and ``fb_valid`` within 0.4 ns of each fb_clk edge at the pins, and the block captures each beat on the following edge, half a period later. The first beat of a sample must be on a rising edge.

In the shift mode every clock pin runs at 40 ns with ``scan_en`` and ``test_mode`` high. The functional ports then have 10 ns of input and output delay against the mean arrival of their clock, and nothing is captured from them.

Resets
------

Each clock domain has its own active-low reset pin, asserted asynchronously and released through a two-stage synchronizer in its own domain. Every crossing between two domains is reset when either domain is reset. Keep the clocks running during a reset, because each reset is also synchronized into the domains that it clears and the lane outputs clear on core_clk.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum length
   * - ``core_rst_n``
     - 400 ns (8 ring_clk cycles)
   * - ``ring_rst_n``
     - 400 ns (8 ring_clk cycles)
   * - ``fb_rst_n``
     - 200 ns (8 fb_clk cycles)

A reset shorter than its minimum length leaves the design in an unspecified state. The resets can be released in any order. ``frame_ready`` rises on the third core_clk edge after ``core_rst_n`` rises, and the ring node serves a packet whose command byte arrives on or after the fourth ring_clk edge after both ``core_rst_n`` and ``ring_rst_n`` have ended.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Every core register returns to its reset value and the time is not valid. The frame queues are emptied, the streams go idle and any capture stops. txclk is held low, the lane data are zero, and ``frame_ready`` and ``thru_out_valid`` are low. The ring node passes packets unserved, with the done bit clear, and feedback samples are discarded.
   * - ``ring_rst_n``
     - The ring node's delay line is cleared and ``ring_out`` is zero, so a packet in the delay line is lost. A register access that has reached the core is completed whole, and one that has not is never performed. Core state is unchanged.
   * - ``fb_rst_n``
     - The feedback capture drops any partly received sample. A capture that is collecting feedback samples is aborted and flagged in ``CAPTURE_STATUS``, and the trim is unchanged. Core state is otherwise unchanged.

In the shift mode ``test_mode`` bypasses the reset synchronizers, so the resets act directly.

Bringing the block up
---------------------

1. Hold all three resets for their minimum lengths with the clocks running, and release them in any order.
2. Set the time, either by writing ``GPS_SECOND`` and waiting for the next 1PPS edge, or by writing ``TOD_SECONDS`` and then ``TOD_FRACTION``. Until ``TIME_STATUS`` shows the time valid, every frame is dropped and counted.
3. Write ``MODULATION``, the carriers' ``OFFSET`` values and their ``NOMINAL`` loop delays.
4. Send frames. A frame is admitted at its header, and a frame that starts at the running end time of the carrier's stream continues it.
5. Arm captures through ``CAPTURE_CONTROL`` while a carrier streams. With the reset gains one accepted capture moves the trim by the measured error, and the live stream follows the new trim by at most 1/64 sample per tick.

A stream of contiguous frames, such as a control channel, can run indefinitely, because the scheduler's and the engine's indices are kept modulo 2^24 samples. A step of the time of day by 2^23 samples (218 s) or more while a stream runs is seen modulo that range.

Power
-----

The first whole sign-off run (``runs/r09_signoff_first.rst``, commit 5dff0d0) gave 113.6 mW at tt with the activity of the testbench's workload, taking 6 mW for each SRAM. Its static IR drop was 0.04% on each rail (0.72 mV on VDD and 0.68 mV on VSS, against the limit of 3%), with the supply applied at all 57 met5 pin shapes of each net. A feed from the strap ends alone, as the top provides it, was not analysed. The second run did not give power or IR figures, because both checks stopped on a clock delay cell's name that the SPEF and the layout read differently. Both figures are therefore from r09's layout, not the current one.

Hand-off views
--------------

``make views`` builds the views from the final database, each corner's Liberty in an OpenROAD session of its own. The files are in ``build/flow/views/`` and the GDS in ``build/flow/``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``cleburne_sla.v``
     - netlist without fill, decap and tap cells (antenna diodes included), for simulation and timing
   * - ``cleburne_sla.pg.v``
     - netlist with the supply pins and the tap cells, without fill and decap cells, for LVS
   * - ``cleburne_sla.lef``
     - abstract: the pins, the met5 supply straps, and every layer obstructed over the outline
   * - ``cleburne_sla_ss_100C_1v60.lib``, ``cleburne_sla_tt_025C_1v80.lib``, ``cleburne_sla_ff_n40C_1v95.lib``
     - timing model of each corner, from the func constraints with the clocks propagated through the built tree and the SPEF below. The SRAMs have a typical view only, which serves every corner
   * - ``cleburne_sla.spef``
     - parasitics of the routed layout, from the platform's extraction rules, which have one set of values for every corner
   * - ``cleburne_sla.func.sdc``, ``cleburne_sla.shift.sdc``
     - the constraints of each mode as the timer reads them on the built tree, with propagated clocks and each mean clock arrival written as a reference pin
   * - ``6_final.gds``
     - the layout, streamed with the cell and SRAM GDS of the PDK

Use ``cleburne_sla.func.sdc`` and the Liberty models for the functional mode, and ``cleburne_sla.shift.sdc`` for scan shift, which has no Liberty model. Both are written from ``constraints/func.sdc`` and ``constraints/shift.sdc``, each with ``constraints/interface.sdc``, without the flow's own exceptions. Read the written files, not the sources, because the sources compute the mean clock arrivals from a loaded layout.

The views of r11's database are built, and they carry that layout's open items. The list is kept in ``signoff/pending``. The items that matter at the top level are the insertion delay at ss (87 ps over 3.5 ns), setup at ss (-1.884 ns inside the block), the 293 clock-tree nets without parasitics in the SPEF, and thus in the Liberty models, the router's 8 markers and LVS's 2 shorts, and power and IR figures that were not rerun.
