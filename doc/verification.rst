Verification
============

The top-level testbench ``tb/cleburne_sla_tb.sv`` (with its runs in ``tb/cleburne_sla_tests.svh``) drives one ``cleburne_sla`` instance through its ports and checks it against the specification and the reference model. It was written from :doc:`specification` and :doc:`interface` alone, without reference to the RTL. It uses no DPI, writes no files, overrides no parameter and reads no signal inside the design. The CIC order is taken from the ``ID`` register, and expected values are read with ``$readmemh`` from ``tests/cases/``.

Around the design the bench places these models:

.. list-table::
   :header-rows: 1

   * - Model
     - What it does
   * - Clocks
     - core_clk at ``+period_ns`` (12.056 ns), ring_clk at 50 ns with a phase drawn from the seed, and fb_clk at 24.112 ns offset by up to 20 ppm and given its own phase, both drawn from the seed. core_clk can be held low for a reset taken without a clock.
   * - Frame source
     - Sends frames on ``frame_data``/``frame_valid`` and follows ``frame_ready``. Words are driven at the core_clk falling edge.
   * - Ring master and checker
     - Sends six-byte packets on ``ring_in`` and collects them from ``ring_out`` exactly 12 ring_clk cycles later. A checker frames every byte sent, as the node does, and compares every byte that returns with the byte sent, allowing only the done bit and the read data of a packet for node 0x0A.
   * - 1PPS
     - Raises ``pps_in`` so that the first synchronizer flip-flop samples it high at a chosen core_clk edge.
   * - Through bus
     - Drives random data and valid every cycle and checks both exactly two cycles later. Valid must be low during a core reset. This runs in every run.
   * - Lane monitor
     - Checks txclk and data of all eight lanes in every cycle: low and zero during a core reset, a first rising txclk in a cycle 2 mod 4 after cycle 0, txclk toggling every cycle after that, no unknown bits. It assembles each sample from its four beats.
   * - Feedback receiver
     - Keeps the last 16,384 samples of every lane. Every 1,080 fb_clk cycles it returns one sample of the selected lane, the one that left the lane pins nearest to the loop delay before its last beat, as four beats on fb_clk with ``fb_valid`` high. Data change 0.05 to 0.35 ns after each fb_clk edge (drawn from the seed), inside the 400 ps window, so each beat is taken on the following edge.

Cycle 0 is the first core cycle after the core reset is released, that is the cycle after the second core_clk edge following the rise of ``core_rst_n``, in which the tick counter is 0. Lane sample t of the model leaves the pins in cycles 4t + 6 to 4t + 9, with the first beat of the CIC's response to tick k in cycle 2160k + 22.

Running the bench
-----------------

From the repository root, the sign-off command builds the bench with Verilator and runs it once per entry of ``plusargs`` in ``design.json``::

    signoff run signoff/cleburne_sla.toml --only lock,design,bench --out build/bench/signoff

Each run prints its progress, a ``CHECK`` line for each named check, its ``FIGURE`` lines and ends with ``BENCH PASS`` or ``BENCH FAIL``. An error line gives the core cycle in which the fault was seen. Each run has a watchdog on simulated time.

