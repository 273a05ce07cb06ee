r18: reset bars off the gcell lines, the diodes' slew, and the fourth whole run
==============================================================================

r17's ECO and antenna stages stopped on DRT-1231 at four RESET_B pins, and its ECO found 952 slew violations on sign-off's extraction, 338 of them at diode pins (runs/r17_third_whole_run.rst). r18 finds the cause of the first, repairs the second where it arises, and is the fourth whole run (``make signoff NUM_CORES=8``, detailed routing and the ECO on 11 threads) from an empty build folder, started on 7b7257f and resumed from global routing on 1800951 (below), and its ECO is run again with a changed global routing as r18e.

The reset pins without an access point
--------------------------------------

The router's message comes from its worker set-up: a worker takes every pin of the nets in its box, and stops when none of a pin's access points lies inside the box. On a layout without wires the first pass takes pins from the nets' guides; on a layout with wires (the ECO, the antenna stage, or a plain second routing) it takes every pin that a wire in the box touches.

All four pins of r17 are RESET_B of sdfrtp_1 or sdfrtp_2 cells, and so is r11's. RESET_B is a met1 bar 3.73 um long (x 6.445 to 10.175 um in the cell) whose access points lie near its ends (6.590 and 10.030 um). The four cells stood at x 859.280, 2,259.980, 2,308.280 and 2,356.580 um, so their bars ended at 869.455, 2,270.155, 2,318.455 and 2,366.755 um: each 55 nm past a gcell line (6.9 um x 126, 329, 336 and 343). The via on the east access point, 90 nm west of the line, reaches over it, and the box east of the line then holds a wire on the pin but none of its access points. The cells themselves did not change between the routed layout and the ECO (same master, place and orientation), which is why taking up the net's wire did not help in the next session. The router's access-point counts (four standard-cell pins without any access point in every session) are a different matter: every one of these pins has three preferred access points stored in the database.

With sites of 0.46 um and gcells of 6.9 um (15 sites), one sdfrtp place in fifteen puts the bar's end on a line. ``flow/pin_tips.tcl`` moves each such cell by one to three sites along its row to a free place, or mirrors it in place, after global routing and after the ECO's legalization (7b7257f). Trial on r17's routed layout (4 threads): 527 pins found, 490 cells moved, 37 mirrored, none left, check_placement clean; the 2,363 nets of the moved cells were taken up, and a detailed routing of the whole layout then went through its first pass without DRT-1231 (16,627 violations after it, 1,893 after the second and 1,450 after the third, where r17's ECO session had stopped at 30 to 40% of its first pass).

A retry inside one session is no cure: the r17 ECO log shows each attempt starting from the violation count at which the last one stopped (8,187, then 16,379, then 31,436), so the router keeps its markers across calls, and the fourth attempt's 31,436 were mostly markers of the earlier ones. The antenna stage in a session of its own started that database at 0.

The diodes' slew
----------------

Global routing repairs setup and hold and then inserts the antenna diodes (4,796 in r17), but slew and load were repaired only before it, at the tree's repair. In r17, 338 of the 952 slew violations that the ECO read were at diode pins, up to 5.95 ns against 0.75 ns. Global routing now repairs slew and load on placement estimates after the diodes, legalizes, clears the reset bars' ends and routes the changed nets again (7b7257f).

The diodes' slew, second try
----------------------------

The first form of this repair, on placement estimates, found 62 slew violations where the global routes' own estimate then showed 829 (290 at diode pins, worst 6.29 ns at ``_127535_/A1``, a buf_12 gain buffer's net of 11 loads over 690 by 103 um). It was stopped four minutes into detailed routing. On that global routing, the global routes' parasitics written as SPEF and read back, with the nets that repair changes estimated from placement, let repair_design run in 36 s (4 threads) and leave 151 of 768 violations, with setup at ss on the same parasitics from -1.30 to -0.14 ns. Repairing on the global routes' estimate itself stopped on GRT-0183 (heap underflow in the incremental router). Global routing now writes and reads its SPEF after the diodes and repairs slew, load, setup and hold on it (1800951).

The run
-------

``make signoff NUM_CORES=8`` from an empty build folder (b-r18) at 05:22 on 7b7257f, stopped by hand at 06:19 four minutes into detailed routing, and started again with the same command on 1800951 at 06:19, when it resumed from global routing. The antenna stage ran on 9ab026a, which locks the placed cells around the diodes' legalization.

