lane-final-2: the lane to GDS with the scan-out buffer, first full sign-off
===========================================================================

The second run of the lane from synthesis to GDS, with the chain stitch that
removes the scan outputs' tie and buffer and drives each port from a buffer
of its own (runs/lane-final-1.rst). Settings as in lane-final-1. The run was
repeated once from the clock tree, after a change of stage keys, and gave the
same figures to the last digit at 8 threads.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Cells
   * - Clock tree stage
     - +22.3
     - +3.5
     - 27,471
   * - Detailed route, extracted
     - +46.5
     - -1.9
     - 27,676
   * - ECO and final
     - +46.6
     - +2.4
     - 27,771

Routing ended with no overflow and no router violation. The ECO added 95
hold buffers. Utilization on the final database is 53.2% (fillers left out).

Sign-off
--------

``signoff run signoff/vce_lane.toml -j 8`` passed 26 checks, among them
equiv and rtl, which failed in lane-final-1, and structure, electrical, drc,
lvs, routing, slack, clocks and crossings. It failed three:

.. code-block:: text

   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 0.53171 % (at most 0.5), 3.72 mV at g_slice[3].u_slice.u_ram.u_macro
         fail drop/VSS: 0.56629 % (at most 0.5), 3.96 mV at g_slice[2].u_slice.u_ram.u_macro
   FAIL  gatesim      0 of 24 items passed
         fail synth/test=workload,...: fails from ones: %Fatal: fakeregfile_64x64.v:21: ...
         read and write of word 63 at one edge
   SIGNOFF FAIL vce_lane (not signed off): 26 passed; failed: gatesim, ir, record

Gate-level simulation starts every register at a random value or at one. The
kernel macro model checked for a read and a write of one word from the first
edge, when the ports still carry the power-up state. The check now starts
once the bench has applied both resets, through a flag in a bench package
(``sim/vce_bench_pkg.sv``). A first attempt armed it after the first idle
edge, and then after sixteen idle edges in a row. Both failed in
``rst_both``, whose random start drives random stimulus into the unreset
design for 20 to 60 cycles.

The power of that run was averaged over the whole workload, most of which is
kernel loading (43.7 mW, 41.6 mW of it in the macros). The bench now prints
the start and end of the sample run (``FIGURE virus_start_ns``,
``virus_end_ns``) and ``[power]`` takes its activity from that window alone:

.. code-block:: text

   note: activity is counted from 48639.5 to 51141.8 ns of the run's 63000
   power_mw 62.9  (macros 42.1, sequential 7.2, combinational 7.8, clock 5.8)
   fail drop/VDD: 1.0633 % (at most 0.5), 7.44 mV at clkbuf_0_g_slice[2].u_slice.g_stage_gate[4].u_gate.gated_clk
   fail drop/VSS: 1.3466 % (at most 0.5), 9.43 mV at clkbuf_0_g_slice[1].u_slice.g_stage_gate[3].u_gate.gated_clk

The worst cells sit in rows that end at a macro's keep-out. There the M1 and
M2 rails are fed from one side only, and the next M5 strap was 5.3 um away.
Along row 277 the VSS drop rises from 2.2 mV at the strap (x = 55.4 um) to
9.4 mV at the keep-out (x = 50.1 um). The grid now has M5 at 2.7 um
everywhere, and a strap pair just outside each macro column's keep-out
where no regular pair lies that close (lane-final-3).

Each macro's current enters at one point in signoff's model, and the drop
at that point was 3.7 to 4.0 mV. The macro power is the Liberty file's
internal power (5.3 mW a macro) with the specified 1.5 mW added by
``macro_mw``, 6.8 mW against the 1.5 mW that the requirements give for
analysis. That item is listed in ``signoff/pending``.

The record check failed because ``runs/signoff.csv`` did not exist yet.
