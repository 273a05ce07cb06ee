r09: first routed layout and whole sign-off run
===============================================

This run took the placement of r08 (commit 8b9e34b) through detailed routing, antenna repair, fill, the GDS and the hand-off views, and then ran ``make signoff``'s parts: the whole ``signoff run`` and the project's own checks. Detailed routing ran with 14 threads, the other stages with 8.

Detailed routing
----------------

The router converged this time. Its violations after pass 0 and each optimization iteration were::

    [INFO DRT-0199]   Number of violations = 78530.
    [INFO DRT-0199]   Number of violations = 27157.
    [INFO DRT-0199]   Number of violations = 23745.
    [INFO DRT-0199]   Number of violations = 3242.
    [INFO DRT-0199]   Number of violations = 992.
    [INFO DRT-0199]   Number of violations = 852.
    [INFO DRT-0199]   Number of violations = 755.
    [INFO DRT-0199]   Number of violations = 747.
    [INFO DRT-0199]   Number of violations = 704.

Pin access and pass 0 took 16 minutes, the first three iterations 9, 7 and 5 minutes, and each later one about 3 minutes on little more than one thread, gaining about 5%. A first attempt with a cap of 30 iterations was stopped by mistake after the eighth iteration and was not repeated; the cap is now 8 iterations from ``make`` (``ROUTE_END_ITERATION``), so that a routing with stubborn violations reaches sign-off in about an hour.

Of the 852 violations after the fifth iteration, 623 lay in one 200 by 100 um box below the east end of FB0 (x 601 to 746 um, y 1,130 to 1,200 um), shorts and spacing on met1 to met4 among the frame buffer's nets, FB0's own pins and obstructions, and the supply nets. That box holds the writer and the input registers of all four frame-buffer SRAMs, which the flow places beside the logic that feeds them, so their data, address and mask nets leave it towards every SRAM. It is also where global routing left most of its overflow.

Antenna repair
--------------

``check_antennas`` then found 1,351 nets in violation (1,874 pins), and ``repair_antennas`` inserted 4,624 diodes. The router's next call started again from the global routes, not from the routed wires::

    [INFO GRT-0015] Inserted 4624 diodes.
    [INFO DRT-0199]   Number of violations = 84610.
    [INFO DRT-0199]   Number of violations = 25175.
    [INFO DRT-0199]   Number of violations = 21449.
    [INFO DRT-0199]   Number of violations = 7382.

With its cap of 4 iterations after pass 0, each antenna round therefore ends with more violations than the routing before it.

The second round found 204 nets still in violation, inserted 873 diodes, and ended at 8,786 violations (33,345 after its pass 0). The routed database kept the trunk's non-default rule (``trunk_double`` on ``core_clk_root``). Detailed routing with both antenna rounds took 2 hours 26 minutes with 14 threads. Antenna repair on the global routes, before detailed routing, is the next step, so that the router's last iterations are not undone.

The final database holds 105,064 logic cells, 5,497 diodes and 43,908 tap cells, with 1.21 mm2 of cell area. Cells and macros fill 56.1% of the core, against 45.96% at the floorplan. The picture (``runs/layout_routed.png``) shows that the routability-driven placer moved register-file, correlator and scheduler cells into the through-bus corridor, whose blockage is soft.

Sign-off run
------------

``make signoff-run SIGNOFF_FLAGS=--record`` ran ``signoff run signoff/cleburne_sla.toml`` on the final database and GDS in 63 minutes, with ``make views`` (3 minutes 54 seconds) and the project's own checks beside it. Its verdict::

    SIGNOFF FAIL cleburne_sla (not signed off): 22 passed; failed: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

The run wrote its 18 main figures to ``runs/signoff.csv``.

