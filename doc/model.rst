Reference model
===============

The reference model in ``model/sla`` is a Python package that computes the transmit path of cleburne_sla in the integers of :doc:`specification`. It covers the time base with its 1PPS handling, frame admission and the carrier queues, the launch scheduler, the shaping engine with its Farrow interpolator, and the eight lanes down to the byte and txclk level in every core cycle. The RTL is checked against it bit for bit, so it is written from the specification alone and shares no code with the RTL. It needs Python 3.11 and numpy.

Running the tests
-----------------

The model checks its own properties with pytest. From the repository root you run::

    python3 -m pytest -v -s -p no:cacheprovider model/test_model.py

The run takes about 25 seconds and prints a line of figures for most tests. The tests compare the model's constants and delays with ``rtl/sla_pkg.sv`` and with the group delay table of the specification, and check the following properties.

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
   * - Applied adjustment after a trim step
     - at most 1,747 units (1/64 sample) per tick
   * - Closed-form CIC against a sample-by-sample CIC
     - identical for orders 3, 4 and 5, inputs at full scale
   * - 500 ticks of eight carriers at order 5
     - about 0.5 s

Block driver
------------

You drive the whole transmit path through ``sla.Block``. Cycles count core cycles from 0, the first cycle after the core reset is released, in which ``tick_count`` is 0. Tick k is cycle 2160k. You schedule the inputs, run a number of ticks and read the results. You can run again after scheduling more inputs, as long as each new input lies after the cycles already simulated.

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
   * - ``send_frame(cycle, carrier, ts, dibits)``
     - A frame whose header word is accepted in ``cycle``. It is decided at ``cycle + admit_latency``.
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
     - Every admission decision with its cycle and reason, and the counts.
   * - ``trace[carrier]``
     - Per tick period the op, state, applied adjustment, d, I, mu, n_e, sample and dibit requests.
   * - ``tod(cycle)``, ``time_status(cycle)``, ``increment(cycle)``, ``timebase.records``
     - The time base during a simulated cycle, and the outcome of every 1PPS edge.

Three constants of the model depend on the RTL's pipelines and are parameters of ``Block``.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Default
     - Meaning
   * - ``admit_latency``
     - 4
     - Cycles from the acceptance of a header word to the decision cycle whose ToD is ``now``.
   * - ``slot_offset``
     - 0
     - Cycle within carrier c's slot at which the scheduler takes that carrier's registers and queue, and the engine takes its dibits. A take comes before a frame decided in the same cycle.
   * - ``txclk_first_rise``
     - 2
     - First cycle after reset in which txclk is high. It must be 2 modulo 4 so that the first rising edge carries beat 0.

A test whose outcome depends on these values, for example a header decided in the slot of a carrier whose queue is nearly full, should be avoided until they are set from the RTL.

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
     - Admission rules, descriptors and dibit ring of one carrier, the continuation test, and the 64-bit frame words of a frame.
   * - ``position``
     - d, I and mu from tick_time, span and the launch time.
   * - ``CarrierEngine``, ``ListSource``
     - Engine state of one carrier with the ops idle, start and run, fed from a dibit list. It records every generated sample and dibit request.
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