.. list-table:: r18 stages (wall time, 8 threads; detailed routing, ECO and antenna stage on 11)
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 4 min
     -
   * - floorplan to scan replacement
     - 1 min
     -
   * - global placement and stitch
     - 3 min
     -
   * - detailed placement
     - 10 min
     -
   * - tree and its repair
     - 2 + 4 min
     - setup -0.02 ns (TNS -0.09 ns), hold +0.14 ns at placement estimates, as r17
   * - global routing (1800951)
     - 36 min
     - no overflow (routing 9 min 15 s); setup at ss on the global routes' estimate -1.16 ns before repair and -0.719 ns (TNS -14.9 ns) after its bounded repair, on the correlator's Horner coefficient; 4,796 diodes and 496 jumpers; SPEF repair: 497 slew and 3 load violations, 225 buffers on 324 nets, setup 7 endpoints -0.142 -> +0.016 ns, 30 hold buffers; legalization moved one cell 155.7 um; 528 reset bars on gcell lines, 491 cells moved and 37 mirrored; after the incremental routing of the changed nets, on the global routes' estimate: setup -3.75 ns (TNS -26.42 ns), hold +0.15 ns, 609 slew violations
   * - detailed routing
     - 56 min
     - 91,306 -> 0 violations in 10 iterations, 8.58 m of wire, 240 nets over the antenna rule
   * - ECO
     - 39 min
     - sign-off extraction: setup at ss -3.353 ns (TNS -12.44 ns), hold +0.129 ns at ff; repair: 309 slew and 4 load violations, 97 buffers on 235 nets, 102 resized, setup -0.015 ns on one endpoint, no hold violation; 659 cells changed, 1,522 nets routed again, no DRT-1231, 17,611 -> 0 violations in 5 iterations; after: setup -4.593 ns (TNS -64.04 ns), hold +0.131 ns at ff; 247 nets over the antenna rule
   * - antenna stage
     - 48 min, failed at its end
     - round 1: 247 nets, 636 diodes, 9,149 -> 0 violations in 8 iterations, 16 nets left; round 2: 81 diodes, 1,970 -> 0 in 5 iterations, 2 nets left; then the script stopped on a Tcl error (below)

The antenna stage's end failed because ``flow/antennas.tcl`` was edited (2d4993a) while the stage ran: OpenROAD reads its script as it runs it, and after the edit it read ``tInsts]]`` as a command. Nothing from fill on ran in r18. A stage's scripts are not to be edited while it runs; later edits wait or go into a worktree.

Why setup fell after routing
----------------------------

The worst paths after the ECO are eight endpoints of the ring port's read hold (``u_ring.u_port.rdata_hold``), -4.593 to about -1.2 ns, and the fb_clk capture lane's inputs. On each, one wire takes over 5 ns::

    gain1272/X (sky130_fd_sc_hd__clkbuf_16)   fanout 5, 1.240 pF     8.100
    _127668_/X (sky130_fd_sc_hd__buf_4)       5.261                 13.361

The gain buffer's net (net1263) has five loads within 485 by 62 um, but the ECO's incremental global routing gave it guides over 1,290 by 1,297 um, from y 290 to 1,587 um, nearly the core's height. Its guides after the global routing stage already reached 1,132 um for loads below 670 um, and ``net2365``, a net that the global routing stage's SPEF repair made, had guides to the core's north-east corner (3,153, 1,594 um) for loads within 1,948 to 2,781 by 564 to 660 um. Incremental global routing adds the changed nets to a grid that the other nets already fill, without rerouting those, and east of the core's centre it sent them round. Reserving less of each layer for that session did not change these guides (same guides with 0% reserved); a full global routing of r18's routed layout, 50 rounds, gave net1263 guides within 711 by 338 um and net2365 within 842 by 297 um.

The ECO therefore routes every net globally again after its repair (2d4993a), and sets placement estimates before it reads its SPEF, so that the nets that repair makes have parasitics. r18e is that ECO on r18's routed layout, in a worktree whose build folder holds copies of r18's stages up to detailed routing; it resumes r18 from the ECO on 2d4993a. The global routing stage's own incremental routing after its repair is left as it is for r18e, so that r18e's stages up to detailed routing stay r18's.

r18e: the ECO with a full global routing
----------------------------------------

``make signoff NUM_CORES=8`` in a worktree on 2d4993a whose build folder held copies of r18's stages and stamps up to detailed routing; it resumed at the ECO at 08:50.

