Interface
=========

This page lists what is seen at the ports and registers of ``cleburne_sla``. The behaviour behind them is in :doc:`specification`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - north, centre
     - core clock, 82.944 MHz
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - north, centre
     - core reset, active low
   * - ``frame_data``
     - in
     - 64
     - core_clk
     - north, west half
     - frame words
   * - ``frame_valid``
     - in
     - 1
     - core_clk
     - north, west half
     - frame word valid
   * - ``frame_ready``
     - out
     - 1
     - core_clk
     - north, west half
     - frame word accepted when valid is high; driven by a flip-flop
   * - ``ring_clk``
     - in
     - 1
     -
     - north, east half
     - register ring clock, 20 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - north, east half
     - ring reset, active low
   * - ``ring_in``, ``ring_out``
     - in, out
     - 8
     - ring_clk
     - north, east half
     - register ring bytes
   * - ``pps_in``
     - in
     - 1
     - asynchronous
     - north, east half
     - GPS one pulse per second, rising edge at the second
   * - ``thru_in_data``, ``thru_in_valid``
     - in
     - 144, 1
     - core_clk
     - west, middle
     - through bus from the receive block
   * - ``thru_out_data``, ``thru_out_valid``
     - out
     - 144, 1
     - core_clk
     - east, middle
     - through bus to the voter interface, two stages later
   * - ``lane_data``
     - out
     - 64
     - txclk0 to txclk7
     - south
     - lane n on bits 8n+7 to 8n, DDR beats
   * - ``txclk``
     - out
     - 8
     - core_clk / 2
     - south
     - forwarded lane clocks, one per lane
   * - ``fb_clk``
     - in
     - 1
     -
     - south, centre
     - feedback lane clock, 41.472 MHz nominal
   * - ``fb_rst_n``
     - in
     - 1
     - asynchronous
     - south, centre
     - feedback reset, active low
   * - ``fb_data``, ``fb_valid``
     - in
     - 8, 1
     - fb_clk
     - south, centre
     - feedback beats and sample valid
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - north, east half
     - scan shift enable, test mode (0 in functional operation)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - chain clock
     - north, east half
     - scan chains 0 to 7

Registers
---------

