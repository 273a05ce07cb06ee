Specification
=============

cleburne-sla is the launch-time alignment transmitter of a P25 simulcast site exciter. One instance serves the eight carriers of a site. Voice frames arrive with 64-bit GPS launch timestamps and are held for up to 800 ms. At each launch time the frame's dibits are mapped and shaped into complex baseband (C4FM or CQPSK), delayed by a fractional amount, interpolated by 540 and sent to the digital upconverter on one DDR lane per carrier at 20.736 Msps. A feedback receiver returns a loopback of one carrier at a time, and a correlator measures the loop delay and trims that carrier's launch time.

The block is one flat hardened level in sky130hd with six SRAM macros. The core clock is 82.944 MHz (12.056 ns). This document gives the behaviour at the ports and registers, the arithmetic of every datapath and the timing that a testbench checks. The reference model in ``model/`` computes the same integers. The port and register tables are in :doc:`interface`, the floorplan and clocking in :doc:`implementation`, and the review of this plan in :doc:`design_review`.

Sizes and rates
---------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Core clock
     - 82.944 MHz, 12.056 ns
     - 2160 x 38.4 kHz
   * - Tick
     - every 2160 core cycles, 38.4 kHz
     - one input sample per carrier
   * - Symbol rate
     - 4800 symbols/s, 8 samples per symbol
     - 38,400 / 4,800
   * - Lane output rate
     - 20.736 Msps, one sample every 4 core cycles
     - 2160 / 4 = 540 samples per tick
   * - CIC interpolation
     - by 540, order ``CIC_ORDER`` (3 to 5, default 3, chosen at the first synthesis)
     -
   * - Frame store per carrier
     - 240 words of 16 dibits, 3,840 dibits
     - 3,840 / 4,800 = 800 ms
   * - Time unit
     - 2^-32 s (one LSB of the time of day's fraction)
     - 1 sample = 2^32 / 38,400 = 111,848.1 units

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Relation
   * - ``core_clk``
     - pin
     - 12.056 ns
     - main
   * - ``txclk0`` to ``txclk7``
     - ``txclk[n]``, core_clk divided by 2 in this block
     - 24.112 ns
     - generated, synchronous
   * - ``fb_clk``
     - pin, from the feedback receiver
     - 24.112 ns nominal
     - asynchronous
   * - ``ring_clk``
     - pin
     - 50 ns
     - asynchronous

Each clock domain has its own active-low reset pin (``core_rst_n``, ``fb_rst_n``, ``ring_rst_n``). Each is asserted asynchronously and released through a two-stage synchronizer in its own domain. Every crossing between two domains is reset whenever either domain is reset, each reset being synchronized into the other domain.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``core_rst_n``
     - 400 ns (8 ring_clk cycles)
     - Every core register returns to its reset value: registers, time of day (time not valid), frame queues empty, streams idle, capture idle. txclk is held low and lane data is zero. ``frame_ready`` and ``thru_out_valid`` are low. The ring node forwards packets unserved (done bit clear). Feedback samples are discarded.
   * - ``ring_rst_n``
     - 400 ns (8 ring_clk cycles)
     - The ring node's delay line is cleared and ``ring_out`` is zero. A packet in the delay line is lost. A register access that has reached the core is completed whole, and one that has not is never performed. Core state is unchanged.
   * - ``fb_rst_n``
     - 200 ns (8 fb_clk cycles)
     - The feedback capture drops any partly received sample. A capture that is collecting feedback samples is aborted, flagged in ``CAPTURE_STATUS`` and leaves the trim unchanged. Core state is otherwise unchanged.

The minimum lengths cover the reset's own synchronizer and those of every domain that it clears. A reset shorter than its minimum length leaves the design in an unspecified state. The first access after a reset ends is accepted at the first cycle in which the port's logic is out of reset: ``frame_ready`` rises on the third core_clk edge after ``core_rst_n`` rises, and the ring node serves a packet whose command byte arrives on or after the fourth ring_clk edge after both resets have ended.

There are two modes. In ``func`` the design runs as described here. In ``shift`` every clock pin runs at 40 ns with ``scan_en`` and ``test_mode`` high, and the eight scan chains shift. ``test_mode`` bypasses the reset synchronizers, so the resets act directly, and forces the clock gates open. The design has full scan: every flip-flop is on one of the eight chains (:doc:`implementation` gives them).

Time base
---------

The time of day (ToD) is 64 bits, seconds in bits 63 to 32 and the fraction of a second in bits 31 to 0. The time base holds it in an 88-bit accumulator ``acc`` with 24 further fraction bits, so ToD = ``acc[87:24]``. Every core cycle ``acc = acc + inc``, where ``inc`` is an unsigned 32-bit increment in units of 2^-56 s. The reset value of ``inc`` is ``INC_NOM = 868,749,928`` (round(2^56 / 82.944e6)). The addition finishes in one cycle.

The ``pps_in`` pin is synchronized by two flip-flops and its rising edge detected by a third. The ToD is loaded in the cycle after the edge is detected, which is ``PPS_LATENCY = 3`` core cycles after the first flip-flop samples the pin high. The phase error of an edge is::

    frac  = acc[55:24] as a signed 32-bit value
    e     = frac - ((PPS_LATENCY * inc) >> 24)        (33 bits, compared exactly)

Here ``acc`` is the value that the load replaces, the value that the accumulator would hold without the load in the first cycle that holds the loaded value. An edge at the exact second of a correct ToD then gives e = 0. An edge is handled as follows, in this order.

1. If the time is not valid and a GPS second is pending (``GPS_SECOND`` was written since the last acquisition), the edge acquires: ``acc = {GPS_SECOND, 32'd0, 24'd0} + PPS_LATENCY * inc``, the time becomes valid, and the pending flag clears. ``inc`` is unchanged. Without a pending second the edge is ignored.
2. If the time is valid and ``|e| <= PPS_WINDOW``, the edge is accepted: ``acc = {S, 32'd0, 24'd0} + PPS_LATENCY * inc``, where S is the whole second nearest the ToD (``acc[87:56] + acc[55]``), and ``inc = inc - clamp(e >>> 2, -65536, 65535)``. The accept count increases.
3. Otherwise the edge is rejected and counted. Two rejected edges are consistent when ``frac - frac_prev``, taken modulo 2^32 as a signed value, lies within ``PPS_WINDOW``. A consistent edge increases the consecutive-reject count, and any other rejected edge restarts it at 1. When it reaches ``PPS_REACQUIRE`` (reset value 3), the edge re-acquires as in step 2 without changing ``inc``, and the count clears. A re-acquiring edge uses ``GPS_SECOND`` as S if a second is pending, and clears the pending flag. It counts as rejected. An accepted edge also clears the count, and an acquiring edge counts as neither accepted nor rejected.

A missing edge changes nothing, and the ToD runs on at the last increment. Software can also set the time without 1PPS: a write to ``TOD_FRACTION`` loads ``acc = {TOD_SECONDS written, fraction, 24'd0}`` and makes the time valid, so the site controller can set the time from another source. A ``TOD_FRACTION`` write in the cycle of a 1PPS load wins, and the edge is counted, and an accepted edge still corrects ``inc``, as it was decided. A write to ``GPS_SECOND`` in the cycle of an accepted or rejected edge clears the counts, and the edge is then counted. Writing ``GPS_SECOND`` while the time is valid only stores the value, which the next re-acquisition uses as S in place of the nearest second. Until the time is valid every frame is dropped and counted.

A free-running tick counter counts core cycles 0 to 2159 and starts at 0 in the first cycle after the core reset is released. The cycle in which it is 0 is a tick. At each tick the time base latches ``tick_time = acc[87:24]`` and ``span = (2160 * inc) >> 24``, both valid from the cycle after the tick. The predicted time of the next tick is ``tick_time + span``.

Frame input and frame buffer
----------------------------

Frames arrive on ``frame_data[63:0]`` with ``frame_valid`` and ``frame_ready``; a word moves in a cycle in which both are high. A frame is a header word, a timestamp word and the dibit words.

.. list-table:: Frame format
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - 0, header
     - 2:0
     - carrier c
   * -
     - 27:16
     - dibit count D, 1 to 3,840
   * -
     - other
     - zero
   * - 1, timestamp
     - 63:0
     - launch time of the centre of the frame's first symbol, 2^-32 s
   * - 2 to 1 + ceil(D/32)
     - 2i+1:2i
     - dibit 32(w-2) + i of the frame; bits past dibit D-1 are ignored

The writer decides each frame at its header, before any dibit is stored. It drops a frame, counting it in that carrier's drop count, if the time is not valid, if D is 0 or over 3,840, if the launch lies more than 800 ms ahead (``ts - now > 3,435,973,837``, with ``now`` the ToD two cycles after the header word is accepted, which is the cycle after the timestamp word when ``frame_valid`` stays high), if the frame has already ended (``ts + D * 894,785 - now``, as a signed 64-bit value, is negative), or if the carrier's queue lacks room: fewer than D free dibits, or no free descriptor when the frame does not continue the last one. The room, descriptor and continuation conditions are taken when the decision is committed, at most 40 cycles after the header. A dropped frame's dibit words are still taken and discarded. A frame's dibit words must be delivered within four tick periods of its header. ``frame_ready`` depends only on the SRAM write arbiter, so a full queue on one carrier never holds up another.

A frame continues the carrier's stream when its timestamp equals the end time of the carrier's last admitted frame within half a sample. The end time is the last frame's stream timestamp plus the stream's dibit count so far times one symbol. The test is::

    delta = (ts - stream_ts) * 38400 mod 2^56                   (in 2^-32 samples)
    e     = delta - 8 * (stream_dibits mod 2^21) * 2^32 mod 2^56, as a signed 56-bit value
    continues  if |e| < 2^31

and it is made only while the last descriptor has dibits not yet consumed by the engine. The modulus 2^56 is 2^24 samples (about 437 s), so a stream's length never limits the test. A frame a whole multiple of 2^24 samples away from the stream's end would also pass. Such a frame is not admitted in operation, because the frame lies at most 800 ms ahead of the time of day and a stream with dibits left ends within the store's 800 ms plus the carrier's adjustment, unless the time of day has been stepped by more than 436 s. A continuing frame extends that descriptor's dibit count and its dibits are packed directly after the earlier ones, so contiguous frames use one descriptor and all 240 dibit words. Any other admitted frame opens a new descriptor and starts a new stream, which takes its own time match.

Each FB SRAM holds two carriers: carrier 2k in words 0 to 255 and carrier 2k+1 in words 256 to 511 of FBk. In each half, words 0 to 239 are a ring of 3,840 dibits (dibit j of the ring in word j/16, bits 2(j mod 16)+1 to 2(j mod 16)) and words 240 to 255 hold the descriptor ring. A descriptor is three words: timestamp low, timestamp high, and the start dibit (bits 11:0) with the dibit count (bits 27:16). There are five descriptors per carrier.

Each SRAM has one port in use. A read for the engine has priority over a descriptor or tail read, which has priority over a frame write. A write that loses waits, and ``frame_ready`` falls while the writer's buffer is full. The engine's reads are never refused. Every access reaches the SRAM one cycle after it is granted. All accesses pass that stage in the order of their grants, so a read granted after a write to the same word returns the written data. A running stream needs at most one dibit per carrier per tick, and a start needs one skip and up to nine takes in its slot.

Launch scheduler
----------------

For carrier c the scheduler holds the stream timestamp ``ts`` and the applied adjustment ``adj_c``, a signed 32-bit value that follows the target ``offset_c - trim_c`` (``OFFSET`` and ``TRIM`` registers, saturated to 32 bits). While the carrier is idle or waiting, and at the time match, ``adj_c`` is loaded with the target whole. While a stream runs it moves toward the target by at most ``ADJ_SLEW = 1747`` units (1/64 sample) per tick, so a trim or offset change never makes the live stream jump.

The effective launch time is ``L = ts + adj_c - G``, where G is the transmit path's group delay (below). In the lane window of tick period k-1 the scheduler forms ``B = tick_time + 2 * span`` from that period's tick_time and span, the predicted time of tick k+1. B is zero in the first tick period after core reset. The scheduler takes carrier c's ``OFFSET``, ``TRIM`` and ``MODULATION`` bit and its head descriptor within 40 cycles after cycle 256c - 64 of the tick period (for carrier 0, cycle 2096 of period k-1), so a register write that must take effect in a given tick should lie at least 40 cycles away from that cycle. Each tick it updates the applied adjustment first, and then computes the position for tick k+1 with the updated value::

    d  = B - L                         (64-bit, two's complement)
    P  = d * 38400 mod 2^56            (shift and add: d<<15 + d<<12 + d<<10 + d<<9)
    I  = P[55:32]                      (stream sample index, signed 24-bit)
    mu = P[31:16]                      (fraction, 16 bits)

For a waiting stream, ``d`` is saturated to 40 bits before the multiplication, so the sign of I is that of d, and a late start's index is exact up to 2^39 units (128 s) and never above 4,915,199. For a running stream, ``d`` is taken modulo 2^48 without saturation, so I is the stream's sample index modulo 2^24 and mu is exact. The stream timestamp stays fixed while contiguous frames extend the stream, so this lets a stream run for any length of time. A step of the time of day by 2^23 samples (218 s) or more during a stream is seen modulo 2^24. A waiting stream makes its time match at the first tick for which I is not negative. That tick is the time match. If I is 0 the stream starts on time. If I is greater than 0 the frame is late and joins in progress at sample I. If it has already ended (I - 1 > 8D + 48), the start skips past the descriptor's end, which retires it, writes a zero sample and ends the stream in the same slot. A new stream takes its time match only after its first frame has been stored, which is 4 to 8 cycles after its last dibit word is accepted, depending on the SRAM port's other traffic.

Group delay
~~~~~~~~~~~

The shaping filter delays by 28 samples, the compensation filter by 3 samples, the CIC by ``CIC_ORDER * 539 / 2`` output samples and the lane pipeline by ``LANE_LATENCY = 22`` core cycles. With ``T = 2^32 / 38400`` and ``C = 2^32 / 82.944e6`` (units per core cycle)::

    G = round(31 * T + (LANE_LATENCY + 2 * CIC_ORDER * 539) * C)

.. list-table::
   :header-rows: 1

   * - CIC_ORDER
     - G (2^-32 s)
     - D_lane (2^-32 s)
   * - 3
     - 3,635,892
     - 504,145
   * - 4
     - 3,691,712
     - 559,965
   * - 5
     - 3,747,533
     - 615,786

``D_lane = round(3 * T + (LANE_LATENCY + 2 * CIC_ORDER * 539) * C)`` is the delay from a lane input sample to the centre of its response at the pins. The model's ``group_delay()`` is the authority for these integers; this table is regenerated from it.

Shaping engine
--------------

The engine serves the carriers in turn. Tick period k is split into eight slots of 256 cycles: carrier c is served in cycles 256c to 256c+255 after tick k, and its lane input sample for tick k+1 is written before the slot ends. Cycles 2048 to 2159 belong to the lanes' compensation filters.

Each carrier shapes one continuous symbol stream. Symbol m is mapped from dibit m of the stream:

.. list-table::
   :header-rows: 1

   * - Dibit
     - C4FM level s
     - CQPSK phase step (units of pi/4)
   * - 01
     - +3
     - +3
   * - 00
     - +1
     - +1
   * - 10
     - -1
     - -1
   * - 11
     - -3
     - -3

Shaped sample n = 8m + p (p = 0 to 7) is ``x[n] = sum over j = 0..7 of h[p + 8j] * s[m - j]``, with h[t] = 0 for t > 56 and s[m] = 0 for m < 0 and for m at or past the stream's end. The shaping filter h is a raised cosine of roll-off 0.2 at 8 samples per symbol over 57 taps, windowed by a Kaiser window of beta 4 and scaled so that each polyphase branch sums to about 1024:

``h[0..56] = -5, -7, -7, -5, 0, 8, 18, 29, 38, 42, 38, 25, 0, -34, -74, -113, -143, -155, -138, -88, 0, 124, 277, 448, 622, 782, 910, 993, 1022, 993, 910, 782, 622, 448, 277, 124, 0, -88, -138, -155, -143, -113, -74, -34, 0, 25, 38, 42, 38, 29, 18, 8, 0, -5, -7, -7, -5``

C4FM
  s is the level. A steady +3 advances theta by 24,576 per symbol, 3,072 per sample on average (1,800 Hz); the branch sums of h are 1,022 to 1,026, so single samples step by 3,066 to 3,078. The FM phase is a 16-bit accumulator, ``theta[n] = (theta[n-1] + x[n]) mod 2^16`` with ``theta = 0`` before the stream's first generated sample. The sample is ``y[n] = (COS(theta[n]), SIN(theta[n]))`` from the quarter-wave table below, indexed by ``theta[15:6]``.

CQPSK
  The phase state ``phi`` (3 bits, units of pi/4) starts at 0 and ``phi[m] = phi[m-1] + step[m] mod 8``. The symbol is ``a[m] = (A(phi), A(phi - 2))`` with ``A = 256, 181, 0, -181, -256, -181, 0, 181`` for phi = 0 to 7, so a[m] is 256 times e^(j phi pi/4) rounded. I and Q are shaped separately, ``y[n] = ((sum h * a_I) >>> 4, (sum h * a_Q) >>> 4)``.

The sine table has 257 entries ``Q[i] = round(16383 * sin(pi * i / 512))``. For a 10-bit phase u with quadrant q = u[9:8] and index i = u[7:0]: SIN is Q[i], Q[256 - i], -Q[i], -Q[256 - i] for q = 0 to 3, and COS(u) = SIN(u + 256).

Stream, window and Farrow interpolator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each carrier the engine keeps a window of four consecutive shaped samples ``y[n_e - 1], y[n_e], y[n_e + 1], y[n_e + 2]`` and the stream index ``n_e``. Samples with n < 0, and samples past the stream's last one, are zero. A stream of M symbols has its last sample at ``n_last = 8M + 48``. M is known once the engine asks for dibit M and the frame buffer reports that the descriptor is exhausted; no frame can continue the stream after that.

The engine keeps ``n_e`` and ``n_last`` modulo 2^24 and compares indices only through their differences ``I - n_e`` and ``n_e - 1 - n_last``, each taken modulo 2^24 as a signed 24-bit value. In operation these differences stay far inside plus or minus 2^23, so a stream of any length behaves as it would with exact indices. A start index is always from 0 to 2^23 - 1.

In carrier c's slot the engine does one of three things, as the scheduler orders:

- idle: write a zero sample to lane c.
- start (time match, index I >= 0): clear the carrier's state, skip the dibits of symbols before ``max(0, floor((I - 1)/8) - 7)``, load the following symbols up to the one that holds sample ``max(I - 1, 0)`` into the filter history without generating samples, set ``theta`` to 0 before that sample, generate the window for ``n_e = I``, and interpolate.
- run (index I): advance ``n_e`` by ``min(max(I - n_e, 0), 2)`` samples, generating each new sample, and interpolate. A larger jump of I (after the time of day has been stepped) is taken over the following ticks. A jump of 2^23 samples or more appears as one in the other direction.

The engine tests ``n_e - 1 - n_last > 0`` after advancing, in each start or run. Once it holds, the stream has ended: the engine writes a zero sample in that slot, reports the carrier idle, and writes zero samples until the scheduler starts the next stream, which can be from the following tick. In a start, ``phi`` is 0 before the first loaded symbol and ``theta`` is 0 before sample ``max(I - 1, 0)``, so a late join's C4FM phase, and beyond its first eight symbols its CQPSK phase, differ from those of an on-time stream.

The interpolator is a cubic Lagrange Farrow structure evaluated at ``n_e + mu / 2^16``. With ``ym, y0, y1, y2`` the window (I and Q treated alike, 16-bit signed)::

    k3 = -ym + 3*y0 - 3*y1 + y2
    k2 = 3*ym - 6*y0 + 3*y1
    k1 = -2*ym - 3*y0 + 6*y1 - y2
    k0 = 6*y0
    t  = k3
    t  = ((t * mu) >>> 16) + k2
    t  = ((t * mu) >>> 16) + k1
    t  = ((t * mu) >>> 16) + k0
    z  = sat16((t * 10923) >>> 16)

``>>>`` is an arithmetic shift (floor) and sat16 saturates to -32768 to 32767. z is the lane input sample for tick k+1.

Carrier lanes
-------------

Each lane takes its input sample z[k] (I and Q, 16-bit) at tick k. If no sample was loaded in the tick period before, which happens only after reset, the lane takes its previous sample again (zero after reset).

Compensation filter
  A 7-tap symmetric FIR, ``w[k] = sat18((c0*z[k-3] + c1*(z[k-2] + z[k-4]) + c2*(z[k-1] + z[k-5]) + c3*(z[k] + z[k-6])) >>> 13)``, computed in cycles 2048 to 2159 for the sample of the next tick. It corrects the CIC's droop up to 6.5 kHz and its gain. sat18 saturates to 18 bits.

  .. list-table::
     :header-rows: 1

     * - CIC_ORDER
       - c0, c1, c2, c3 (Q13)
       - output shift S
       - integrator width
     * - 3
       - 21487, -4013, 706, -73
       - 19
       - 37
     * - 4
       - 23214, -5580, 1070, -115
       - 28
       - 46
     * - 5
       - 25102, -7262, 1497, -166
       - 37
       - 55

CIC interpolator
  Order N = ``CIC_ORDER``, rate change 540, differential delay 1. N combs at the input rate (``c_i[k] = c_{i-1}[k] - c_{i-1}[k-1]``, ``c_0 = w``, 18 + N bits, which never overflow), then N integrators at the output rate. Output sample j of tick k (j = 0 to 539) is driven into the first integrator as ``u[540k + j] = c_N[k]`` if ``j = 5 - N``, else 0. The integrators are ``A_0[t] = A_0[t-1] + u[t]`` and ``A_i[t] = A_i[t-1] + A_{i-1}[t-1]``, in two's complement of the integrator width. The output is ``v[t] = sat16(A_{N-1}[t] >>> S)``. The offset 5 - N makes the latency the same for every order.

Beats and pins
  Output sample v[t] leaves on the lane as four beats on consecutive core cycles: I[15:8], I[7:0], Q[15:8], Q[7:0]. txclk toggles every core cycle and rises with the first and third beats. The lane's first beat of the CIC's response to tick k (t = 540k + 5 - N + N - 1 = 540k + 4) leaves the pins ``LANE_LATENCY = 22`` core cycles after tick k. During core reset txclk is low and the data are zero. Counting cycle 0 as the first cycle after the core reset is released, txclk is low in cycles 0 and 1 and high in every even cycle from cycle 2, and beat b of output sample t leaves in cycle 4t + 6 + b, so the first rising edge of txclk after reset carries beat 0. The eight lanes are in step, so equal inputs leave all eight lanes in the same core cycle.

The launch latency from the time match (tick k+1 in the scheduler's terms) to the lane pins is therefore 22 core cycles for every carrier, modulation and CIC order.

Capture and servo
-----------------

A write to ``CAPTURE_CONTROL`` with the arm bit set arms a capture of one carrier. The reference capture records that carrier's next 32 lane input samples (z, at 32 consecutive ticks) into CR_REF. Let ``n0`` be the nominal loop delay in whole samples, ``n0 = round((NOMINAL_c + D_lane) * 38400 / 2^32)``. The feedback capture starts n0 ticks after the reference capture's first tick and records the next 32 valid feedback samples into CR_FB, each with its arrival time: the core cycle at which it arrived, counted from the feedback capture's first tick, less 2160 j for feedback sample j and less the feedback capture's crossing latency.

The correlator forms, for each lag l from -8 to +7, the energy-normalized complex correlation of reference samples 8 to 23 against feedback samples 8 + l to 23 + l, and takes the lag with the largest normalized magnitude. A peak on lag -8 or +7, or a reference with too little change to give a sharp peak, rejects the capture: it is flagged and the trim is left unchanged. Otherwise the fractional lag f is refined by shifting the reference with the cubic Farrow interpolator and searching for the maximum of the normalized correlation. The measured loop delay, from the lane pins to the arrival of the sample's last beat at the feedback pins, is::

    tau = (n0 + l + f) * T + arrival * C - D_lane

where arrival is the mean of the 32 arrival times in core cycles. Its error is ``e = tau - NOMINAL_c - trim_c`` and the servo updates the trim::

    trim_c = sat32(trim_c + ((KP * (e - e_prev)) >>> 7) + ((KI * e) >>> 7))

KP and KI are unsigned 8-bit gains in units of 1/128, reset 0 and 128. With the reset gains one capture moves the trim by exactly the measured error. ``e_prev`` is the carrier's previous accepted error, 0 after reset. The exact estimator, its thresholds and its arithmetic are in :doc:`correlator`.

A capture armed while one is in progress is ignored and flagged. A ring write to ``TRIM_c`` in the cycle of a servo update of the same trim wins, and the servo update is lost and flagged. An fb reset during the feedback capture aborts the capture and flags it. A capture that receives no feedback sample for 3,240 core cycles is aborted and flagged in the same way.

Register ring
-------------

The ring is an 8-bit bus through the ring node, one byte per ring_clk cycle. ``ring_out`` is ``ring_in`` delayed by ``RING_DELAY = 12`` ring_clk cycles, with the node's changes applied. An idle ring carries 0x00. A packet is six consecutive bytes:

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0, command
     - bit 7 start (1), bit 6 write (1) or read (0), bit 5 done, bits 4:0 node id
   * - 1
     - register address
   * - 2 to 5
     - data bits 31:24, 23:16, 15:8, 7:0

The node looks for a start byte whenever it is not inside a packet. A packet with node id ``RING_NODE_ID = 0x0A`` and done clear is served: a write is performed with the data of bytes 2 to 5, and a read replaces bytes 2 to 5 with the register's value. A served packet leaves with done set. A packet for another node, or one already done, passes unchanged. A packet that the node cannot serve, because the core is in reset or the previous access has not finished, passes with done clear and no access. The node passes one access at a time to the core by a toggle handshake with held data, and an access takes at most 6 ring_clk cycles, so packets may follow each other without gaps.

Through bus
-----------

``thru_in_data`` and ``thru_in_valid`` pass to ``thru_out_data`` and ``thru_out_valid`` through exactly two core_clk register stages, A and B. The valid bits are cleared by the core reset; the data bits are not reset.

Feedback lane
-------------

The feedback lane has the lanes' beat format on ``fb_data[7:0]``, DDR on ``fb_clk``, with ``fb_valid`` high for the four beats of each 38.4 ksps sample. Data are edge aligned, so each beat is captured on the following fb_clk edge. The first beat of a sample is on a rising edge. A complete sample crosses into core_clk with a toggle handshake and held data, and is given its arrival time there. Samples are discarded unless the feedback capture is collecting.

RTL freeze
----------

The RTL is frozen from the commit that declares it in the README. The outline is fixed with it:

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Origin (um)
   * - Die
     - 3,162.96
     - 1,604.80
     - 0, 0
   * - Core
     - 3,122.48
     - 1,561.28
     - 20.24, 21.76

A later RTL change needs a reason from a report, a review finding or a failing test, and the change and its reason are recorded in ``runs/``.

Size
----

The plan estimated about 40,000 cells before scan and 37,000 placed, and the locked limits set a ceiling of 74,000 cells. Sign-off's size check counts the synthesized netlist: 89,815 cells, or 86,648 with its 3,165 buffers and 2 tie cells set aside, against at most 1.5 times the ceiling. The first count of the whole RTL, a plain Yosys mapping for each CIC order from which ``CIC_ORDER = 3`` was chosen, is in ``runs/r01_first_count.rst``.

The table gives each unit's cells at ``CIC_ORDER = 3`` in the synthesized netlist and in the final netlist of the second whole run (``runs/r11_signoff_second.rst``, flow of commit 34c2780). It is written by ``scripts/unit_cells.py``, which you run from the project root once the flow has built ``build/flow/1_synth.v`` and ``build/flow/6_final.odb``::

    openroad -no_init -no_splash -exit -python scripts/unit_cells.py

A cell is counted in the unit whose instance name it carries. Synthesis keeps names only for registers and clock gates, so every other cell is counted in the unit of the registers, gates and macros that it drives, by a majority of its loads. A cell that drives none of them takes the unit of its drivers. Logic that one unit computes for another is therefore counted where its result is registered. Cells added after synthesis have rows of their own.

.. include:: unit_cells_generated.rst

Three causes apply to every unit. The flow's synthesis maps each carry chain as a Kogge-Stone prefix network (the adder map of OpenROAD-flow-scripts) and lets ABC map against the 12.056 ns period and then buffer and resize. The plain mapping of r01, with Yosys's own Brent-Kung carry, gave 56,870 cells for the same RTL, so the flow's netlist holds 1.58 times as many. Scan replacement swaps each flip-flop for its scan version one for one, which adds area but no cells. The estimates were also made before the design review, whose fixes added arithmetic to the time base, the frame buffer, the scheduler and the correlator (:doc:`design_review`).

.. list-table:: Reasons for the differences
   :header-rows: 1

   * - Unit
     - Reason
   * - Frame buffer
     - The writer decides each frame at its header (R4, S5 and F1), with the launch window, end time and continuation tests run in turn on one 32-bit ALU whose operand multiplexers are wide. The flip-flops hold each carrier's queue state, the writer's buffer and a register on every FB SRAM pin, so that each access crosses the 3 mm to the corner macros in a cycle of its own. r01 counted about 6,000 cells with a plain mapping.
   * - Time base
     - The 88-bit accumulator adds in one cycle. The 1PPS logic forms the 33-bit phase error, the clamped increment correction and the consistency test of rejected edges, which the review added (R5, S2).
   * - Launch scheduler
     - Each carrier's 64-bit stream timestamp and 32-bit applied adjustment are flip-flops (768). For each carrier and tick it forms the 64-bit distance, its product by 38,400 as four shifted additions, the 40-bit saturation and the slew of the adjustment by 1/64 sample (S1, F1).
   * - Shaping engine
     - One pipelined 22 by 17 bit multiplier with its accumulator serves the filter taps and the Farrow steps, the 257-entry sine table is logic, and each carrier's 103-bit state is a bank of flip-flops (824). r01 counted about 7,000 cells.
   * - Carrier lanes, eight
     - The plain mapping gives 3,026 cells a lane (:doc:`lanes`, Size), near the estimate of 3,000, so the difference is the flow's mapping alone. A lane holds 856 flip-flops at order 3: the filter history (192), the multiplier and accumulator (135), the combs (168) and the 37-bit integrators of I and Q (228), among others.
   * - Correlator and servo
     - The estimate was for a plain cross-correlation. Findings R1 to R3 made it an energy-normalized correlation with a fractional-lag search through the cubic Farrow, a flat test and a servo with two gains. It needs four 40-bit accumulators, normalization to a 24-bit mantissa, 27-bit metrics, an 18 by 18 bit multiplier, a restoring divider with a 50-bit dividend and 32-bit delay, error and servo arithmetic. r01 counted about 11,500 cells.
   * - Feedback capture
     - Only the capture on both fb_clk edges, the held sample and the toggle handshake are in this unit. The arrival times are counted in the correlator.
   * - Ring node and register file
     - The read multiplexer covers every register, and ``OFFSET``, ``TRIM`` and ``NOMINAL`` of the eight carriers are 768 flip-flops. The ring node adds its 12-byte delay line and the held request of the crossing.
   * - Through bus
     - Exactly two stages of 145 flip-flops with no logic between them. The buffers of the run between the stages are placed by repair and are counted in the repair row.
   * - Clocks and resets
     - Three two-stage reset synchronizers and the txclk phase register. The 184 clock gates are counted in the units that they gate.
   * - Clock tree
     - Not in the plan. The tree clones each clock gate for every group of up to 24 flip-flops and gives each gate and group its leaf buffer, with pass, delay and tree buffers and the small fb_clk and ring_clk trees (:doc:`implementation`, Clocks).
   * - Repair buffers
     - Buffers added by the repair of slew, load, setup and hold at placement, after the clock tree and on the global routes, and the buffers at the ports.
   * - SRAM pin and lane scan buffers
     - The drivers beside the SRAM address and mask pins (R11), and one buffer on the scan path of each lane output register.
   * - Tie cells
     - Synthesis drives every constant from two tie cells, and the flow gives each tied pin a tie cell of its own. 80 of them hold the unused port 1 of the SRAMs.

Repair resizes cells and keeps their names, so a unit's count changes from the synthesized to the final netlist only where repair removed a cell or a cell's loads changed its majority.
