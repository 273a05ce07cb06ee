r04: placed timing after the correlator and time-base changes
=============================================================

Two RTL changes followed r03's worst paths, each bit-exact at its unit's ports (the unit benches, the top-level bench and the mutants pass):

- The correlator registers the operands of its parabola-vertex step and its Horner coefficient a cycle ahead, so the divider start and the multiplier's input select come from flip-flops.
- The time base forms the 1PPS phase error and the spread to the last rejected edge at the edge, so the decision cycle before the accumulator load only compares them with the window.

``make place timing`` at commit 1c4823f (8 threads, 15.5 minutes from synthesis) gives 89,054 cells after synthesis and a core of 3,117.0 by 1,558.6 um at 46.02%. Repair added 9.2% of area::

    final |     +9.2% |     656 |    7277 |         40700 |         0

.. list-table::
   :header-rows: 1

   * - Group, func mode
     - r03 setup at ss (ns)
     - r04 setup at ss (ns)
     - r04 hold at ff (ns)
   * - core_clk
     - -3.48 (TNS -1,045.7)
     - -1.24 (TNS -126.3)
     - +0.05
   * - fb_clk
     - +7.93
     - +8.00
     - -0.11
   * - txclk0 to txclk7
     - -0.73 to -1.01
     - -0.73 to -1.30
     -
   * - shift mode
     - TNS 0
     - TNS 0
     -

The worst core_clk paths are now the frame buffer's write address to FB3, from ``u_fbuf.u_admit.commit_carrier`` across the die to the south-east corner (-1.24 ns): the address is selected from the writer's carrier and then crosses about 3 mm of buffered wire in the same cycle. A register for each SRAM's inputs beside the macro is the next change. The correlator still has 269 endpoints between -0.73 and 0 ns. The lane pins fail only against txclk clocks that have no latency before the clock tree. The ``asynchronous`` group reads -0.65 ns from ``test_mode`` through the reset bypass to recovery checks, because the flow leaves ``test_mode`` free; sign-off holds it at 0 in the func mode.

The placed WNS is still outside this stage's aim of -0.60 ns.
