lane-final-6: clock slew repair and macro clock delay (trial)
=============================================================

A trial of the lane's tree changes of commit 8c1be2b, built in a second
checkout from the placement of the working tree, which still ran
``optimize_mirroring``. It is not the final lane, because the placement has
changed since (runs/lane-repeat-1.rst), but it shows what each tree change
does.

The lane of lane-final-5 passed sign-off's clock slew check at TT, but our
clock report, which holds every clock-tree pin to 60 ps at every corner,
found 103 pins over at SS on a first build with only the grid and hold
changes:

.. code-block:: text

   func ss  clock slew: worst 168.5 ps at clkbuf_macro_3/Y, 103 of 5606 pins over 60.0 ps  FAIL

The pins are each macro's ``rclk`` and ``wclk`` behind its ``BUFx4`` tap,
and the inputs of 16 branch buffers behind the root buffer of five stage
clock gates. The tree builder sizes for the Liberty limit.

- Slew repair sized 25 tree buffers up and split 5 nets. The macros were
  then clocked 50 ps ahead of the earliest register, and the lane's spread
  rose from 44.5 to 95.1 ps at SS.
- Two delay buffers in front of each tap put the macros at 212 to 226 ps
  against the earliest register at 208 ps (estimated), and the spread fell
  back to 45.9 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-final-5
     - lane-final-6
   * - Spread over registers and macros at SS (``make clock-report``)
     - 215.2 to 261.8 ps, 46.6 ps
     - 218.4 to 264.3 ps, 45.9 ps
   * - Clock pins over 60 ps at SS, TT, FF
     - not measured
     - 6, 0, 0 (worst 68.0 ps at ``clkbuf_macro_3/Y``)
   * - Setup at SS, hold at FF (``signoff``)
     - +35 ps, +5 ps
     - +46 ps, +15 ps
   * - Cells, utilization
     - 28,596, 53.9%
     - 31,123, 55.8%
   * - Static drop, VDD and VSS
     - 0.423%, 0.555%
     - 0.423%, 0.397%
   * - Power at the virus load
     - 62.9 mW
     - 64.1 mW

``signoff run signoff/vce_lane.toml`` gave SIGNOFF PASS (27 checks). The
grid keep-out of half the placement halo took the VSS peak off the macro
keep-out edge, and both rails now peak at kernel macros. The hold floor of
10 ps added about 2,500 hold buffers against lane-final-5.

The six pins still over 60 ps at SS are the outputs of the six macro taps
(61.6 to 68.0 ps), each a ``BUFx24`` that drives both clock pins of its
macro (25 fF each). The repair split only nets of four loads or more, and it
now splits nets of two, so each macro pin gets a buffer of its own.