Registers are 32 bits wide and are reached over the register ring (node id 0x0A) at the addresses below. Reads of unlisted addresses return 0, and writes to them or to read-only registers are ignored. Reset values apply after ``core_rst_n``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x5C1A_000N
     - N = CIC_ORDER
   * - 0x01
     - ``MODULATION``
     - RW
     - 0
     - bit c: carrier c uses CQPSK (1) or C4FM (0). Taken by a stream at its time match.
   * - 0x02
     - ``PPS_WINDOW``
     - RW
     - 0x0000_A7C6
     - accept window half-width, 2^-32 s (10 us)
   * - 0x03
     - ``PPS_REACQUIRE``
     - RW
     - 3
     - bits 3:0, consecutive consistent rejected edges that re-acquire (0 never re-acquires)
   * - 0x04
     - ``GPS_SECOND``
     - RW
     - 0
     - the GPS second that the next acquiring edge begins; a write sets the pending flag
   * - 0x05
     - ``TIME_STATUS``
     - RO
     - 0
     - bit 0 time valid, bit 1 second pending, bits 15:8 rejected edges, bits 23:16 accepted edges (both saturate at 255; cleared by a write to ``GPS_SECOND``)
   * - 0x06
     - ``TOD_SECONDS``
     - RW
     - 0
     - read: ToD seconds, and the fraction is latched for ``TOD_FRACTION``. Write: seconds for the next write of ``TOD_FRACTION``
   * - 0x07
     - ``TOD_FRACTION``
     - RW
     - 0
     - read: the fraction latched by the last read of ``TOD_SECONDS``. Write: loads the ToD with the written seconds and this fraction (extra bits zero) and makes the time valid
   * - 0x08
     - ``INCREMENT``
     - RO
     - 868,749,928
     - the time base's increment, 2^-56 s per cycle
   * - 0x09
     - ``SERVO_GAIN``
     - RW
     - 0x0000_0080
     - bits 7:0 KI, bits 15:8 KP, in units of 1/128
   * - 0x0A
     - ``CAPTURE_CONTROL``
     - RW
     - 0
     - write: bits 2:0 carrier, bit 8 arm. Read: bits 2:0 carrier of the last capture, bit 8 busy, bit 9 done
   * - 0x0B
     - ``CAPTURE_STATUS``
     - RO
     - 0
     - bit 0 accepted, bit 1 rejected on an edge lag, bit 2 rejected flat (the normalized correlation four lags from the peak is at least 15/16 of the peak, or the peak's rho^2 is below 1/2), bit 3 aborted by an fb reset or by a feedback sample missing for 1.5 ticks, bit 4 arm ignored while busy, bit 5 servo update lost to a ring write; bits 0 to 3 clear at the next arm, bits 4 and 5 on read
   * - 0x0C
     - ``CAPTURE_DELAY``
     - RO
     - 0
     - measured loop delay tau of the last accepted capture, 2^-32 s, modulo 2^32
   * - 0x0D
     - ``CAPTURE_ERROR``
     - RO
     - 0
     - error e of the last accepted capture, saturated to 32 bits, signed, 2^-32 s
   * - 0x0E
     - ``CAPTURE_LAG``
     - RO
     - 0
     - bits 4:0 integer lag l (signed), bits 31:16 fractional lag f (signed, 2^-15 sample)
   * - 0x10 + c
     - ``OFFSET_c``
     - RW
     - 0
     - static launch offset of carrier c, signed, 2^-32 s
   * - 0x18 + c
     - ``TRIM_c``
     - RW
     - 0
     - servo trim of carrier c, signed, 2^-32 s; also written by the servo
   * - 0x20 + c
     - ``NOMINAL_c``
     - RW
     - 0
     - nominal loop delay of carrier c, unsigned, 2^-32 s
   * - 0x28 + c
     - ``CARRIER_STATUS_c``
     - RO, write clears
     - 0
     - bits 1:0 state (0 idle, 1 waiting, 2 active), bit 2 CQPSK, bits 15:8 dropped frames, bits 23:16 admitted frames (both saturate at 255; any write clears them)

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - An engine read and a frame write on one FB SRAM in one cycle
     - The read is served. The write waits in the writer's buffer, and ``frame_ready`` falls if the buffer is full.
   * - A frame for a carrier whose queue is full, while other carriers stream
     - The frame is dropped at its header and counted. ``frame_ready`` is unaffected, and the other carriers' frames are admitted.
   * - A continuing frame whose header is decided in the cycle in which the engine takes the stream's last dibit
     - The engine's take is first. The stream has then ended, and the frame opens a new descriptor.
   * - A ring write to ``TRIM_c`` and a servo update of the same trim in one cycle
     - The ring write wins. The servo update is lost and ``CAPTURE_STATUS`` bit 5 is set.
   * - A write to ``CAPTURE_CONTROL`` with arm set while a capture is busy
     - Ignored. ``CAPTURE_STATUS`` bit 4 is set and the running capture goes on.
   * - A write to ``OFFSET_c`` or ``TRIM_c`` while carrier c streams
     - The applied adjustment moves toward the new value by at most 1/64 sample per tick.
   * - A write to ``MODULATION`` while carrier c streams
     - Taken at carrier c's next time match.
   * - A write to ``GPS_SECOND`` in the cycle of an acquiring 1PPS edge
     - The edge uses the old value and clears the pending flag. The new value is stored and pending again.
   * - ``fb_rst_n`` while a capture collects feedback samples
     - The capture is aborted, ``CAPTURE_STATUS`` bit 3 is set, and the trim is unchanged.
   * - A ring packet while the previous access is still in progress, or while the core is in reset
     - The packet passes with done clear, and no access is made.
