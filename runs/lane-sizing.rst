lane-sizing: cells against NUM_COEFFS
=====================================

The lane is to be sized for the ``NUM_COEFFS`` that comes nearest 26,000
placed cells. We synthesized the lane RTL of lane-place-3 at every allowed
value, with only the package's ``NUM_COEFFS`` changed in a copy under the build
folder, and placed it at 24 and 28 with cores sized by the same rule as at 32.

.. list-table::
   :header-rows: 1

   * - NUM_COEFFS
     - Macros
     - Core (um)
     - Synthesized cells
     - Placed cells
     - Setup WNS at SS (ps)
   * - 24
     - 6
     - 99.36
     - 23,088
     - 23,552 (lane24-place-2)
     - +70.5
   * - 28
     - 7
     - 106.92
     - 27,886
     - 28,415 (lane28-place-1)
     - +45.5
   * - 32
     - 8
     - 114.48
     - 32,377
     - 33,073 (lane-place-3)
     - +57.3
   * - 36
     - 9
     -
     - 37,792
     - 38,600 (estimate)
     -
   * - 40
     - 10
     -
     - 41,600
     - 42,400 (estimate)
     -

Placement adds 1.9 to 2.2% to the synthesized count, and each slice about
4,750 cells. At placement, 28 lies 2,415 cells above 26,000 and 24 lies 2,448
below, which is a tie. The clock tree and hold repair still add cells to both
(the inputs' -20 ps hold budget and the 4,800 shift paths alone need several
hundred buffers), so on the final database 24 will be the nearer. We propose
``NUM_COEFFS`` = 24.

An earlier run at 24 (lane24-place-1, on the RTL of lane-place-2) gave 23,976
placed cells from 23,482 synthesized, and the first synthesis at 32 gave
32,558 (lane-synth-1).

The run at 28 is the first with an odd macro count. Its south row is a pair
and a single macro whose pins face their own 8.0 um channel:

.. image:: lane28-place-1.png

Not checked: 36 and 40 were not placed, and their core sizes were not
derived.
