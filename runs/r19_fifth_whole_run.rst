r19: the fifth whole run, the core_clk root's open, and the comparison with the RTL
===================================================================================

r19 is the fifth whole run (``make signoff NUM_CORES=8``, detailed routing, the ECO and the antenna stage on 11 threads) from an empty build folder, started at 12:50 on 86e9f83, the first with global routing and the ECO routing the least-slack tenth of the nets first (065cd1b). The ECO's script changed (850dd2c, below) while the run was in global routing, before the ECO began, and the antenna stage ran on b9b431b after two stops at its start (below); the stages up to detailed routing have the same inputs on all three commits.

The core_clk root's open
------------------------

r18e's sign-off found ``core_clk_root`` open between ``core_clk_trunk_0/X`` and the first tree buffer, and r18e's record put the cut in the antenna stage. Decoding the net's wire stage by stage shows otherwise. After detailed routing the net runs from the trunk buffer at the top edge down a met4 wire at x 1,565.38 um, from y 1,578.62 to 820.42 um and on to 804.10 um (758 um in one segment), to the eight tree buffers at the core's centre. After the ECO the met4 segments are gone in both r18's and r18e's databases, and the M3M4 vias at either end and every other piece of the net are still there. The earlier reading counted wire points above y 1,570 um, which the stubs at the trunk buffer still gave.

Trials on r18e's databases (6 threads, outside make) narrowed it to the ECO's detailed routing of the changed nets:

.. list-table:: The root's met4 trunk through the ECO's steps
   :header-rows: 1

   * - Trial, from r18e's detailed routing
     - Longest met4 segment of core_clk_root
   * - the ECO's copy, extraction and restore of every wire
     - 758.2 um, kept (115,338 nets, none changed)
   * - the ECO's full global routing, critical nets first
     - 758.2 um, kept
   * - detailed routing, stored guides, nothing taken up (2 iterations, 1 violation)
     - 758.2 um, kept
   * - detailed routing after the full global routing, nothing taken up (1 iteration)
     - 758.2 um, kept
   * - r18 and r18e ECO: detailed routing of 1,522 and 1,468 changed nets
     - gone, router reports 0 violations

The router's first pass over the changed nets gave 2,020 met4 shorts in r18e, and the root is the only net besides ``core_clk`` with a non-default rule (double width and spacing). Where inside the router the segment was dropped was not found; the router reports no open.

The ECO now reads the drivers that its extraction annotates only in part (``report_parasitic_annotation``), takes up those nets' wires and routes them once more in the same session, extracts again and reports how many are still open (850dd2c). The check found ``core_clk_root`` on r18e's ECO database with its own SPEF and no net on r18e's detailed routing with its SPEF.

Clock pin slew of the ring and feedback trees
---------------------------------------------

Sign-off's 31 clock pins over 150 ps at tt on r18e are register pins on two nets: a ring tree leaf (``clknet_4_5__leaf_ring_clk_regs``) that the tree builder gave both the ring reset synchronizer at the top edge (y 1,577 um) and ring line registers at y 887 to 925 um, 815 um of wire and up to 168.7 ps; and a lane 7 gate clone's leaf with 23 registers over 120 by 60 um (161 ps). Over the ring and feedback trees' nets the worst pin slew rose about 0.2 ps per um of the loads' span; the nets over 150 ps spanned 584 and 770 um (the 584 um net drives only clock gates, whose pins sign-off does not count).

The tree stage now splits each ring or feedback tree net whose loads span more than 500 um into groups of nearby loads, each with its own clkbuf_8, and gate clones group registers within 150 um instead of 180 um (f689874, not in r19). On r19's detailed placement this split two ring nets (5 and 2 groups) and no feedback net, added 258 gate clones (1,318 in all), and left core_clk's balanced tree at 2.885 to 3.204 ns at ss (skew 0.319 ns) on placement estimates, against 2.850 to 3.222 ns (0.371 ns) with the old setting. It has not been routed.

The comparison with the RTL
---------------------------

r18e's ``rtl`` check failed on 209 registers whose next states differ (every register that the scheduler's shared adder writes), 522 without a partner downstream of them, and the frame buffers' ``wmask0`` inputs. Synthesis of single RTL states, each compared on its synthesized database alone (``signoff run --only rtl``, about 8 minutes a check, 4 threads), found the commit:

