Correlator and servo
====================

The correlator (``u_corr``, module ``corr_top``) measures the loop delay of one carrier at a time and trims that carrier's launch time. You arm a capture through ``CAPTURE_CONTROL``. The unit records 32 lane input samples of the carrier into CR_REF and 32 feedback samples into CR_FB, estimates the delay with integer arithmetic on one pipelined multiplier, and writes the new trim through the register file's servo port. Every number on this page is computed bit for bit by the reference model in ``model/sla/correlator.py``, and the unit testbench checks the RTL against it.

Capture
-------

A write of ``CAPTURE_CONTROL`` with the arm bit set latches the carrier c and its ``NOMINAL_c``, clears the capture flags and sets busy. An arm while busy is ignored and pulses ``capture_arm_ignored``. In the four cycles after the arm the unit computes the nominal lag and its rounding residue::

    V       = NOMINAL_c + D_lane                      (33 bits)
    S       = 75 * V + 2^22                           (V * 38400 = 75 V * 2^9)
    n0      = S >> 23
    residue = ((S mod 2^23) - 2^22) >>> 5             (18 bits, units of 2^14)

The reference capture records the carrier's next 32 pulses of ``lane_load[c]`` with ``{lane_in_i, lane_in_q}`` into CR_REF words 32c to 32c + 31. The tick after the first recorded pulse is tick k0, at which the lane takes the first reference sample. The feedback capture starts at tick k0 + n0, in the tick cycle itself, and records the next 32 ``fb_sample_valid`` words into CR_FB words 32c to 32c + 31. The two captures run independently, so n0 may be shorter than 32 ticks.

The arrival of feedback sample j is its core cycle counted from the start tick, less 2160 j, less the crossing latency ``FB_LATENCY`` of the feedback capture, 8 core cycles (the mean from the last beat at the feedback pins to the sample in core_clk is 7.5 cycles, so arrivals read 0.5 cycle, 6 ns, early). The unit keeps only the sum of the 32 arrivals (18 bits, signed). A cycle counter that loses 2160 at every sample gives each arrival without a tick count, so a sample stream that drifts across a tick boundary is still counted correctly.

The capture is aborted, flagged with bit 3 and leaves the trim unchanged if ``fb_in_reset`` is high in any cycle from the start tick to the 32nd sample, or if no feedback sample arrives within 3,240 cycles (1.5 ticks) of the previous one.

Estimator
---------

The estimator runs once both captures are complete. It takes about 13,000 core cycles (160 us), far less than the 32 ticks of a capture.

Evaluation
~~~~~~~~~~

One evaluation E(l, f) correlates feedback samples 8 + l to 23 + l against reference samples 8 to 23 shifted by f, in units of 2^-15 sample (-2^15 to 2^15). Reference sample i is taken at position x = i - f, so ``n = x >> 15`` and ``mu = (x mod 2^15) << 1``. The reference is reduced to 14 bits and shifted by the cubic Farrow of the shaping engine, without its final scale by 1/6::

    y  = sample >>> 2                                 (ym, y0, y1, y2 = ref[n-1 .. n+2])
    k3 = -ym + 3 y0 - 3 y1 + y2
    k2 = 3 ym - 6 y0 + 3 y1
    k1 = -2 ym - 3 y0 + 6 y1 - y2
    k0 = 6 y0
    t  = sat18(k3)
    t  = sat18(((t * mu) >>> 16) + k2)
    t  = sat18(((t * mu) >>> 16) + k1)
    s  = sat18(((t * mu) >>> 16) + k0)

With the feedback sample (fI, fQ) and the shifted reference (sI, sQ), the four 40-bit sums are::

    C_i = sum(fI sI + fQ sQ)        C_q = sum(fQ sI - fI sQ)
    E_s = sum(sI^2 + sQ^2)          E_f = sum(fI^2 + fQ^2)

Metric
~~~~~~