- ECO, 50 min: the same sign-off extraction as r18 (setup at ss -3.353 ns); repair: 309 slew and 3 load violations, 95 buffers on 232 nets, 101 resized, setup +0.006 ns with placement estimates for the changed nets; 640 cells changed and 1,468 nets routed again, 21,553 -> 0 violations in 7 iterations, no DRT-1231. After routing: setup at ss -7.924 ns (TNS -98.06 ns), hold +0.132 ns at ff, 272 nets over the antenna rule.

The full global routing kept net1263 short but sent another: ``_052989_``, the 430 um net from the resized ``_128028_`` to ``gain2090``, came out at 0.978 pF with 5.67 ns of wire delay, on the same ring port read hold endpoints. Neither incremental nor full global routing knows which nets are critical. With ``-critical_nets_percentage 10`` (a full routing of r18e's ECO layout with the four nets' wires taken up, 4 threads, 4 minutes), every one of them kept within 152 um of its pins' box:

.. list-table:: Guides of the detoured nets (um)
   :header-rows: 1

   * - Net
     - Pins' box
     - r18 ECO (incremental)
     - r18e ECO (full)
     - full, critical 10%
   * - net1263
     - 485 x 62
     - 1,290 x 1,297
     - 711 x 338 (trial)
     - 490 x 110
   * - net2365
     - 833 x 96
     - 1,587 x 1,035 (global routing stage)
     - 842 x 297 (trial)
     - 366 x 124
   * - _052989_
     - 431 x 24
     - 235 x 69 (not rerouted)
     - 0.978 pF
     - 442 x 152

Global routing and the ECO now route the least-slack 10% of the nets first, and the global routing stage routes in full after its SPEF repair (065cd1b). This is judged at global routing in a trial from r18's tree repair (below) and has not been routed in detail.

Trial: global routing with the critical nets first
--------------------------------------------------

``flow/global_route.tcl`` of 065cd1b on r18's tree-repaired database (4 threads, 09:59 to 10:47, outside make). The first routing took 14 min 29 s at 4 threads, no overflow, and gave the same slack before repair as r18 (-1.16 ns, TNS -29.94 ns on the global routes' estimate). After the SPEF repair (497 slew and 3 load violations, 225 buffers on 324 nets), the reset bars (528, 491 moved, 37 mirrored) and the full routing with the critical nets first, the global routes' estimate read:

