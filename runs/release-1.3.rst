Release 1.3
===========

Release 1.3 is revision 2 of the register map with the register slave's
fixes (``eco/rtl_ahb.patch``), made as the ECO ``vce_top_eco`` on release
1.1's routed top. It is the build of make-signoff-16 (runs/make-signoff-16.rst):
the steps of ``make signoff`` for the lane, release 1.1's top and the changed
top from an empty ``build/`` at commit 8b03682, where ``signoff`` gave
SIGNOFF PASS on the lane and the changed top and every check of our own on
them passed. ``rtl/``, ``model/`` and ``tb/`` are release 1.1's, and revision
2's changes to them are the patches in ``eco/``.

What the slave's fixes change at the bus:

- A transfer sampled before the slave leaves reset, four ``fab_clk`` edges
  after ``fab_rst_n`` rises, ends with the two-cycle ERROR and has no
  effect, where release 1.2 ended it OKAY with no effect.
- ``STATUS[1]`` counts a ``LANE_CTL`` write from its last data-phase cycle,
  so a ``STATUS`` read right behind the write reads 0x0000_0002, where
  release 1.2 read 0.

The bench runs ``fab_first`` and ``ctl_status`` (``eco/tb_ahb.patch``) fail
on release 1.2's slave and pass on release 1.3's; the patched bench passed
all 20 runs in make-signoff-16.

Release bars
------------

``signoff run --release`` was run on make-signoff-16's final databases in
the project's own checkout, so that ``lock`` is judged, each with its own
output folder: ``build/release/vce_lane`` (``-j 4``, commit 8b03682) and
``build/release/vce_top_eco`` (``-j 8``, commit 96daa3b, which commits
make-signoff-16's figures of the changed top to runs/signoff.csv). Commits
between 8b03682 and 96daa3b change records and documents only. The last
lines:

.. code-block:: text

   SIGNOFF PASS vce_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vce_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

``record`` compared each run's figures with runs/signoff.csv (17 of 17 for
the lane; 18 of 18 for the changed top), so the release runs repeat the
figures of make-signoff-16. The changed top's ``levels`` check passed on the
lane's sign-off, and ``frozen`` compared it with
release 1.1's top database (``build/vce_top/8_final.odb``).

The static drop maps per rail of the changed top, with the workload window
of the virus load (48,639.5 to 51,141.8 ns of ``+test=workload``), were drawn
from make-signoff-16's ``signoff`` ir folder (``scripts/ir_map.py``). The
lane's map is release 1.1's (runs/release-1.1-lane-ir.png).

.. image:: release-1.3-top-ir.png
   :alt: Static drop of the changed top on VDD and VSS, worst 12.83 mV and 13.14 mV

Hand-off views
--------------

The changed top's GDS, LEF, netlist, SPEF, SDC of both modes and Liberty
views (late and early, ``func`` and ``shift``, SS, TT and FF) are those of
``make LEVEL=vce_top_eco handoff`` in make-signoff-16, with the checksums
that runs/make-signoff-16.rst lists. The lanes' views are built by ``make
LEVEL=vce_lane handoff`` from release 1.1's design.

Not run
-------

- Release 1.1's top's own ``signoff`` and checks on make-signoff-16's build
  (they passed in make-signoff-15 on the same stage keys).
- The checks' self tests (``own-checks-selftest``).
