Reference model
===============

The reference model in ``model/sla`` is a Python package that computes the transmit path of cleburne_sla in the integers of :doc:`specification`. It covers the time base with its 1PPS handling, frame admission and the carrier queues, the launch scheduler, the shaping engine with its Farrow interpolator, and the eight lanes down to the byte and txclk level in every core cycle. The RTL is checked against it bit for bit, so it is written from the specification alone and shares no code with the RTL. It needs Python 3.11 and numpy.

Running the tests
-----------------

The model checks its own properties with pytest. From the repository root you run::

    python3 -m pytest -v -s -p no:cacheprovider model/test_model.py

The run takes about 30 seconds and prints a line of figures for most tests. The tests compare the model's constants and delays with ``rtl/sla_pkg.sv`` and with the group delay table of the specification, and check the following properties.

.. list-table::
   :header-rows: 1

   * - Property
     - Result
   * - C4FM deviation for a steady +3 level
     - 3,072 per sample on average over a symbol (3,066 to 3,078 by polyphase branch)
   * - DC gain of compensation filter and CIC
     - 0.9998 (order 3 and 4), 0.9999 (order 5)
   * - Symbol centre at the pins against its launch time
     - within 0.23 output samples for every order
   * - Time match tick to the first beat of the CIC response
     - 22 core cycles for every order and both modulations
   * - Equal offsets and trims on all carriers
     - identical bytes and txclk on all eight lanes
   * - Two contiguous frames against one frame of their dibits
     - identical lane input and output samples
   * - Running position for d up to 2^47 units, and over 2^23 and 2^24 samples
     - I is the exact index modulo 2^24 and mu is exact, in steps of 0 or 1 sample across both wraps
   * - 551 contiguous frames of 3,839 dibits in one queue, each skipped as it is stored
     - every frame continues the stream past 2^21 dibits (441 s), a frame one sample off opens a new one
   * - A stream started 2^21 - 50 symbols in, against the same dibits started at symbol 0
     - identical samples and end for about 1,200 ticks while n_e and n_last cross 2^24, in both modulations
   * - Applied adjustment after a trim step
     - at most 1,747 units (1/64 sample) per tick
   * - Closed-form CIC against a sample-by-sample CIC
     - identical for orders 3, 4 and 5, inputs at full scale
   * - 500 ticks of eight carriers at order 5
     - about 0.5 s
   * - ``now`` of the admission rules
     - the ToD two cycles after the header, checked at both edges of the 800 ms limit and of the frame end
   * - A head descriptor retired just before or just after the commit
     - the sixth frame is admitted only when the retire comes first
   * - Last dibit word stored one cycle too late for the snapshot
     - the time match moves one tick later and the stream joins at sample 1
   * - B of every slot
     - ``tick_time + 2 * span`` of the period before, zero in period 0
   * - A ToD step just after cycle 2048
     - the position moves two periods later, by 38 samples for 1 ms
   * - ``OFFSET`` written in the snapshot cycle and one cycle after it
     - taken in that period, and in the next period
   * - Carrier 0 in period 0
     - no command, the lane repeats its previous (zero) sample
   * - 1PPS error at the window's edges, consistent rejects across the 2^31 wrap, ``TOD_FRACTION`` or ``GPS_SECOND`` written in the cycle of a load
     - as in the time base rules of :doc:`specification`

Block driver
------------

You drive the whole transmit path through ``sla.Block``. Cycles count core cycles from 0, the first cycle after the core reset is released, in which ``tick_count`` is 0. Tick k is cycle 2160k. You schedule the inputs, run a number of ticks and read the results. The CIC order defaults to 3, as in the RTL. You can run again after scheduling more inputs, as long as each new input lies after the cycles already simulated.

