Implementation
==============

The block is one flat level, ``cleburne_sla``, in sky130hd (sky130_fd_sc_hd) with six sky130 SRAM macros. This page gives the floorplan, the clock and power structure, scan, and the budgets that the constraints and the flow are held to. Figures from runs name their run in ``runs/``.

Units and memories
------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Clock
     - Memories
   * - Frame buffer
     - ``u_fbuf``
     - core_clk
     - FB0 to FB3 (``u_fbuf.u_fb0`` to ``u_fb3``), sky130_sram_2kbyte_1rw1r_32x512_8, carriers 2k and 2k+1 in FBk
   * - Time base
     - ``u_tbase``
     - core_clk
     -
   * - Launch scheduler
     - ``u_sched``
     - core_clk
     -
   * - Shaping engine
     - ``u_shape``
     - core_clk
     -
   * - Carrier lanes
     - ``g_lane[0..7].u_lane``
     - core_clk
     -
   * - Correlator and servo
     - ``u_corr``
     - core_clk
     - CR_REF and CR_FB (``u_corr.u_cr_ref``, ``u_corr.u_cr_fb``), sky130_sram_1kbyte_1rw1r_32x256_8
   * - Feedback capture
     - ``u_fbcap``
     - fb_clk, core_clk
     -
   * - Ring node and register file
     - ``u_ring``, ``u_regs``
     - ring_clk, core_clk
     -
   * - Through bus
     - ``u_thru``
     - core_clk
     -
   * - txclk phase, reset synchronizers
     - ``u_txphase``, ``u_*_rst``
     - all
     -

Only port 0 of each SRAM is used, so its pins lie on one long edge and one short edge and can face the logic. Read data appear after the falling clock edge, so a read has half a cycle, and each SRAM's read data are registered within 150 um of its pins. The FB SRAMs sit in the die's corners, up to 3 mm from the frame buffer's arbiter, so each of their input pins (chip select, write enable, address, data and mask) is driven by a flip-flop that stands beside the arbiter, and the wire to the macro has a cycle of its own. The clock gate that holds a macro's address, data and mask registers between accesses stands beside them, next to the logic that makes its enable. An FB access therefore reaches its macro in the cycle after its grant, and its read data are valid in the third cycle after the grant. The SRAMs have typical timing only, so every margin that involves them is an estimate.

Floorplan
---------

The outline is 2:1 with the long axis east-west. The core is sized from the synthesized netlist's cell area plus the macros at 46% utilization. With 1.52 mm2 of SRAM and 0.72 mm2 of cells in the synthesized netlist, the core is 3,122.48 by 1,561.28 um, fixed at RTL freeze. The die extends at least 10 um beyond the core on every side, so the ties of the SRAMs' unused port 1 can be routed beside the flush edges. Port 1 of every SRAM is unused, with csb1 tied high and clk1 tied low.

.. list-table::
   :header-rows: 1

   * - Region
     - Place
     - Contents
   * - FB0, FB2
     - north-west and north-east corners, flush
     - data pins face south, control pins face the centre
   * - FB1, FB3
     - south-west and south-east corners, flush
     - data pins face north, control pins face the centre
   * - CR_REF, CR_FB
     - north edge, centre, flush, 60 um apart
     - data pins face south; the gap carries the core_clk trunk
   * - North band
     - between FB0 and FB2, beside the CR pair
     - frame input and writer (west), ring node, register file and 1PPS synchronizer (east)
   * - Centre band
     - y from about 420 to 1,040 um, full width
     - through bus, shaping engine, scheduler, time base, correlator
   * - South band
     - between FB1 and FB3
     - the eight lanes side by side, lane 0 at the west, each over its own pins; the feedback capture between lanes 3 and 4 over the fb pins

Through-bus stage A stands within 300 um of the west pins and stage B within 300 um of the east pins. The run between them crosses the die on met3 in a corridor about 120 um high through the middle of the centre band (y about 680 to 800 um), kept free of other logic by a soft blockage. The lane inputs cross the corridor on met2 and met4. The gap between the CR macros carries a soft blockage apart from the clock trunk. Each lane's eight data flip-flops and its txclk flip-flop are kept within 60 um of that lane's pins.

Some registers are placed by script before global placement, beside the pins that they serve, and held there until global placement ends:

- each lane's nine output flip-flops, just inside the south edge under their pins, in a second row where the first is taken, so that no flip-flop stands more than a few microns to the side of its pin
- through-bus stages A and B beside the west and east pins
- the feedback capture flip-flops of both edges under the fb pins
- every SRAM's read capture registers, just outside the data edge and stacked in the rows below their pins. The registers are wider than the pin pitch, and spread along one row they reached 83 um from their pins.
- every SRAM's address, data and control registers, just outside the macro beside their pins. The four frame buffers share one writer, and when the placer chose freely, all four macros' write registers gathered at FB0's south-east corner. Four 32-bit buses then left that corner and the router shorted there. After global placement, each of these registers is moved beside the gate that feeds it, with its clock gate, so that the wire to the macro has a cycle of its own and the gate's enable stays short.

Clocks
------

core_clk enters at the centre of the north edge. One clkbuf_16 just inside the core drives a trunk wire south through the gap between CR_REF and CR_FB to the core's centre, with double width and spacing. There the tree splits in eight, one eighth of the core's last-level drivers each, and each eighth in eight again. The tree is built for 3.0 ns of insertion delay and 0.4 ns of skew at ss over all core_clk sinks, SRAM clock pins included, against the specification's 3.5 ns and 0.6 ns. fb_clk and ring_clk have small local trees next to their pins.

The tree is built by the project's own script in the stage after detailed placement, in this order:

