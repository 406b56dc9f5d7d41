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

``signoff run signoff/vce_top_eco.toml --record`` on this database
(-j 6):

.. code-block:: text

   FAIL  frozen       5 of 6 items passed
           fail placement: 21 changes: _30974_ (removed), _30978_ (removed), _30980_ (removed), _30982_ (removed), _30983_ (removed) and 16 more
   SIGNOFF FAIL vce_top_eco (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, faults, record

The run read the configuration before its ``except`` list was written. The 21
changes are the 21 gates that the patch removes, and no start cell moved.
With the list and the ECO's goals in the configuration (commit 5043e0a),
``signoff --only frozen,goals,bench,placement`` on the same database passed:
frozen 7 of 7, goals 6 of 6 (98 cells added, 21 removed, 5 resized, none
moved, 260 nets routed again). Equivalence, the bench on RTL and netlists,
mutants, timing, IR drop, DRC and LVS passed in the full run. One full run
with the final configuration is still to be made.

.. list-table::
   :header-rows: 1

   * - ``signoff`` figure
     - Release 1.1
     - eco-clear-3
   * - Setup at SS, ``func``
     - +8.4 ps
     - +15.6 ps
   * - Setup at SS, ``shift``
     - +125.0 ps
     - +57.8 ps
   * - Hold at FF, both modes
     - +10.9 ps
     - +11.0 ps
   * - Clock latency and skew at the top's registers (SS)
     - 479.4 ps, 48.4 ps
     - 479.5 ps, 48.5 ps
   * - Port skew
     - 16.3 ps
     - 16.2 ps
   * - Cells, cell area
     - 28,918, 4,084.9 um2
     - 28,995, 4,091.7 um2
   * - Power on the virus load, IR drop
     - 286.1 mW, 1.509%
     - 286.1 mW, 1.509%

Setup in ``shift`` fell because the clear's decode sits on the path from
``dsp_rst_n`` through ``test_mode``'s bypass to the counters, which the SDC
bounds to 1 ns; it passes, but the block now uses more of that bound.
Flat timing across the hierarchy (``make LEVEL=vce_top_eco flat-timing``, on
the netlists and SPEF that this run exported) passes at every mode and
corner:

.. code-block:: text

   func   ss  setup  all     17.3 ps  TNS        0.0 ps  register to register     17.3 ps  ports     31.0 ps  PASS
   func   ff  hold   all     11.0 ps  TNS        0.0 ps  register to register     11.0 ps  ports     15.8 ps  PASS
   shift  ss  setup  all     57.8 ps  TNS        0.0 ps  register to register    745.3 ps  ports     57.8 ps  PASS
   shift  ff  hold   all     11.0 ps  TNS        0.0 ps  register to register     11.0 ps  ports     12.2 ps  PASS
   FLAT TIMING PASS

Release 1.1 gave +10.3 ps and +10.9 ps flat in ``func``. Also passed on this
database: scan shift through all 20 chains (18,988 scan flops), SLVT share
(9.40%), the table macro pins (1,068 reached), the top's floorplan check, and
the four-state reset check on the patched RTL with the revision's ``ID``
(``make LEVEL=vce_top_eco reset-xcheck``). The flat clock report passes at
every mode and corner, with insertion from the ``dsp_clk`` port of 490.8 to
548.6 ps and 57.7 ps of skew at SS (release 1.1: 490.6 to 548.4 ps, 57.8 ps),
at most 55.7 ps of slew at any tree pin, and the same arrivals as the flat
timing. Not run before the session ended: the hand-off views, whose stage was
still running, and their view check.
