lane-final-3 and lane-final-4: the lane grid for the virus load
================================================================

With the power taken from the sample run of the workload
(runs/lane-final-2.rst), the lane dropped 1.06% on VDD and 1.35% on VSS
against its share of 0.5%. Two grid changes in ``flow/vce_lane/pdn.tcl``
followed, each a full run from the grid stage. The M6 straps, which are the
lane's supply pins, did not change, so the top's grid and the lane's LEF
pins stay as they were.

lane-final-3
------------

M5 straps at 2.7 um in place of 5.4 um, and a strap pair just outside each
macro column's keep-out, unless a regular pair lay within 0.6 um of it.

.. code-block:: text

   fail drop/VDD: 0.53857 % (at most 0.5), 3.77 mV at g_slice[3].u_slice.u_ram.u_macro (22.316, 15.192)
   fail drop/VSS: 0.84529 % (at most 0.5), 5.92 mV at clkbuf_0_g_slice[4].u_slice.g_stage_gate[4].u_gate.gated_clk (50.598, 26.46)

The worst cell again sat at the east edge of the middle macro column. The
regular VSS strap at x = 49.98 um lies against that column's keep-out
(49.976 um), and pdngen gave it 3 via stacks to the rails between y = 20 and
32 um, where the strap 2.7 um further east has 22. The rail was still fed
from one side, and the extra pair had been left out because that regular
pair counted as close. The macro itself, whose current enters at one point,
dropped 3.77 mV.

lane-final-4
------------

The extra pair now goes just beyond a regular pair that lies against the
keep-out, and the M5 straps over the kernel macros stand at 1.35 um in place
of 2.7 um.

.. code-block:: text

   PASS  ir           2 of 2 items passed
   SIGNOFF PASS vce_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Run
     - VDD drop
     - VSS drop
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Cells
   * - lane-final-2 (virus window)
     - 1.063%
     - 1.347%
     - +46.6
     - +2.4
     - 27,771
   * - lane-final-3
     - 0.539%
     - 0.845%
     - +58.8
     - +1.2
     - 27,757
   * - lane-final-4
     - 0.423%
     - 0.444%
     - +43.2
     - +1.2
     - 27,801

The figures are signoff's, at the typical corner, on 62.9 mW. Of that,
42.1 mW is the six kernel macros: the Liberty file's internal power of
``fakeregfile_64x64`` (5.3 mW a macro) and the 1.5 mW that ``macro_mw`` adds
to each, so the macro current is 4.5 times what the requirements give for
analysis. The drop is therefore an estimate, on the pessimistic side.

The activity is that of ``+test=workload`` between ``FIGURE virus_start_ns``
(48,639.5 ns) and ``FIGURE virus_end_ns`` (51,141.8 ns): every lane takes a
sample every cycle with random symbols and full-scale error, the builder
runs and the tables stream with ready held high.

.. image:: vce_lane_ir.png
   :alt: Static drop of the lane on VDD and VSS, worst pin 2.96 mV and 3.11 mV

Hold at FF is +1 ps in signoff's figures. Flat timing at the top reads
hold inside a lane a few ps worse than the lane alone, so this margin is
small. It is judged by the flat timing run of the top.
