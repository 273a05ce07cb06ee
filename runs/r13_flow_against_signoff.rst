r13: the flow's wire parasitics against sign-off's extraction, and a run to global routing
==========================================================================================

The repair stages judged the block on wire estimates that were more optimistic than sign-off. On the final layout of the second whole run (r11, flow of 34c2780), the global-route estimate read -1.250 ns of setup at ss, TNS -152.8 ns, and the placement estimate -0.543 ns, TNS -2.5 ns, where sign-off read -1.884 ns, TNS -337.6 ns, so every repair stopped short. The comparison below was made in OpenROAD on that database with the flow's constraints, once with sign-off's ss SPEF (its maximum extraction) and once with each estimate, for the 20 worst endpoints of the sign-off reading. Cell delay is the sum of the data path's cell arcs, clock-to-output included, and wire delay the sum of its net arcs. The clock column is the launch clock's arrival less the capture clock's.

What differs
------------

- Wire capacitance. Sign-off's maximum extraction counts coupling to the neighbouring wires, which the platform's per-layer values (``setRC.tcl``) leave out. With them, the cell delays of a path were about 0.2 ns shorter on average, since every driver saw less load.
- Wire resistance. The extracted wires have about twice the platform's resistance per micron, with the pin-access vias, and via3 and via4 have 3.41 and 0.38 ohm in sign-off against 0.38 and 0.006 ohm in the platform's values. Wire delays were half of sign-off's.
- Clock arrivals. The routed tree's branches differ from the placement estimate by up to 0.12 ns between launch and capture, and by 0.02 ns on average at global route.
- Derates and uncertainty are the same in both, since the flow reads the same SDC. Nets without parasitics (293 clock nets in r11's SPEF, whose names sign-off could not match) made sign-off more optimistic, not less, and are fixed since 9f92d52.

Several scales of the platform's values were tried on the same database (global route: capacitance and resistance 1.0, 1.2, 1.25 and 1.5 together, 1.1 and 2.0, 1.05 and 2.5; placement: capacitance 1.0 to 3.0). On the 173 worst endpoints, sign-off's slack less the flow's was on average -0.431 ns at global route with the platform's values, +0.219 ns with both scaled by 1.2 (cell delays 0.27 ns too long, wire delays still short), and -0.084 ns with capacitance 1.1 and resistance 2.0 (cell and wire delays each within 0.03 ns). The flow now takes capacitance 1.15 and resistance 2.0 at global route and capacitance 1.4 at placement on the slow corner, with sign-off's via resistances (``flow/settings.tcl``, ``flow/constraints.tcl``, commit abd25ca). Clock wires keep the platform's placement value, since the tree's latest arrival at placement came within 50 ps of the routed one, and a scale of 1.4 on them put the tree 0.55 ns late.

.. list-table:: Setup slack at ss (ns) on r11's final layout, sign-off's extraction against the flow's estimates
   :header-rows: 1

   * - Endpoint (check)
     - Sign-off
     - Global route, platform values
     - Global route, scaled
     - Placement, scaled
     - Clock, sign-off / scaled global route
     - Cells, sign-off / scaled global route
     - Wires, sign-off / scaled global route
   * - ``u_fbuf.u_input.frame_ready`` (setup)
     - -1.884
     - -1.250
     - -2.066
     - -1.903
     - 0.446 / 0.378
     - 11.983 / 12.251
     - 0.538 / 0.513
   * - ``u_sched.u_bank.adj[30]`` (setup)
     - -1.681
     - -1.185
     - -1.846
     - -1.384
     - 0.675 / 0.579
     - 12.060 / 12.346
     - 0.219 / 0.190
   * - ``u_fbuf.u_queue.g_carrier[1].u_remaining_gate.u_cell_clone_3`` (gating)
     - -1.578
     - -0.674
     - -1.479
     - -1.255
     - 1.023 / 1.012
     - 11.511 / 11.412
     - 0.377 / 0.395
   * - ``u_fbuf.u_queue.g_carrier[1].u_remaining_gate.u_cell_clone_2`` (gating)
     - -1.578
     - -0.674
     - -1.479
     - -1.255
     - 1.023 / 1.012
     - 11.511 / 11.412
     - 0.377 / 0.394
   * - ``u_fbuf.u_admit.ahead_q`` (setup)
     - -1.532
     - -0.958
     - -1.763
     - -1.039
     - 0.300 / 0.291
     - 11.723 / 11.943
     - 0.471 / 0.479
   * - ``u_sched.u_bank.adj[28]`` (setup)
     - -1.497
     - -0.976
     - -1.684
     - -1.369
     - 0.675 / 0.695
     - 11.873 / 12.037
     - 0.224 / 0.222
   * - ``u_fbuf.u_queue.g_carrier[1].u_remaining_gate.u_cell_clone_5`` (gating)
     - -1.475
     - -0.507
     - -1.319
     - -1.106
     - 0.913 / 0.846
     - 11.511 / 11.412
     - 0.374 / 0.391
   * - ``u_sched.u_bank.adj[11]`` (setup)
     - -1.464
     - -1.041
     - -1.770
     - -1.371
     - 0.662 / 0.633
     - 11.836 / 12.174
     - 0.244 / 0.239
   * - ``u_sched.u_bank.adj[13]`` (setup)
     - -1.457
     - -1.157
     - -1.866
     - -1.306
     - 0.626 / 0.626
     - 11.852 / 12.265
     - 0.255 / 0.238
   * - ``u_sched.m_low_q[28]`` (setup)
     - -1.457
     - -0.926
     - -1.615
     - -1.266
     - 0.615 / 0.622
     - 11.395 / 11.540
     - 0.233 / 0.235
   * - ``u_fbuf.u_queue.g_carrier[1].u_remaining_gate.u_cell_clone_1`` (gating)
     - -1.414
     - -0.487
     - -1.298
     - -1.081
     - 0.848 / 0.822
     - 11.511 / 11.412
     - 0.378 / 0.394
   * - ``u_fbuf.u_input.fill_q[1]`` (setup)
     - -1.404
     - -0.772
     - -1.555
     - -1.375
     - 0.525 / 0.493
     - 11.489 / 11.700
     - 0.536 / 0.511
   * - ``u_corr.u_engine.horner_k_q[13]`` (setup)
     - -1.394
     - -0.722
     - -1.913
     - -0.798
     - 0.372 / 0.352
     - 11.007 / 11.557
     - 1.192 / 1.183
   * - ``u_sched.base_low_q[28]`` (setup)
     - -1.394
     - -0.961
     - -1.660
     - -1.250
     - 0.590 / 0.613
     - 11.869 / 12.105
     - 0.223 / 0.222
   * - ``u_sched.u_bank.adj[10]`` (setup)
     - -1.385
     - -0.793
     - -1.527
     - -1.123
     - 0.627 / 0.633
     - 11.805 / 11.945
     - 0.231 / 0.231
   * - ``u_fbuf.u_queue.g_carrier[1].u_remaining_gate.u_cell`` (gating)
     - -1.379
     - -0.438
     - -1.226
     - -1.103
     - 0.812 / 0.749
     - 11.511 / 11.412
     - 0.379 / 0.395
   * - ``u_sched.base_high_q[28]`` (setup)
     - -1.343
     - -0.837
     - -1.517
     - -1.199
     - 0.589 / 0.612
     - 11.826 / 11.974
     - 0.222 / 0.220
   * - ``u_sched.m_high_q[11]`` (setup)
     - -1.342
     - -0.909
     - -1.598
     - -1.190
     - 0.629 / 0.599
     - 11.341 / 11.639
     - 0.243 / 0.237
   * - ``u_fbuf.u_admit.match_q`` (setup)
     - -1.334
     - -0.910
     - -1.617
     - -1.306
     - 0.299 / 0.290
     - 11.942 / 12.247
     - 0.283 / 0.278
   * - ``u_sched.m_high_q[13]`` (setup)
     - -1.333
     - -0.946
     - -1.615
     - -1.098
     - 0.629 / 0.599
     - 11.291 / 11.613
     - 0.254 / 0.237

Figures
-------

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Setup WNS at ss (ns)
     - TNS (ns)
     - Mean of sign-off less flow, worst endpoints (ns)
   * - Sign-off, maximum extraction
     - -1.884
     - -337.6
     -
   * - Global route, platform values
     - -1.250
     - -152.8
     - -0.431
   * - Global route, capacitance 1.15 and resistance 2.0
     - -2.066
     - -516.5
     - +0.080
   * - Placement, platform values
     - -0.543
     - -2.5
     - -0.755
   * - Placement, capacitance 1.4
     - -1.903
     - -360.0
     - +0.005

So the flow's slack is now no better than sign-off's on average at both stages, and its worst slack is 0.02 to 0.18 ns below sign-off's. Some endpoints still read up to 0.25 ns better in the flow than in sign-off, most of them the frame buffer's clock-gate enables, whose long nets to the gate clones carry more coupling than the scale gives. The worst single difference, 0.96 ns, was the reset recovery path to lane 0, whose 2 mm of buffered wire the flow now replaces by a reset tree.

Hold was compared once: the fast corner keeps the platform's values, and on this layout the flow read +0.139 ns at global route where sign-off's ff extraction read +0.113 ns. The flow's hold margin of 0.15 ns covers the 26 ps. No scale was set for the fast corner, and tt was not compared.

The probes were run by hand in OpenROAD (``report_checks -format full_clock_expanded -fields input_pins`` on the same endpoints for each parasitics), and are not part of the flow.

The run with these settings
---------------------------

The flow of abd25ca, with the global-route setup repair bounded in c5eb299, ran on the frozen RTL from the floorplan (8 threads, ``make -C flow final``). Besides the wire scales it rebuilt the released core reset as a tree, built core_clk with levels {2 1} {4 1} {8 1} {0 6}, a double-spacing rule on the 74 upper tree nets and 0.25 ns balancing steps, clustered fb_clk and ring_clk by 12 within 50 um, padded o21ai_0 like conb_1, and repaired antennas on the global routes with a margin of 50%. The run did not reach detailed routing. Its global routing stopped in the antenna repair::

    [INFO GRT-0015] Inserted 8117 diodes.
    [INFO GRT-0015] Inserted 3206 diodes.
    [INFO GRT-0015] Inserted 1784 diodes.
    [ERROR GRT-0183] Net core_clk_tree_1_1_4_1_5_net: heap underflow during 3D maze routing.

The net is one of the upper tree nets that had been given the spacing rule, and the same error is known from the tree builder's own rules. 13b9d99 takes the rule off them. The trunk keeps its rule of double width and spacing, which routed in r11.

A first attempt at the same global routing was stopped by hand after about 80 minutes: its setup repair held on one correlator endpoint (``u_corr.u_engine.horner_k_q[13]``) for over 300 iterations of about 4 s, inserting and restoring the same buffers at -2.76 ns, and never reached the other 658 endpoints. The second attempt bounded the repair (c5eb299) and also dropped a second repair of slew and load after the antenna diodes, which took 35 minutes a pass over every net on the global routes. The bound did not stop the repair at 200 moves; it ended by itself after about 440 iterations. The stages from the floorplan to the tree's repair were stamped again by hand before the second attempt, since only settings read by later stages had changed while they ran (the tree's levels, the global-route scales and the clock wires' placement value, which neither placement nor the placement repair reads).

.. list-table:: Figures of the run (frozen RTL, slow corner unless named)
   :header-rows: 1

   * - Stage
     - Figure
     - r13
     - r11 at the same stage
   * - clock tree, placement estimate
     - core_clk insertion, skew at ss (own report)
     - 3.143 to 3.433 ns, 0.290 ns
     - 3.104 to 3.542 ns, 0.438 ns
   * - clock tree, placement estimate
     - at tt and ff
     - 1.799 to 1.998 ns (0.199), 1.235 to 1.386 ns (0.151)
     -
   * - clock tree
     - released core reset
     - 9,173 loads, 505 gain buffers removed, 682 buf_8 leaves
     - chains of up to 14 buffers
   * - tree repair, placement estimate
     - recovery at ss, removal at ff
     - +5.194 ns, +0.304 ns
     - -0.973 ns at ss in sign-off (routed)
   * - tree repair, placement estimate
     - setup WNS, TNS at ss
     - -1.96 ns, -217.2 ns (469 endpoints)
     - -1.11 ns on the platform's values
   * - global route
     - overflow
     - 0 on every layer
     - 0
   * - global route, before repair
     - setup WNS, TNS at ss
     - -4.44 ns, -448.7 ns
     - -2.83 ns, -283.4 ns on the platform's values
   * - global route, after repair
     - setup WNS, TNS at ss
     - -3.662 ns, -256.3 ns (361 endpoints)
     - -1.25 ns, -155.1 ns on the platform's values

After the tree's repair the failing groups were the frame store into frame_ready (-1.965 ns) and into FB2's clock-gate enable (-1.731 ns, 12 endpoints), the correlator engine (-1.428 ns, 36) and its trim sum (-1.212 ns, 32), the store's own state (-1.167 ns, 123), the tick into the correlator (-0.962 ns), the admission into the frame-buffer SRAMs (-0.958 ns) and the 1PPS logic into the accumulator (-0.659 ns). The scheduler's carrier selects, which failed by 1.681 ns in r11's sign-off, no longer failed at this stage. The worst endpoint after the global-route repair was the correlator's multiplier operand ``u_mul.a_q``. Every one of these groups except FB2's enable is a path that runs/r15_rtl_setup_fixes.rst changes in the RTL, so the next whole run starts from the new RTL.

The repair of slew and load on the global routes inserted 456 buffers, of which 20 on wires over the SRAMs found no site within the placer's normal reach and were legalized up to 451 um away with a wider reach. The antenna repair's margin of 50% inserted 13,107 diodes in three passes, more than r11's 10,814 in all. Not measured: the routed tree, fb_clk's clock-pin slew at tt, any sign-off figure of this layout.
