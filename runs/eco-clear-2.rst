eco-clear-2: the counter clear ECO with the fixes of eco-clear-1
================================================================

The ECO was run again on make-signoff-10's build of release 1.1 (4 threads)
with the fixes of commit 98dd235. The patch now reads the ahb ports'
buffered nets. It is otherwise the same as in eco-clear-1 (98 cells added,
21 removed, 186 pins moved, 507 counter flops patched by substitution,
largest move 1.7 um, 222 nets routed again). Because the decode now starts
from the port buffers, the reset path through the clear's decode starts at
-105.6 ps at SS instead of -125.8 ps.

Timing rounds aimed 25 ps over the floor
----------------------------------------

The first round stopped in the repair:

.. code-block:: text

   round 0 on 7_patch.odb: setup -105.6 ps (SS -105.6, FF 211.1), hold 11.0 ps (SS 18.3, FF 11.0), extracted
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place5431/Y' and net 'net5430' at grid (211755, 165585): found route to 1 pins, expected 4
   Error: repair.tcl, 122 the best round, 7_patch.odb, misses setup by 105.6 ps

The same error had stopped a trial of these rounds on eco-clear-1's patch.
``net5430`` is not the patch's. It lies on release 1.1's worst path, behind
the table builder's ``_30544_`` (``u_lane3/kxp_slice[2]`` to
``next_phase``), and eco-clear-1's first round had only resized that gate.
Asked for 25 ps over the floor, the repair tried to buffer the net, and it
builds a changed net's estimate from the net's global route, which it could
not rebuild on the routed database. A fresh global route at the start of the
session, as in this run, did not change the message. The stage failed, as it
must when its best database misses setup, and nothing went on from it.

Fix
---

The rounds aim 10 ps over the floor again and swap pins again, and the
fresh global route is taken out. What stays from 98dd235: the best round's
database goes on, threshold-voltage swaps keep their wires, a failed repair
ends the rounds, and the stage stops if the best round misses setup.
