Integration notes
=================

This page is for you if you place cleburne-sla in the exciter. It covers what the block expects at its boundary and how software brings it up. The ports and registers are listed in :doc:`interface`.

Placement in the chip
---------------------

The block fills the slot between the receive block (west) and the voter interface (east), long axis east-west. The through bus enters on the west edge and leaves on the east edge at the same height, near the middle of the block. The carrier lanes and the feedback lane are on the south edge, lane 0 at the west and the feedback pins between lanes 3 and 4. Clock, reset, frame input, register ring, 1PPS and test ports are on the north edge. The outline is fixed at RTL freeze: the die is 3,162.96 by 1,604.80 um and the core 3,122.48 by 1,561.28 um, 20.24 um in from the west and east edges and 21.76 um from the north and south edges.

The block routes signals on met1 to met4 and uses met5 for its power straps. Connect the supplies (VPWR and VGND of the cells, vccd1 and vssd1 of the SRAMs) to met5 from above.

Clocks and timing at the boundary
---------------------------------

.. list-table::
   :header-rows: 1

   * - Interface
     - What the block assumes
   * - core_clk
     - 82.944 MHz from the exciter's reference synthesizer; insertion delay at most 3.5 ns to match the neighbours at the through bus
   * - Frame input
     - 5.4 ns of input and output delay against the block's mean core_clk arrival
   * - Through bus
     - 6.6 ns of input delay and 6.0 ns of output delay; exactly two register stages inside
   * - Register ring
     - 20 ns of input and output delay against the ring_clk pin
   * - Carrier lanes
     - each data pin within 300 ps of its txclk edge at the pins; lanes within 1.5 ns of each other
   * - Feedback lane
     - data within 400 ps of the fb_clk edges at the pins
   * - pps_in, resets
     - asynchronous; each reset must last at least its minimum length (:doc:`specification`, Clocks, resets and modes)

Bringing the block up
---------------------

1. Hold all three resets for their minimum lengths and release them in any order.
2. Set the time, either by writing ``GPS_SECOND`` and waiting for the next 1PPS edge, or by writing ``TOD_SECONDS`` and then ``TOD_FRACTION``. Until ``TIME_STATUS`` shows the time valid, every frame is dropped and counted.
3. Write ``MODULATION``, the carriers' ``OFFSET`` values and their ``NOMINAL`` loop delays.
4. Send frames. A frame is admitted at its header, and a frame that starts at the running end time of the carrier's stream continues it.
5. Arm captures through ``CAPTURE_CONTROL`` while a carrier streams. With the reset gains one accepted capture moves the trim by the measured error, and the live stream follows the new trim by at most 1/64 sample per tick.

A stream of contiguous frames, such as a control channel, can run indefinitely: the scheduler's and the engine's indices are kept modulo 2^24 samples. A step of the time of day by 2^23 samples (218 s) or more while a stream runs is seen modulo that range.

Hand-off views
--------------

The GDS, LEF, Liberty per corner, netlist, SPEF and per-mode SDC are not built yet, because the flow has not reached routing. The SDC for the ``func`` and ``shift`` modes is in ``constraints/``.
