top-final-10: ECO floors and the ECO routing fix
================================================

The top of the landed commit, in the working tree at 4 threads, from
top-final-9's tree. The lane is the one of make-signoff-4. Against
top-final-9 the ECO stage repairs setup below 20 ps at SS
(``SETUP_FLOOR``) and hold below 5 ps at FF (``HOLD_FLOOR``), and reroutes
kept wires that end on a gcell edge inside a pin (runs/eco-1231.rst). The
repair after global routing keeps its aim of 20 ps of hold.

.. code-block:: text

   [INFO RSZ-0094] Found 8 endpoints with setup violations.
   [INFO RSZ-0051] Resized 3 instances: 1 up, 0 up match, 0 down, 2 VT
   [INFO RSZ-0046] Found 2 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   net8000 is routed again, its wire ends on u_table_builder.current_half\[24\]_reg/SI at a gcell edge
   [INFO DRT-0199]   Number of violations = 0.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-final-9 (make-signoff-4)
     - top-final-10
   * - Setup at SS, hold at FF (flow, extracted)
     - +4.6 ps, +0.5 ps
     - +34.5 ps, +11.2 ps
   * - Flat setup at SS, hold at FF (files of the flow)
     - -11.2 ps, +0.5 ps
     - +11.2 ps, +11.2 ps
   * - ``make flat-timing``, both modes, SS, TT and FF
     - FAIL
     - PASS
   * - Flat clock skew at SS, TT, FF
     - 63.3, 48.8, 43.2 ps
     - 63.3, 48.8, 43.2 ps
   * - Worst clock pin slew at SS (at most 60 ps)
     - 75.2 ps
     - 75.2 ps
   * - Cells
     - 28,853
     - 28,855

``signoff run signoff/vce_lane.toml`` and ``signoff run
signoff/vce_top.toml`` ran on this build in the working tree, without
``--record``. The lane gives SIGNOFF PASS (29 checks). The top passes 29
checks and fails one, ``record``, which compares its figures with those that
make-signoff-4 recorded in ``runs/signoff.csv``:

.. code-block:: text

   FAIL  record       17 of 18 items passed, 0 s
           fail setup_slack_ns: 0.034493, recorded as 0.004622 (within 0.02)
   SIGNOFF FAIL vce_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The difference is the ECO's repair. ``runs/signoff.csv`` keeps make-signoff-4's
figures until a clean ``make signoff`` of this commit records its own.

The clock slew miss of top-final-9 is unchanged, because the tree and the
routing are the same.

Trials on the clock chain
-------------------------

A trial from top-final-9's placement changed only the top's tree script:
a chain that must cross a table macro within 30 um of the macros' lower edge
runs above that band instead, with its repeaters spread along the whole
path, and every clock net over 38 ps on the estimate gets chains.

.. list-table::
   :header-rows: 1

   * - Trial
     - Chains
     - Balancing target
     - Worst clock slew at SS
     - Flat skew at SS
   * - top-final-9
     - 11
     - 519.1 ps
     - 75.2 ps
     - 63.3 ps
   * - chains above the band, and every net over 38 ps on the estimate
     - 21
     - 569.3 ps
     - 51.4 ps
     - **124.2 ps**

The trial removed every slew miss, but the longer chains made one
branch the latest before balancing, which raised the target by 50 ps.
The balancing brought most subtrees up to it, but not the output stage of
table port 1 (464.8 ps) while that port's word slots reached 589.0 ps. Its
flat timing passed (+4.1 ps at SS, +6.5 ps at FF). A first version that put
a repeater at every corner of the path raised the target to 586.0 ps and
was stopped after the tree.

A second trial chains only the loads whose chain would cross a macro in
that band. It met the slew and the skew, and is top-final-11
(runs/top-final-11.rst).
