top-final-5: the top's tree balanced to the lanes, M7 straps of 608 nm
=======================================================================

The top of commit 8716d47, built in the working tree at 4 threads on the
views of lane-final-8. It tried at once every fix that make-signoff-2's
misses called for.

Causes and fixes
----------------

- drc (M7.W.2, 151 markers). The kit's deck allows M7 at most 640 nm wide
  and at no even multiple of 32 nm (M7.W.3), which the technology LEF does
  not state. The 1.8 um straps are now 0.608 um, a VDD and a VSS strap
  every 2.16 um. The floorplan analysis gave 1.50% and 1.51%.
- Flat clock skew (206.9 ps at SS). The top's registers alone spread from
  320 to 514 ps at SS on the tree builder's own tree, and from 287 to 486 ps
  after our steps. The builder had put the output stages' flags, 110 um
  below the rest, on branches along the strip past two lanes, and our
  moves, taps, sizing and splits came after the builder without any
  balancing. With the flags off its net, the builder alone gave 56 ps of
  spread. The output stages now get a trunk of their own down the middle
  channel, and a balancing step delays each early subtree at its root until
  every leaf lies within 12 ps of the lanes' mean sink arrival.
- Clock slew (236 ps at a strip branch, 106 to 137 ps at the lanes' first
  buffers). Trunk runs have a repeater at least every 40 um, and each lane
  pin a driver beside it.
- Channel slew (152 pins over 0.32 ns at SS). The repair after global
  routing aims at 40% below the limit.

.. code-block:: text

   strip below lane 0: 4 registers and 2 clock gates
   clock wires: 6 repeater chains
   lane trunk 0 and register tree 3 delay buffers: target 482.6 ps, sinks 232.8 to 472.7 ps
   tree balancing: 359 delay buffers, sinks 468.7 to 501.0 ps, target 482.6 ps
   repair round 1: worst slew slack -75.9% of its limit
   repair round 3: worst slew slack 8.4% of its limit
   detailed route violations: 0

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-final-3
     - top-final-5
   * - ``signoff`` drc
     - M7.W.2, 151 markers
     - no marker of M7.W.2
   * - Port skew at SS (at most 50 ps)
     - 98.8 ps, 259 registers over
     - 19.2 ps, none over
   * - Worst data slew at SS (at most 320 ps)
     - 416 ps, 152 pins over
     - 315.5 ps, none over
   * - Static drop, VDD and VSS (at most 1.9%)
     - 1.78%, 1.66% at 288.5 mW
     - 1.54%, 1.54% at 291.0 mW
   * - Setup at SS, hold at FF (``signoff``)
     - +15.0 ps, +2.8 ps
     - +17.7 ps, +0.4 ps
   * - Flat clock skew at SS, TT, FF (at most 100 ps)
     - 206.9, 161.8, 135.9 ps
     - 115.6, 98.9, 88.8 ps
   * - Flat insertion at SS (at most 595 ps)
     - 338.2 to 545.1 ps
     - 440.5 to 556.2 ps
   * - Clock pins over 60 ps at SS
     - 65, worst 236 ps
     - 19, worst 100.1 ps
   * - Flat setup at SS, hold at FF (``make flat-timing``, files of the flow)
     - -18.0 ps, +2.8 ps
     - +1.0 ps, +0.4 ps

``signoff run signoff/vce_top.toml`` failed only on the rows of
``signoff/pending`` that no longer fail (drc, port skew, data slew), on the
lane's run (lane-final-8, which failed on its record) and on the top's
record (cell area and wire length moved by more than 2%).

What is left
------------

At SS the lanes' sinks lie at 440.5 to 493.7 ps and the top's at 453 to
496 ps, except the slot registers of ``u_table_port2`` at up to 556 ps.
Their clock gates' input had 100 ps of slew: the leaf
``clkbuf_leaf_3_dsp_clk``, estimated under 40 ps with loads 31 and 61 um
away, was routed with 200 um of wire, 67 um of it on M4, past a table
macro. The tree is estimated on M5, and clock nets could route from M4 up.
Without that leaf the flat skew at SS is about 56 ps. Some lane pins at
61.7 ps belong to lane-final-8 and are gone in lane-final-9.