.. list-table:: The rtl check on synthesized RTL states
   :header-rows: 1

   * - RTL
     - Result
     - Differ / unmatched / undecided
   * - frozen RTL (0682aa4)
     - pass
     - 0 / 0 / 27
   * - frame buffer and correlator changes (6edfc10)
     - pass
     - 0 / 0 / 38
   * - frozen RTL and the time base load (1af7f80)
     - pass
     - 0 / 0 / 27
   * - scheduler changes only (a47c713)
     - fail
     - 209 / 278 / 6
   * - 86e9f83, as r18e
     - fail
     - 209 / 523 / 24
   * - 86e9f83 with the scheduler change below (f18e767)
     - pass (15,515 of 15,553 proved, no difference in 64 random runs)
     - 0 / 0 / 38

a47c713 registered the scheduler ALU's one-hot operand selects, and three B selects equal an A select of the same step (the adjustment's sign with the high time stamp in step 9, the span's low and high words with the time's in steps 20 and 21). Flat synthesis merges each pair into one flip-flop, and the comparison does not pair the merged selects, so it fails on every register the adder writes and on all that follow them. The fix takes those three B operands from the step's A select (f18e767, ``rtl/sched_top.sv``); the synthesized netlist keeps the same 18 select flip-flops. The scheduler unit test (1,252 checks) and the top testbench (13 of 13) pass, and the new and old ``sched_top`` were proved equal by induction at unit level with a Yosys harness outside the repository. The change is not in r19, which still carries the failing comparison.

Antennas after the full global routing
--------------------------------------

The global routing stage repairs antennas on its first routes (4,653 diodes and 496 jumpers in r18 and r19, on the same database) and then, since 065cd1b, routes every net again with the critical nets first. That second routing drops the jumpers and moves wires off the diodes: r19's detailed routing ended with 663 nets over the antenna rule, against 240 in r18, which routed only the changed nets again, and the ECO left 680 (r18e: 272). Global routing now repairs antennas once more after its full routing, with the placed cells locked (94ecad3, not in r19).

The antenna stage's diodes
--------------------------

r19's antenna stage stopped at its start: the repair's legalizer found no site within its reach (500 sites, 100 rows) for 11 of 321 diodes, all on one net, with every placed cell locked (DPL-0036). The stage now locks only the cells on clock nets, so that other cells can make room; takes up the wires of every net on a cell that the legalizer moved; and, when the repair still stops on DPL-0036, places the round's diodes with a reach of 2,000 sites and 400 rows with every other cell held, takes up the diodes' nets and routes every net globally again (955e116, b9b431b). The same command was started again on b9b431b and resumed at the antenna stage.

The ring port's read
--------------------

The worst endpoints after r19's ECO are the ring port's read hold (``u_ring.u_port.rdata_hold[1]`` -1.871 ns on the ECO's own extraction), as in r18e. The path is one cycle from the port's access register at the north edge through the address decode, fanned out over the die, to the register file's read multiplexer and back: ``gain1272`` drives 0.574 pF, the next two wires take 1.64 and 2.15 ns, and the returning read data passes seven repeaters (about 2.1 ns). A trial registered the multiplexer's output in the register file and moved the port's read capture and acknowledge one cycle later. The ring unit test (32 runs) and the top testbench passed, but the acknowledge then toggles up to 96.4 ns after A5 (84 ns today), against the 100 ns by which the ring must see it (Clock-domain crossings, Ring access), and the request and acknowledge crossing paths that would share the remaining 3.6 ns are each constrained to a whole core period. The change was not taken.

The run
-------

``make signoff NUM_CORES=8`` from an empty build folder (b-r19) at 12:50 on 86e9f83. The ECO ran on 850dd2c (its script changed while global routing ran). The antenna stage stopped at its start on DPL-0036 (15:35), again on 955e116 (15:57), and the same command on b9b431b resumed it at 16:01 and ran on to sign-off.

.. list-table:: r19 stages (wall time, 8 threads; detailed routing, ECO and antenna stage on 11)
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 3.5 min
     -
   * - floorplan to scan replacement
     - 1 min
     -
   * - global placement and stitch
     - 5 min
     -
   * - detailed placement
     - 14.5 min
     -
   * - tree and its repair
     - 3.5 + 5.5 min
     - core_clk balanced at ss 2.850 to 3.222 ns (skew 0.371 ns); setup -0.02 ns, hold +0.14 ns at placement estimates
   * - global routing
     - 41 min
     - no overflow; setup at ss on the global routes' estimate -1.16 ns (TNS -29.94 ns) before repair, -1.00 ns (TNS -23.78 ns), hold +0.14 ns after the SPEF repair and the full routing with the critical tenth first, as the trial in r18; 4,653 diodes and 496 jumpers (before the full routing); 528 reset bars cleared; no route across an SRAM
   * - detailed routing
     - 54 min
     - 90,250 -> 0 violations in 7 iterations, 8.56 m of wire; 663 nets over the antenna rule
   * - ECO
     - 36 min
     - sign-off extraction: setup at ss -0.755 ns (TNS -8.81 ns), hold +0.125 ns at ff (r18: -3.353 ns); repair: 346 slew and 2 load violations, 148 buffers on 272 nets, 110 resized, setup to -0.311 ns on one endpoint (RSZ-0062), no hold violation; 963 cells changed and 2,208 nets routed again, 25,612 -> 0 violations in 8 iterations, no open net; after: setup at ss -1.871 ns (TNS -37.59 ns), hold +0.128 ns at ff, 1,254 slew and 6 load violations, 680 nets over the antenna rule
   * - antenna stage
     - 40 min (after two stops at its start)
     - round 1: 321 diodes (11 placed with the longer reach), full global routing, 20,882 -> 0 violations in 6 iterations, 51 nets left; round 2: 134 diodes (11 with the longer reach), 2,234 -> 0 in 6 iterations, 7 nets left
   * - fill and views
     - 1 + 14 min
     -

Global routing with the critical nets first did what the trial showed: the ECO found -0.755 ns on sign-off's extraction of the detailed routing, against -3.353 ns in r18, with 346 slew violations (r18: 309). Its own routing then undid part of it again. The worst endpoints after it are the ring port's read hold (-1.871 ns, above), the correlator's Horner coefficient (``horner_k_q[14]`` -1.654 ns, with 1.10 ns on one repeater's wire at the end) and lane 7's FIR multiplier input (``a_q[15]`` -1.33 ns behind ``fir_step[2]``, whose fanout nets read 0.47 to 0.62 pF). The slew violations went from 346 before the repair to 1,254 after the routing, many at diode pins of nets whose diodes the global routing stage inserted (up to 3.56 ns). The ECO moved 963 cells and routed 2,208 nets again, well above the few hundred that would show closure before routing.

