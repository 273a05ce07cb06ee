Transmit control
================

The transmit control consists of the frame buffer (``fbuf_top``) and the launch scheduler (``sched_top``). The frame buffer takes frames from the frame input, decides each one at its header and keeps the admitted dibits and descriptors of every carrier in the four FB SRAMs. The scheduler turns the head descriptor of each carrier into one engine command per slot. Both run on core_clk and are reset by the synchronized core reset.

Frame buffer
------------

Queue structure and SRAM layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

FBk holds carriers 2k (words 0 to 255) and 2k+1 (words 256 to 511). The SRAM address is therefore ``{c[0], word}``, and the frame buffer uses ``{c, word}`` as an 11-bit address internally, with ``c[2:1]`` selecting the SRAM.

.. list-table::
   :header-rows: 1

   * - Words of a half
     - Content
   * - 0 to 239
     - dibit ring of 3,840 dibits, ring dibit j in word j/16, bits 2(j mod 16)+1 to 2(j mod 16)
   * - 240 + 3d, 241 + 3d
     - descriptor d (0 to 4): timestamp bits 31:0 and 63:32
   * - 242 + 3d
     - descriptor d: start dibit in bits 11:0, dibit count in bits 27:16
   * - 255
     - unused

Every admitted frame is packed directly after the previous one in its carrier's ring, whether it continues a stream or opens a descriptor. The descriptors of a carrier therefore cover consecutive stretches of the ring, and the read pointer of the head descriptor moves from one to the next without a read of the start field.

The state of each carrier is held in flip-flops behind per-carrier clock gates:

.. list-table::
   :header-rows: 1

   * - Register
     - Width
     - Content
   * - ``used``
     - 12
     - dibits in the ring, admitted and not yet taken or skipped
   * - ``write``, ``read``
     - 12, 12
     - ring positions of the next dibit to store and of the next dibit to take
   * - ``count``, ``head``
     - 3, 3
     - descriptors in the queue (0 to 5) and the head's index
   * - ``remaining``
     - 12
     - dibits left in the head descriptor
   * - ``dibits``
     - 21
     - dibit count of the tail descriptor's stream so far, modulo 2^21, used by the continuation test

A descriptor's count word is read only when it becomes the head behind a retired one. When the tail becomes the head, its count comes from ``dibits`` directly, because a continuation may still be writing the tail's count word. The low 12 bits are exact then, because no dibit of the tail has been taken yet. A long stream's ``dibits`` wraps, and so does its count word, which is never read again once the descriptor is the head.

Arbiter
~~~~~~~

Each SRAM has one port in use, and each cycle the arbiter grants it to one requester in this order:

.. list-table::
   :header-rows: 1

   * - Priority
     - Requester
     - Reads or writes
   * - 1
     - engine dibit port
     - a dibit word, or the count word of the next head after a retire
   * - 2
     - writer
     - the tail descriptor's timestamp for the continuation test, the first and last ring words of an admitted frame
   * - 3
     - scheduler descriptor port
     - the head descriptor's timestamp
   * - 4
     - writer
     - descriptor and dibit words

The engine is never refused, so its requests see a fixed latency. The engine waits for each answer before it sends the next request, so it issues at most one request every six cycles, and a lower requester waits at most one cycle per engine request.

The writer's reads and its writes never compete. The admission reads only while the writer is idle with no word to write, and the writer reads its two ring words before its first write of a frame. The write grant therefore ignores the writer's read request, which keeps the path from the arbiter to ``frame_ready`` short.

The arbiter is combinational, and its outputs for each SRAM are registered in ``fbuf_sram`` beside the macro. A granted access therefore reaches the SRAM in the next cycle, and a read's data are valid in the third cycle after its grant. The chip select register is loaded every cycle, and the other input registers only at an access, so the macro's other pins hold their values between accesses. Every access to an SRAM passes the same register in the order of the grants, so a read granted after a write sees the written word.

Writer pipeline and admission latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Words are accepted into a two-word buffer. ``frame_ready`` is a flip-flop that depends only on the buffer and the writer: it is low while the buffer could not take another word, and it is high for a header only when the buffer is empty and the previous decision has finished. A header is therefore followed by its timestamp word in the next cycle whenever ``frame_valid`` is high in both cycles. ``frame_ready`` is low during core reset and rises on the third core_clk edge after ``core_rst_n`` rises.