.. list-table:: signoff run, every group, both modes, ss, tt and ff
   :header-rows: 1

   * - Group
     - Result
     - Figure
   * - lock, design, size, structure, bench, grid, equiv, crossings, coverage, macros, placement, mutants, gatesim, power, parasitics, corners, ir, exceptions, constrained, sdc, rtl
     - pass
     - power 113.6 mW at tt with the workload's activity; IR drop 0.04% (0.72 mV on VDD, 0.68 mV on VSS), fed at the block's 57 met5 pin shapes of each net
   * - antenna
     - fail
     - 45 nets, worst ratio 511 on met3 against 400
   * - electrical
     - fail
     - slew over 0.75 ns on 4,673 pins at ss (worst 1.99 ns), 81 at tt, 1 at ff; CR_FB's dout0[16] at 38.1 fF against 27.6 fF
   * - slack
     - fail
     - setup, func, ss: -1.573 ns, 565 of 32,896 endpoints, TNS -253.9 ns; lane output hold, func, ss: -0.075 ns on 31 of 226 endpoints; lane output hold, shift, ff: -0.004 ns on 4 endpoints. Every other mode and corner passes.
   * - clocks
     - fail
     - core_clk port registers spread 1.038 ns at ss (at most 0.5); clock pin slew up to 842.6 ps at tt against 150 ps on 11,684 of 15,268 pins
   * - drc
     - fail
     - 625 markers in 12 rules: m1.2 (277), m2.2 (210), m3.2 (80), m1.7 (21), m2.7 (10), m4.2 (9), via2.2 (5), m1.1, m2.1, m3.1, m3.7, ct.2; density was not checked
   * - lvs
     - fail
     - 53 shorts, and wires touching the SRAMs' inner met1 at their edges (57 faults on the 2-kbyte and 101 on the 1-kbyte macros); 8 of 11 items pass
   * - routing
     - fail
     - 3,789 router markers (1,916 met1 shorts, 892 met2 shorts, 469 met1 spacing) and 1,222 shorts in the wire trace, most within 150 um of FB0's lower east corner

Worst slack (WNS) and total negative slack (TNS) in ns from sign-off's timing reports, over every endpoint of each mode and corner. "Output" is the lane window at the pins.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS, TNS
     - Hold WNS, TNS
     - Output setup
     - Output hold
   * - func, ss
     - -1.573, -253.85
     - +0.344, 0
     - +0.011
     - -0.075 (TNS -1.00)
   * - func, tt
     - +3.720, 0
     - +0.126, 0
     - +0.132
     - +0.081
   * - func, ff
     - +4.217, 0
     - +0.119, 0
     - +0.182
     - +0.143
   * - shift, ss
     - +1.947, 0
     - +0.344, 0
     - +26.372
     - +0.067
   * - shift, tt
     - +5.499, 0
     - +0.126, 0
     - +27.545
     - +0.003
   * - shift, ff
     - +6.649, 0
     - +0.119, 0
     - +28.019
     - -0.004 (TNS -0.01)

The worst setup path runs from ``u_corr.u_engine.slot_q[3]`` to the correlator multiplier's input register ``u_mul.a_q[15]``. The clock slew misses come from the clock-gate clones, each of which drives up to 24 flip-flops directly, over longer wires once the routability-driven placer spread their registers. The latest core_clk sinks are register-file flip-flops behind such gates (``u_regs.g_carrier[2].u_offset``, 5.137 ns at ss).

The project's own checks on the routed layout, with the SPEF of ``make views``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - core_clk insertion and skew (``scripts/clock_tree_report.tcl``)
     - fail: ss 3.263 to 5.137 ns, skew 1.874 ns; tt 1.909 to 3.051 ns, skew 1.142 ns; ff 1.329 to 2.158 ns, skew 0.829 ns
   * - lane skew (``scripts/lane_skew_report.tcl``, output in ``runs/r09/``)
     - pass: worst pin 0.246 ns from its txclk at ss and 0.089 ns at ff; txclk pins within 0.292 ns of each other at ss and 0.126 ns at ff
   * - scan shift of the final netlist (``scripts/scan_shift/run.sh``)
     - pass: all eight chains; the copy with one link cut failed as it must
   * - four-state simulation
     - pass
   * - floorplan and scan check on the placed database
     - pass
   * - each report script on an input that must fail
     - pass

The first clock-tree report also failed because it still expected each SRAM's clk1 on the tree. Port 1's clock is tied low since commit 0682aa4, and the script now expects the six clk0 pins; the figures above are from the corrected script on the same layout. Note that the lane skew report passes while sign-off's output hold check at ss misses by 75 ps: the report gives the plain offset, and sign-off adds the 5% OCV and the 50 ps of uncertainty.

Not run in this record: an ECO on the routed database, and the release bars.
