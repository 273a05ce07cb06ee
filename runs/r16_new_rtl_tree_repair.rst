r16: the changed RTL through the tree's repair
==============================================

The RTL with every setup change of runs/r15_rtl_setup_fixes.rst (merged at 1d2244b, less the trial with copied 1PPS flags) went through the flow of 13b9d99 from synthesis (8 threads, ``make -C flow final``). It reached the tree's repair within the session, and its global routing was still running when the session's work was landed, so nothing of it is routed or signed off.

The tree builder reported::

    cts: released core reset _033901_, 9307 loads, 510 buffers removed
    cts: released core reset rebuilt with 666 leaf buffers
    cts: as built: core_clk at ss over 15243 pins: min 2.760, median 3.216, max 3.471, skew 0.712 ns
    cts: 913 of 1540 last-level drivers delayed toward 3.333 ns at ss
    cts: balanced: core_clk at ss over 15243 pins: min 3.155, median 3.312, max 3.471, skew 0.316 ns

and the tree's repair::

    cts_repair: after repair
    tns max -12.59
    worst slack max -2.18
    worst slack min 0.15

.. list-table:: After the tree's repair, placement estimates held to sign-off's extraction (slow corner unless named)
   :header-rows: 1

   * - Figure
     - r16, changed RTL
     - r13, frozen RTL
   * - setup WNS, TNS at ss
     - -2.18 ns, -12.59 ns, 12 endpoints
     - -1.96 ns, -217.2 ns, 469 endpoints
   * - hold WNS, both corners
     - +0.15 ns
     - +0.12 ns
   * - recovery at ss, removal at ff
     - +6.168 ns, +0.218 ns
     - +5.194 ns, +0.304 ns
   * - core_clk insertion, skew at ss (own report)
     - 3.140 to 3.465 ns, 0.325 ns
     - 3.143 to 3.433 ns, 0.290 ns
   * - at tt
     - 1.796 to 2.017 ns (0.221)
     - 1.799 to 1.998 ns (0.199)
   * - at ff
     - 1.233 to 1.395 ns (0.162)
     - 1.235 to 1.386 ns (0.151)

Six of the twelve failing endpoints are the admission's paths into FB2's clock-gate enable (-2.176 ns, TNS -12.35 ns), which r15 names as the worst path left: its step decode and read request, then the wire to the corner macro. The others are within 0.14 ns: the correlator engine (2), FB3's enable (1), the scheduler's ALU (2) and the admission (1). The core_clk tree's latest sink is within 35 ps of the limit of 3.5 ns on placement estimates, and r11's tree came out 0.19 ns later once routed and extracted with sign-off's rules, so insertion delay is still expected to miss at ss.

Not measured: the routed layout, fb_clk's clock-pin slew at tt, and every sign-off figure.
