Esraj-VCE verification
======================

One self-checking testbench, ``tb/vce_top_tb.sv``, tests ``vce_top`` and the
lanes where they stand. Each run executes a script that ``model/gen_cases.py``
writes into ``tests/cases/<case>/`` from the bit-exact model
``model/vce_model.py``, and compares what it reads at the ports with the
model's data. Long random stimulus comes from a xorshift generator that the
bench and the model share, so the case files stay small. ``model/test_model.py``
checks the model against cases worked by hand from the specification.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run (``+test=``)
     - What it checks
     - Review cases
   * - ``workload``
     - the power virus: every lane adapts on every cycle with full-scale error,
       the builder runs and tables stream with ready high; prints
       ``FIGURE updates_per_lane_cycle``
     -
   * - ``rst_dsp``, ``rst_fab``
     - each reset alone at 32 ns, swept across every cycle of each kind of
       command, with an access in the first cycle after the reset
     - R1, R5, S2, m3
   * - ``rst_both`` (two seeds)
     - both resets together from a random start
     - R1, R5
   * - ``load_adapt``
     - loads and readbacks while ``ctl_adapt`` toggles, a load while adapting
       ends with ERROR, write-back captures on every lane and slice
     - R3, S1, m5
   * - ``missing_phase``
     - a phase that never returns, a lane with no samples, only phases 0 to 7
       after a reset
     - R2, S4
   * - ``stuck_phase``
     - a stuck phase, gaps of 1 to 7 cycles between samples of one phase
     - m2
   * - ``step``
     - every step setting, sums placed one unit from a rounding step on every
       lane and slice, full-range coefficients
     - m1
   * - ``stream``
     - streams with many ready patterns on every lane while the builder runs,
       a DSP reset mid-stream, a table after a kernel load, the builder held
       behind a running stream
     - m4, S5
   * - ``counters``
     - status counters against the model, read during traffic too
     - m6
   * - ``ahb``
     - ERROR cases, unsupported transfers, IDLE and BUSY, ``hready`` held low
       by another slave, the release of the DSP reset as seen by the fabric
     - S1, R1

Mutation and coverage
---------------------

``signoff`` draws 30 mutants over all modules and 20 more in control logic.
The first draw left seven survivors, and the runs above were extended until
five of them were caught. These stand, because nothing at the ports changes:

- a stage clock gate of the coefficient delay line held open (the stage then
  reloads a value that has not changed);
- a table port that reads the current word again (the builder never rewrites
  that phase before it is sent);
- a table port that reads word 0 once more after beat 511 (a second draw; the
  next stream reads word 0 again from the start).

The lane's own configuration draws its mutants from the lane's RTL alone,
and the same runs test it in place. It passes at 27 of 30 and 16 of 20
(lane-final-4), and seven survivors stand without a better test yet:

- the reset term of a stage clock gate's enable stuck at 1 (three draws) and
  a stage gate's enable stuck at 1. The gate then stays open and the stage
  reloads the value it holds, so no port changes;
- the reset term of the input stage gate's enable stuck at 0 (draw 96). The
  gate then does not open for a reset alone, and the input stage keeps its
  state through a reset until the next sample;
- ``state == DRAIN`` stuck at 1 in the drain counter (draw 100), which is the
  shortened DRAIN of the known misses below;
- ``ctl_adapt_q && !kld_ready && !kld_fire`` stuck at 1 in the next-state
  logic (draw 93), not yet analysed.

Gate-level runs
---------------

``signoff`` runs every bench run on the synthesized and on the final netlist,
from three random starts and from all ones. The kernel macro model
(``sim/fakeregfile_64x64.v``) stops the run when a read and a write meet on
one word at one edge (review case m5). It starts checking only once the
bench has applied both resets, through ``vce_bench_pkg::reset_done``,
because before that the macro ports carry the registers' power-up state.
``rst_both`` drives random stimulus into the unreset design for 20 to 60
cycles, so a check armed by idle cycles alone was not enough.

Known misses
------------

- DRAIN shortened from eight cycles to four is not visible from the top. The
  crossing delay already holds any load beat back past the last write-back.
- Write-back captures are checked with step 15 only, so an export of the
  kernel set before its write-back, instead of after, would not be seen.
- A withdrawal that meets a write-back in the same cycle (review case S3) is
  not forced by any run. The guard in ``vce_kernel_io`` is checked only by
  reading the RTL.
- Counter saturation at 2^32 - 1 is not reached.
- No bench run forces a read and a write of one kernel word at one edge. The
  model's check is seen to fire only in ``make own-checks-selftest``, on a
  collision driven straight into the model
  (``tests/cases/own_checks/macro_collision_tb.sv``).
