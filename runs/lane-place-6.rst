lane-place-6: the lane at NUM_COEFFS 24
=======================================

The package now sets ``NUM_COEFFS`` to 24, the value that lane-sizing
proposed. The floorplan check caught the change on the database placed at 32
before the lane was rebuilt:

.. code-block:: text

   FAIL floorplan was made for NUM_COEFFS 32, the package has 24
   FAIL 8 kernel macros, NUM_COEFFS asks for 6
   FAIL rows hold 4 north and 4 south macros, expected 3 and 3

By the sizing rule (2,913 um2 of synthesized cells, 28% growth, 63 um2 of
taps, six macros of 234 um2, 54%) the core is 98.28 um, against the 99.36 um
of the sizing run, so ``CORE_SIDE`` in ``flow/vce_lane/level.mk`` is now 98.28.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane24-place-2 (99.36 um)
     - lane-place-6 (98.28 um)
   * - Setup WNS at SS (ps)
     - +70.5
     - +82.3
   * - Hold WNS at FF, before repair (ps)
     - -29.8
     - -29.9
   * - Placed cells
     - 23,552
     - 23,561
   * - Utilization
     - 47.8%
     - 48.8%
   * - SLVT share
     - 13.6%
     - 13.6%

The worst path moved to the step stage: ``step_q[0][18]_reg`` to
``g_slice[1].u_slice.e_step_q[0]_reg``, 650 ps of logic and 105 ps of
broadcast through ``place1007`` (BUFx5) and ``place1006`` (BUFx3).
``make check`` passed (four chains of 935 flops), the views were written
(``SIZE 100.44 BY 100.44``), and ``make ir`` gave 0.42% (VDD) and 0.45% (VSS)
at 41.4 mW.

.. image:: lane-place-6.png