The decision is made with one 32-bit adder in about 30 steps, taken in this order: ts - now, the limit of 800 ms ahead, D x 894,785 bit by bit, the frame end, ts minus the tail descriptor's timestamp, that difference times 75, and the continuation test. The test is evaluated as ``|75 * (ts - stream_ts) - stream_dibits * 2^26| < 2^22``, with the difference taken modulo 2^47 as a signed value and ``dibits`` modulo 2^21. This is the specification's test divided by 512, so the result is the same for every frame. Only bits 46:32 of the product are kept in the upper word.

.. list-table::
   :header-rows: 1

   * - Cycle, from the header's acceptance h
     - Action
   * - h + 1
     - header taken from the buffer (carrier, D)
   * - h + 2
     - timestamp taken, ``now`` and ``time_valid`` sampled, first step of ts - now
   * - from h + 3
     - arithmetic steps and the tail descriptor reads
   * - h + 21 to h + 39
     - queue state sampled (room, free descriptor, unconsumed dibits), in a cycle in which the engine port is idle
   * - following cycle
     - commit: the carrier's queue state is updated, ``frame_drop`` or ``frame_admit`` pulses one cycle later

The admission latency is **ADMIT_LATENCY = 2**: ``now`` is the ToD output of the time base during cycle h + 2, where h is the cycle in which the header word is accepted and the timestamp word follows in cycle h + 1. If the timestamp word comes later, ``now`` is sampled in the cycle after it is accepted. The queue state is sampled later, 21 to 39 cycles after the header in the unit testbench, and the frame's decision pulse follows 2 cycles after that sample. The two words of the tail descriptor's timestamp are requested in consecutive cycles, without waiting for the first word's data, so the tail reads take five cycles when neither is held up by the engine. Because the port is idle from the sample to the commit, an engine take is always wholly before or wholly after a decision.

