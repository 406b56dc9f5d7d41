top-final-9: edge limit at the lanes' inputs
============================================

The top of commit 3b0b8cf, in the working tree at 4 threads, from
synthesis. The lane is lane-final-10. Its views now carry a
``max_transition`` of 60 ps on every data input (``VIEW_INPUT_SLEW``).

Cause
-----

top-final-8 missed flat setup by 100.4 ps on kernel load paths into
``u_lane0``. One register (``cmd_data``) drives ``kld_data`` of all four
lanes, and the top had driven it with one ``INVx8`` over 330 um of wire.

.. code-block:: text

   Net cmd_data[21]
    Wire capacitance: 75.64
    Total capacitance: 82.50
   u_lane0/kld_data[21] 799.978516
   u_lane1/kld_data[21] 677.665710

The lane's view gave the pin no slew limit and a scalar setup, so neither
the top's repair nor its timing saw the 800 ps edge. Behind the pin, the
lane's first hold cell (``HB4xp67``) took 371 ps instead of 141. Over the
whole top, 419 of the 920 lane pins saw edges over 150 ps.

With the limit in the views, the top's first ``repair_design`` at
placement found 98 slew violations and inserted 263 buffers (495 and 1,890
before, for other nets as well). After routing, the slowest lane input sees
37.5 ps at SS (``u_lane2/kld_valid``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-final-8
     - top-final-9
   * - Worst edge at a lane data input, SS
     - 815 ps
     - 37.5 ps
   * - Setup at SS, hold at FF (flow, extracted)
     - +22.3 ps, +5.0 ps
     - +4.6 ps, +0.5 ps
   * - Flat setup at SS, hold at FF (files of the flow)
     - -100.4 ps, +5.0 ps
     - -11.2 ps, +0.5 ps
   * - Flat clock skew at SS (at most 100 ps)
     - 56.7 ps
     - 63.3 ps
   * - Worst clock pin slew at SS, TT (at most 60 ps)
     - 56.3, 52.9 ps
     - 75.2, 71.7 ps
   * - Cells
     - 27,904
     - 28,853

Flat timing passes at TT and FF in both modes and at SS in shift. At SS in
``func`` it misses on ``u_lane3/kxp_slice[0]_reg`` to
``u_table_builder.next_phase[0][5]_reg`` (-11.2 ps), which the top's own
timing reads at +4.6 ps on the lane's view: the lane register is clocked
62 ps after the builder's. The top's repair after routing kept only
+4.6 ps.

The clock report fails on one pin. The repeater chain ``clkbuf_wire_9``
runs from the strip above lane 2 to a split buffer east of table macro 2.
Its global route took M6 straight over the macro at y = 126 um, but the
detailed router found no free M6 track there and took the wire 54 um up and
back on M5 (140 um of wire for 40 um between its repeaters, 75.2 ps at
``clkbuf_wire_9_run_2/A``). Over table macro 2, the lowest 20 um of M6 held
39 to 41 nets in each 6 um band, against about 44 tracks that the macro's
grid leaves. A second net, ``clknet_1_0_0_dsp_clk``, reached 62.4 ps at
one load while crossing table macro 1.

ECO trial
---------

A repeater at the far corner of each routed clock wire over 55 ps at SS,
in the ECO stage, cut both nets' slew, but the repeater on
``clknet_1_0_0_dsp_clk`` delayed half of the register tree. Hold fell to
-25.8 ps at FF (-27.0 ps at SS) with setup at +19.2 ps. The trial was
dropped. Its routing, with the ECO fix below, ended with no violations.

Fixes that followed
-------------------

- The ECO stage repairs setup below 20 ps at the top (``SETUP_FLOOR``) and
  hold below 5 ps (``HOLD_FLOOR``).
- The ECO stage reroutes a kept net whose wire ends at a gcell edge inside a
  pin shape, the cause of DRT-1231 (runs/eco-1231.rst).

A global-route region adjustment of 0.5 on M5 and M6 over the table
macros was tried from this build's tree and stopped: the router warned of
capacity underflow (GRT-0113), its M6 resources rose instead of falling
(21.6% derated against 34.6%), and it was still removing overflow after 42
extra iterations. Chains routed above the band are in runs/top-final-10.rst.

make-signoff-4 ran ``signoff`` on the same commit from a clean checkout and
gave the same figures (runs/make-signoff-4.rst).
