vce32-lane-3 to -6: the derivative lane's clock slew
====================================================

vce32-lane-2 failed ``signoff`` clocks on one leaf of slice 1 that reaches
seven sinks on the far side of the slice's macro (runs/vce32-lane-2.rst).
Four runs tried to mend it. vce32-lane-3 ran in the project's build
(commit ed109d1, then ``make signoff-vce32`` at commit a968a51); vce32-lane-4
to -6 ran in scratch builds from the same placement and grid stages (-5 on
the release's grid), with the settings named below.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Worst clock slew at SS (own report)
     - Pins over 60 ps at SS
     - Lane insertion at SS
   * - vce32-lane-3
     - clock nets from M5 (``MIN_CLOCK_LAYER = M5``)
     - 109.3 ps, slice 1's leaf
     - 22 of 7,316
     - 210.5 to 296.8 ps
   * - vce32-lane-4
     - clock from M4, leaves split where a macro stands between buffer and
       sink (``flow/vce32_lane/cts.tcl``)
     - 85.1 ps, input of a slice 2 leaf buffer
     - 25 of 7,360
     - 212.0 to 299.4 ps
   * - vce32-lane-5
     - as vce32-lane-4, on the release's grid (M6 pairs every 5.4 um)
     - 88.3 ps, input of a slice 2 leaf buffer
     - 12 of 7,340
     - 210.6 to 294.2 ps
   * - vce32-lane-6
     - clock gates copied to the far side of their macro before the tree,
       then leaves split as in vce32-lane-4
     - 71.9 ps, input of a split leaf's copy (53.2 ps at TT, no pin over)
     - 4 of 7,388
     - 210.4 to 290.9 ps

``signoff`` on vce32-lane-3 gave 106.3 ps at TT on the same seven pins as
before, with setup +20.4 ps at SS and hold +15.1 ps at FF.

What the runs showed:

- The leaf of vce32-lane-3 was still routed on M2 to M4 (62.7 um of M3,
  25.1 um of M2, 12.9 um of M4, down to y = 82.5 um, below the macro's south
  edge at 87.55 um), so the clock layer range did not reach it. The leaf lies
  behind a slice stage clock gate, and the router treated it as a signal net.
  Every other leaf kept its lower layers too, and the stacks to M5 on the
  gates' root nets lengthened the tree.
- Splitting the leaves took slice 1's leaf off the list, but each copy of a
  buffer stands across the macro from the original and hangs on the clock
  gate's own net, so the gate's root net now crosses the macro: nine gate
  root nets and ``load_clk`` carry the 25 pins over the limit.
- The release's grid gives the same picture, so the denser M6 is not the
  cause.

Several slice stage gates have sinks on both sides of their macro, which
is why the spread after routing (84 to 87 ps at SS in vce32-lane-3 to -5)
was much wider than the estimate after the tree (52.4 to 53.8 ps) and than
at 24 (50.3 ps). vce32-lane-6 gives each such gate a copy: before the
builder, a gate whose sinks within a macro's height lie on both sides of the
macro keeps the side nearer to it, and the far side's sinks move to a copy
with the same clock, enable and test enable, placed at their centroid. On
the lane's placement 32 of the 67 gates got a copy. After routing no pin is
over 60 ps at TT, where ``signoff`` judges the tree. At SS four pins remain
over, all inputs of the copies that the leaf split made after the builder,
and the spread is 80.5 ps. A run without the leaf split (vce32-lane-7) was
started to see whether the gate copies alone are enough. The setup and hold
of vce32-lane-6 after routing are +15.2 ps at SS and +11.6 ps at FF, with no
overflow and no DRC.

vce32-lane-6's stages were then copied from the scratch build into the
project's build, where their stage keys equal those of commit 798edd6's
settings, and the lane's views, hand-off and checks ran there:

.. code-block:: text

   SIGNOFF PASS vce32_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (``signoff``)
     - vce32-lane-6
   * - Setup at SS, hold at FF
     - +15.2 ps, +11.8 ps
   * - Clock slew (TT), latency, skew
     - 50.1 ps, 235.8 ps, 64.0 ps
   * - Power on the virus load (macros), drop
     - 84.9 mW (56.2 mW), 0.344%
   * - Cells synthesized, placed
     - 32,377, 39,942
   * - Coverage, mutants
     - 100% and 100%; 29 of 30 and 17 of 20

The first run of the sign-off failed only on the pending row for the
clock slew, under which nothing failed any more, and the row was removed.
Our own checks: floorplan (55.1%), scan shift through the 4 chains and the
SLVT share pass; the clock report passes at TT and FF and fails at SS on the
4 pins above, which stand in ``signoff/pending``.

.. image:: vce32-lane-6.png
   :alt: The derivative lane after routing: eight kernel macros in two rows of face-to-face pairs, slices in colour
