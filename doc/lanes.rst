Carrier lanes
=============

Each of the eight lanes (``g_lane[n].u_lane``, module ``lane_top``) turns one input sample per tick into 540 output samples and sends them as DDR beats on its own pins. A lane contains the compensation filter, the CIC interpolator of order ``CIC_ORDER`` on I and Q, the beat serializer and the output group ``u_out``. All lanes share one txclk phase register (``u_txphase``, module ``clk_txphase``) and run from the time base's ``tick_count``, so equal inputs leave every lane in the same core cycle. The arithmetic is that of the specification (section Carrier lanes), bit for bit.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``clk``, ``rst_n``, ``test_en``
     - in
     - 1
     - core_clk, core reset (synchronized, active low), clock gate test enable
   * - ``tick``, ``tick_count``
     - in
     - 1, 12
     - tick pulse and tick counter of the time base
   * - ``lane_load``, ``lane_in_i``, ``lane_in_q``
     - in
     - 1, 16, 16
     - input sample z for the next tick, loaded in carrier n's slot
   * - ``txphase``
     - in
     - 1
     - txclk phase from ``u_txphase``
   * - ``lane_data``, ``txclk``
     - out
     - 8, 1
     - ``u_out.data_q`` and ``u_out.txclk_q``, straight to the pins

Schedule within the tick
------------------------

Cycle numbers below are ``tick_count`` values. The input sample z[k] arrives in period k - 1, in the carrier's slot, and the filter and combs finish before the CIC needs their result. The tick moves the held sample into the filter history.

.. list-table::
   :header-rows: 1

   * - Cycles
     - Period
     - Work
   * - before 2048
     - k - 1
     - ``lane_load`` holds z[k]
   * - 2048 to 2063
     - k - 1
     - 16 filter passes, I then Q, one multiplier pass per cycle
   * - 2059, 2067
     - k - 1
     - w[k] of I, then of Q, is saturated and held
   * - 2068 to 2067 + N
     - k - 1
     - N comb steps give c_N[k]
   * - 4(5 - N) - 1 to 4(5 - N) + 2
     - k
     - c_N[k] enters the first integrator with output sample 540k + 5 - N
   * - 0
     - k
     - z[k] moves into the history

The filter pairs the symmetric taps in a pre-adder, so each tap takes one 17-bit operand. The multiplier takes 9 bits of the coefficient at a time, and each tap is applied in two passes: the signed high byte of the coefficient, shifted left by 8, and then the unsigned low byte. This halves the multiplier, and the 16 passes still finish well inside the 112 cycles that the filter owns. The multiplier has registered inputs, one internal stage and a registered output, so a product reaches the accumulator three cycles after its operands are selected. The accumulator is 33 bits wide, enough for the largest sum of the three coefficient sets.

The combs share one subtractor per component. The N delays rotate past it, so after N steps each delay again holds its own stage's input, and the working register holds c_N[k] until the next tick period's filter run.

Segmented integrators
---------------------

The integrators are 37, 46 or 55 bits wide for N = 3, 4 or 5, and they advance once per output sample, which is every four core cycles. Each integrator has one adder a quarter of its width. The adder adds one segment per cycle, segment 0 (the least significant) first, and a register carries its carry into the next segment in the next cycle. All 2N integrators of a lane work in lockstep. In a cycle every stage adds the same segment, and each stage reads its predecessor's segment before that segment is written at the end of the cycle, which is the old value that A_i[t] = A_i[t-1] + A_{i-1}[t-1] asks for. The carry into segment 0 is zero and the carry out of the top segment is dropped, which is the two's complement wrap of the specification. No path spans more than one cycle.

.. list-table::
   :header-rows: 1

   * - N
     - Width
     - Segments (bits)
     - Output shift S
     - Output bits
   * - 3
     - 37
     - 10, 10, 10, 7
     - 19
     - 36 to 19
   * - 4
     - 46
     - 12, 12, 12, 10
     - 28
     - 45 to 28
   * - 5
     - 55
     - 14, 14, 14, 13
     - 37
     - 54 to 37

Each segment register bank has its own clock gate, enabled in its cycle of the slot. The adder output drives all four banks, so no register needs a load multiplexer. The carry-in is placed below bit 0 of a two-operand addition, so that synthesis builds one adder with a fast carry unit. Note that a plain sum of three terms is mapped as a chain of full adders, which is too slow at ss for the 14-bit segments.

Latency
-------