1. Each clock gate is cloned, one gate for each group of up to 24 nearby flip-flops within 150 um (half perimeter), found by halving the group along its longer side. A clkbuf_16 leaf buffer beside each gate drives its group. A clock gate cannot drive more than a few flip-flops within the clock-pin slew limit of 150 ps at tt, and a gate left whole needs a tree of its own below it, which put its flip-flops up to 1.4 ns behind the ungated ones at ss. Groups within 180 um left a gate's leaf of 23 flip-flops at 161 ps (r18e).
2. The ungated flip-flops are grouped the same way, each group with a clkbuf_16 leaf buffer and a clkbuf_2 pass buffer in front of it, which stands for a gate's delay. Each lane's nine output flip-flops form a group of their own, and each SRAM clock pin gets a clkbuf_4 with a pass buffer, just outside the macro.
3. One clkbuf_16 is placed just inside the core below the core_clk pin, in the gap between CR_REF and CR_FB, and held there. It drives the trunk wire to the centre of the core.
4. The levels from the centre down to the gates and pass buffers are built top down (``clock_tree_levels`` in ``flow/settings.tcl``). Each level splits its pins into groups of equal count, so that the buffers of one level carry like loads, and places the next level's buffers at the groups' median points. Eight buffers side by side at the centre drive one eighth of the pins each, and each eighth has eight buffers side by side at its median, one for each sixty-fourth. A buffer at the last level drives at most six gates or pass buffers. The tree first split in halves and then quarters, and a half's buffer stood at the half's median, so the quarters beside the centre were reached out to that median and back, up to 2 mm of wire through four loaded levels of 0.5 to 0.62 ns each at ss. Eight parts at the centre take one level and the doubling back away, which took the latest pin at ss from 3.471 to 3.140 ns on placement estimates (r16's placement).
5. Every gate or pass buffer whose flip-flops lead the 90th percentile of arrivals at ss gets a chain of clkbuf_4 cells in front of it, one for each 0.25 ns of lead.
6. The trunk nets get a non-default rule of double width and spacing. fb_clk and ring_clk get small trees from the tree builder, in clusters of at most 12 flip-flops within 50 um. A net of those trees whose loads span more than 500 um (half perimeter) is split into such clusters, each behind its own clkbuf_8: the tree builder once gave the ring reset synchronizer at the north edge and ring line flip-flops 690 um below it one leaf, at 168.7 ps (runs/r19_fifth_whole_run.rst). The inverters that synthesis puts in front of falling-edge flip-flops are resized to clkinv_4.

The released core reset, behind its synchronizer and test bypass, reaches 9,173 reset pins. After placement it is rebuilt as a buffer tree of the same shape: a buf_8 leaf for each group of up to 24 pins within 180 um, and buf_16 levels from a root buffer at the synchronizer through the core's centre. The buffering by gain that it replaces ran in chains of up to 14 buffers to the lanes and missed recovery at ss by 0.97 ns in the second whole run.

A path from the core_clk pin to a flip-flop then has six cells: the trunk buffer, two levels of clkbuf_16, the last-level buffer, the gate or pass buffer and the leaf buffer, and up to a few delay buffers on the earliest branches. The project's clock report (``scripts/clock_tree_report.tcl``) covers every core_clk sink: each flip-flop clock pin at its active edge and the six SRAM clk0 pins, with the late arrival and the constraints' derates. Sign-off's clock skew figure is the largest spread of register clock-pin arrivals over all clocks, SRAM pins aside, from its own extraction. In the second whole run that figure, 0.613 ns, was fb_clk's, whose falling-edge flip-flops count at the falling edge, and core_clk's own spread there was 0.606 ns against the script's 0.567 ns on the platform-rule SPEF.

There is one txclk phase register. Each lane's output register copies it through the same pipeline as that lane's data, so each txclk pin and its eight data pins leave flip-flops on one clock leaf. txclk0 to txclk7 are generated clocks, divided by 2 from core_clk, on the ``txclk[n]`` ports, and lane n's data are timed against txclkN at the pins on both edges.

.. list-table:: Lane window at the pins, ss and ff
   :header-rows: 1

   * - Contribution
     - Budget
   * - leaf skew between the nine output flip-flops
     - 50 ps
   * - rise and fall clock-to-output mismatch (no-reset flip-flops)
     - 25 ps
   * - output wire mismatch
     - 30 ps
   * - 5% OCV on the unshared clock-to-output and output buffer
     - 105 ps
   * - total, against 300 ps less 50 ps of uncertainty
     - 210 ps, within 250 ps

The txclk clocks carry 50 ps of setup and hold uncertainty. Their only timing checks are these windows, and data and txclk leave on the same core_clk edge from one leaf and share its jitter.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at ss
     - Plan
   * - frame input to first flip-flop
     - 12.056 - 5.4 - 0.362 = 6.29 ns
     - flip-flops within 400 um of the pins
   * - frame_ready
     - 6.29 ns
     - driven by a flip-flop
   * - thru_in to stage A
     - 12.056 - 6.6 - 0.362 = 5.09 ns
     - stage A within 300 um
   * - stage A to stage B
     - 11.69 ns
     - about 2.4 mm of buffered met3, 3 to 4 ns
   * - stage B to thru_out
     - 12.056 - 6.0 - 0.362 = 5.69 ns
     - stage B within 300 um
   * - FB arbiter to SRAM input register and its clock gate
     - 11.69 ns, less the gate's clock lead and setup
     - arbitration from the requesters' registers, register and gate beside the arbiter
   * - SRAM input register to macro pin
     - 11.69 ns less the macro's setup time
     - up to 3 mm of buffered wire, a buf_8 within 20 um of each address and mask pin
   * - SRAM read
     - half a period less the clock-to-data time, about 5.5 ns
     - capture register within 150 um
   * - time of day accumulate
     - 11.69 ns in one cycle
     - carry lookahead, about 5 ns
   * - lane to lane
     - 1.5 ns
     - core_clk skew 0.6 ns at most

Flow stages after placement
---------------------------

Each stage reads the database of the stage before it and writes its own, so a run restarts from the first stage whose inputs changed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Does
   * - 4_1_cts
     - ``flow/cts.tcl``
     - clones the clock gates, gives every group of flip-flops a leaf buffer, builds the trunk and the core_clk levels, balances the last level at ss, and builds the fb_clk and ring_clk trees
   * - 4_2_repair
     - ``flow/cts_repair.tcl``
     - reads the constraints again with the tree built, repairs slew and load, then setup at ss and hold with 0.15 ns of margin, and legalizes
   * - 5_1_grt
     - ``flow/global_route.tcl``
     - routes globally on met1 to met4 (clocks on met3 and met4), with 50 congestion rounds and 35% of met1, 35% of met2 and 10% of met3 and met4 reserved for the detailed router, repairs setup and hold on the global routes, then repairs slew, load, setup and hold again on the global routes' parasitics written and read back as SPEF (nets that this repair changes are estimated from placement), moves or mirrors every sdfrtp cell whose RESET_B bar ends within 0.145 um past a gcell line (below), routes every net globally again with the least-slack tenth first, repairs antennas on those final routes with jumpers and then diodes at a margin of 10% (placed cells locked), and lists any route across an SRAM. Repaired before the last routing, the antennas lost their jumpers and the routes moved off the diodes (663 nets over the rule after r19's detailed routing, runs/r19_fifth_whole_run.rst). Slew and load on the routed wires are repaired in the ECO. Placement reads 45% for met1, and with that reservation global routing overflowed at the mouth of the east gap between FB2 and FB3 (runs/r17_third_whole_run.rst)
   * - 5_2_route
     - ``flow/detail_route.tcl``
     - routes in detail with a fixed seed and lists the antenna violations
   * - 5_3_eco
     - ``flow/eco.tcl``
     - extracts the routed wires, repairs slew, load, setup and hold on them, legalizes only the new and resized cells, clears the reset bars' ends off the gcell lines again, routes every net globally again with the least-slack tenth first (incremental global routing, and a plain full one, sent changed nets round the congestion east of the core's centre, runs/r18_fourth_whole_run.rst) and routes the changed nets in detail. A net that the extraction annotates only in part is open: its wire is taken up and routed once more (the ECO's routing cut the core_clk root's trunk in r18). It extracts with sign-off's rules and puts the router's wires back after extraction, whose rewritten wires the router misread as diagonal (DRT-1010, runs/r14_eco_routing.rst). The antenna violations of its new wires are left to the next stage, since a second detailed routing in its session stops on DRT-0352
   * - 5_4_antenna
     - ``flow/antennas.tcl``
     - repairs the antenna violations on the routed wires and routes around the diodes, in up to three rounds of up to ten router iterations. The cells on clock nets are locked while the diodes are legalized, since the legalizer turns mirrored registers back to their row's orientation; the wires of nets on any other cell that it moves are taken up. A diode that finds no site within the legalizer's reach is placed with a longer one, and every net is then routed globally again (runs/r19_fifth_whole_run.rst)
   * - 6_final
     - ``flow/final.tcl``
     - fills the rows and checks the supplies, antennas and routing
   * - views
     - ``flow/views.tcl``, ``flow/views_liberty.tcl``
     - writes the netlist, the abstract LEF, the SPEF, the SDC of each mode, a Liberty view of each corner in its own session, and the GDS

