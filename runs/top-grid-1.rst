top-grid-1: the top's grid sized for the lanes' current
=======================================================

Sign-off read 2.52% on VDD and 2.59% on VSS at the lanes on the trial top of
runs/lane-final-5.rst, against the top's 1.9%. We repeated that figure with
``make LEVEL=vce_top ir-floorplan`` on the same floorplan, with each lane at
63 mW (its own sign-off run), each table macro at 5.4 mW and 31 mW of top
logic spread over the taps, and then changed one group of grid settings at a
time. Each variant is the pdn stage and the floorplan analysis on the
floorplan of that trial, run outside the flow's build folder from the working
tree on top of commit b7cfe60.

Where the current goes
----------------------

The lanes are the worst points on both rails, at the middle of the lane
(``u_lane3`` at 391.9, 57.9 on VDD and ``u_lane0`` at 60.2, 57.5 on VSS). The
current file shows why. The analysis takes a lane's current into the grid at
the middle of each of its M6 supply pins, which run the width of the lane, so
75 of the 92 mA of ``u_lane0`` on VSS pass the M6 to M7 vias of the three M7
straps nearest its middle:

.. code-block:: text

   M6-M7 vias over u_lane0 by x (mA): ... 45.28: 3.3  50.68: 2.3  56.08: 21.6
   61.48: 45.2  66.88: 7.4  72.28: 1.0 ...
   by y: 4.4 to 5.6 mA on every one of the 19 VSS pin rows

Those straps carry each lane's whole current up to M8, so the M7 strap width
decides most of the drop. The same grid with each lane pin cut into 5.4 um
pieces, so that the current enters at every crossing as it does in the
lane's own grid, drops 0.37% and 0.40%, and the worst points move to the
die's corners. That variant changes only our own analysis and not the
lane's abstract.

Variants
--------

.. list-table::
   :header-rows: 1

   * - Variant
     - M7 width (um, pitch 5.4)
     - M8 width (um, pitch 6.0)
     - M9 width (um, pitch 10)
     - Feed points a pad
     - VDD
     - VSS
   * - As in the trial
     - 0.544
     - 1.6
     - 3.5, 1.75 um off its column
     - 8
     - 2.54%
     - 2.59%
   * - B: M8, M9 and the feed points
     - 0.544
     - 2.0
     - 4.0, centred
     - 16
     - 2.36%
     - 2.33%
   * - A: and M7 wider
     - 1.2
     - 2.0
     - 4.0, centred
     - 16
     - 2.00%
     - 1.95%
   * - C: M7 wider still (adopted)
     - 1.8
     - 2.0
     - 4.0, centred
     - 16
     - 1.75%
     - 1.63%
   * - A, lane pins cut into 5.4 um pieces
     - 1.2
     - 2.0
     - 4.0, centred
     - 16
     - 0.37%
     - 0.40%

Notes on the settings:

- The M9 straps stood 1.75 um west of their bump columns, because pdngen takes
  a strap's offset to its centre, while the script gave it the strap's edge.
  Every feed point then lay on the east edge of its strap. The offset now
  names the centre.
- M8 is at the layer's maximum width (2.0 um), and M9 at the wide-metal
  spacing (1.0 um) between a VDD and a VSS strap.
- Each pad now feeds eight points 2 um apart on each of its two straps,
  instead of four points 4 um apart.
- M7 at 1.8 um covers two thirds of the layer. The top's signals used 0.9%
  of M7's tracks in top-final-1 (global route), so the third that is left is
  enough.

Not checked here: the analysis is on the floorplan, before placement, with the
top logic spread evenly, so the top's own hot spots are not in it. The
adopted grid is judged by ``signoff`` on the routed top.

After make-signoff-2
--------------------

Sign-off read 1.78% and 1.66% on the routed top with grid C, within 0.03
points of this analysis, but its deck limits M7 to 0.64 um, which the
technology LEF does not say (runs/make-signoff-2.rst). The same floorplan
analysis with M7 straps of 0.64 um at a 2.16 um pitch, 59% of the layer,
gives 1.51% on VDD and 1.62% on VSS. It is not yet in the flow, since no
routed build has checked it.
