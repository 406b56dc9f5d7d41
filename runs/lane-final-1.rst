lane-final-1: the lane from placement to GDS
============================================

The first run through the new stages (clock tree, routing, ECO, finish and
views) on the placement of lane-place-6, at ``NUM_COEFFS`` 24. The flow met
timing at every stage after the tree and routed without a violation, but
sign-off failed on the scan outputs and on its own configuration.

Flow
----

The tree builder put the 51 clock gates on a tree of their own and balanced
it against the 239 free flops with 18 delay buffers:

.. code-block:: text

   [INFO CTS-0011]  Clock net "dsp_clk" for macros has 51 sinks.
   [INFO CTS-0011]  Clock net "dsp_clk_regs" for registers has 239 sinks.
   [INFO CTS-0036]  inserted 18 delay buffers

The insertion delay came out at 225.9 ps at SS (registers 201.0 to 249.4 ps)
and 131.9 ps at FF (117.2 to 147.7 ps), against about 180 ps planned. Setup
held (+19.4 ps at SS on the built tree). Hold repair added 2,947 buffers,
mostly on the input ports (-20 ps minimum budget against entry registers
clocked up to 250 ps late) and on the shift paths (``QN`` to ``SI``).

Global routing had no overflow (25% usage). The routed estimate first missed
setup by 9.8 ps on the step broadcast (``step_q[0][17]_reg`` to
``g_slice[2].u_slice.e_step_q[0]_reg``). In the first run of the route stage
the clock nets were free to use M2 and M3, a shift path (``QN`` to ``SI``)
saw 57 ps of skew at FF, and one round of repair left -2.0 ps of setup and
-20.0 ps of hold. We then kept the clock nets on M4 to M6, as the tree was
estimated, and allowed up to three rounds of repair. Detailed routing ended
with no violation after four iterations. The extracted database missed hold
by 1.3 ps at FF on a macro write-data pin, and the ECO stage added 75 hold
buffers and routed them again without a violation.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Cells
   * - Built tree, before repair
     - +19.4
     - -68.5
     - 24,442
   * - Clock tree stage
     - +27.4
     - +1.8
     - 27,393
   * - Global route, then after two rounds of repair
     - -9.8, then +11.1
     - +0.1, then +5.1
     - 27,587
   * - Detailed route, extracted
     - +60.6
     - -1.3
     - 27,587
   * - ECO and final
     - +60.6
     - +5.0
     - 27,662

Sign-off
--------

``signoff run signoff/vce_lane.toml -j 8 --out build/signoff/vce_lane_full``
agreed with the flow's slack (+60.6 ps setup, +5.0 ps hold) and passed
placement, routing, drc, lvs, grid, slack, clocks and sdc. It failed these:

.. code-block:: text

   fail drivers: 4 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], ...
   fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], ...
   fail registers: 25 of 3740 registers' next states differ from the synthesised netlist: ...
   fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   error run: the bench does not build: %Error-MODMISSING: rtl/common/vce_table_ram.sv:11:3: Cannot find file containing module: 'fakeram_256x128'

The first three have one cause. Synthesis drives each ``scan_out`` bit
through a buffer from a tie. The chain stitch moved the port to the last
flop's ``QN`` and removed only a tie on the port's own net, so the buffer kept
driving a net named like the port, and the written netlist gave the port two
drivers. The equivalence checks then merged that flop's ``QN`` with the tie,
which changed the 25 registers in its fan-out. The stitch now removes the
buffer and tie, and puts a buffer of its own between the last ``QN`` and the
port. ``test_mode`` is unread in the lane, which has no reset synchronizer,
and is now listed under ``[[allow]]``. The bench is the top's and needs the
table macro's model, now listed as a ``[[macro]]``. Power, drop, gate-level
simulation, coverage and mutants did not run for that reason.

The run's utilization in ``reports/final.metrics`` counted the fillers
(95.4%). The report now leaves them out, and the row below gives the figure
before fill, which sign-off also measured (53.1%).
