views-3: output tables over load and buffered lane inputs
==========================================================

The view check on top-views-5 (runs/views-2.rst) left two kinds of miss in
the lanes' hand-off views: 71 of 688 output checks at func SS, and hold at
``kxp_phase[3]`` and ``kxp_phase[5]``. Both were traced to the way the
views model the lane's wire at a pin, and both were fixed. Every figure
below comes from the view check's own sessions (``FLAT_FROM=flow``) on
top-views-5's top netlist and SPEF, so only the lane side changed between
the columns.

Output tables over load
-----------------------

The views' clock-to-output and transition tables were the model's tables,
shifted to the arrival and edge measured at the SDC's 5 fF. The model's
slope over load is that of the bare driver. At the top's loads, mostly 1 to
3 fF, ``upd_saturated`` came out 14.7 ps pessimistic in hold and
``upd_valid`` 8.8 ps optimistic, because the lane's own wire behind the pin
flattens the real slope (7.3 ps per fF against 14.8 on the model for
``upd_saturated``).

Commit c5b1867 measures every output at each clock ramp and at each load
of ``VIEW_OUTPUT_LOADS`` (0, 1.5, 3, 5 and 8 fF at the lane), reading the
parasitics again after each ``set_load``, and writes the measured values as
the tables. Past 8 fF the model's table continues them, shifted to meet the
last value. The merge now reports, for example:

.. code-block:: text

   views: .../vce_lane_ss.lib: 556 constraint tables, 0 clock arc tables, 4 clock tree tables, 86 output arcs, 0 data arc tables over 4 clock and 4 data edges

The lane part of the view check, before and after, with the bounds of 3 ps
optimistic and 15 ps pessimistic:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Checks outside, before
     - Worst before (optimistic, pessimistic)
     - Checks outside, after
     - Worst after
   * - func SS
     - 73 of 1,800
     - +8.5 ps, -14.7 ps
     - 2
     - +4.4 ps (``u_lane0/kxp_phase[5]`` hold), -4.2 ps
   * - func TT
     - 43 of 1,800
     - +8.6 ps, -9.4 ps
     - 3
     - +4.5 ps (``u_lane0/kxp_phase[5]`` hold), -3.8 ps
   * - func FF
     - 26 of 1,800
     - +8.8 ps, -7.9 ps
     - 1
     - +3.1 ps (``u_lane0/kxp_phase[5]`` hold), -2.9 ps

Mode ``shift`` gave the same counts. After the change no output is outside
the bounds, and the checks left outside are all ``kxp_phase`` hold.

Input pins with lane wire
-------------------------

The six ``kxp_phase`` pins carry 2.7 to 15.4 fF in the views, where every
other functional input carries at most 4.4 fF (``scan_in[0]`` and ``[1]``
carry 8.2 and 5.8 fF). Each of the worst three drives a
hold cell (``HB4xp67``) that the hold repair placed 40 to 45 um from the pin
(``kxp_phase[5]``: pin at (63.1, 100.4) um, ``hold2504`` at (37.6, 81.0) um
in the lane's final database), so the top's driver sees that wire. A
Liberty pin holds that wire as one capacitance at the pin, and the top's
driver is timed into it without the wire's resistance. In flat timing the
resistance shields part of it. The view session therefore gave the path
into the lane about 4 ps too long, which reads as hold optimistic
(+4.4 ps) and setup pessimistic (-4.2 ps) on ``u_lane0/kxp_phase[5]``.

To confirm the cause, the pin capacitance of ``kxp_phase[1]``, ``[3]`` and
``[5]`` was set to 6 fF in a scratch copy of the SS views, and the lanes'
session was run again against the same flat figures. The errors reversed,
by about 1.7 ps per fF:

.. code-block:: text

   hold         u_lane0/kxp_phase[5]             flat    460.08  view    451.50  error    -8.58
   setup        u_lane0/kxp_phase[5]             flat    300.56  view    310.79  error   +10.23

A capacitance fitted to one parent's driver and wire would hold for that
parent only. Commit fdcadbf instead puts a buffer at every lane input
(``BUFFER_PORTS = inputs``, ``buffer_ports -inputs``), so that the top
drives only the buffer's pin and the lane's own wire is inside the views'
measured arcs.

Trial lane-ports-1
~~~~~~~~~~~~~~~~~~

The lane was rebuilt from placement with the input buffers, at 4 threads
in a scratch build (the pinned count is 8, so its layout is not the one
that ``make`` gives). OpenROAD inserted 140 ``BUFx2_ASAP7_75t_L`` input
buffers (``RSZ-0027``). Against the lane of release 1.0, in the flow's
final reports:

.. list-table::
   :header-rows: 1

   * - Lane, final database
     - release 1.0
     - lane-ports-1
   * - Setup at SS
     - +14.6 ps
     - +14.7 ps
   * - Hold at FF
     - +11.2 ps
     - +12.4 ps
   * - Cells
     - 28,696
     - 28,844
   * - Cell area
     - 3,868.1 um2
     - 3,879.2 um2
   * - Utilization
     - 55.3%
     - 55.4%
   * - Largest data input capacitance in the views
     - 15.4 fF (``kxp_phase[3]``)
     - 1.7 fF (``kld_data[49]``)

The view check of func SS and FF on top-views-5's top netlist with this
lane passed the lane part:

.. code-block:: text

   func ss lane views  setup        optimistic    +2.5 ps u_lane2/kld_phase[1]         pessimistic    -2.1 ps u_lane2/kxp_data[20]         (900 pins)
   func ss lane views  hold         optimistic    +2.6 ps u_lane3/kxp_data[62]         pessimistic    -1.6 ps u_lane0/kxp_phase[1]         (900 pins)
   func ss lane views  PASS
   func ff lane views  setup        optimistic    +1.1 ps u_lane2/kld_valid            pessimistic    -0.8 ps u_lane2/kxp_data[20]         (900 pins)
   func ff lane views  hold         optimistic    +1.3 ps u_lane0/kld_data[20]         pessimistic    -0.6 ps u_lane2/kxp_phase[1]         (900 pins)
   func ff lane views  PASS

The top part of that run failed, as it had to: the top's own views of
top-views-5 were written on the earlier lane. TT, mode ``shift`` and the
lane's ``signoff`` run were not run on the trial; the ``make signoff`` of
fdcadbf covers them.

In make-signoff-9
-----------------

The clean ``make signoff`` of commit fdcadbf (runs/make-signoff-9.rst)
built the top on the buffered lane's views and ran the whole view check on
the sign-off run's netlists and SPEFs. Every mode and corner passed, the
top's own views included, whose ``scan_out`` ports had missed by 0.2 ps at
SS on top-views-5:

.. code-block:: text

   func ss lane views  setup        optimistic    +2.6 ps u_lane0/kld_data[45]         pessimistic    -2.0 ps u_lane3/kxp_slice[2]         (900 pins)
   func ss lane views  hold         optimistic    +2.7 ps u_lane0/scan_out[1]          pessimistic    -1.3 ps u_lane0/kld_valid            (900 pins)
   func ss top view  output early optimistic    +2.7 ps scan_out[1]                  pessimistic none                                    (318 pins)
   VIEW CHECK PASS
