views-2: the top built on the lanes' hand-off views
===================================================

After views-1, the top's flow reads the lane's hand-off views, the late view
with ``-max`` and the early one with ``-min`` (``flow/common/open.tcl``),
the top's SDCs derate the lane cells by 1.0 since the views carry the
lane's own derates, and the ECO stage's setup floor is back at 20 ps.
``signoff`` times the lanes by the same views (late at SS and TT, early at
FF), and its ``sdc`` check passes with ``timing.depth_derates`` giving that
reason (21 of 21 items on the trial below).

Trial on the first hand-off views (top-views-3)
-----------------------------------------------

With the clock tables held flat past 40 ps (``VIEW_CLOCK_FLAT_TO``), the
top went through the tree, routing and the ECO much as release 1.0 did:

.. list-table::
   :header-rows: 1

   * - Top, SS setup and FF hold
     - release 1.0
     - top-views-3
   * - Placement
     - -19.3 ps, -13.2 ps
     - -19.0 ps, -13.8 ps
   * - Clock tree target, sinks after balancing
     - 552.6 ps, 539.5 to 573.4 ps
     - 553.2 ps, 539.7 to 569.7 ps
   * - After the tree
     - +13.8 ps, +5.8 ps
     - +10.4 ps, +5.3 ps
   * - After routing
     - +19.7 ps, +5.9 ps
     - +12.6 ps, +6.1 ps
   * - After the ECO (floor 45 ps, then 20 ps)
     - +48.8 ps, +6.3 ps
     - +22.3 ps, +6.1 ps
   * - Cells
     - 28,935
     - 29,218

The trial was stopped before its GDS, because the views it read were
found wrong at the outputs in the meantime.

View faults found
-----------------

Reading the view check's misses on release 1.0's databases path by path
gave four causes, none of them in the layout:

- **Output edges.** The model's transition tables leave out the lane's own
  wire behind an output. ``upd_error[3]`` is driven by an INVx1 through
  6 fF of wire and reaches the pin with a 179.6 ps edge at SS and 5 fF,
  where the model gave 76.5 ps. In flat timing the top's receiving cells
  then switch later, so the lane outputs failed even at 1 fF of load
  (+83.4 ps at ``u_lane1/upd_error[3]``). The edges are now measured with
  the arrivals and the transition tables shifted alike.
- **Stale timing in the characterisation.** Without a timing update before
  the first ``write_timing_model``, every arrival and edge measured after
  the models came out early and fast (``kld_ready`` at SS: 373.4 ps with a
  53.8 ps edge, where ``report_checks`` in the same state gives 390.4 ps
  and 92.7 ps), and the models' clock-to-output tables 16 ps low. The
  session is now timed once (``sta::find_timing -full_update``) before the
  models.
- **Bus ports in the check.** ``string match`` read ``scan_in[19]`` as a
  character class, so the ``fab_clk`` chain's ports were timed against
  ``dsp_clk`` (+140.7 ps and -156.2 ps). They are now named exactly.
- **Resets.** Their bound has no clock latency
  (``set_max_delay -ignore_clock_latency``), which no Liberty arc can
  carry. In ``func`` the path ends at the synchronizers' set pins, in
  ``shift`` it passes through ``test_mode``'s bypass to 1,257 registers'
  D pins, among them the lanes'. The check now holds these pins to their
  bound in the flat session instead of comparing them.

Both check sessions were also made to read the SPEF again after the SDC,
as the flow's sessions do for ``set_load``. That made the comparison far
worse on the build below (lane inputs up to +63.6 ps at
``u_lane0/smp_symbols[1]``, func SS, against +2.0 ps without it on the
same databases), so it was taken out again.

Clock tree on the corrected views (top-views-4)
-----------------------------------------------

With the corrected lane views the top placed better (setup +19.6 ps at SS
after placement), but its clock tree target came out at 628.1 ps and the
sinks at 487.0 to 642.8 ps after balancing, over the insertion limit. The
run was stopped after global routing. Its tree, read at the latency
targets on the placement estimate, had three faults, each shown by the
path to the latest register:

