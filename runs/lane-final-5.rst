lane-final-5: macro taps deeper in the lane tree (trial, not adopted)
=====================================================================

A trial for the flat skew of top-final-1 (170 ps at SS), built outside the
working tree from commit 40823e2 with three changes. The lane's macro clock
buffers hang three tree levels below the root instead of two
(``CTS_MACRO_DEPTH`` 3), so that the macros are clocked about as late as the
earliest registers. At the top, the lane pins are aimed at 200 ps instead of
230 ps and the table macros are no longer clocked ahead of the registers
(``LANE_CLOCK_TARGET`` 200, ``TABLE_CLOCK_LEAD`` 0); the top also gets port
buffers, leaf clusters of 20 sinks within 30 um, and a grid keep-out of
1.08 um round the lanes and table macros.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-final-4
     - lane-final-5
   * - Lane clock spread over registers and macros, SS (``make clock-report``)
     - 172.4 to 263.5 ps, 91.0 ps
     - 215.2 to 261.8 ps, 46.6 ps
   * - Setup, hold (``signoff``)
     - +43 ps, +1 ps
     - +35 ps, +5 ps
   * - Cells
     - 27,801
     - 28,596
   * - Utilization
     - 53.3%
     - 53.9%
   * - Static drop, VDD and VSS
     - 0.423%, 0.444%
     - 0.423%, 0.555%

The lane's own spread halves, at the cost of about 800 more hold buffers on
the macro inputs, which are now clocked later against the same data. The
lane then fails ir:

.. code-block:: text

   fail drop/VSS: 0.55543 % (at most 0.5), 3.89 mV at clkbuf_3_0__f_g_slice[3].u_slice.g_stage_gate[2].u_gate.gated_clk (21.708, 30.24)
   SIGNOFF FAIL vce_lane (not signed off): 26 passed; failed: ir

The worst cell sits in the first row above a south macro's keep-out
(macro top 29.112 um, keep-out edge 30.192 um). Its rail lies at the
keep-out's edge, where the grid's M5 straps end, the fault that top-final-1
showed at the top. In lane-final-4 no high-current cell happened to stand
there. The lane's grid keep-out round the macros is to be smaller than the
placement halo, as the trial does at the top, before the deeper taps can be
adopted.

Top on the trial lane
---------------------

The top of the trial routed with no violation (setup +8.9 ps at SS, hold
+5.0 ps at FF in the flow, 26,118 cells). Port buffers went in at the
inputs (261 ``BUFx2``). The flat clock report on both netlists and SPEFs:

.. code-block:: text

   func ss  dsp_clk  sinks  18794  insertion   410.3 to   518.1 ps  skew  107.8 ps  (limits 595, 100)  FAIL
   func tt  dsp_clk  sinks  18794  insertion   304.4 to   404.3 ps  skew  100.0 ps  (limits 595, 100)  PASS
   func ff  dsp_clk  sinks  18794  insertion   241.8 to   338.5 ps  skew   96.8 ps  (limits 595, 100)  PASS
     earliest u_table_store0.u_ram.u_ram/clk
     latest   u_table_port2.slot1[63]_reg/CLK

The flat skew at SS falls from 169.6 to 107.8 ps. The ends are now both at
the top: table macro 0, whose tap came out some 30 ps earlier routed than
estimated, and a table-port register of lane 2. The lanes' sinks lie
between them.

``signoff run signoff/vce_top.toml`` on that top (24 checks passed, as in
top-final-1, with structure and crossings now passing) shows what each
change did:

.. code-block:: text

   fail slew/func/SS: 87 pins over; worst output4558/A 0.4338 ns (at most 0.32), output4571/A 0.4134 ns (at most 0.32)
   fail slew/func/TT: 138.33 ps (at most 60), u_table_port2.slot1[63]_reg/CLK; 55 of 4036 pins over
   fail drop/VDD: 2.5209 % (at most 1.9), 17.6 mV at u_lane3 (391.932, 57.867)
   fail drop/VSS: 2.5936 % (at most 1.9), 18.2 mV at u_lane0 (60.156, 57.483)

- Port buffers now pass. The output buffers stand at the south edge, so the
  long wire down the channel moved to their inputs, and the output slew is
  as before.
- The smaller leaf clusters did not cure the clock slew in the north band;
  the worst pin (138 ps at TT) is also the latest sink of the flat skew.
- The grid keep-out of 1.08 um removed the VDD peak above lane 1 (3.59% to
  2.52%). Both rails now peak at the lanes themselves, whose current enters
  through the M7 straps over their pins.