An evaluation gives the metric J = |C|^2 / E_vary, where E_vary is the energy that changes within a search and E_fixed the one that does not. The lag search varies E_f and fixes E_s, the fractional search the reverse. The result is rho^2 times the 24-bit mantissa of E_fixed, so metrics of one search compare directly::

    sf    = right shifts that bring E_fixed below 2^24
    sv    = right shifts that bring E_vary below 2^24, plus 1 if sf + sv is odd
    C'    = C >>> ((sf + sv) / 2)                     (|C'| <= 2^24)
    h     = C' >>> 9,  low = C' mod 2^9
    P     = max(0, 4 (h_i^2 + h_q^2) + ((h_i low_i + h_q low_q) >>> 6))
    J     = (P << 16) / (E_vary >> sv)                (0 if the divisor is 0, 27 bits)

The square drops low^2, which is below 2^-26 of the result.

Search
~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Evaluations
     - Rule
   * - Lag search
     - E(l, 0), l = -8 to 7
     - l* is the first largest J
   * - Edge
     -
     - l* = -8 or 7 rejects the capture (bit 1)
   * - Flat
     - E(l* - 4, 0) and E(l* + 4, 0), those inside -8 to 7
     - rejects (bit 2) if 16 J_side >= 15 J(l*), or if 2 J(l*) < mantissa of E_s (rho^2 below 1/2)
   * - Coarse
     - E(l*, 4096 k), k = -8 to 8
     - k* is the first largest J over k = -7 to 7
   * - Vertex
     -
     - f1 = 4096 k* + vertex(J(k* - 1), J(k*), J(k* + 1), 2048)
   * - Fine
     - E(l*, f1 - 1024), E(l*, f1), E(l*, f1 + 1024)
     - if the centre is the largest, f = f1 + vertex(..., 512); otherwise f = f1 -/+ 1024 toward the larger side

The vertex of three metrics L, M, R spaced 2h apart is 0 if L = R, h toward the larger side if 2M - L - R <= |L - R|, and otherwise ``floor(|L - R| h / (2M - L - R))`` toward the larger side. f lies within -31,744 to 31,744.

The flat test looks at the correlation four lags (half a symbol) either side of the peak. A reference with too little change, such as a run of equal C4FM levels, is close to a tone. Its correlation magnitude hardly falls off with the lag, and the refinement would follow interpolation errors. The threshold 15/16 was pinned with the Monte Carlo below. It keeps every accepted capture under half the 250 ns limit and rejects about one C4FM capture in five.

Delay, error and servo
~~~~~~~~~~~~~~~~~~~~~~

T = 2160 C, so the specification's tau is computed in units of 2^-15 core cycles and converted with ``round(2^43 / 82.944e6) = 106,050``::

    Y     = 2160 (l* 2^15 + f) + 2^10 arrival_sum - ((2160 residue) >>> 3)      (32 bits)
    small = (((Y >>> 15) * 106050) + (((Y mod 2^15) * 106050) >> 15)) >>> 11      (tau - NOMINAL_c)
    tau   = NOMINAL_c + small (mod 2^32)
    e     = sat32(small - trim_c)
    trim_c = sat32(trim_c + ((KP (e - e_prev)) >>> 7) + ((KI e) >>> 7))

The conversion constant is 2.8e-6 high, which is below 2 ns over the window. The servo products are taken in 16-bit halves, which is exact. ``e_prev`` of the carrier is updated on every accepted capture, also when the ring wins the trim write.

.. list-table:: Results of a capture
   :header-rows: 1

   * - Output
     - Value
     - Updated
   * - ``capture_flags``
     - bit 0 accepted, bit 1 edge, bit 2 flat, bit 3 aborted
     - at the end of every capture, cleared at the arm
   * - ``capture_delay``
     - tau
     - accepted captures only
   * - ``capture_error``
     - e
     - accepted captures only
   * - ``capture_lag``
     - bits 4:0 l*, bits 31:16 f
     - accepted captures only
   * - ``servo_trim_wr``, ``servo_trim_value``
     - one pulse on the carrier's bit of ``servo_trim_wr``, with the new trim
     - accepted captures only

