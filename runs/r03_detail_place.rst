r03: repair and detailed placement, and the first placed timing
===============================================================

The first attempt at detailed placement (``make place``, 8 threads) was stopped after 30 minutes, still in the first pass of ``repair_design``::

    Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
            0 |     +0.0% |       0 |       0 |             0 |     86561

The stitched netlist has unbuffered nets with thousands of loads (the synchronized resets, ``scan_en`` on 14,945 scan flip-flops, the clock-gate test enables). With ``repair_design -buffer_gain 4.0`` these are buffered by gain first, and the whole repair finished in about 8 minutes::

    final |     +8.0% |     625 |    6726 |         36763 |         0

Timing at ss with placement parasitics, 5% OCV and the specification's uncertainty then showed core_clk at -3.12 ns. The worst paths started at ``g_lane[5].u_lane.u_ctrl.segment[0]`` and ended in lane 0: flat synthesis had merged the eight lanes' equal schedule registers into one, whose fanout across the south band took 11 ns of buffers. ``lane_ctrl`` now keeps its registers, like ``lane_out``.

The rerun (``make place timing``, 15.5 minutes from synthesis, commit be2f26b) gives:

.. list-table::
   :header-rows: 1

   * - Group
     - setup at ss (ns)
     - hold at ss (ns)
     - hold at ff (ns)
   * - core_clk
     - -3.48 (TNS -1,045.7)
     - +0.29
     - +0.05
   * - fb_clk
     - +7.93
     - +0.19
     - -0.18
   * - ring_clk
     - +26.19
     - +0.67
     - +0.18
   * - txclk0 to txclk7
     - -0.73 to -1.01
     - +1.04 to +1.07
     - +0.51 to +0.52
   * - shift mode, all groups
     - TNS 0.00
     -
     -

No lane endpoint fails any more. Of the first 3,000 failing endpoints, 301 are in the correlator, 115 in the time base, 74 in the frame buffer, 71 in the scheduler and 4 in the shaping engine; the rest are lane pins. The worst paths are:

- ``u_corr.u_engine.slot_q[1]`` to the multiplier's input register, -3.48 ns: an operand select and Farrow pre-add in one cycle.
- ``u_fbuf.u_admit.commit_carrier[2]`` to FB3's ``addr0``, -3.36 ns: the address is selected from the writer's carrier in the cycle of the access.
- ``u_tbase.u_pps.inc_triple_q`` to ``u_tbase.acc_q``, -1.46 ns (r02's database): the 1PPS load path ahead of the accumulator's register.

The txclk figures mean little before the clock tree: txclk's generated clocks carry no latency yet, so txclk's own clock-to-output is missing from the window. The fb_clk hold miss at ff is the data delay that the plan adds on the feedback inputs, not built yet.

The placed WNS is outside the -0.60 ns aim of this stage. The correlator's and the time base's paths are being restructured in the RTL; the frame buffer's address select and the scheduler's paths are next.
