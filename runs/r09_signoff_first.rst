r09: first routed layout and whole sign-off run
===============================================

This run took the placement of r08 (commit 8b9e34b) through detailed routing, antenna repair, fill, the GDS and the hand-off views, and then ran ``make signoff``'s parts: the whole ``signoff run`` and the project's own checks. Detailed routing ran with 14 threads, the other stages with 8.

Detailed routing
----------------

The router converged this time. Its violations after pass 0 and each optimization iteration were::

    [INFO DRT-0199]   Number of violations = 78530.
    [INFO DRT-0199]   Number of violations = 27157.
    [INFO DRT-0199]   Number of violations = 23745.
    [INFO DRT-0199]   Number of violations = 3242.
    [INFO DRT-0199]   Number of violations = 992.
    [INFO DRT-0199]   Number of violations = 852.
    [INFO DRT-0199]   Number of violations = 755.
    [INFO DRT-0199]   Number of violations = 747.
    [INFO DRT-0199]   Number of violations = 704.

Pin access and pass 0 took 16 minutes, the first three iterations 9, 7 and 5 minutes, and each later one about 3 minutes on little more than one thread, gaining about 5%. A first attempt with a cap of 30 iterations was stopped by mistake after the eighth iteration and was not repeated; the cap is now 8 iterations from ``make`` (``ROUTE_END_ITERATION``), so that a routing with stubborn violations reaches sign-off in about an hour.

Of the 852 violations after the fifth iteration, 623 lay in one 200 by 100 um box below the east end of FB0 (x 601 to 746 um, y 1,130 to 1,200 um), shorts and spacing on met1 to met4 among the frame buffer's nets, FB0's own pins and obstructions, and the supply nets. That box holds the writer and the input registers of all four frame-buffer SRAMs, which the flow places beside the logic that feeds them, so their data, address and mask nets leave it towards every SRAM. It is also where global routing left most of its overflow.

Antenna repair
--------------

``check_antennas`` then found 1,351 nets in violation (1,874 pins), and ``repair_antennas`` inserted 4,624 diodes. The router's next call started again from the global routes, not from the routed wires::

    [INFO GRT-0015] Inserted 4624 diodes.
    [INFO DRT-0199]   Number of violations = 84610.
    [INFO DRT-0199]   Number of violations = 25175.
    [INFO DRT-0199]   Number of violations = 21449.
    [INFO DRT-0199]   Number of violations = 7382.

With its cap of 4 iterations after pass 0, each antenna round therefore ends with more violations than the routing before it.
