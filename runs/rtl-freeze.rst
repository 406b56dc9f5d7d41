RTL freeze
==========

The RTL in ``rtl/`` is frozen at commit 21f7222 (table port skid buffer),
its last change. The runs to GDS at both levels called for no further RTL
change: the lane signs off, and what the top still misses is in the flow,
the constraints or the grid (``signoff/pending``). Any later RTL change needs
a reason from a report, a review finding or a failing test, named in its
commit.

The bench, the macro models and the model are not frozen. Since 21f7222 the
bench prints the start and end of the workload's sample run for the power
window, and the kernel macro model starts its collision check after the
first reset (commit 9628102).

Coverage and mutants at the freeze, from ``signoff`` on the RTL:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Lines
     - Branches
     - Mutants caught (all, control)
   * - ``signoff/vce_top.toml`` (CI)
     - 99.0% (704 of 711)
     - 98.7% (298 of 302)
     - 30 of 30, 18 of 20
   * - ``signoff/vce_lane.toml`` (lane-final-4)
     - 100% (193 of 193)
     - 100% (77 of 77)
     - 27 of 30, 16 of 20 (seven survivors, doc/verification.rst)

The lines and branches not reached are in ``vce_ahb_regs`` (three decode
arms of unsupported transfers), ``vce_kernel_io`` (one else arm) and
``vce_status`` (counter saturation). CI runs coverage and mutants on every
landing.
