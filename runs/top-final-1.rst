top-final-1: the top to GDS on the final lane, first full sign-off
===================================================================

The top from synthesis to GDS on the views of lane-final-4, at commit
40823e2, with 4 threads. Two earlier top runs on older lane views reached
the same stages. The first showed that the reset ports' input delay, given
against a register of the tree, took some 500 ps of their one-cycle bound
once the tree was built, as in the shift mode before, and the second that
the GDS merge needs the lane's GDS. Both were fixed before this run.

Flow
----

The tree stage takes the lanes and the table macros off the net. The lanes
get a trunk of their own (two delay buffers, lane pins at 228 to 238 ps at
SS), the registers are delayed to the lane pins plus the lane's own
insertion from its SS view (227 ps), and the table macros are clocked 40 ps
ahead of the registers:

.. code-block:: text

   lane insertion 227.0 ps, lane pin target 230.0 ps, register target 457.0 ps
   lane trunk: 2 delay buffers, lane pins at 233.1 ps
   register tree: 8 delay buffers, register mean 466.7 ps
   [INFO RSZ-0032] Inserted 1220 hold buffers.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Cells
   * - Clock tree stage
     - +14.8
     - -0.2
     -
   * - Global route, then after two rounds of repair
     - -213.7, then +12.4
     - -74.1, then +5.1
     -
   * - Detailed route, extracted
     - +17.2
     - -1.7
     - 25,627
   * - ECO (52 cells) and final
     - +13.8
     - +2.4
     - 25,679

Global routing had no overflow and detailed routing no violation. Every one
of the 1,068 table macro pins has a guide and a routed wire
(``make LEVEL=vce_top table-pins``).

Sign-off
--------

``signoff run signoff/vce_top.toml -j 7 --record`` passed 24 checks, among
them slack (+13 ps setup, +5 ps hold, both modes), equiv, rtl, gatesim,
drc, lvs, routing, macros, grid, power and levels. It failed five:

.. code-block:: text

   fail unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input": ahb_hburst[0], ...
   fail unlisted/func: 127 crossings with no [[crossing]] entry: dsp_rst_n (asynchronous) to ...
   fail slew/func/SS: 86 pins over; worst _36557_/Y 0.4204 ns (at most 0.32), _36566_/Y 0.4137 ns (at most 0.32)
   fail port_buffers: 92 ports meet logic with no buffer or pad between: ahb_haddr[11], ...
   fail slew/func/TT: 79.577 ps (at most 60), u_table_port2.slot0[127]_reg/CLK; 52 of 4036 pins over
   fail drop/VDD: 3.5851 % (at most 1.9), 25.1 mV at place1640 (180.333, 109.89)
   fail drop/VSS: 2.5819 % (at most 1.9), 18.1 mV at u_lane0 (60.156, 57.483)
   SIGNOFF FAIL vce_top (not signed off): 24 passed; failed: structure, crossings, ir, clocks, electrical

The first two were gaps in the configuration. ``HBURST``, ``HPROT`` and
``HTRANS[0]`` are now listed as unread with their reason, and the command
crossing (toggle synchronizers, held command and response fields) and the
two reset ports have ``[[crossing]]`` entries. Runs of structure and
crossings alone then passed.

The others stand in ``signoff/pending``:

- The table-load outputs and the AHB inputs meet logic at the port. The
  output drivers are ``INVx2`` cells driving the wire down the lane's
  channel to the south edge (0.42 ns of slew). The placement stage needs
  port buffers at the top.
- The clock slew limit of 60 ps at TT is missed on 52 pins of the north band,
  where the leaf clusters are 30 sinks within 50 um.
- The VDD drop peaks in the first row above lane 1. That row's rail lies on
  the lanes' 2.16 um grid keep-out, where the M5 straps end, so it has no
  via and is fed along M1 and M2 alone (25 mV flat along the row). The VSS
  drop peaks at lane 0, whose 90 mA enters through the M7 straps over its
  pins. Each lane counts at its own run's 62.9 mW, most of it macro power
  (runs/lane-final-4.rst).

.. image:: vce_top_ir.png
   :alt: Static drop of the top on VDD and VSS, worst 25.1 mV and 18.1 mV

Own checks
----------

.. code-block:: text

   table_pins: 1068 pins reached, 0 missed
   SLVT share 9.76% (limit 28.0%)
   chain 19  length   250  inverters 0  true      ahb_hreadyout_reg .. u_cdc.u_dsp_rst_fab.stage3_reg  PASS
   SCAN SHIFT PASS
   func ss  dsp_clk  sinks  18794  insertion   409.7 to   579.3 ps  skew  169.6 ps  (limits 595, 100)  FAIL
   func   ss  hold   register to register WNS     -78.6 ps  FAIL
   RESET XCHECK PASS

The scan shift simulation passes through all 20 chains of the final
netlists (16 in the lanes, 4 at the top). The flat insertion delay stays
under 595 ps, but the flat skew is 170 ps at SS: the table macros are
clocked 40 ps ahead of the top's registers on purpose, the lanes' macros
ahead of the lanes' registers, and the latest lane registers arrive at
579 ps.

Flat timing first read the SDC before the parasitics and with the tree taken
as ideal, which put every port budget at 0 ps and gave -386 ps of hold. It
now reads the SDC after the SPEF with ``::clock_tree_built`` set, and
reports register-to-register paths beside the total. Setup holds (+43 ps at
SS). Hold misses by 78.6 ps at SS on ``u_lane2/kxp_data[33]_reg`` to
``read_data[33]_reg``. The flat session clocks that lane register at
238 ps, where the top's trunk and the lane's tree give about 430 ps. We have
not found why, so these hold figures are not yet trusted either way.