.. code-block:: python

    import sla

    block = sla.Block(cic_order=4)
    block.set_time(100, seconds=1000, fraction=0)
    block.write(100, "MODULATION", 0x0F)
    block.write(100, "OFFSET_2", 5000)
    block.send_frame(2000, carrier=2, ts=(1000 << 32) + (1 << 32) // 100, dibits=[1, 0, 3, 2] * 50)
    block.run(500)
    lane_i, lane_q = block.lane_output(2)
    txclk, data = block.pins(2, 0, 500 * 2160)
    print(block.time_matches(2), block.drops(2), block.admits(2))

.. list-table:: Inputs
   :header-rows: 1

   * - Method
     - Effect
   * - ``set_time(cycle, seconds, fraction)``
     - A write of ``TOD_SECONDS`` and ``TOD_FRACTION`` whose value the accumulator holds in ``cycle``. The time is valid from that cycle.
   * - ``pps(cycle)``
     - A 1PPS edge that the first synchronizer flip-flop samples high at the start of ``cycle``. The loaded value is in place from ``cycle + 3``.
   * - ``write(cycle, register, value)``
     - A register write in place from ``cycle``, by name (``TRIM_3``) or address. ``CARRIER_STATUS_c`` clears its counts.
   * - ``send_frame(cycle, carrier, ts, dibits, last_word=None)``
     - A frame whose header word is accepted in ``cycle`` and whose last dibit word is accepted in ``last_word``. It returns the cycle in which the queue state is taken.
   * - ``run(ticks)``
     - Simulates the next tick periods and the lanes over the same ticks.

.. list-table:: Results
   :header-rows: 1

   * - Method or attribute
     - Content
   * - ``lane_output(lane)``
     - Output samples v[t] (I, Q) for t from 0 to 540 times the ticks run. Sample t leaves the pins in cycles 4t + 6 to 4t + 9.
   * - ``pins(lane, start, stop)``
     - txclk and the lane byte in every core cycle from ``start`` to ``stop`` - 1.
   * - ``lane_input(carrier)``
     - Lane input samples z[k] (I, Q), one per tick.
   * - ``comp_output(lane)``
     - Compensation filter outputs w[k], one per tick.
   * - ``streams(carrier)``, ``time_matches(carrier)``
     - Each stream with its timestamp, time match tick, start index and fraction, modulation, end tick and symbol count.
   * - ``decisions``, ``drops(carrier)``, ``admits(carrier)``, ``carrier_status(carrier, cycle)``
     - Every admission decision with its cycle, ``now`` and reason, and the counts.
   * - ``trace[carrier]``
     - Per tick period the op, state, applied adjustment, d, I, mu, n_e, sample, dibit requests, snapshot cycle and B.
   * - ``tod(cycle)``, ``time_status(cycle)``, ``increment(cycle)``, ``timebase.records``
     - The time base during a simulated cycle, and the outcome of every 1PPS edge.

Timing of the transmit control
------------------------------

The model follows the transmit control as it is built. In tick period k the scheduler forms B = ``tick_time + 2 * span`` at cycle 2048 from that period's tick_time and span, and uses it for every position of period k + 1. B is zero in period 0. The scheduler takes carrier c's ``OFFSET``, ``TRIM``, ``MODULATION`` bit and head descriptor 64 cycles before the carrier's slot, which for carrier 0 is cycle 2096 of the previous period. Carrier 0 therefore gets no command in period 0, and its lane takes its previous sample again, which is zero after reset. A write in the snapshot cycle is taken, and one a cycle later waits for the next period.

Frame admission is split in two. The time rules (time valid, 800 ms ahead, frame ended) use ``now``, the ToD two cycles after the header word is accepted. The room, descriptor and continuation conditions use the queue as it stands ``commit_latency`` cycles after the header. A new descriptor at the head of its queue stays hidden from the scheduler until ``store_latency`` cycles after the frame's last dibit word is accepted, so a new stream takes its time match only after its first frame has been stored. The engine takes all of a slot's dibits ``engine_offset`` cycles into the slot, and a take comes before a commit in the same cycle.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Default
     - Meaning
   * - ``admit_latency``
     - 2
     - Cycles from the acceptance of a header word to the cycle whose ToD is ``now`` and whose time valid flag is used.
   * - ``commit_latency``
     - 30
     - Cycles from the acceptance of a header word to the cycle in which the queue state is taken. The count pulse follows two cycles later.
   * - ``store_latency``
     - 2
     - Cycles from the acceptance of a frame's last dibit word to the first snapshot that sees its new head descriptor.
   * - ``engine_offset``
     - 8
     - Cycle within carrier c's slot at which the engine takes its dibits, 0 to 191.
   * - ``txclk_first_rise``
     - 2
     - First cycle after reset in which txclk is high. It must be 2 modulo 4 so that the first rising edge carries beat 0.

Without ``last_word`` the model assumes that the dibit words follow as fast as the writer stores them, and takes ``cycle + commit_latency + 7 + 2 * max(W, 3)`` for a frame of W dibit words. You should pass the real cycle when the time match depends on it.

The RTL takes the queue state 21 to 39 cycles after the header: 21 when the carrier's queue is empty, about 34 when it must read the tail descriptor, and later when the engine holds the SRAM port. The engine also spreads a start's dibit requests over about 60 cycles from the slot start, and the store ends 4 to 5 cycles after the last dibit word. A testbench that compares the RTL with the model must therefore keep frames away from these edges:

- No dibit take, skip or retire of the frame's carrier falls between 21 and 40 cycles after its header. While the carrier streams or starts, the header must not lie between 40 cycles before and 40 cycles after the start of the carrier's slot.
- The frame's last dibit word is accepted at least 8 cycles before, or after, the snapshot in which its stream would make its time match.
- A register write lies at least 40 cycles away from every snapshot of the carriers it affects.

Parts
-----

You can also use the parts on their own, for example in a unit testbench.

.. list-table::
   :header-rows: 1

   * - Name
     - Use
   * - ``TimeBase``
     - Accumulator, increment, 1PPS accept, reject and re-acquisition, tick_time and span per tick.
   * - ``CarrierQueue``, ``continues``, ``frame_words``
     - Admission rules of one carrier (``screen`` for the time rules, ``commit`` for the queue rules), its descriptors and dibit ring, the continuation test, and the 64-bit frame words of a frame.
   * - ``position``, ``predicted_base``
     - d, I and mu from B and the launch time (``running=True`` for a running stream), and B from tick_time and span.
   * - ``CarrierEngine``, ``ListSource``
     - Engine state of one carrier with the ops idle, start and run, fed from a dibit list. It records every generated sample and dibit request. It keeps n_e and n_last as whole numbers but compares them with I and with each other only as signed 24-bit differences, so a run takes I modulo 2^24.
   * - ``farrow``, ``sine``, ``cosine``
     - The interpolator and the quarter-wave table.
   * - ``Lane``, ``lane_response``, ``reference_cic``, ``pin_stream``
     - Compensation filter and CIC over a list of lane input samples, the pin bytes, and a slow CIC that follows the specification sample by sample.
   * - ``group_delay(order)``, ``lane_delay(order)``
     - G and D_lane in 2^-32 s.
   * - ``loopback(lane_i, lane_q, tau_ns, first_arrival, count)``
     - The 38.4 ksps samples that a feedback receiver delivers from a lane's output delayed by tau, with their arrival cycles.

The CIC is advanced in closed form across each tick. Within a tick the first integrator sees one impulse, so every output sample is a fixed integer combination of the integrator state and the comb output. The sums are formed in uint64 arithmetic modulo 2^64, which is exact modulo the integrator width of at most 55 bits. ``reference_cic`` is the direct form and is used to check it.

Loopback samples
----------------

``loopback`` models the feedback receiver as an ideal decimator by 540. Sample i has its last beat at the feedback pins at core cycle ``first_arrival + 2160 i``. Its value is the lane output sample whose first beat left the lane pins nearest to that time less tau, which matches the definition of the measured loop delay in the specification. The crossing into core_clk and the capture are not modelled here.