Seven nets were left over the antenna rule: three into FB1's ``din0[13]``, ``[14]`` and ``[16]`` (r18e's one net was ``din0[13]``), ``tod[52]``, a lane 0 FIR sample input, the ring line's hold gate enable and one core_clk tree net into a pass buffer (``core_clk_tree_4_1_6_1_6_net``). The diodes that found no site were all on ``net56``, the tie of FB2's port-1 clock (``clk1``): that pin is a met4 pin on FB2's north edge, which stands flush with the core's north-east corner, so its tie cell stands below the macro and the net runs round the macro to the pin. Its 22 diodes stand 425 to 434 um from the pin; the net is not among the seven.

r19 sign-off
------------

``signoff run signoff/cleburne_sla.toml`` from 16:58 to 18:19 (drc 57 minutes of it). The project's own checks ran beside it by hand (``make -k own-checks`` and the floorplan check), and the ones that ``make signoff`` starts after sign-off were stopped, since their results were in. The verdict line::

    SIGNOFF FAIL cleburne_sla (not signed off): 21 passed; failed: routing, lvs, parasitics, record; open: rtl, antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

routing, lvs and parasitics fail only because their pending rows have nothing left under them: 0 of 116,199 signal nets open, 0 shorts, 0 rule violations; LVS 0 opens and 0 shorts over 459,012 instances and 115,786 nets; no net with partial parasitics. The core_clk root is closed (the ECO's check found no open net). Those rows are removed. DRC passes (236 rules, no marker; density not checked, SRAMs as black boxes).

- slack: setup func ss -1.863 ns, 64 of 33,878 endpoints, TNS -24.53 ns: the ring port's read hold (-1.863 and -1.813 ns), the correlator's Horner coefficient from ``sample_q[1][2]`` (-1.17 to -0.49 ns), the admission's match and comparison flags from FB3's and FB2's read data (-0.91 to -0.45 ns). Every other mode and corner meets setup; hold, recovery and removal pass everywhere.
- electrical: slew over 0.75 ns on 1,384 pins at ss, 739 at tt and 412 at ff (worst ``u_ring.u_line.line_q[67]/SCE`` 4.641 ns at ss); capacitance over on 6 pins at ss (worst ``u_fbuf.u_fb2.wdata_q[17]/Q`` 439.2 fF against 341.5 fF).
- clocks: clock pin slew at tt up to 194.63 ps against 150 ps on 31 of 15,516 pins, worst ``u_ring_rst.stage_q[0]/CLK`` (the split leaves of f689874 are not in r19).
- antenna: 7 nets (above).
- rtl: 732 of 15,439 registers and 12 FB ``wmask0`` inputs, as in r18e; the cause and its fix are above, and the fix is not in r19.
- record: runs/signoff.csv holds r11's figures (no power figure; cell area 1.4073e6 against 1.2832e6 um2, 22,086 excepted endpoints against 22,450, 93,523 synthesized cells against 89,815); it is renewed by a run with ``--record``, which r19 was not.
- power and ir pass: 132.4 mW (internal 61.8, switching 34.5, leakage 0.09; clock 41.4, sequential 18.5), an estimate since the SRAMs' power is what their Liberty states; static drop 6.55 mV (0.36%) on VDD and 6.62 mV (0.37%) on VSS at CR_REF, with each rail fed at its 114 strap ends. The figure is plausible for the same reason as r18e's: about 73 mA per rail over 57 met5 straps fed at both ends.

.. list-table:: r19 worst slack from sign-off (ns)
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - Recovery
     - Removal
   * - func ss
     - -1.863 (TNS -24.53)
     - +0.080
     - +5.922
     - +0.624
   * - func tt
     - +0.155
     - +0.168
     - +8.453
     - +0.318
   * - func ff
     - +0.193
     - +0.130
     - +9.560
     - +0.198
   * - shift ss
     - +1.960
     - +0.548
     - +35.262
     -
   * - shift tt
     - +5.470
     - +0.241
     - +37.297
     -
   * - shift ff
     - +6.681
     - +0.130
     - +38.209
     -

Own checks on r19's final layout: core_clk insertion at ss 2.755 to 3.427 ns with skew 0.671 ns (FAIL against 0.6 ns), at tt 1.549 to 1.907 ns (0.358 ns) and at ff 1.029 to 1.250 ns (0.220 ns), both PASS; the earliest sinks at ss are lane 1's, the latest lanes 5 and 7's, so routing spread the tree by 0.30 ns over its placement estimate (0.371 ns). Lanes: worst data-to-txclk offset 0.104 ns at ss and 0.029 ns at ff, txclk spread 0.456 and 0.146 ns, PASS. Scan shift on the final netlist: all eight chains PASS. The four-state reset simulation PASS (its bad input failed as it must). The floorplan check on r19's detailed placement PASS. The reports are in runs/r19 (generated by ``scripts/clock_tree_report.tcl`` and ``scripts/lane_skew_report.tcl``).

Still open after r19: setup at ss on the ring port's read, the correlator's Horner coefficient and the admission's read data compare; the ECO's routing, which still takes setup from -0.31 to -1.87 ns and slew violations from 346 to 1,254, and moves 2,208 nets; core_clk skew at ss after routing; clock pin slew on the ring tree; seven antenna nets; the comparison with the RTL until a run with the scheduler fix reaches sign-off; runs/signoff.csv.

r20: the next run, judged at global routing
-------------------------------------------

r20 is ``make -C flow .../5_1_grt.odb NUM_CORES=8`` from an empty build folder (b-r20) on the scheduler's select fix, the split ring and feedback leaves and the antenna stage's third round, beside r19 (at lower priority). Its tree stage stopped first on a dummy load of the tree builder in a split net (a clock buffer without an output net, 7f7282e). Global routing was judged twice:

.. list-table:: r20 at global routing, on the global routes' estimate at ss
   :header-rows: 1

   * - Global routing
     - Setup before repair (ns)
     - After (ns, TNS)
     - Diodes
   * - r19 (antennas repaired before the full routing)
     - -1.16
     - -1.00, -23.78
     - 4,653, 496 jumpers
   * - r20, antennas repaired before and again after the full routing (94ecad3)
     - -0.80
     - -1.45, -21.88
     - 4,653 + 1,798
   * - r20, antennas repaired once after the full routing (8906d38)
     - -0.80
     - -0.91, -10.77
     - 4,288, 447 jumpers

On r20's placement the tree stage split one ring net (4 groups) and balanced core_clk at 2.853 to 3.260 ns at ss (skew 0.408 ns) on placement estimates. The run then went on with the whole ``make signoff`` in a worktree whose flow inputs equal this commit's, and resumed at detailed routing: 90,281 -> 0 violations in 9 iterations (77 min beside r19's sign-off), 8.53 m of wire and 199 nets over the antenna rule (r19: 663). Its ECO was cut off by a stop meant for r19's make and started again with the same command. On sign-off's extraction of its detailed routing the ECO read setup at ss -0.558 ns (TNS -1.80 ns; r19: -0.755 ns, TNS -8.81 ns) and hold +0.126 ns at ff, and after its repair routed 1,868 nets again (r19: 2,208); it had not ended when this record was written.