.. list-table:: After the global routing stage, on the global routes' estimate, ss and ff
   :header-rows: 1

   * - Run
     - Setup WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Slew violations
   * - r17 (repair on the global routes' estimate only)
     - -1.56
     - -31.71
     - +0.14
     - 829 (r18's first try, same flow up to the diodes)
   * - r18 (SPEF repair, incremental routing of the changed nets)
     - -3.75
     - -26.42
     - +0.15
     - 609
   * - trial (SPEF repair, full routing with the critical 10% first)
     - -1.00
     - -23.78
     - +0.14
     - 617

The slew violations that the SPEF repair removes come back once the changed nets are routed: they are left to the ECO on the extracted wires. Not routed in detail.

r18e sign-off
-------------

r18e's make went on from the ECO (50 min) through the antenna stage (45 min: 272 nets over the rule, 665 diodes and 0 router violations in round one, 20 nets left; 83 diodes and 2,061 -> 0 violations in 5 iterations in round two; 1 net left), fill and checks (1 min), the views (14 min) and ``signoff run signoff/cleburne_sla.toml`` (10:40 to about 12:10), then the project's own checks. The verdict is SIGNOFF FAIL. Checks that did not pass (figures from ``build/signoff/full``):

- slack: setup func ss -7.6892 ns, ``u_ring.u_port.access_q[33]`` to ``u_ring.u_port.rdata_hold[17]``, 83 of 33,878 endpoints, TNS -72.81 ns. Hold in both modes and at every corner, recovery and removal pass; shift setup passes. The recovery row of the pending list was removed, since nothing fails under it.
- electrical: slew over 0.75 ns on 966 pins at ss, 429 at tt and 212 at ff (worst ``gain2090/A`` 7.197 ns at ss); capacitance over on 10 pins at ss and 2 at tt (worst ``_128028_/X`` 958.6 fF against 495.3 fF). These are the nets that the ECO's global routing sent round.
- routing and lvs: one open, ``core_clk_root``: ``core_clk_trunk_0/X`` does not reach ``core_clk_tree_1/A``; parasitics: that net's parasitics are partial at every corner. The trunk buffer and the first tree buffer stood at the same places in every stage from detailed routing on. The net's wire still reached the trunk buffer's output after the ECO (92 wire points in r18's and r18e's ECO databases, met1 at y 1,579.47 um beside the pin) and no longer did after the antenna stage (69 points, none above y 1,570 um): the antenna stage's repair or routing took that part away, and its router reported no violation. Why was not found in this session.
- clocks: clock pin slew at tt up to 168.73 ps against 150 ps on 31 of 15,516 pins (worst ``u_ring_rst.stage_q[0]/CLK``), both modes.
- antenna: 1 net, ``net11370`` on met4 at FB1's ``din0[13]``, ratio 8,805.73 against 7,494.56.
- rtl: the final netlist against the RTL: 209 registers' next states differ, 522 registers and 12 FB ``wmask0`` inputs have no partner, 26 undecided; all in units changed after the freeze (time base accumulate and 1PPS, scheduler, FIR accumulators, shaping MAC). ``equiv`` (the synthesized netlist) passes. Not analysed in this session.
- power and ir pass, and their pending rows were removed: 132 mW in all; static drop 6.54 mV (0.36%) on VDD and 6.61 mV (0.37%) on VSS, with each rail fed at its 114 strap ends. The figure is plausible: 73 mA per rail over 57 met5 straps is about 1.3 mA a strap, and a 3.1 mm strap of 1.6 um met5 (about 55 ohm) fed at both ends and loaded evenly drops I R / 8, about 9 mV, before the met4 mesh shares the load. The SRAMs' power is what their Liberty states, so these are estimates.

- drc: clean (5,203 s into the run); density was not checked and the SRAMs are black boxes. Its pending row was removed.
- record: runs/signoff.csv still holds r11's figures (setup, cell area, synthesized cells, excepted endpoints, and no power figure); it is renewed by a run with ``--record``, which was not made.

.. list-table:: r18e worst slack from sign-off (ns)
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func ss
     - -7.689 (TNS -72.81)
     - +0.081
   * - func tt
     - +0.118
     - +0.169
   * - func ff
     - +0.191
     - +0.131
   * - shift ss
     - +1.962
     - +0.555
   * - shift tt
     - +5.473
     - +0.256
   * - shift ff
     - +6.682
     - +0.131

Power by kind (sign-off, mW): internal 61.8, switching 34.4, leakage 0.09; clock 41.3, sequential 18.5, combinational 24.0, SRAMs 48.4; 132.2 in all.

Passing: lock, design, size, bench, structure, coverage, equiv, crossings, grid, mutants (26 of 30, as before), gatesim, placement, macros, corners, exceptions, constrained, sdc, goals; hold at every corner. The verdict line::

    SIGNOFF FAIL cleburne_sla (not signed off): 18 passed; failed: rtl, power, ir, drc, slack, record; open: routing, antenna, lvs, parasitics, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

power, ir and drc are failed only because their pending rows had nothing left under them.

Own checks on r18e's final layout (``make -k own-checks``, run beside the DRC): core_clk insertion at ss 2.473 to 3.132 ns with skew 0.660 ns (FAIL against 0.6 ns; the root net is open, so its delay is from partial parasitics), at tt 1.386 to 1.725 ns (skew 0.339 ns) and at ff 0.927 to 1.140 ns (skew 0.213 ns), both PASS. Lanes: worst data-to-txclk offset 0.104 ns at ss and 0.030 ns at ff, txclk spread 0.410 and 0.132 ns, PASS. Scan shift on the final netlist: all eight chains PASS (369 s of simulation). The four-state reset simulation PASS (its self-test failed the bad input as it must). The floorplan check on r18's detailed placement PASS (run by hand, since make skipped it after the clock report's failure).

Still open after r18e: the open core_clk root net, cut at its trunk buffer by the antenna stage (why not found); the ECO's detours, now routed with the least-slack nets first but not yet in a whole run; the 966 slew violations that follow them; 31 clock pins over 150 ps at tt on the ring reset synchronizer and fb_clk/ring_clk trees; one antenna net into FB1; the final netlist's comparison with the RTL; core_clk skew 0.660 ns at ss, measured on the open root's partial parasitics; runs/signoff.csv not renewed.
