Runs
====

One row for each run that decided something. Setup and hold are at ss and ff with placement parasitics, 5% OCV and the specification's uncertainty, for core_clk in the func mode.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold, worst (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - r01
     - 966f7cc
     - Yosys count
     -
     -
     -
     -
     -
     - 635,583 (56,870 cells, order 3)
     - r01_first_count.rst
   * - r02
     - e96002c
     - global placement, scan stitched
     - not meaningful before repair
     -
     -
     - not routed
     -
     - 698,853 (85,242 cells)
     - r02_global_place.rst
   * - r03
     - be2f26b
     - detailed placement
     - -3.48
     - -1,045.7
     - +0.05 (ff)
     - not routed
     -
     - about 755,000 after repair (+8.0%)
     - r03_detail_place.rst
   * - r04
     - 1c4823f
     - detailed placement
     - -1.24
     - -126.3
     - +0.05 (ff)
     - not routed
     -
     - 715,914 at the floorplan (89,054 cells), +9.2% after repair
     - r04_place_rtl_fixes.rst
   * - r05
     - 06a62af
     - detailed placement, then the tree, repair and global routing
     - -0.55 placed; -0.02 after the tree and repair; -3.88 on global-route parasitics
     - -52.5 placed; -619.3 on global-route parasitics
     - +0.15 (flow's two-corner view, after repair)
     - 9,825 after ten rounds
     -
     - +9.8% after placement repair (89,815 cells from synthesis)
     - r05_place_sram_registers.rst
   * - r06
     - 54c56df
     - clock trees
     - -0.02 after repair
     -
     - +0.15
     -
     -
     - 462 clock-gate clones
     - r06_clock_tree.rst
   * - r07
     - 54c56df
     - detailed routing, not finished
     - -3.88 on global-route parasitics
     - -619.3
     - -0.20 on global-route parasitics
     - 9,825; then 101,258 router violations after the first round
     -
     -
     - r07_route_first.rst
   * - r08
     - 8b9e34b
     - global routing with repair, three placements
     - -0.50 after the tree and repair; -1.16 on global-route parasitics after repair
     - -4.75 after repair; -88.9 on global-route parasitics
     - +0.13 on global-route parasitics
     - 723 (density 0.40, routability-driven); 6,644 and 9,983 for the plain 0.40 and 0.45 trials
     -
     -
     - r08_route_spread.rst
   * - r09
     - 5dff0d0
     - routed, GDS, views, whole sign-off run
     - -1.573 (sign-off, func, ss)
     - -253.9
     - met inside the block; lane output hold -0.075 at ss
     - 723; 704 router violations after eight iterations, 8,786 after two antenna rounds
     - 3,789 router markers, 1,222 shorts (sign-off routing)
     - 1.21 mm2 routed, 56.1% with the macros
     - r09_signoff_first.rst
   * - r10
     - a5a4dba
     - clock tree trials on r09's placement
     - -1.11 after the tree and repair (new placement)
     - -12.35 after repair
     - +0.15 after repair
     -
     -
     -
     - r10_clock_tree_own.rst
   * - r11
     - 34c2780
     - routed, GDS, views, whole sign-off run
     - -1.884 (sign-off, func, ss)
     - -331.7
     - +0.077 (lane output hold, ss)
     - 0; router 81,231 to 0 violations in seven iterations, 9 after the antenna round
     - 8 router markers, 4 DRC markers (sign-off)
     - 1.28 mm2 routed, 58.6% with the macros
     - r11_signoff_second.rst
   * - r12
     - 8d47399
     - hand-off views of r11's final layout, read back once
     - -0.731 at the through-bus inputs (block's own view, ss)
     -
     -
     -
     -
     -
     - r12_views_readback.rst
   * - r13
     - c5eb299
     - global routing, stopped in its antenna repair (GRT-0183 on a spaced tree net)
     - -3.662 at global route, scaled estimate (-1.96 after the tree's repair)
     - -256.3
     - +0.12 (flow, after the tree's repair)
     - 0
     - not routed
     -
     - r13_flow_against_signoff.rst
   * - r14
     - 386c418
     - ECO stage on r11's routed layout, routed to 0 violations, antenna round stopped (DRT-0352)
     - -0.706 after repair, before routing (sign-off's extraction)
     - -15.71
     - +0.113 (ff)
     -
     - router 60,708 to 0 in nine iterations
     -
     - r14_eco_routing.rst
   * - r15
     - 1d2244b
     - RTL changes for setup; testbench, mutants, placement
     - -2.43 at placement, ideal clocks (frozen RTL -5.66)
     - -67.4
     -
     - not routed
     -
     -
     - r15_rtl_setup_fixes.rst
   * - r16
     - c67c340, resumed on 57d9461
     - global routing, stopped on overflow before its repair ended
     - -2.18 after the tree's repair (placement estimate); -3.72 at global route before repair
     - -12.59; -203.35
     - +0.15
     - 484 after 50 rounds
     - not routed
     -
     - r16_new_rtl_tree_repair.rst
   * - r17
     - 5b16eda, from global routing on 2d33a67
     - whole run (make signoff); see the record for the stage reached
     - -0.02 after the tree's repair (placement estimate); -1.56 after global routing's repair (held estimate)
     - -0.09; -31.71
     - +0.14
     - 0
     - see the record
     -
     - r17_third_whole_run.rst
   * - r18
     - 7b7257f, from global routing on 1800951
     - whole run (make signoff) to the antenna stage, whose end failed on a script edited while it ran
     - -0.02 after the tree's repair (placement estimate); -4.593 after the ECO's routing (sign-off's extraction)
     - -0.09; -64.04
     - +0.131 at ff
     - 0
     - not reached
     -
     - r18_fourth_whole_run.rst
   * - r18e
     - r18 to detailed routing, then 2d4993a from the ECO
     - whole run resumed at the ECO with a full global routing; sign-off (SIGNOFF FAIL) and own checks
     - -7.689 (sign-off, func ss)
     - -72.81
     - met
     - 0
     - see the record
     -
     - r18_fourth_whole_run.rst
   * - r19
     - 86e9f83, ECO on 850dd2c, antenna stage on b9b431b
     - whole run (make signoff) from an empty build folder; sign-off and own checks
     - -0.755 before the ECO, -1.863 after it (sign-off, func ss)
     - -8.81; see the record
     - met
     - 0
     - see the record
     -
     - r19_fifth_whole_run.rst
   * - r20
     - the scheduler's select fix, split ring and feedback leaves, antennas repaired after the full global routing (8906d38)
     - global routing, judged there; the whole run went on into detailed routing
     - -0.80 before repair, -0.91 after (held estimate)
     - -21.86; -10.77
     - +0.13
     - 0
     - not reached
     -
     - r19_fifth_whole_run.rst
