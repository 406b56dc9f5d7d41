eco-1231: the cause of DRT-1231 in the ECO stage
================================================

The ECO stage stopped make-signoff-1 in detailed routing, and the retry
that rerouted every signal net left 93 violations (139 on top-final-2).
These runs replay that case: make-signoff-1's routed top (``7_route.odb``
and its lane views from that build) with the ECO stage of the current
flow, at 4 threads.

Cause
-----

The ECO is not needed to fail. ``detailed_route`` on the unchanged
``7_route.odb`` stops in its first iteration with the same line:

.. code-block:: text

   [ERROR DRT-1231] Pin u_table_port2.slot0\[51\]_reg/SE does not have access point

Pin access itself reports ``#stdCellPinNoAp = 0``. The SE pin of the
``SDFHx1`` has an M2 bar from x = 266.323 to 267.341 um. The kept wire of
its net (``net4175``, on the ``scan_en`` tree) reaches the bar at both ends,
and its right piece starts at x = 267.330 um, which is a gcell edge
(469 x 0.570 um) and an edge of the router's first-iteration windows. The
route stage cut its wire there. In the next run, the window right of that
edge holds the wire and the end of the pin, but neither of the pin's access
points (x = 266.337 and 267.327 um), so it stops. Nothing near the flop
moved: the row is identical before and after the ECO's legalization, and
the nearest new cell is 22 rows below. top-final-2's pin
(``u_status.counter[3][105]_reg/SE``) is the same case, with a wire ending
at 211.470 um on a bar from 211.459 um.

The violations came from the retry, not from the new cells. A second
``detailed_route`` in the same session keeps the failed run's state, and
both retries (one net, every net) ended with the same 93 violations, from
iteration 4 to 63. In a fresh session both route clean.

.. list-table::
   :header-rows: 1

   * - Run
     - Violations by iteration
     - Time
   * - ECO database, retry in the same session
     - 93, unchanged to the end
     -
   * - ECO database, ``net4175`` rerouted, fresh session
     - 135, 10, 2, 0
     - 730 s
   * - ECO database, every signal net rerouted, fresh session
     - 8,306 down to 0
     - 1,211 s
   * - top-final-2's ``7_route.odb``, the 8 nets that the fix picks rerouted
     - 126 down to 0, no DRT-1231
     - 813 s

Fix
---

Before it routes, the ECO stage also removes the wire of every kept net
whose wire ends exactly on a gcell edge inside a pin shape of the same
layer, and the in-session retry is gone, so the stage stops on any router
error. On make-signoff-1's database this picks ``net4175`` and one more net
(``_00030_``, which the one-net run showed to be harmless). On top-final-2
it picks eight, both failing pins among them.

With the fix, the ECO stage ran end to end on make-signoff-1's database at
the default hold floor: 50 delay cells and one threshold swap, 105 nets
rerouted, violations 136, 10, 2 and 0, 13.5 minutes for the stage.

.. list-table::
   :header-rows: 1

   * - Extracted
     - Before the ECO
     - After the ECO
   * - Setup at SS
     - -40.2 ps
     - +10.2 ps
   * - Hold at FF
     - -1.8 ps
     - +4.2 ps

The ECO trial of top-final-9 ran through the same code and routed with no
violations (runs/top-final-9.rst).

Not run: the finish stage and the shift-mode report after these ECO runs,
and a full ECO on top-final-2's database. The window edge is read from the
wires' coordinates and the runs above, not from the router's source.