The detailed router works in boxes whose edges lie on the gcell grid (6.9 um). When it starts on a layout that already has wires, as the ECO and the antenna stage do, its first pass takes every pin that a wire of a net in its box touches, and stops with DRT-1231 if none of that pin's access points lies inside the box. The RESET_B pin of the sdfrtp cells is a met1 bar whose access points lie near its ends, and where its east end passes a gcell line by 55 nm the via on its east access point reaches over the line. Each of the five DRT-1231 stops in r11 and r17 was such a pin. ``flow/pin_tips.tcl`` moves such a cell by one to three sites along its row, or mirrors it in place; on r17's routed layout it found 527 such pins, moved 490 cells and mirrored 37, with none left and the placement legal, and a detailed routing of that layout then passed its first pass over the whole die without DRT-1231 (runs/r18_fourth_whole_run.rst).

The flow's repair sessions load the slow and fast corners together. In such a session a generated txclk clock takes the fast corner's latency against slow data, so the flow leaves the lane windows out of its repair. Setup from ``scan_en`` and ``test_mode`` is left out too, since both are static in functional operation. Sign-off and the lane skew report time the lanes one corner at a time.

The SPEF and the project's own reports use the platform's extraction rules, which have one set of values, at every corner. Sign-off extracts each corner with its own rules.

Power grid
----------

Signals route on met1 to met4, and met5 carries power only. The grid has met1 rails, met4 straps and met5 straps, with met5 crossing every SRAM and joining its met4 supply pins (vccd1, vssd1). Static IR drop must stay under 3% per rail with 6 mW per SRAM, and the grid aims at 2%.

Scan
----

Flip-flops are replaced by scan flip-flops after the floorplan and stitched by location after global placement into eight chains. Chains 0 to 5 are on core_clk, chain 6 on fb_clk and chain 7 on ring_clk, so no chain crosses a clock domain. In the fb_clk chain the falling-edge flip-flops come first. Clock gates are sky130_fd_sc_hd__sdlclkp cells whose test enable is ``scan_en`` or ``test_mode``. In ``test_mode`` the reset synchronizers are bypassed by their reset pins. The nine output flip-flops of each lane, which have no reset, become sdfxtp scan flip-flops like every other flip-flop without reset.
