Shaping engine
==============

One shaping engine (``u_shape``, module ``shape_top``) serves the eight carriers in turn. In carrier c's slot of each tick period it reads that carrier's state from its bank, fetches the dibits it needs from the frame buffer, shapes the samples of the Farrow window, interpolates, and presents the lane input sample for the next tick. All arithmetic goes through one pipelined multiplier with an accumulator, which is used for the shaping filter taps and for every step of the Farrow interpolator. The numbers are those of the specification (section Shaping engine), bit for bit.

The engine does not store the window. It keeps the symbol history and the FM phase from before the window, and regenerates the four window samples in every slot. Each sample depends only on the symbols around it and, for C4FM, on the phase before it, so the regenerated window is exactly the one that the specification defines. This keeps the per-carrier state at 103 bits instead of about 230.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``core_clk``, ``rst_n``, ``test_en``
     - in
     - 1
     - clock, core reset (synchronized, active low), clock gate test enable
   * - ``eng_cmd``, ``eng_carrier``, ``eng_op``, ``eng_index``, ``eng_frac``, ``eng_cqpsk``
     - in
     - 1, 3, 2, 24, 16, 1
     - command of the slot, a pulse at tick cycle 256c: op 0 idle, 1 start, 2 run, index I (signed), fraction mu
   * - ``eng_end``, ``eng_end_carrier``
     - out
     - 1, 3
     - pulse when the carrier's stream has ended (n_e - 1 > n_last)
   * - ``dib_req``, ``dib_carrier``, ``dib_skip``
     - out
     - 1, 3, 12
     - dibit request: take one dibit (skip 0) or discard ``dib_skip`` dibits
   * - ``dib_ack``, ``dib_value``, ``dib_end``
     - in
     - 1, 2, 1
     - response, within 8 cycles of the request
   * - ``lane_load``, ``lane_in_i``, ``lane_in_q``
     - out
     - 8, 16, 16
     - one-hot load pulse of lane c with its input sample for the next tick

Slot schedule
-------------

A slot starts with ``eng_cmd`` at tick cycle 256c, which is slot cycle 0. The sample is always presented at the same point, so you can rely on ``lane_load[c]`` in tick cycle 256c + 250 whatever the work in the slot. The steps between run back to back, and their lengths depend on the operation and on the frame buffer's response time.

.. list-table::
   :header-rows: 1

   * - Slot cycle
     - Step
   * - 0
     - ``eng_cmd``: the command is latched.
   * - 1
     - The carrier's bank is read into the working copy. A start clears it instead. An idle slot, or a run of a stream that has already ended, goes straight to the load with a zero sample.
   * - 2 to 5
     - Plan: the advance ``min(max(I - n_e, 0), 2)``, the new n_e, the newest symbol ``floor((n_e + 2) / 8)``, the skip count, the first sample to shape and the number of dibits to take.
   * - 6 on
     - Dibit requests, one at a time. A start sends one skip request when the skip count is not zero, then takes the symbols up to the newest one (at most nine). A run takes at most one. After ``dib_end`` no request is sent and the remaining history entries are loaded as zero symbols.
   * - next
     - Shaping: 16 multiplier issues per sample (8 taps for I and for Q). CQPSK shapes the four window samples. C4FM also shapes the samples that the window advances past, so that the phase moves on, which gives 4 to 6 samples.
   * - next 7
     - The pipeline drains. The last C4FM sample reaches the window after the phase update and both table reads.
   * - next 38
     - Farrow interpolator: 34 program steps and 4 cycles for the last product.
   * - 249
     - The sample is registered, the working copy is written to the carrier's bank (start and run only), and the end flag is registered.
   * - 250
     - ``lane_load[c]``, ``lane_in_i``, ``lane_in_q`` and ``eng_end`` are seen at the outputs. The sample holds until the next load.

The longest slot is a late start with a skip and nine takes, each answered after the full 8 cycles, in CQPSK. It finishes the Farrow step in slot cycle 216, which leaves 33 cycles before the load. A run without a dibit request finishes between cycles 116 (CQPSK) and 148 (C4FM advancing by two). If a slot is still busy at cycle 249, because the frame buffer did not answer, the engine presents a zero sample, leaves the carrier's state unchanged and returns to idle.

Per-carrier state
-----------------

Each carrier has a bank of 103 flip-flops behind its own clock gate. The bank loads only in cycle 249 of its own slot. The three flags are reset, and the data fields are not, because a start clears them before they are used.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Reset
     - Content
   * - ``ended``
     - 1
     - 1
     - The stream has ended. A run gives a zero sample and no further ``eng_end``.
   * - ``known``
     - 1
     - 0
     - M is known (a request found the descriptor empty).
   * - ``cqpsk``
     - 1
     - 0
     - Modulation of the stream, taken at the start.
   * - ``index``
     - 24
     -
     - n_e modulo 2^24
   * - ``last``
     - 24
     -
     - n_last = 8M + 48 modulo 2^24, valid when ``known`` is set
   * - ``theta``
     - 16
     -
     - C4FM phase before the window, theta[n_e - 2]
   * - ``history``
     - 9 x 4
     -
     - symbols ``floor((n_e + 2) / 8)`` and the eight before it, newest first, each a valid bit and a 3-bit code