.. code-block:: text

   lane trunk 6 and register tree 0 delay buffers: target 628.1 ps (lane pins' ramp 25.9 ps), sinks 249.8 to 620.8 ps
   LATE 620.823792 {ctl_step_3[0]_reg/CLK}
   LATE 579.376709 {lane2_tbl_data[45]_reg/CLK}

- ``ctl_step_3[0]_reg`` stood 1.7 um inside table macro 2's columns, which
  the clock wires widen by 2 um, so its 60 um leaf wire counted as a
  crossing and got a repeater chain over the band and back. A path now
  crosses a column only where it runs more than 4 um under it.
- With that fixed, table port 0's word slots came latest (578.6 ps). The
  builder had built the macro tree with the strip's clock gates still on
  it, and one of its delay buffers stood in the channel between lanes 1
  and 2 at y = 62 um. The step that moves tree cells to their loads passed
  over delay buffers, so that branch stayed down there. Delay buffers below
  the lanes' upper edge now move with the other tree cells.
- Moving them unbalanced the port buffer's net, which the slew repair then
  split, hanging the register tree's delay chain on a clone 76 um from the
  port (641.2 ps). A clock port's buffer is now only sized, and the clock
  wires chain its far loads. A branch cell with loads across a table
  macro's columns also stands 30 um above the macros' lower edge, so that
  its wires cross there without a detour (the cmd gate's branch had one).
  Raising every tree cell so gave 33 chains and a tree that the lane trunk
  could not meet, so the rule holds for cells two levels above the
  leaves and higher.

Each step was judged on the placement estimate at the latency targets,
before balancing:

.. list-table::
   :header-rows: 1

   * - Tree, before balancing
     - target
     - latest register
   * - top-views-4
     - 628.1 ps
     - 620.8 ps, ``ctl_step_3[0]_reg``
   * - columns crossed beyond 4 um only
     - 578.0 ps
     - 578.6 ps, table port 0's slots
   * - low delay buffers moved, port buffer sized only
     - 564.2 ps
     - 565.5 ps, ``cmd_arg[6]_reg``
   * - branch cells above the columns' low part
     - 547.5 ps
     - 541.9 ps

Top on the corrected views (top-views-5)
----------------------------------------

The build of commit 55cd50a (the lane is byte-identical to release 1.0's):

.. list-table::
   :header-rows: 1

   * - Top, SS setup and FF hold
     - release 1.0
     - top-views-5
   * - Placement
     - -19.3 ps, -13.2 ps
     - +19.6 ps, -13.0 ps
   * - Clock tree target, sinks after balancing
     - 552.6 ps, 539.5 to 573.4 ps
     - 547.5 ps, 509.9 to 565.2 ps
   * - After the tree
     - +13.8 ps, +5.8 ps
     - +16.2 ps, +5.4 ps
   * - After routing
     - +19.7 ps, +5.9 ps
     - -6.8 ps, -1.1 ps
   * - After the ECO (floor 45 ps, then 20 ps)
     - +48.8 ps, +6.3 ps
     - +30.2 ps, +10.4 ps
   * - Cells, cell area
     - 28,935, 4,095.1 um2
     - 29,004, 4,103.7 um2

Balancing stopped at its 15 rounds with two subtrees still early, so the
earliest sink lies 30 ps lower than in release 1.0.

View check on top-views-5
-------------------------

``make LEVEL=vce_top view-check FLAT_FROM=flow`` on the databases above
(the flow's own netlists and SPEFs, since no ``signoff`` run had extracted
them yet), with every SPEF read with ``-keep_capacitive_coupling`` (see
below), worst optimistic and worst pessimistic error in ps and the number
of checks outside the bounds:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Lane inputs, setup and hold
     - Lane outputs, setup and hold
     - Top inputs, setup and hold
     - Top outputs, late and early
   * - func SS
     - +2.5 / -4.2, +4.4 / -1.1 (2 of 1,112)
     - +8.5 / -8.8, +8.4 / -14.7 (71 of 688)
     - +2.4 / -0.6, +1.5 / -1.1
     - -3.3, +3.2 (3 of 636)
   * - func TT
     - +1.5 / -3.8, +4.5 / -0.7 (3)
     - +6.8 / -8.2, +8.6 / -9.4 (40)
     - +1.3 / -1.8, +2.5 / -0.5
     - +0.2 / -2.1, +2.1 / -0.2
   * - func FF
     - +1.0 / -2.9, +3.1 / -0.3 (1)
     - +4.4 / -7.8, +8.8 / -5.8 (25)
     - +0.8 / -1.9, +2.4 / -0.1
     - +0.2 / -1.9, +1.6 / -0.2

Mode ``shift`` gives the same figures. The top's own views pass at TT and
FF and miss at SS by up to 0.2 ps (``scan_out[0]``, ``[8]`` and ``[12]``,
early, which the lanes' chains drive). The lane inputs that miss are
``kxp_phase[3]`` and ``kxp_phase[5]`` in hold, by up to 4.5 ps. The resets
meet their bound in the flat session with at least 104.8 ps to spare
(``shift`` SS, through ``u_lane3/dsp_rst_n``). In ``func`` the block uses
about 100 ps of the 1,000 ps.

Before the coupling fix the same run gave 75 output misses at func SS,
from -15.1 to +12.9 ps. Two causes were found by reading single paths in
both sessions (``u_lane0/kxp_slice[2]``, ``upd_saturated``,
``kxp_data[24]``):

- **The flat session dropped coupling capacitance.** A lane SPEF read with
  ``-path`` puts the lane's port node on the top's net, and without
  ``-keep_capacitive_coupling`` the coupling caps on that node were lost:
  2.44 fF of ``kxp_slice[2]``'s 13.51 fF. Grounding them by hand in a copy
  of the SPEF, or reading with the option, moved that pin's flat setup
  slack from 143.2 to 132.9 ps. The view check, flat timing and the flat
  clock report now read every SPEF with the option.
- **The views' slope over load.** The model's tables are the bare driver
  without the lane's wire behind the pin, so the shift to the arrival and
  edge measured at 5 fF is exact only there: for ``upd_saturated`` the
  model's arrival rises 14.8 ps per fF and the lane's 7.3 ps per fF, so at
  the top's 0.86 fF the early view read 16.5 ps early. The fix is to
  measure the outputs at several loads and write the measured tables over
  load in place of the shifted model. Emulated on func SS with lane-alone
  sessions at 0, 2, 5 and 8 fF and patched views, the two fixes together
  left 2 misses, the two ``kxp_phase`` hold pins, and every pin within
  -4.2 / +4.4 ps (scratch runs, not the flow). A uniform 2.5 ps of hold
  offset at the outputs remains, from the lane's clock latency at its pin.

Before and after
----------------

The flow's own figures of the top, on the SPEF of its final stage:

.. list-table::
   :header-rows: 1

   * - Top, flow report
     - release 1.0 (floor 45 ps)
     - top-views-5 (floor 20 ps)
   * - Setup WNS at SS
     - +48.8 ps
     - +30.2 ps
   * - Hold WNS at SS, FF
     - +8.3 ps, +6.3 ps
     - +28.0 ps, +10.4 ps
   * - Cells, cell area
     - 28,935, 4,095.1 um2
     - 29,004, 4,103.7 um2
   * - SLVT share
     - 9.1%
     - 9.6%

``signoff``, flat timing, the flat clock report and power were not run on
top-views-5, so the table that the ECO floor's change needs is not
complete.

Not run
-------

- A ``make signoff`` of commit 4b25583 from an empty ``build/`` passed
  every step of the lane (``SIGNOFF PASS vce_lane: 27 passed``, floorplan,
  scan shift, SLVT share and clock report) and built the top through its
  views, with final databases byte-identical to top-views-5's. It was
  stopped during the top's ``signoff`` run, because its check scripts
  still read the SPEFs without coupling capacitance, and not repeated.
- ``make view-check-selftest`` (``FLAT_FROM=flow``) passed on top-views-5:
  the ideal-edge lane view, a missing view, a lost pin, a reset 5 ps past
  its bound and an unmatched bounded name all failed. The flat timing and
  flat clock report scripts, which now also keep coupling capacitance,
  were not run after that change.
- No ``signoff`` run, flat timing or flat clock report of top-views-5, so
  its insertion delay and skew at SS are known only from the placement
  estimate (sinks at 509.9 to 565.2 ps after balancing).
- No release 1.1.
