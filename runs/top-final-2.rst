top-final-2: the top's new output stage, tree and grid (validation, failed in the ECO)
=====================================================================================

A validation build of the top with the changes of commits 25bebe3 and
8c1be2b, on the lane views of the working tree at that time (lane with the
grid keep-out and the hold floor, without the slew repair), at 4 threads. It
ran to the ECO stage, where routing failed. It decided the route margins,
the taps for the output stage's flags and the trunk rule that the final
build has.

What worked
-----------

- The output stage went to the strip below the lanes (``output stage: 536
  cells held``), and every port got a buffer (263 input and 318 output
  ``BUFx2``).
- 110 of 471 tree cells moved to their loads' centroid; the slot registers'
  branch buffers no longer stand across the table macros.
- Global routing had no overflow, and the top's signals used 0.72% of M7
  with the wider M7 straps. Detailed routing ended with no violation.

What failed
-----------

The repair after global routing aimed at 5 ps, and extracted timing came out
worse than the global-route estimate:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS at FF
   * - Clock tree
     - +10.8 ps
     - -10.5 ps
   * - Global route, then repaired
     - -284.6 ps, then +5.6 ps
     - -64.8 ps, then +5.0 ps
   * - Detailed route, extracted
     - -5.2 ps
     - -9.2 ps
   * - ECO (184 cells), extracted
     - -1.8 ps
     - -2.5 ps

The ECO's detailed routing stopped on DRT-1231, and the retry that routes
every signal net again ended with violations that no iteration removed:

.. code-block:: text

   [ERROR DRT-1231] Pin u_status.counter\[3\]\[105\]_reg/SE does not have access point
   DRT-1231 on u_status.counter\[3\]\[105\]_reg/SE: routing every signal net again
   [INFO DRT-0199]   Number of violations = 139.
   Error: eco.tcl, 118 extra characters after close-quote

The violations are 84 shorts and 45 end-of-line keep-outs, 79 of the 139 on
M2 and most of the rest on M3 and M4, many of them on the nets of the ECO's
new hold buffers (``net87xx``). The same retry on make-signoff-1's
database ended at 93, and keeping a site free beside new cells did not stop
DRT-1231 there either, so the cause is not found. The last line is the
stage's own error message, mangled by the tool's Tcl.

The extracted clock tree explains the -284.6 ps at global route:

.. code-block:: text

   dsp_clk    ss  sinks  3782  insertion mean  386.9  min  317.4  max  582.6  spread 265.2

The 16 ungated registers of the four output stages (valid, last and the skid
flags) were clocked at 479 to 583 ps, reached over the channel, against a
median of 389 ps; the registers behind the output clock gates came at 318 ps.

Fixes that followed
-------------------

- The repair after global routing aims at 20 ps of setup and hold at the top
  (commit 3829429), so that the ECO stage has nothing to do.
- The flags get taps of their own, delayed to the register mean like the
  table macros (commit 9a4b0b9).
- In a trial of the tree stage on this placement, splitting nets of two
  loads in the slew repair also split a lane trunk branch, and the lane pins
  moved from 200 to 295 ps. Trunk buffers are now only sized.

Not checked: no sign-off run, since the build did not reach GDS.