Accuracy
--------

The Monte Carlo drives the reference model of the transmit path (shaping engine, compensation filter and CIC) with random dibits, a random Farrow fraction and a random NOMINAL from 160 to 560 us. The loop delay is NOMINAL plus a uniform offset of -6 to +6 samples, so the peak covers lags -7 to +6 and every fraction. The feedback receiver model takes the output sample nearest to each delayed instant on its own clock, within 50 ppm of 38.4 ksps and at a random phase. Run it with::

    python3 model/corr_montecarlo.py --captures 10000 --loops 200 --jobs 2

.. list-table:: 10,000 captures, seed 1
   :header-rows: 1

   * - Modulation
     - CIC_ORDER
     - Captures
     - Rejected flat
     - Worst error (ns)
     - RMS error (ns)
   * - C4FM
     - 3
     - 1,687
     - 17.3%
     - 110.3
     - 30.3
   * - C4FM
     - 4
     - 1,685
     - 18.2%
     - 89.5
     - 21.3
   * - C4FM
     - 5
     - 1,675
     - 19.5%
     - 118.8
     - 21.4
   * - CQPSK
     - 3
     - 1,604
     - 5.0%
     - 69.4
     - 21.5
   * - CQPSK
     - 4
     - 1,642
     - 5.2%
     - 49.3
     - 15.7
   * - CQPSK
     - 5
     - 1,707
     - 6.3%
     - 51.4
     - 16.2

No capture was rejected on an edge lag. Every accepted capture is within 118.8 ns of the true delay, against the limit of 250 ns. Without the flat test the worst C4FM error was 632 ns, so the test is needed. The remaining error comes mostly from the cubic interpolation of C4FM, whose spectrum is wider than that of CQPSK, and from the feedback receiver's choice of the nearest output sample (up to 24 ns).

In the closed-loop runs a loop of NOMINAL plus -4 to +4 samples is captured three times in a row with KP 0 and KI 1, counting accepted captures only. Over 200 loops the first capture moved the trim to within 63.6 ns of the true error, and the second and third moved it by at most 86.6 ns, against the limit of 500 ns. The script exits non-zero if any accepted capture misses 250 ns or any later move reaches 500 ns.

Implementation
--------------

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``corr_top``
     - arm, nominal lag, reference and feedback capture, arrival sum, abort, result registers, ``e_prev`` of each carrier, CR_REF (``u_cr_ref``) and CR_FB (``u_cr_fb``)
   * - ``corr_engine``
     - search sequencer, reference window, Farrow coefficients, four accumulators behind one adder, normalization, vertex, delay and servo
   * - ``corr_mul``
     - 18 x 18 signed multiplier, inputs and output registered, split at bit 9 of b into two halves with a register between them (latency 3)
   * - ``corr_div``
     - restoring divider, 50-bit dividend, 28-bit divisor, one bit per cycle
   * - ``corr_sram``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8`` (``u_macro``), port 0 only. The read data register ``rdata_q`` loads only at the edge after a read and then holds

Each evaluation first reads four reference words into the window. Then every reference sample takes 15 cycles, in which the multiplier is issued as follows. A product issued in slot n is available in slot n + 3.

.. list-table::
   :header-rows: 1

   * - Slot
     - Product
   * - 0, 1
     - k3 mu of I and Q. Slot 0 also reads the next reference word and the feedback word
   * - 2, 5
     - fI^2, fQ^2
   * - 3, 4, 6, 7
     - Horner steps of I and Q with k2, then k1
   * - 9, 10
     - sI fI and sQ fQ, where sI and sQ are the last Horner step
   * - 11, 12, 13, 14
     - sI fQ, sQ fI, sI^2, sQ^2. Slot 14 shifts the window

Samples are stored as ``{I, Q}``, I in bits 31:16. The arm bank (carrier, nominal), the nominal-lag register, the result registers and each carrier's ``e_prev`` are on their own ``clk_gate``. The four accumulators and the adders of the capture control are 40 bits wide. Each is alone in its cycle behind a register.
