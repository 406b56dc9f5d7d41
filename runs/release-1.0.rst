Release 1.0
===========

Release 1.0 is the design as built by make-signoff-2 (runs/make-signoff-2.rst),
a ``make signoff`` from a clean checkout of commits 81b61cf to 9a4b0b9. Its
hand-off views are those that ``make handoff`` wrote in that run for each
level: the GDS (the top's with the lanes' merged), LEF, Liberty at SS, TT
and FF, netlist, SPEF and SDC by mode (doc/integration.rst, Hand-off views).
They are not committed; the same commits rebuild them.

The release is **not signed off**. ``signoff run --release`` on each level,
each with an output folder of its own, in the clean checkout:

.. code-block:: text

   SIGNOFF PASS vce_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL vce_top (not signed off): 25 passed; failed: ir, drc, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults

Both runs matched the figures that make-signoff-2 recorded (record, 17 of 17
for the lane and 18 of 18 for the top). The top fails drc, clocks and
electrical on the items that ``signoff/pending`` now lists. Its ir items
pass; the check failed only on the two drop rows that the clean checkout's
``signoff/pending`` still held, which commit 650b6b4 removed.
``lock`` had nothing to compare in the clean checkout, which lies outside the
project's own folder; ``signoff lock`` passes in the project's checkout.

Open items, as in the README's Status:

- ``vce_top``: M7 supply straps wider than the deck's 640 nm, port skew
  (98.8 ps at SS), slew on the channel wires (152 pins at SS).
- Flat clock skew (206.9 ps at SS) and clock slew over 60 ps at SS at both
  levels (our own clock report), and flat setup at SS.
- Power and drop rest on the fake macros' Liberty power with the specified
  macro power added, and on typical-only macro timing, so they are estimates.
