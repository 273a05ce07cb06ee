r14: the ECO stage's routing on r11's routed layout
====================================================

The ECO stage (``flow/eco.tcl``) repairs the routed layout on its extracted wires and routes the changed nets again. In the second whole run its detailed routing stopped at once::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(48.99, 22.1) end=(49.22, 18.7), layer met4 on net net45
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(38.41, 967.47) end=(39.33, 966.79), layer met1 on net net1477

and 230 more, on nets that the stage had not touched, among them the SRAM port 1 tie nets. Comparing each cell's pin-to-net map (20a26c6) had not cured it.

Cause
-----

A checker decoded every net's stored wire after each step of the stage, on a copy of r11's ``5_2_route.odb``, counting true diagonal segments and also reading each wire the way the router reads it. ``extract_parasitics`` rewrites the stored wire of every net that it measures (107,646 nets). The geometry stays right, but turns then fall in the middle of a path, and the router of this OpenROAD joins a turn whose next point has a wire extension into one diagonal segment.

.. list-table::
   :header-rows: 1

   * - Database
     - Diagonal segments
     - Segments the router misreads
   * - ``5_2_route.odb`` as loaded
     - 0
     - 0
   * - after ``extract_parasitics``
     - 0
     - 1,670 on 852 nets
   * - after extraction with the wires put back
     - 0
     - 0
   * - after repair, legalization, wire removal and incremental global routing
     - 0
     - 0

All 232 DRT-1010 errors of the second run are among the 1,670 predicted segments. Neither the pin swaps nor the clones caused them.

Fix
---

The stage now copies every wire before extraction and puts each back afterwards, which takes about 3 s (84166cc). It extracts as sign-off does: the maximum rules for the slow corner and the minimum rules for the fast corner, after setting sign-off's cut resistances, each corner's SPEF read into its own corner, and the technology's resistances restored before the database is written. A cell counts as changed when its master, pin-to-net map, location or orientation differs. The net on the pin that a plain second routing named in DRT-1231 (``u_fbuf.u_queue.g_carrier[4].dibits_q[2]`` RESET_B) is always routed again.

Result
------

The trial ran the stage at 4 threads on a copy of r11's routed database (branch work merged at 386c418).

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS at ss (ns)
     - TNS at ss (ns)
     - Hold WNS at ss, ff (ns)
   * - before repair, sign-off's extraction
     - -1.884
     - -337.57
     - +0.523, +0.113
   * - after repair, before routing
     - -0.706
     - -15.71
     - +0.523, +0.113

Repair found 1,062 slew and 17 load violations, inserted 486 buffers, resized 1,798 cells, swapped pins on 563 and cloned 60, and left setup unrepaired on some endpoints (RSZ-0062). 6,574 cells were added, resized, reconnected or moved, and 10,909 nets were taken up and routed again. The router's violations by iteration were 60,708, 9,470, 7,236, 510, 35, 3, 2, 2 and 0, with no DRT-1010 or DRT-1231. The stage took 2 h 07 min, 80 minutes of it in detailed routing (17.5 of them in pin access), so the targeted routing costs nearly a full one.

What is still open
------------------

- The antenna round after the ECO's routing (125 nets, 403 diodes) stopped the second routing with ``[ERROR DRT-0352] Input route guides are congested``. The stage now lists the antenna violations in its report and does not repair them (0d819a2). That end of the stage has not been run.
- The stage is not yet part of the main run, so 6_final still reads 5_2_route. With two hours of run time it did not fit the session's whole run (r13).
- Four standard-cell pins have no access point in every session, so another net could stop a routing with DRT-1231. Only the one named pin is handled.
- About 100 clock delay cells of r11 with bracketed names are not matched when the SPEF is read back, so those nets have no parasitics in the ECO's repair (fixed in the flow since 9f92d52).
- No figure after the ECO's routing and second extraction was measured.
