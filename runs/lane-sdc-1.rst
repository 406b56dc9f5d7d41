Lane SDC: setup uncertainty at the kernel macros
================================================

Both lane SDCs gave the kernel macros' ``rclk`` and ``wclk`` pins a hold
uncertainty of 50 ps and no setup figure. In OpenSTA an uncertainty set on a
pin replaces the clock's for both checks, so the setup checks at the macro
inputs were timed with no uncertainty in either mode, where the clock has
30 ps (``func``) and 300 ps (``shift``). A two-flop case in ``sta`` shows it:
with ``-hold 50`` alone on the capturing flop's clock pin, the setup report
has no uncertainty line, and with ``-setup 30`` added it has

.. code-block:: text

   -30.00  970.00   clock uncertainty
    50.00   50.00   clock uncertainty

``signoff``'s sdc check passed the SDCs as they were.

Fix
---

Commit 38154d6 gives the pins both figures in each mode:

.. code-block:: tcl

   set_clock_uncertainty -setup 30 $macro_clock_pins
   set_clock_uncertainty -hold 50 $macro_clock_pins

(300 ps of setup in ``constraints/vce_lane.shift.sdc``).

Effect
------

The macro inputs had ample setup margin, so the flow made the same
decisions. ``make LEVEL=vce_lane handoff`` at 8 threads, from an empty build
at 38154d6 and in a second checkout at 14a179f (the SDCs before the fix),
gave the same netlist, DEF, LEF and twelve Liberty views byte for byte. The
SPEFs differ only in their ``*DATE`` line, and the GDS streams are equal
under klayout's layout compare (their headers carry the date). The top's
inputs from the lane (LEF, Liberty views and layout) are therefore those of
release 1.3, whose top sign-off and checks were not run again.

Worst setup and hold slack at the macro inputs of the lane's final
database, OpenROAD with the flow's extraction at SS:

.. list-table::
   :header-rows: 1

   * - Check
     - SDC at 14a179f
     - SDC at 38154d6
   * - setup, ``func``
     - 374.3 ps (no uncertainty)
     - 344.3 ps (30 ps)
   * - setup, ``shift``
     - 9374.3 ps (no uncertainty)
     - 9074.3 ps (300 ps)
   * - hold, ``func`` and ``shift``
     - 137.8 ps (50 ps)
     - 137.8 ps (50 ps)

Sign-off
--------

On the lane built at 38154d6, ``signoff run signoff/vce_lane.toml -j 8
--record`` gave release 1.3's figures again (runs/signoff.csv unchanged):

.. code-block:: text

   figures: ... cell_area_um2=3879.2 ... power_mw=63.119 period_ns=1 setup_slack_ns=0.014655 hold_slack_ns=0.012354 timed_endpoints=16221 exceptions=3 excepted_endpoints=0
   SIGNOFF PASS vce_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lane's own checks on it pass: ``make LEVEL=vce_lane check-final``,
``scan-sim`` (SCAN SHIFT PASS), ``slvt`` (SLVT SHARE PASS, 11.64%) and
``clock-report`` (CLOCK REPORT PASS).

``signoff run signoff/vce_lane.toml --release -j 4 --out
build/release/vce_lane`` at 38154d6 (with this record and the README not yet
committed) passed, the record compared with runs/signoff.csv:

.. code-block:: text

   PASS  sdc          20 of 20 items passed, 333 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vce_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not run
-------

The changed top's ``signoff`` and our checks on it were not run again,
because none of its inputs changed. Our flat timing across the hierarchy
reads the top's SDC alone, so it times the lane macros' inputs with the
clock's 8 ps of hold uncertainty, and their 50 ps is judged only in the
lane's own sign-off.

Release 2.0's lane
------------------

``vce32_lane`` reads the same SDCs. ``make LEVEL=vce32_lane handoff`` at
38154d6 and at 14a179f, built the same way, again gave the same netlist,
DEF, LEF and Liberty views byte for byte, SPEFs that differ only in their
date and GDS streams equal under klayout's layout compare. Its macro inputs
go from 409.3 to 379.3 ps of setup at SS in ``func`` and from 9409.3 to
9109.3 ps in ``shift``, with 94.7 ps of hold in both. On it ``signoff run
signoff/vce32_lane.toml -j 6 --record`` gave make-signoff-vce32-2's figures
(runs/signoff.csv unchanged), and the lane's floorplan check, scan shift,
SLVT share and clock report pass:

.. code-block:: text

   figures: ... power_mw=84.854 period_ns=1 setup_slack_ns=0.023514 hold_slack_ns=0.015256 timed_endpoints=20973 exceptions=3 excepted_endpoints=0
   SIGNOFF PASS vce32_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The derivative's top was not built.
