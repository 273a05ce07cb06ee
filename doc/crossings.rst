Clock-domain crossings and resets
=================================

cleburne-sla has three clock domains: ``core_clk`` (12.056 ns), ``ring_clk`` (50 ns) and ``fb_clk`` (24.112 ns nominal). They are unrelated. The registers, the time base and the whole transmit path are on ``core_clk``. The ring node's delay line is on ``ring_clk`` and the feedback capture's DDR registers are on ``fb_clk``. Two things cross between them: one register access at a time between the ring node and the register file, and one feedback sample at a time from the feedback lane to the correlator. Both use a toggle handshake with held data. ``pps_in`` is an asynchronous pin.

Each domain has its own reset pin, asserted asynchronously and released through its own ``rst_sync`` (``u_core_rst``, ``u_ring_rst``, ``u_fb_rst``). Every crossing is reset whenever either of its domains is. This page gives the schemes, how each reset acts on them, and the minimum reset lengths.

Crossings
---------

Every synchronizer is a ``clk_sync`` (two flip-flops, ``stage_q``, reset to 0 by the receiving domain's reset). Where a path needs more stages, plain flip-flops follow the synchronizer. Held data leave a ``*_hold_q`` register that changes only while no transfer is outstanding, and they are taken by a register whose clock gate is enabled from the synchronized toggle.

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Scheme
     - Stages
     - Instance
   * - ``pps_in``
     - pin, core_clk
     - synchronizer, then an edge detect flip-flop
     - 2
     - ``u_tbase.u_pps.u_pps_sync``
   * - ``core_rst_n``, ``ring_rst_n``, ``fb_rst_n``
     - pin, own domain
     - reset synchronizer, asynchronous assertion
     - 2
     - ``u_core_rst``, ``u_ring_rst``, ``u_fb_rst``
   * - core reset copy
     - core_clk, ring_clk
     - synchronizer, used as a synchronous block
     - 2
     - ``u_ring.u_line.u_core_up_sync``
   * - core reset copy
     - core_clk, fb_clk
     - synchronizer, used as a synchronous block
     - 2
     - ``u_fbcap.u_lane.u_core_up_sync``
   * - ring reset copy
     - ring_clk, core_clk
     - synchronizer, used as a synchronous block
     - 2
     - ``u_ring.u_port.u_ring_up_sync``
   * - fb reset copy (``fb_in_reset``)
     - fb_clk, core_clk
     - synchronizer, used as a synchronous block
     - 2
     - ``u_fbcap.u_port.u_fb_up_sync``
   * - ring request toggle
     - ring_clk, core_clk
     - synchronizer and two flip-flops
     - 4
     - ``u_ring.u_port.u_req_sync``, ``req_delay_q``
   * - ring access (write bit, address, data)
     - ring_clk, core_clk
     - held data, 41 bits
     -
     - ``u_ring.u_line.req_hold_q`` to ``u_ring.u_port.access_q``
   * - ring acknowledge toggle
     - core_clk, ring_clk
     - synchronizer and one flip-flop
     - 3
     - ``u_ring.u_line.u_ack_sync``, ``ack_delay_q``
   * - ring read data
     - core_clk, ring_clk
     - held data, 32 bits
     -
     - ``u_ring.u_port.rdata_hold_q`` to ``u_ring.u_line.read_q``
   * - feedback request toggle
     - fb_clk, core_clk
     - synchronizer and two flip-flops
     - 4
     - ``u_fbcap.u_port.u_req_sync``, ``req_delay_q``
   * - feedback sample
     - fb_clk, core_clk
     - held data, 32 bits
     -
     - ``u_fbcap.u_lane.sample_hold_q`` to ``u_fbcap.u_port.sample_q``
   * - feedback acknowledge toggle
     - core_clk, fb_clk
     - synchronizer and two flip-flops
     - 4
     - ``u_fbcap.u_lane.u_ack_sync``, ``ack_delay_q``

Inside the fb_clk domain, the falling-edge capture registers (``fall_q``, ``fall_valid_q``) feed rising-edge registers (``early_q``, ``early_valid_q``). That is a half-cycle path of one clock, not a crossing.

Ring access
-----------

The ring node parses ``ring_in`` directly, so it knows at the command byte whether a packet is addressed to it. Call A0 the ring_clk edge that samples the command byte. Every access, read or write, is issued at A5, the edge that samples data byte 5. At A5 the node copies the write bit, the address and the four data bytes into ``req_hold_q`` and toggles ``req_q``. It issues only if the core is out of reset (as its reset copy shows) and the previous access has been acknowledged.

In the core domain the toggle passes four stages. The cycle in which it differs from ``seen_q`` takes the held access into ``access_q``, and the next cycle presents it to the register file (``acc_valid``). At the end of that cycle the read data are held in ``rdata_hold_q`` and ``ack_q`` toggles. The acknowledge passes three ring_clk stages. At A11 the command byte enters the last stage of the delay line, and the node sets its done bit if the acknowledge has arrived and no core reset intervened. For a read it then loads ``read_q`` from ``rdata_hold_q`` and replaces data bytes 2 to 5 as they enter the last stage at A13 to A16. The next packet's access is issued at its own A5, which is the earlier packet's A11, so packets can follow each other without gaps.

The acknowledge must therefore be seen by A10. With core_clk at 12.056 ns it toggles at most 7 core cycles (84 ns) after A5, counting one cycle for each synchronizer that settles late. The ring samples it at A7 at the latest, 100 ns after A5, and it is seen after A10 even if that first stage settles late. That leaves 16 ns of margin, so a slower core_clk is not supported. This is also why the acknowledge has one extra stage and not two.

Feedback samples
----------------

Each beat is captured on the fb_clk edge after the one that launched it. The beat launched at a rising edge lands in ``fall_q`` and is copied into ``early_q`` at the next rising edge, together with the following beat in ``rise_q``, so a rising edge holds one pair of beats. Two valid pairs in a row make a sample, {I, Q}, and a pair with either beat not valid discards a half-assembled sample. The completed sample is written to ``sample_hold_q`` and ``req_q`` toggles, if the core is out of reset and the previous sample has been acknowledged. A sample that finds the crossing busy is dropped. At 38.4 ksps the samples are 1,080 fb_clk cycles apart, against a round trip of about 8 fb_clk cycles.

In the core domain the toggle passes four stages, ``sample_q`` takes the held sample, and ``fb_sample_valid`` is high for one cycle. That cycle begins 7 to 8 core cycles after the fb_clk edge that launched the sample's last beat at the pins, 7.5 on average: 1.5 fb_clk periods to the assembly, up to one core cycle to the first synchronizer edge, and four core edges to ``fb_sample_valid``. The correlator subtracts these 7.5 core cycles when it turns arrival times into the loop delay. The testbench of the feedback capture measures 7.5 with ideal synchronizers (it prints 8.5 to the core edge that samples ``fb_sample_valid``) and 8.0 when every synchronizer may settle one edge late.

Reset of one domain
-------------------

A reset clears its own domain's flip-flops at once. The other domain of each crossing sees the reset through a two-stage reset copy and acts on it synchronously: the copy blocks new transfers and returns its own end of the handshake to the reset value. Nothing in the surviving domain is reset asynchronously, so a register write is never cut in half by a reset edge near a clock edge. The held data carry no reset, so a transfer that has reached the other domain is taken whole.

The toggle that the reset clears (``req_q`` on a ring or fb reset, ``ack_q`` on a core reset) goes back to 0 at the instant of the reset. Without care the other domain could take that change for a new request, or an acknowledge, before its reset copy arrived. So the path of each toggle is longer than the reset copy's path: the two requests by two stages, and the ring acknowledge by one stage with the reset copy gating every use of it in the same cycle. A synchronizer settles in two or three edges, so the reset copy is always acted on before the toggle's change arrives.

.. list-table::
   :header-rows: 1

   * - Reset
     - Ring crossing
     - Feedback crossing
   * - ``core_rst_n`` alone
     - The ring copy stops new accesses, returns ``req_q`` to 0 and marks a pending access aborted, so its packet leaves with done clear. Packets pass unserved until the core is out of reset.
     - The fb copy stops new samples and returns ``req_q`` to 0. Samples are dropped until the core is out of reset.
   * - ``ring_rst_n`` alone
     - The delay line and ``ring_out`` clear, so packets in it are lost. The core copy blocks new requests and returns ``seen_q`` and ``ack_q`` to 0. An access already taken into ``access_q`` completes.
     -
   * - ``fb_rst_n`` alone
     -
     - The partly assembled sample is dropped. The core copy, ``fb_in_reset``, blocks new samples and returns ``seen_q`` to 0. The correlator aborts a capture that is collecting feedback samples while ``fb_in_reset`` is high.

Note that a ring reset drops the ring node's packet framing with the delay line. The node upstream must also stop sending when the ring is reset, since bytes of a packet cut in two would be parsed afresh after the reset.

Minimum reset lengths
---------------------

A reset must last until every crossing that it clears has returned to its reset state at both ends, before the domains start again. The lengths below are at the nominal clock periods, taking one extra edge for each synchronizer that settles late.

``core_rst_n`` must hold the core in reset until the ring and feedback ends have returned their request toggles to 0, or the core would take a request left at 1 for a new one and repeat the held access or sample. The ring copy is acted on within three ring_clk edges of the reset and ``req_q`` is 0 at the next edge, 4 x 50 ns = 200 ns. The feedback end needs 4 x 24.112 ns = 97 ns. The core's own reset synchronizer releases two or three core_clk edges after the pin rises, so the core takes no request before then. The core reset therefore needs 200 ns. The specification's 400 ns covers it twice.

``ring_rst_n`` must be seen by the core copy, and the copy must block until the core's request path has flushed the cleared toggle. The ring's reset synchronizer holds its output low until two or three ring_clk edges after the pin rises, so even a short pulse on the pin holds the synchronized reset low for at least 100 ns, and the copy for at least 124 ns. Within that time the copy acts (three core_clk edges), ``seen_q`` and ``ack_q`` return to 0 (two more), and the four-stage request path flushes the cleared toggle (five edges, 60 ns). The delay line clears at once. The ring reset therefore needs only one ring_clk period (50 ns), so that its synchronizer's first stage is reset. The specification's 400 ns covers it.

``fb_rst_n`` works as the ring reset does, with fb_clk periods. The core copy is released two or three core_clk edges after the synchronized fb reset rises, which is at least two fb_clk periods (48 ns) after the pin rises, so the copy blocks for at least 72 ns after the pin falls. The request path has flushed the cleared toggle 60 ns after the pin falls. The fb reset therefore needs one fb_clk period (24 ns). ``fb_in_reset`` rises within three core_clk edges of the pin falling. The specification's 200 ns covers it.

.. list-table::
   :header-rows: 1

   * - Reset
     - Needed by the design
     - Specification's minimum
   * - ``core_rst_n``
     - 200 ns
     - 400 ns
   * - ``ring_rst_n``
     - 50 ns
     - 400 ns
   * - ``fb_rst_n``
     - 24 ns
     - 200 ns

core_clk must run during a core reset, because the lane output flip-flops have no reset and are cleared from the stage before them.

Verification
------------

The unit testbenches ``tb/unit/ring_tb.sv`` and ``tb/unit/fbcap_tb.sv`` send traffic through the node and the capture and assert each reset alone and both together at the minimum length, swept over every ring_clk cycle of an access and over a feedback sample and its crossing, from random clock phases. A scoreboard checks that every access or sample arrives once, that none is invented or repeated, that a packet returned with done set was performed exactly once, and that a packet sent after a reset is served from the fourth ring_clk edge after the resets end. Each test runs twice, once with the design's synchronizer and once with a model (``tb/unit/ring_sync_random.sv``) that takes each changed input one edge late at random. With that model, removing the request path's two extra stages makes the ring test fail, which shows that the tests reach the race between a reset copy and a toggle. Run them with ``tb/unit/ring_test.sh`` and ``tb/unit/fbcap_test.sh``.
