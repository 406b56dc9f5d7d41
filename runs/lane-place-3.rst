lane-place-3: channel width and input hold budget
=================================================

Two changes went into this run (synthesis key ``f1dd7896b1200f05``, which
includes RTL edits made since lane-place-2 and gives 32,377 cells):

- The channel width is computed in floating point. Integer division had
  rounded 2 x 142 / 24 down to 11, so the pair channels were 13.18 um
  instead of 14.04 um.
- Inputs have a minimum delay of -20 ps instead of 0, for a lane clock that
  trails the top's mean arrival.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-place-2
     - lane-place-3
   * - Pair channel (um)
     - 13.18
     - 14.04
   * - Setup WNS at SS (ps)
     - +27.6
     - +57.3
   * - Hold WNS at FF, no hold repair (ps)
     - -12.0
     - -29.3
   * - Placed cells
     - 33,237
     - 33,073
   * - Utilization
     - 49.0%
     - 48.4%
   * - SLVT share
     - 15.9%
     - 13.8%

The worst setup path is now in the update stage of slice 7, from
``g_update[0].u_update.product[0]_reg`` through the 16-bit add and the clamp
to ``u_ram.write_data[42]_reg``:

.. code-block:: text

    95.2 ^ ...u_update.product[0]_reg/QN (SDFHx1_ASAP7_75t_L)
   290.5 ^ _31704_/Y (NAND2x1_ASAP7_75t_R)
   ...   16 AOI21/OAI21 carry stages
   685.3 ^ _31801_/Y (AOI21x1_ASAP7_75t_SL)
   798.1 ^ _31867_/Y (NOR2x1_ASAP7_75t_SL)    fanout 11
   883.4   data arrival time
    57.3   slack (MET)

The hold misses are all ``kld_data`` inputs against their entry registers,
from the new -20 ps budget, and are left for hold repair after the clock
tree. ``make check`` passed, and ``make ir`` gave 0.44% (VDD) and 0.45% (VSS)
at 55.1 mW, of which 44.1 mW is the macros' Liberty clock energy.

.. image:: lane-place-3.png

Slices' registers are coloured by slice, other cells are grey. Registers stay
near their own macros, on both sides of them, and the north-west slice also
uses the empty corner west of its macro.