Output sample 540k + j is added in the four cycles from 4j - 1 to 4j + 2 after tick k, segment s in cycle 4j - 1 + s. The whole of A_{N-1}[540k + j] is visible in cycle 4j + 3, when the sample register takes sat16(A_{N-1} >>> S) and segment 0 of the next sample is written. The beat register holds beat 0 in cycle 4j + 5, and ``u_out`` puts it on the pins in cycle 4j + 6.

The comb output enters the first integrator with sample 5 - N and reaches the last of the N integrators N - 1 samples later, with sample 4 for every order. Its first beat is therefore on the pins in cycle 4 x 4 + 6 = 22 after tick k, which is ``LANE_LATENCY``. For N = 5 the slot of sample 0 begins in cycle 2159 of the previous period, which is why c_N[k] must be ready by cycle 2158.

.. list-table:: Pin cycles counted from tick 0, the first cycle after the core reset
   :header-rows: 1

   * - Cycle
     - lane_data
     - txclk
   * - 4t + 6
     - I[15:8] of v[t]
     - high
   * - 4t + 7
     - I[7:0]
     - low
   * - 4t + 8
     - Q[15:8]
     - high
   * - 4t + 9
     - Q[7:0]
     - low

Output group
------------

``u_out`` holds exactly nine flip-flops, ``data_q[7:0]`` and ``txclk_q``. They have no reset and the same drive, so their rise and fall times at the pins match. ``data_q`` copies the beat register and ``txclk_q`` copies ``txphase``, one cycle each, so every pin leaves a flip-flop on the same clock leaf. Both sources are reset, and core_clk runs during reset, so the output group clears one cycle after the reset is asserted. During reset txclk is low and the data are zero.

``u_txphase`` toggles every cycle from 0 after reset. Because ``txclk_q`` copies it one cycle later, txclk is high in even cycles from cycle 2 on, and its first rising edge after reset, in cycle 2, carries beat 0. ``txphase`` is therefore high in the cycle before each beat 0 or beat 2 reaches the pins.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Clock
     - Reset
   * - schedule (``u_ctrl``)
     - 16
     - core_clk
     - yes
   * - ``sample_q`` (held input)
     - 32
     - gated by ``lane_load``
     - yes
   * - ``history_q``
     - 192
     - gated by ``tick``
     - yes
   * - multiplier and accumulator
     - 135
     - gated, cycles 2048 to 2066
     - no
   * - ``w_i_q``, ``w_q_q``
     - 36
     - gated, one cycle each
     - yes
   * - comb delays and output
     - 2(N + 1)(18 + N)
     - gated, N cycles
     - yes
   * - integrator segments and carries
     - 2N(W + 1)
     - four segment gates, core_clk for the carries
     - yes
   * - ``sample_q`` (output sample), ``beat_q``
     - 32, 8
     - segment 0 gate, core_clk
     - yes
   * - ``u_out.data_q``, ``u_out.txclk_q``
     - 9
     - core_clk
     - no

Size
----

Cell counts come from ``tb/unit/lane_cells.sh`` (Yosys with ``read_slang``, then mapping to sky130_fd_sc_hd at the typical corner without timing constraints). They include the ten clock gates of a lane.

.. list-table::
   :header-rows: 1

   * - CIC_ORDER
     - Generic cells
     - sky130hd cells
     - Flip-flops
     - Area (um2)
   * - 3
     - 3,876
     - 3,026
     - 855
     - 35,084
   * - 4
     - 4,541
     - 3,521
     - 1,055
     - 41,913
   * - 5
     - 5,338
     - 4,133
     - 1,295
     - 50,184

Testing
-------

``tb/unit/lane_test.sh`` lints the lane with ``verilator -Wall`` and runs ``tb/unit/lane_tb.sv`` for each order (set ``ORDERS`` to choose). ``tb/unit/lane_vectors.py`` computes the expected pins from the specification's arithmetic and, where the reference model can be imported, checks its own output samples against the model's. The testbench drives the tick counter as the time base does, loads each input sample at a cycle taken from the vectors (cycles 0 and 2047 included), and compares ``txclk`` and ``lane_data`` in every cycle from the first cycle after reset. It also checks that txclk is low and the data zero during reset, once from power-up and once for a reset asserted in the middle of a tick period. With ``ICARUS=1`` the script repeats order 4 in four-state simulation, which fails if an unknown value reaches a pin after reset.

The stimulus contains full-scale noise, alternating full-scale samples (which saturate the compensation filter for N = 4 and 5), a tone, full-scale steps (which saturate the CIC output), and small values. For N = 3 the filter output cannot reach the 18-bit limit from 16-bit inputs, so its saturation is never exercised there.
