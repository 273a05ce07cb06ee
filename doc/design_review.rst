Design review
=============

The plan was reviewed before the RTL was written, against the requirements alone, by working concrete cases through it. Each finding below was shown by a failing case. The fix is in the specification, and the last column names the test or run that covers it. A second review of the plan added the cases S1 to S5, and the cases F1 to F3 were found while the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The trim moves the reference and the feedback alike, so a loop 2 us over nominal measured 2 us on every capture, and with Ki 1 the trim grew by 2 us per capture until it wrapped.
     - serious
     - The error is the measured delay less the nominal delay and the trim. The trim saturates. With the reset gains one capture settles it.
     - model closed loop in ``model/corr_montecarlo.py``; bench run ``loopback`` (three captures on one loop)
   * - R2
     - A parabola through the largest of 16 lags was off by a median of 0.67 to 0.98 us on C4FM and 9.7 us on CQPSK.
     - serious
     - Energy-normalized correlation, then a fractional-lag search that shifts the reference with the cubic Farrow. A flat reference or an edge peak is rejected and flagged.
     - Monte Carlo of ``model/corr_montecarlo.py`` (see :doc:`correlator`); bench run ``loopback``
   * - R3
     - With both captures started together only lags 0 to +7 could see a delay, and a loop over about 156 us put the peak on the edge lag and moved the trim by a whole sample.
     - serious
     - The feedback capture starts the nominal delay, in whole samples, after the reference, and the lags are centred on it.
     - bench run ``loopback`` (100, 200 and 400 us, and one outside the window)
   * - R4
     - A carrier-2 frame stamped 2 s ahead filled carrier 2's queue, and the next one held ``frame_ready`` low, so the other carriers missed their launch.
     - serious
     - The writer decides at the header and drops a frame with no room, a launch over 800 ms ahead or one already ended. ``frame_ready`` depends only on the write arbiter.
     - bench run ``admission``
   * - R5
     - A 1PPS glitch 300 ms after the true edge stepped the time of day by 300 ms.
     - serious
     - An edge is accepted only within a programmed window of a whole second. The correction is clamped, rejects are counted, and consistent edges outside the window re-acquire.
     - bench run ``timebase``
   * - R6
     - After an odd number of ring accesses a reset of one side alone made the other side repeat or invent an access, and an fb reset during a capture added a false sample.
     - serious
     - Both ends of each crossing are reset when either domain is. A capture in progress at an fb reset is aborted and flagged. Each reset's minimum length covers both sides.
     - bench runs ``resets`` and ``reset_sweep`` (each reset swept across a ring access and a feedback sample)
   * - R7
     - Contiguous frames on one carrier overlap by the shaping filter's span, so keeping the first launched the second late and switching cut symbols.
     - serious
     - Each carrier shapes one continuous stream. A frame that starts at the running end time continues it without a new time match.
     - bench run ``workload`` (contiguous frames against the model)
   * - R8
     - Asynchronous-reset output flip-flops become sdfrtp after scan, whose falling output is 179 ps slower than its rising one, so a lane pin was about 410 ps from its txclk.
     - serious
     - The nine output flip-flops of each lane have no reset and equal drive, and are cleared synchronously from the stage before.
     - lane skew report on the routed, extracted layout: worst offset 85 ps at ss and 28 ps at ff (runs/r11_signoff_second.rst)
   * - R9
     - 3% of txclk's period as setup uncertainty on the lane checks left no window that any design meets.
     - serious
     - txclk carries 50 ps of setup and hold uncertainty, as the locked limits give, because data and txclk leave on one core_clk edge from one leaf.
     - timing of lane_data against each txclk from placement on; lane skew report
   * - R10
     - A corridor at the south side of the centre band put FB1's and FB3's read capture 159 um or more from 20 of their data pins.
     - minor
     - The corridor runs through the middle of the centre band, about y 680 to 800 um.
     - ``scripts/check_floorplan.py`` (SRAM data pin to capture distance)
   * - R11
     - The SRAMs' 0.04 ns slew limit on address and mask pins is missed at ss even by buf_16.
     - minor
     - The pins are listed as macro pins held to the SDC's limit and driven by a buf_8 within 20 um, and the flow reads a copy of the Liberty without the limit.
     - sign-off's slew check at ss on the routed database (runs/r11_signoff_second.rst), which still fails, on SRAM pins too
   * - R12
     - In the flush corners the unused port 1's csb1 and clk1 face the die edge with no room for tie nets.
     - minor
     - The die extends at least 10 um beyond the core on every side, and both csb1 (high) and clk1 (low) are driven by tie cells.
     - ``scripts/check_floorplan.py`` (csb1 and clk1 of every SRAM traced to a tie cell); LVS of the sign-off run
   * - S1
     - A capture on a live C4FM stream took a 100 us error into the trim at once, so the next position jumped 3.84 samples and half a symbol vanished on air.
     - serious
     - While a stream runs the applied offset and trim move by at most 1/64 sample per tick, and are loaded whole only at a time match. The engine advances 0, 1 or 2 samples per tick.
     - model test of the slew; bench run ``trim_slew``
   * - S2
     - Nothing supplied the GPS second, so after acquisition the seconds did not match real timestamps and every frame lay over 800 ms ahead.
     - serious
     - ``GPS_SECOND`` holds the second that the next acquiring edge begins, and the time is valid only after acquisition (or a TOD write). Frames are dropped and counted until then.
     - bench run ``timebase``; bench run ``admission`` (frames before time valid)
   * - S3
     - The measured loop delay included the lane's own compensation and CIC delay, which at CIC_ORDER 5 left a 12.9 us error that the trim then took.
     - serious
     - The lane delay D_lane at the chosen order, including its fraction, is subtracted from the measured delay and added to the feedback capture's start.
     - Monte Carlo at CIC_ORDER 3, 4 and 5; bench run ``loopback``
   * - S4
     - After an odd number of ring accesses a ring reset alone could invent an access in the core, or drop a write enable near an edge and corrupt a live register.
     - serious
     - In the surviving domain the reset copy is asserted synchronously and only blocks new requests. The request path is two stages longer than the reset path, and held data are not reset.
     - bench run ``reset_sweep`` (ring reset in each of 20 ring cycles of a write); ``tb/unit/ring_test.sh`` with a synchronizer model that takes a changed input one edge late at random
   * - S5
     - With 16 descriptor words per carrier, short frames filled the descriptors long before the dibit store, covering 160 ms at best.
     - serious
     - A continuing frame extends the last descriptor, with its dibits packed across the boundary. A new descriptor is used only after a gap.
     - bench run ``admission`` (40 contiguous short frames on one carrier)
   * - F1
     - A control channel sends contiguous frames for hours, but a continuing frame keeps its stream's timestamp, so the scheduler's 40-bit distance saturated after 128 s and the stream stopped advancing.
     - serious
     - A running stream keeps its distance modulo 2^48 and its indices modulo 2^24, and the engine and the frame buffer compare them as modular differences. The stream dibit count is 21 bits, modulo 2^21.
     - model tests across the wraps (551 contiguous frames, 441 s); ``tb/unit/fbuf_test.sh``, ``tb/unit/sched_test.sh`` and the wrap vectors of ``tb/unit/shape_check.sh``
   * - F2
     - Flat synthesis merged the eight lanes' equal txclk flip-flops into one, so one register drove every txclk pin and each lane's data no longer left on the same leaf as its clock.
     - serious
     - The lane output flip-flops are kept in synthesis.
     - ``scripts/check_floorplan.py`` (every lane pin has its own output register)
   * - F3
     - An engine read that delays the writer's tail read, followed by the engine's next request on the cycle of the queue sample, commits an admission decision 41 cycles after the header, one over the specification's 40. Found by reasoning through the frame buffer's arbitration; no test shows it yet.
     - minor
     - None yet. A frame whose decision comes one cycle late is still decided from a consistent queue state, so the only effect is on a host that relies on the bound.
     - not covered; listed as open in the test plan