After an admission the writer reads the first and the last ring word that the frame touches. It then writes the descriptor (three words, or only the count bytes of the tail's count word with the byte mask 1100 for a continuation) and the dibit words. Each input word gives two SRAM words, rotated by the ring offset, with the old dibits below the frame's first dibit and past its last dibit taken from the words read first. No word outside the frame is changed, so the head's dibits in the same word as the frame's end stay intact when the ring is full. A dropped frame's dibit words are taken from the buffer and discarded.

A new descriptor at the head of its queue is hidden from the scheduler until its frame has been stored. A continuation extends the head descriptor at the commit, before its dibits are stored, so you must send a frame's dibit words within four tick periods of its header. The engine needs a continuing frame's first dibit at least four ticks after the commit, because it advances at most two samples per tick.

Dibit port
~~~~~~~~~~

A request (``dib_req``) is answered by ``dib_ack`` exactly 6 cycles later. The frame buffer takes a snapshot of the carrier's state in the cycle after the request, updates it in the next cycle and requests the SRAM read in the same cycle. A take of a head with no dibit left, a skip past the head's last dibit, or a take from an empty queue returns ``dib_end``. In the first two cases the head descriptor is retired. Dibits skipped past the end are discarded with it.

Descriptor port
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Function
   * - ``desc_req``, ``desc_carrier[2:0]``
     - scheduler to frame buffer
     - one-cycle request for the head descriptor of a carrier
   * - ``desc_ack``
     - frame buffer to scheduler
     - one-cycle answer, in the cycle after the request without a descriptor, at least 9 cycles after it with one
   * - ``desc_valid``, ``desc_ts[63:0]``
     - frame buffer to scheduler
     - a stored head descriptor exists, and its timestamp, both valid with ``desc_ack``
   * - ``desc_present[7:0]``
     - frame buffer to scheduler
     - carrier c's queue holds a descriptor, stored or not

Launch scheduler
----------------

Schedule within the tick
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - tick_count
     - Action
   * - 2048
     - B = tick_time + 2 x span + G, the predicted time of the tick after next plus the group delay
   * - 256c - 64 (2096 for carrier 0)
     - carrier c: descriptor request when not active, then target, adjustment, d, saturation and P
   * - 256c
     - ``eng_cmd`` for carrier c, and the carrier's new state

Carrier 0's command leaves at tick_count 0, before that tick's ``tick_time`` is latched. Every carrier's position for tick k + 1 is therefore computed from B, formed in the lane window of tick period k - 1 from that period's ``tick_time`` and ``span``. In the first tick period after reset B is zero, and no frame can be admitted before the time is valid.

The offset, trim, modulation and head descriptor of carrier c are taken at cycle 256c - 64 of the period.

Arithmetic
~~~~~~~~~~

The position is formed in 19 steps. The target has a subtractor of its own, and every later step uses one shared 32-bit adder, each 64-bit addition in two halves with the carry registered:

#. target = sat32(offset - trim)
#. adj = target when the carrier is not active, else adj + clamp(target - adj, -1747, 1747)
#. W = ts + adj, then d = B - W, saturated to 40 bits when the carrier is not active. An active carrier's d is not saturated, and only its bits 46:0 enter the product, so its I wraps modulo 2^24.
#. 75d = ((9d x 4) + d) x 2 + d, as shifts and additions
#. I = bits 46:23 of 75d and mu = bits 22:7, since P = 75d x 2^9

The register file selects the carrier's offset and trim with one-hot copies of the carrier number, one for each register bank, and registers the two words beside its banks. Each of these registers takes the value that the selected register takes at the same edge, including a ring or servo write, so it equals a direct select in every cycle except the one after the copies load, which is step 1. The target's subtractor reads them in step 3. The shared adder's operands are selected by one-hot registers decoded from the next step, so the wide operand multiplexers see registered selects and no decoder or carrier-number buffer tree in front of the adder.

The stream timestamp and the applied adjustment of the eight carriers are kept in two banks that rotate by one carrier at each computation, so the carrier being computed is always in entry 0. Each bank is clocked only at a rotation or a load.

States and commands
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - State at the computation
     - Command
     - New state
   * - active
     - run, index I
     - active
   * - not active, stored head descriptor, I >= 0
     - start, index I, with the carrier's MODULATION bit
     - active
   * - not active, stored head descriptor, I < 0
     - idle
     - waiting
   * - not active, no stored descriptor
     - idle
     - waiting if a descriptor is being stored, else idle

``eng_end`` sets the carrier to waiting if its queue holds a descriptor, else to idle. The next stream can then start at the carrier's next computation. A late stream that has already ended when it is started is skipped by the engine, which finds the descriptor exhausted and reports the end, so the lane carries zeros.

Unit testbenches
----------------

``tb/unit/fbuf_tb.sv`` checks every decision against a reference of the queues in the testbench, with ``now`` taken ADMIT_LATENCY cycles after the header, and checks every dibit and end flag returned to random engine requests while frames are written on all four SRAMs, through ring wraps, partial words and a frame of the whole ring. Each engine answer must come exactly 6 cycles after its request, and each descriptor answer 1 cycle after the request without a descriptor or at least 9 cycles after it with one. It then sends one stream of 551 contiguous frames of 3,839 dibits, skipping each frame's dibits as they are stored, until the stream holds more than 2^21 dibits and its ``dibits`` count has wrapped. Past the wrap, a frame half a sample off the end must continue the stream and one a whole sample off must open a new descriptor.

``tb/unit/sched_tb.sv`` checks every command against a reference of the scheduler, three positions computed with the reference model, saturated positions of waiting streams, the slew and the time match, including late joins and streams queued behind running ones. A last stream is carried past the wraps of its index by steps of the time base: to a few samples before 2^23, to a few samples before 2^24, and by 2^48 units, which must leave its index modulo 2^24 unchanged. Each index step there must be 0 to 2.

You run them with ``tb/unit/fbuf_test.sh`` and ``tb/unit/sched_test.sh``. Each script lints the unit with Verilator, builds and runs its testbench, and then runs it again with ``+mutate``, which breaks the testbench's reference (a stream dibit count one too high, or saturated running positions) and must fail. The output folder is the script's argument, by default ``build/fbuf`` or ``build/sched``. The scheduler's lint waives SYNCASYNCNET, because the base registers are cleared through their open gate during reset.

.. list-table::
   :header-rows: 1

   * - Testbench
     - Result
   * - ``fbuf_tb``
     - 20,472 checks, 578 continuations, 323 engine takes under traffic, pass
   * - ``sched_tb``
     - 1,252 checks, 18 starts, 412 run slots, one wrap of I modulo 2^24 and two sign changes, pass
