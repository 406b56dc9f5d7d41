eco-clear-3: the counter clear ECO, rounds aimed 10 ps over the floor
=====================================================================

The third run of the ECO on make-signoff-10's build of release 1.1 (4
threads), with eco-clear-2's patch and the rounds as eco-clear-2's fix left
them (commit 6013ba7). The rounds kept hold at +11.0 ps at FF and ended
under the 20 ps floor:

.. code-block:: text

   round 0 on 7_patch.odb: setup -105.6 ps (SS -105.6, FF 211.1), hold 11.0 ps (SS 18.3, FF 11.0), extracted
   round 1: 3 cells new or resized
   round 1 on 7_eco_round1.odb: setup 12.4 ps (SS 12.4, FF 216.3), hold 11.0 ps (SS 18.3, FF 11.0), extracted
   round 2: 0 cells new or resized
   round 2 on 7_eco_round2.odb: setup 15.6 ps (SS 15.6, FF 216.3), hold 11.0 ps (SS 18.3, FF 11.0), extracted
   round 3: 0 cells new or resized
   round 3 on 7_eco_round3.odb: setup 12.4 ps (SS 12.4, FF 216.3), hold 11.0 ps (SS 18.3, FF 11.0), extracted
   floor missed after 3 rounds
   kept 7_eco_round2.odb

Round 1 resized 12 cells (3 up, 9 to another threshold voltage) and swapped
one pin pair. Rounds 2 and 3 each found 18 and 19 endpoints under 30 ps,
swapped one pin pair, and reported every endpoint at +34.0 ps or better:

.. code-block:: text

   [INFO RSZ-0094] Found 18 endpoints with setup violations.
       final |       0 |       0 |        0 |      0 |     1 |    +0.0% |   33.972 | ...
   [INFO RSZ-0043] Swapped pins on 1 instances.

A single pin swap does not move 18 endpoints by 20 ps. The repair times the
design on its own estimate of the wires once it starts (the global routes,
as RSZ-0074 in eco-clear-2 shows), not on the extracted parasitics that the
round reads first, and on that estimate the worst path is already 34 ps
over. So each round changes almost nothing, and the reroute of the swapped
pins moves the result by a few picoseconds either way. This is the cause of
the miss, here and in top-cap-1: the ECO's repair cannot see the 15 to 20 ps
by which the estimate is optimistic on this path, and raising its aim far
enough to cover that made it buffer nets on the routed database, which
stopped it (eco-clear-2).

What is left for the floor: a repair that sizes and swaps threshold voltage
only (no buffering, no pin swaps) with its aim raised by the estimate's gap,
or a fix of the path itself. The worst path runs from
``u_lane3/kxp_slice[2]`` (399 ps after the lane's clock pin at SS) through
five repeaters along the lane's channel to the table builder's ``next_phase``
registers.

Sign-off
--------

SIGNOFF_PLACEHOLDER