The code of a dibit is ``{d1, d1 ^ d0, 1}``, which is the C4FM level and the CQPSK phase step as a 3-bit two's complement number (01 gives +3, 00 gives +1, 10 gives -1, 11 gives -3). For CQPSK the history holds the phase phi of each symbol instead, the previous symbol's phase plus the step. The phase starts at 0 before the first loaded symbol, also on a late join. Nine symbols are kept because a C4FM run that advances by two shapes samples n_e - 1 to n_e + 4, which can reach one symbol beyond the window's newest.

A skip request that returns ``dib_end`` sets M to the skip count. Any M up to the skip count gives the same result, because the stream has then ended before the window: ``I - 1 >= 8 * (skip + 7) > 8 * skip + 48``. The skip count saturates at 4,095, which is more than the 3,840 dibits that a carrier's queue can hold.

A stream made of contiguous frames can run for hours, so ``index`` and ``last`` wrap. The plan takes ``I - n_e`` as a 24-bit difference and advances only when its bit 23 is clear, and the end test takes ``n_e - 1 - n_last`` the same way. The newest symbol is ``(n_e + 2)[23:3]``, the symbol counter of the requests is 21 bits, and ``last`` is formed from it modulo 2^24, so all of them wrap together. Only the start uses ``index`` as a plain number, for the skip count, and a start index is below 2^23.

No sample index is kept either. Whether a sample lies inside the stream (0 <= n <= n_last) is decided from the history: it does exactly when one of the taps that has a coefficient (taps 0 to 6 of the sample's branch, and tap 7 for branch 0) holds a valid entry. Every stream symbol that the window uses is loaded, and symbols before 0 or at and past M are held invalid, so this is the same as the test on n, without the wrap. The test matters only for C4FM, whose phase would otherwise move for a sample of all-zero symbols.

Arithmetic
----------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Range
   * - Filter coefficient h, symbol value s or A
     - 12, 10 (signed)
     - h from -155 to 1022, s from -3 to 3, A from -256 to 256
   * - C4FM frequency x
     - 24-bit accumulator
     - within 4,848 (3 times the largest branch sum of absolute coefficients, 1,616)
   * - CQPSK filter sum
     - 24-bit accumulator
     - within 413,696, so ``>>> 4`` is within 25,856
   * - Phase theta
     - 16 (wraps)
     - table index ``theta[15:6]``
   * - Sine table
     - 256 words of 14 bits, and the end point 16,383
     - cosine and sine read in consecutive cycles
   * - Window samples y
     - 16 (signed)
     -
   * - Farrow terms k3, k2, k1, k0
     - 24-bit accumulator
     - within 8, 12, 12 and 6 times 32,768
   * - Farrow t
     - 22 (signed)
     - at most 442,362 in magnitude, reached after the k1 step with full-scale windows
   * - Multiplier
     - 22 x 17 signed, 39-bit product
     - a: coefficient, window sample or t; b: symbol value, small constant, mu (zero-extended) or 10,923
   * - Lane sample z
     - 16
     - ``sat16((t * 10923) >>> 16)``

The multiplier registers its operands, forms two partial products (b[7:0] unsigned and b[16:8] signed) in the next cycle and adds them in the third. The accumulator adds the product, or the product shifted right by 16 with sign, in the fourth cycle. A result is therefore available four cycles after its last issue.

The Farrow interpolator runs as a program of multiply-accumulate steps. Each k is accumulated from the window samples times small constants, and the Horner product ``t * mu`` enters the same sum with its own shift, which gives exactly ``((t * mu) >>> 16) + k``. The window terms of a step are issued before its product, and I and Q alternate, so every t is written before the step that reads it.

Checking
--------

``tb/unit/shape_check.sh`` checks the engine on its own. It confirms that the sine table matches its generator, lints the RTL with Verilator, builds the unit testbench, and runs it on command and dibit vectors made with the reference model: random acknowledge delays, acknowledges at the full 8 cycles, and a second seed. The vectors cover starts on time and late (with and without a skip, and beyond the stream's end), runs that advance by 0 to 2 samples and catch up after jumps, idle slots, stream ends and runs after an end, in both modulations. Every lane sample, its load cycle and every ``eng_end`` are compared.

A fourth vector set (``--wrap``) carries streams across the wrap of their indices without running for minutes. After the start, the testbench adds a shift to the carrier's stored ``index`` and ``last``, and the vectors add it to every later index of that stream. The shift is 2^24 or 2^23 less a multiple of 8 samples, so the symbol phase is unchanged, and it is chosen so that n_e or n_last crosses the wrap while the stream runs. The expected samples are those of the stream without the shift, which the model test of a stream across the index wrap shows to be the same. The write into the bank is a second driver, so the testbench is built with MULTIDRIVEN waived. The script then runs one vector file with a corrupted sample, which must fail.

The shaped windows of a stream never reach full scale, so the interpolator has a testbench of its own (``tb/unit/shape_farrow_tb.sv``). It starts a stream in every slot, forces the window registers to a chosen window while the Farrow program runs, and compares the lane sample with the reference model. ``tb/unit/shape_farrow_vectors.py`` writes about 2,300 windows: full-scale and saturated windows, steps and impulses that give the largest t at every Horner step, samples that saturate, and random windows, mostly with mu above 32,767. A copy with one expected sample moved by one LSB must fail. The script ends with the cell count from a Yosys synthesis.

You can give the script an output folder as its argument. The default is ``build/shape``.

The sine table ``rtl/shape_sine_rom.sv`` is generated by ``model/gen_sine_rom.py``. Run it again if the table's definition changes.
