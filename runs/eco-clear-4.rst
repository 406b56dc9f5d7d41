eco-clear-4: the counter clear ECO, threshold-voltage swaps on extracted parasitics
===================================================================================

The fourth run of the ECO on make-signoff-10's build of release 1.1 (4
threads), in a scratch clone of commit 2d39ac4 whose build held copies of
make-signoff-10's levels and of eco-clear-3's patch stage. The patch stage's
inputs are unchanged since eco-clear-2, so only the timing rounds and the
finish ran again.

The cause of eco-clear-3's miss was the repair's view of the wires: once it
changes a cell, ``repair_timing`` times the nets around it on its own
global-route estimate, which read about 20 ps better than extraction on the
worst path (runs/eco-clear-3.rst). A cell swapped to another threshold
voltage of the same cell keeps its footprint, pins and wires, so the
extracted parasitics stay exact after the swap. A round now first swaps
data cells on the worst path at SS to a faster threshold voltage
(``flow/eco/vt_swap.tcl``): each candidate on the path is swapped, timed on
the extracted parasitics and swapped back, and the one that raises the
path's endpoint most, with hold at FF at or above 10.9 ps, stays. This goes
on until the worst setup slack at SS reaches the floor plus
``ECO_VT_MARGIN`` (5 ps). Registers, clock gates, latches, clock nets and
dont_touch cells are not candidates. ``repair_timing`` follows only where
the floor is still missed.

.. code-block:: text

   round 0 on 7_patch.odb: setup -105.6 ps (SS -105.6, FF 211.1), hold 11.0 ps (SS 18.3, FF 11.0), extracted
   round 1: 24 threshold-voltage swaps, setup 25.4 ps at SS on the extracted parasitics
   round 1: 0 cells new or resized to another footprint, 0 nets touched
   round 1 on 7_eco_round1.odb: setup 25.4 ps (SS 25.4, FF 211.1), hold 11.0 ps (SS 18.3, FF 11.0), extracted
   kept 7_eco_round1.odb

Round 1's swaps (``reports/eco_round1_vt.rpt``), 57 s in all: seven of the
patch's own cells (the clear's decode on the reset path through
``test_mode``'s bypass, ``eco_cell_6`` to ``eco_cell_9``, ``eco_cell_59``,
``eco_cell_76``, ``eco_cell_88``), from RVT to SLVT, which took the worst
counter endpoint from -105.6 to +60.9 ps; and 17 start cells, 16 of them the
``AO32x1`` or ``AO21x1`` ahead of a table builder ``next_phase`` register
(RVT to SLVT) and one ``OR3x1`` on the same logic (RVT to LVT), each worth
12 to 25 ps on its endpoint. The extraction of
the round's database gave the same +25.4 ps as the swaps' own timing, and
no cell moved, so the round needed no legalization and no routing. The
stage took 6 minutes with the finish, against about 60 for eco-clear-3's
three rounds.

Sign-off
--------

``signoff run signoff/vce_top_eco.toml --only
equiv,frozen,placement,routing,power,ir,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals``
on this database (-j 4, its own ``--out``) with commit 2d39ac4's
configuration: every check passed but ``goals``, which stopped with an
error because the bench was not in the run and one goal of the top's
(``bench_updates_per_lane_cycle``) is a bench figure. The ECO's own goal
figures in that run: 98 cells added, 21 removed, 0 moved, 17 resized, 249
nets rerouted; commit 3c36dee sets these as the goals. The full run, with
the bench, the mutants, DRC and LVS, is make-signoff-11's.

.. list-table::
   :header-rows: 1

   * - ``signoff`` figure
     - Release 1.1
     - eco-clear-3
     - eco-clear-4
   * - Setup at SS, ``func``
     - +8.4 ps
     - +15.6 ps
     - +25.4 ps
   * - Setup at SS, ``shift``
     - +125.0 ps
     - +57.8 ps
     - +60.8 ps
   * - Hold at FF, both modes
     - +10.9 ps
     - +11.0 ps
     - +11.0 ps
   * - Clock latency and skew at the top's registers (SS)
     - 479.4 ps, 48.4 ps
     - 479.5 ps, 48.5 ps
     - 479.5 ps, 48.5 ps
   * - Port skew
     - 16.3 ps
     - 16.2 ps
     - 16.2 ps
   * - Cells, cell area
     - 28,918, 4,084.9 um2
     - 28,995, 4,091.7 um2
     - 28,995, 4,091.7 um2

Power and drop on the virus load need the bench's activity, which this run
did not have (its power figure, 33.7 mW, is on default activity), and are
make-signoff-11's.