You can also build the bench directly, with the design files in the order that ``design.json`` lists them::

    verilator --binary --timing -j 3 --top-module cleburne_sla_tb -Itb \
        $(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
        tb/models/*.v tb/cleburne_sla_tb.sv --Mdir build/bench/obj -o bench
    build/bench/obj/bench +test=workload +seed=1 +period_ns=12.056

Besides ``+test`` and ``+seed``, ``+errors=N`` raises the number of error lines printed (40), ``+dump_lane=L +dump_from=K +dump_ticks=N`` prints every sample of lane L over N ticks from tick K, and ``+heartbeat`` prints the cycle counts every 100 us.

The vectors are regenerated with ``make vectors``, which runs ``python3 model/gen_vectors.py`` and writes one file per scenario and CIC order (3, 4 and 5) into ``tests/cases/``. Each file begins with a comment saying that it is generated. Commit them whenever the model or a scenario changes.

Checking against the model
--------------------------

Four runs (``workload``, ``trim_slew``, ``admission`` and ``loopback``) play a scenario that ``model/gen_vectors.py`` has run through the reference model. The vector file holds the register writes, the 1PPS edge and every frame with the cycle at which it is sent, followed by the expected results:

- a checksum of every sample of every lane for each tick (h = 31 h + {I, Q}, modulo 2^32, over the 540 samples of the tick),
- every sample in windows around each time match and around each frame join, trim change and offset change,
- each stream's time-match tick and the index of its first nonzero output sample,
- the drop and admit counts of ``CARRIER_STATUS_c`` at the end,
- for ``loopback``, the table of captures: carrier, loop delay, ``NOMINAL_c``, expected outcome and the cycle of the arm.

The time of these runs is acquired from a 1PPS edge at a known cycle after a write to ``GPS_SECOND``, and not by a write to ``TOD_FRACTION``. The cycle in which a ring write reaches the core is not specified to the cycle, and a one-cycle change in the time of day changes the Farrow fraction and so the samples. Register writes in these runs are placed at cycle 1350 of a tick period, where a spread of some tens of cycles in their arrival changes nothing, because the scheduler takes carrier c's registers at cycle 256c - 64. A late frame is sent after its carrier's slot, so its time match does not depend on where before the slot the scheduler reads the queue.

The launch latency is measured at the pins. The bench finds the design's first nonzero sample after the time match, takes off the distance at which the model's first nonzero sample follows the start of the CIC response (zero for C4FM, up to two ticks for a quiet CQPSK start), and subtracts the cycle of the time-match tick.

The model's flat test rejects about one random C4FM capture in five, so ``loopback`` does not use random dibits. The generator draws the stream dibits until every planned capture has its planned outcome in the model, with a measured delay within 300 ns, for both possible first reference ticks after the arm and for feedback samples arriving at 0.1, 0.35, 0.6 and 0.85 of a tick. The bench's feedback receiver then runs on its own clock and phase, and the bench checks the results against the loop delay, not against the model's numbers. Each capture is given n0 + 41 ticks, which covers the 32 feedback samples and the estimator's 13,000 cycles.

Runs
----

The eight runs together take about 38 s on the RTL, as built by the sign-off command (each run's time is in the table). Most of it is the design itself, whose clock gates Verilator evaluates as separate clocks, at about 17 ticks per second.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - Covers
     - Time
   * - ``workload``
     - All eight carriers stream contiguous frames from one timestamp, C4FM on the even carriers and CQPSK on the odd ones, for 30 ticks. Every lane sample is checked against the model. Prints ``lane_cycles_per_sample`` (core cycles per txclk pair on the worst lane), ``launch_latency_cycles`` and ``launch_spread_cycles``. The generator checks that the model's contiguous frames equal one frame of the joined dibits. This run gives the activity for power.
     - throughput, latency, spread, R7
     - 2.9 s
   * - ``trim_slew``
     - Contiguous frames on carriers 0 (C4FM) and 4 (CQPSK) against the model, with full samples across each join. ``TRIM_1`` and ``OFFSET_2`` are written during their streams and the output follows the model's slew of at most 1/64 sample per tick. Late frames on carriers 3 and 5 join their streams in progress, 43 and 48 samples in. Carrier 5's stream ends at tick 23, and a new frame starts a second stream at tick 37.
     - S1, R7
     - 3.7 s
   * - ``admission``
     - A frame before the time is valid. Carrier 2 is filled with 3,840 dibits 700 ms ahead while five carriers start to stream, then gets frames with no room, and the streaming carriers' contiguous frames follow. Carrier 5 gets a frame over 800 ms ahead, one already ended, one of zero length and one over 3,840 dibits. Carrier 7 takes 40 contiguous short frames in one descriptor, four more streams and drops the next. The streaming carriers launch in their cycles, sample for sample, and every count is checked. A core reset is then asserted and released while core_clk is stopped, with five carriers streaming, and every lane must stay zero for two ticks after it. Last, every carrier is given an ``OFFSET_c`` of -200 samples and five frames: four that have ended once the offset applies, and one that launches seven ticks later. The ended frames retire one per tick, so the head descriptor passes all five slots. ``CARRIER_STATUS_c`` is read throughout and must show waiting or active, never idle, and the last frame must launch in its tick.
     - R4, S2, S5, queue
     - 2.2 s
   * - ``loopback``
     - C4FM on carrier 0 and CQPSK on carrier 1. Three captures in a row of a 100 us loop with ``NOMINAL_0`` 2 us short, captures of 200 and 400 us loops on carrier 1 (the first after an fb reset just before the feedback capture starts), and a 250 us loop with ``NOMINAL_0`` at 15 us, nine samples outside the lag window. Every accepted capture must measure the loop within 500 ns, move the trim by exactly ``CAPTURE_ERROR`` (reset gains), and on a repeated capture by less than 500 ns. The loop outside the window must be rejected with the trim unchanged. Prints ``loopback_error_ns``.
     - R1, R2, R3, R6, S3
     - 19.7 s
   * - ``timebase``
     - An edge with no second pending is ignored. ``GPS_SECOND`` and an edge acquire the time. Corrections clamp at 65,535 and -65,536. An edge on time after the time is set 20 us before a second is accepted. Against an exact anchor, an edge 600 cycles late is accepted inside a window set between 600 and 601 cycles, and one 601 cycles late is rejected and counted. A spurious edge 300 ms into a second is rejected, the time is not stepped, and a stream launches in its tick after it. Missing edges leave the time running. Three consistent rejected edges re-acquire to a written ``GPS_SECOND``, and an edge after that is accepted. Two more edges are accepted. The first is placed so that its correction leaves bit 11 of the increment set, which no earlier step has, and the second corrects from that value. ``TIME_STATUS``, ``INCREMENT`` and the time are checked at each step.
     - R5, S2
     - 1.9 s
   * - ``resets``
     - Random traffic from a random start (seed), then all three resets together at their minimum lengths, then each alone at its minimum length, with every register checked. In traffic (four streams, ring accesses, a capture collecting): an fb reset aborts the capture (``CAPTURE_STATUS`` bit 3, trim unchanged), a ring reset during a write leaves the register old or new and the streams running, and a core reset during a frame, a ring write and a capture returns everything to reset, with every lane at zero for two ticks after it. After each reset an access in the first allowed cycle: a frame header as ``frame_ready`` rises on the third core_clk edge, and a ring packet on the fourth ring_clk edge.
     - R6, S4
     - 1.7 s
   * - ``reset_sweep``
     - A ring reset asserted in each of 20 ring cycles of a write, after a time set: the register ends old or new and the time set is not repeated. A core reset in each of 48 core cycles from a write's command byte: the register is at reset unless the node served the write, and the time set before it is not repeated. An fb reset at six points 18 ns apart (one and a half fb_clk half periods), from the first beat of a feedback sample, over the four beats and the crossing, while a capture collects: the capture is aborted and flagged, with the trim unchanged.
     - R6, S4
     - 5.3 s
   * - ``ring``
     - The reset value of every register, reads and writes of every writable register with two patterns, writes to read-only and unmapped addresses (0x0F, 0x30 to 0xFF) ignored, unmapped reads 0, ``TOD_FRACTION`` latched by ``TOD_SECONDS``, ``CARRIER_STATUS_c`` cleared by a write, packets for the 31 other node ids and a packet already done returned unchanged, eight packets back to back, and stray bytes passed. The through bus is compared over the whole run.
     - register map, through bus
     - 0.6 s

Named checks
------------

Each run prints ``CHECK <name> pass`` or an error for these checks.

.. list-table::
   :header-rows: 1

   * - Check
     - Run
     - Condition
   * - R1
     - ``loopback``
     - On a loop 2 us over nominal, the first capture moves the trim by the measured error and the next two by less than 500 ns.
   * - R2
     - ``loopback``
     - Every accepted capture is within 500 ns of the loop delay (the model's Monte Carlo holds the 250 ns criterion).
   * - R3
     - ``loopback``
     - Loops of 100, 200 and 400 us are accepted with the nominal set, and a loop outside the lag window is rejected.
   * - R4
     - ``admission``
     - Carriers other than 2 match the model sample for sample, and every drop and admit count is right.
   * - R5
     - ``timebase``
     - Every step of the 1PPS sequence above.
   * - R6 fb, R6 ring, R6 core
     - ``resets``
     - The reset of each domain alone in traffic.
   * - R6 fb capture
     - ``loopback``
     - The capture after an fb reset just before it collects is accepted within 500 ns.
   * - R6 ring sweep, R6 core sweep, R6 fb sweep
     - ``reset_sweep``
     - The sweeps across transfers between clocks.
   * - reset without clock
     - ``admission``
     - Every lane is zero after a core reset taken while core_clk was stopped in the middle of five streams.
   * - queue
     - ``admission``
     - Ended frames retire one per tick through every descriptor slot, each carrier reads waiting or active while its queue holds a frame, and the frame behind them launches in its tick.
   * - R7
     - ``workload``, ``trim_slew``
     - Contiguous frames match, sample for sample, the model of one frame of the joined dibits.
   * - slew
     - ``trim_slew``
     - Carriers 1 and 2 match the model through the trim and offset changes.
   * - late join
     - ``trim_slew``
     - Carriers 3 and 5 match the model through their late joins, the end of carrier 5's stream and its second stream.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Measured as
     - Limit
   * - ``lane_cycles_per_sample``
     - ``workload``
     - core cycles from tick 1 to the end, over half the txclk rising edges, worst lane
     - 4.0
   * - ``launch_latency_cycles``
     - ``workload``
     - first beat of the CIC response at the pins less the time-match tick, worst carrier
     - 24
   * - ``launch_spread_cycles``
     - ``workload``
     - latest less earliest response start over the eight carriers that share one timestamp
     - 0
   * - ``loopback_error_ns``
     - ``loopback``
     - largest distance of an accepted capture's ``CAPTURE_DELAY`` from the loop delay
     - 500

What is not tested
------------------

- The bench drives feedback data 0.05 to 0.35 ns after each fb_clk edge. Data that change up to 400 ps before the edge depend on the data path delay that the layout gives, and are left to timing.
- The lane and feedback pin windows, lane-to-lane skew and every other timing figure are for static timing and the lane skew report.
- ``scan_en``, ``test_mode`` and the scan chains are held at 0. Scan shift is the scan simulation's job.
- The ``shift`` mode and the 25 MHz clocks are not run.
- Only the default ``CIC_ORDER`` is simulated, since the bench does not override parameters. Vectors exist for orders 3, 4 and 5.
- The model's ``ADMIT_LATENCY`` (cycles from a header to its decision) only matters within a few cycles of an admission limit, and no scenario places a frame that close.
- A ring write to ``TRIM_c`` in the cycle of a servo update, a capture armed while one is busy, a write to ``GPS_SECOND`` in the cycle of an acquiring edge, and a continuing frame decided in the cycle in which the engine takes the last dibit are not placed to the cycle.
- The estimator's run time is not checked, only its results, because the specification gives no cycle count for it.
- The flat-reference rejection is not forced. The loop outside the lag window is rejected by either flag.
- Frames that cross the 800 ms limit or the end of a frame by only a few cycles are not sent.
- A core reset during a feedback sample is not swept, because nothing after it can see a stale sample once the core has cleared the capture. An fb reset between captures, away from a capture, is not followed by a capture.
- The loopback checks the measured delay against the loop delay within 500 ns, not bit for bit against the model, because the feedback samples' arrival cycles depend on the fb_clk phase.
- Long stretches (a full second, the 800 ms store played out, counter saturation at 255) are not simulated. The eight runs cover about 550 ticks (14 ms) in all.

Surviving mutants
-----------------

``signoff run signoff/cleburne_sla.toml --only mutants`` after the FB SRAM input registers were added catches 26 of 30 drawn mutants (bar 26) and 19 of 20 in control logic (bar 14). Mutant 20 was caught once ``timebase`` gained its last two edges. These survive and are listed here until a test catches them:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no run catches it yet
   * - 3
     - ``corr_engine``: a state bit stuck at 1 in the start test
     - The first evaluation after an accepted capture takes 55 more cycles with identical results. The specification gives no cycle count for the estimator.
   * - 19
     - ``lane_comb``: lane 1's last comb delay register loses its reset
     - The comb's clock gate opens during reset and the register's input is zero there, so the first core_clk edge of a reset clears it. The core reset is held inside the block for two core_clk edges after ``core_rst_n`` rises, even when the reset was taken with the clock stopped, so every functional reset clears it. Only ``test_mode``, which bypasses the synchronizers, would leave it stale, and the bench holds ``test_mode`` at 0.
   * - 24
     - ``clk_gate``: the clock of carrier 1's remaining-count gate inverted
     - The register loads half a cycle early, and its readers never read it in the cycle it changes.
   * - 30
     - ``fbuf_desc``: bit 1 of the held low timestamp word inverted
     - The inverted output also feeds the register's hold path, so the bit toggles every cycle after the capture. The descriptor is answered four cycles after the capture, when the bit is right again. Only a descriptor read whose second word waits an odd number of cycles for the SRAM port would show it. The writer reads its two tail words back to back, so it delays the second word by an odd count only when its last read meets the descriptor's second one, and the 2 units of timestamp error then change a lane sample only near a rounding step of the Farrow fraction or at a time match on the boundary.
   * - 112
     - ``fbuf_store``: a constant bit inverted in the word count decrement
     - Not yet analysed.

Open
----

No run tests the admission bound of 40 cycles in the case of review finding F3, in which an engine read delays the writer's tail read and the engine's next request meets the queue sample. The decision then comes 41 cycles after the header.

The setup changes made after the freeze (runs/r15_rtl_setup_fixes.rst) rest on these points, which no assertion in the RTL guards:

- The frame buffer's write grant no longer waits on the writer's read request, because the admission reads only while the store is idle with nothing to write, and the store reads only before the first write of a frame. A later change that lets either read while a write is pending could grant two accesses in one cycle.
- The time base applies an accepted 1PPS edge through its output ``acc`` in the next cycle, so ``acc_q`` does not hold the time of day in that cycle. Only ``acc`` is read.
- The duplicated registers (the carrier selects, the time-set pulse, the tick) stay separate only because each copy is kept. Synthesis merged copies that were not all kept.
- The frame buffer and correlator changes were compared with the frozen RTL over the eight testbench runs, and the scheduler and time base at unit level on random inputs. No layout of the changed RTL has been routed yet.
- The register file's picked offset and trim take a ring or servo write to the picked carrier in the cycle of the write. The testbench almost never writes the picked carrier in the cycle before the scheduler's step 3, so a fault in that bypass would pass the bench. Only the side-by-side run covers it.
