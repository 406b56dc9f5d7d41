top-cap-1: the load on the lanes' outputs after global routing
=============================================================

make-signoff-9 failed the top's ``signoff`` electrical check on one pin:

.. code-block:: text

   fail capacitance/func/FF: 1 pins over; worst u_lane2/kxp_data[43] 5.049 fF (at most 5)

The pin drives one repeater (``wire8244``, a BUFx2) 16.6 um west and 2.4 um
north of it, placed by the placement stage's repair. We read the net on a
copy of make-signoff-9's routed database, once with the extracted SPEF and
once on the estimate of a fresh global route, as the route stage's repair
sees it:

.. list-table::
   :header-rows: 1

   * - ``u_lane2/kxp_data[43]``
     - Wire
     - Total at SS
     - Total at FF
   * - Global-route estimate
     - 3.710 fF
     - 4.243 fF
     - 4.326 fF
   * - Extracted
     - 4.432 fF
     - 4.965 fF
     - 5.048 fF

The estimate is 19% short on this wire. The route stage repairs every load
within 10% of its limit, so 4.326 fF passed against 4.5 fF. The other lanes'
``kxp_data[43]`` nets read 3.29 to 4.34 fF on the estimate and 3.32 to
4.65 fF extracted, at FF.

Fix
---

The route stage now takes its load margin from ``ROUTE_CAP_MARGIN``, 25% at
the top and 10% at the lane as before, and also starts a repair round when
a load is within that margin (commit 996c062). 25% keeps a 5 fF pin at
3.75 fF on the estimate, which covers the 19% seen here.

Trial
-----

The route and ECO stages were run again on a copy of make-signoff-9's build
(4 threads), from its clock tree database. The first repair round found 63
loads over the margin (23 in make-signoff-9) and added 1,178 buffers (1,139):

.. code-block:: text

   repair round 1: worst slew slack -146.6%, worst capacitance slack -12.0% of its limit
   [INFO RSZ-0036] Found 63 capacitance violations.
   repair round 3: worst slew slack 27.9%, worst capacitance slack 22.4% of its limit

On the ECO's extracted parasitics the worst load is 16.5% under its limit,
and ``u_lane2/kxp_data[43]`` carries 1.44 fF at FF, with a buffer beside the
pin. ``signoff --only electrical,slack`` on the trial's final database
passed capacitance and reported nothing under the two pending rows, which
were then removed (commit d53ab52).

Setup at SS fell from +19.8 ps to +8.4 ps. The worst path now starts at
``u_lane3/kxp_slice[2]``, which got one of the new buffers (30.7 ps), and
ends at ``u_table_builder.next_phase[1][1]_reg``. The ECO repaired it to
+23.5 ps in its own session, and the rerouted nets then came out 15 ps
slower once extracted (make-signoff-9's ECO lost 1.6 ps there). The ECO
does not repair a second time, so the stage ended at +8.4 ps. Hold at FF
stayed at +10.9 ps (+11.0 ps). The trial's final database is byte-identical
to make-signoff-10's (runs/make-signoff-10.rst).

.. list-table::
   :header-rows: 1

   * - Top
     - make-signoff-9
     - top-cap-1
   * - Worst load against its limit (extracted)
     - 101.0%
     - 83.5%
   * - Setup at SS, hold at FF (after the ECO)
     - +19.8 ps, +11.0 ps
     - +8.4 ps, +10.9 ps
   * - Cells, cell area
     - 28,875, 4,081.1 um2
     - 28,918, 4,084.9 um2
