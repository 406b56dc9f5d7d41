make-signoff-13: release 1.3's changed top, signed off with two misses
=====================================================================

The steps of ``make signoff`` after make-signoff-12, in the same ``build/``
at commit 4df8d9f (4 threads for the top, 8 for the lane, ``signoff -j
6``). The lane's stage keys had not changed, so its database and views are
make-signoff-12's, and its ``signoff run --release`` passed first. The top
(release 1.1's, the ECO's start) was built again from placement, because
its shift SDC had changed, and then the changed top ``vce_top_eco`` from
its patch to its views, with its sign-off and our own checks.

Top from placement
------------------

The stages read the shift SDC only for their shift reports, and the
rebuilt top's ``8_final.odb`` is byte-identical to make-signoff-12's:
setup +8.4 ps at SS, hold +10.9 ps at FF, 28,918 cells, as released.
``signoff --only ir`` on that database, with the bumps 50 um apart (18 a
rail, 288 source points), gave:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1355 s
   drop/VDD  1.8334 % (at most 1.9), 12.8 mV at u_lane0 (60.156, 57.867)
   drop/VSS  1.8767 % (at most 1.9), 13.1 mV at u_lane3 (391.932, 57.483)

Our floorplan estimate had given 1.829% and 1.877%.

Changed top
-----------

The patch adds 123 cells and removes 42, as in make-signoff-12. Its first
round found the reset path through the new clear decode 122 ps short, on
a patch gate with a 407 ps edge, and 24 threshold-voltage swaps closed it
without moving or adding a cell:

.. code-block:: text

   round 0 on 7_patch.odb: setup -122.1 ps (SS -122.1, FF 211.1), hold 10.9 ps (SS 16.2, FF 10.9), extracted
   round 1: 24 threshold-voltage swaps, setup 25.0 ps at SS on the extracted parasitics
   round 1: 0 cells new or resized to another footprint, 0 nets touched
   kept 7_eco_round1.odb

The path is ``dsp_rst_n`` to ``u_status.counter[3][81]_reg`` under the
1,000 ps reset bound. Seven of the swapped cells are the patch's own, so
``signoff`` counts 17 resized. Its frozen check passes (ports, pins, pin
order, outline, placement, clock tree), and the ECO's goals now hold this
run's figures: 123 added, 42 removed, 0 moved, 17 resized, 328 nets with
new wires.

.. code-block:: text

   eco_build_finish         pass   3496 s
   eco_table_pins           pass     38 s
   eco_floorplan            pass     28 s
   eco_scan_sim             pass   1055 s  SCAN SHIFT PASS
   eco_slvt                 pass     27 s  SLVT SHARE PASS

Sign-off
--------

``signoff run signoff/vce_top_eco.toml`` failed four checks:

.. code-block:: text

   FAIL  exceptions   2 of 3 items passed
           fail paths: 2 of 17 exceptions match no path in any mode: set_false_path at constraints/vce_top.shift.sdc:102, set_false_path at constraints/vce_top.shift.sdc:103
   FAIL  constrained  18 of 19 items passed
           fail crossings/shift: dsp_clk to fab_clk: no bound on the paths to u_ahb_regs.u_data_hi_gate.u_icg/SE, ...
   FAIL  sdc          20 of 21 items passed
           fail input_delay/shift: scan_en: no [[timing.port]] gives input_ns (the SDC has [0, 0.3] ns against the mean clock arrival at SS)
   FAIL  rtl          4 of 6 items passed
           fail outputs: 14 of 298 outputs differ from the RTL: ahb_hrdata[0], ahb_hrdata[1], ahb_hrdata[3], ...
           fail registers: 234 of 6100 registers' next states differ from the RTL: ahb_hreadyout, ahb_hresp, u_ahb_regs.cmd_arg[0], ...

The first three come from the shift SDC's ``scan_en`` delays of commit
bc2bf7b. The false paths from one clock through the port to the other
clock match no path in ``signoff``, so the crossing bound is missing there,
and the sign-off configuration listed no budget for the port in ``shift``.
The SDC now bounds ``scan_en`` to 3 ns, the scan ports' budget, with
``set_max_delay -ignore_clock_latency -from [get_ports scan_en]`` to each
clock, and ``signoff/vce_top.common.toml`` gives the port its 0 to 0.3 ns.
``signoff --only sdc,exceptions,constrained,slack`` with these files on the
same database passed all four (42, 3, 19 and 21 items), with the figures
in the table below. The whole sign-off was not run again with them.

The ``rtl`` check is open (``signoff/pending``). The points that its
report lists as differing are the bus side of ``u_ahb_regs`` (``state``,
``cmd_arg``, ``write_pending``, ``ahb_hreadyout``, ``ahb_hresp`` and 14
``ahb_hrdata`` bits) and table builder registers (``g_stage3``, ``even1``,
``even3`` and the carries). Of 2,092 compared points, 185 differ and 1,740
were left undecided by the proof, and 56 registers of the RTL and 48 of the
netlist have no partner, all in the table builder. The table builder is not
patched, and the same check passes on release 1.1's top against its own RTL
(``signoff --only rtl`` on ``vce_top``). ``equiv`` (final netlist against
the changed top's synthesis) passes, and so does the bench on the final
netlist (``gatesim``, 24 runs, ``fab_first`` and ``ctl_status`` among them).
Our synthesis log and a run of ``signoff``'s own reading script give the
slave's state the same one-hot code. The cause was not found in this run.

Figures
-------

Changed top, on its final database (``signoff``; setup and hold from the
partial run with the new shift SDC):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - make-signoff-13
   * - Cells of the top, final
     - 28,995
     - 28,999 (4,091.6 um2)
   * - Setup at SS, ``func`` and ``shift``
     - +25.4 ps, +60.8 ps
     - +25.0 ps, +56.8 ps
   * - Hold at FF, ``func`` and ``shift``
     - +11.0 ps
     - +10.9 ps, +10.9 ps
   * - Static drop, VDD and VSS
     - 1.504%, 1.509% (36 bumps a rail)
     - 1.833%, 1.877% (18 bumps a rail)

Our own checks on the changed top:

.. code-block:: text

   eco_clock                pass    721 s  CLOCK REPORT PASS
   eco_flat_timing          pass   1034 s  FLAT TIMING PASS
   eco_reset_xcheck         pass      4 s  RESET XCHECK PASS
   func   ss  setup  all     17.3 ps  register to register     17.3 ps  ports     24.1 ps  PASS
   func   ff  hold   all     10.9 ps  register to register     10.9 ps  ports     14.1 ps  PASS
   shift  ss  setup  all     56.8 ps  register to register    746.0 ps  ports     56.8 ps  PASS
   shift  ff  hold   all     10.9 ps  register to register     10.9 ps  ports     14.1 ps  PASS
   func ss  dsp_clk  sinks  18794  insertion   490.9 to   548.6 ps  skew   57.8 ps  PASS
   func ss  clock slew: worst 55.6 ps at clkbuf_0_fab_clk/A, 0 of 29268 pins over 60.0 ps  PASS

Flat hold in ``shift`` is +10.9 ps at FF against the mean over every
register, where release 1.2 gave +11.0 ps against the ungated registers'
mean.

``make view-check`` passes in ``func`` at SS, TT and FF (at most 2.7 ps
optimistic and 2.0 ps pessimistic) and fails in ``shift`` at every corner,
because its port script stops at the shift SDC's case on the scan flops'
SE pins:

.. code-block:: text

   ERROR: shift_ss ports_view session (exit 1): ERROR: no port in 'set_case_analysis 1 $scan_enables' of /work/main/constraints/vce_top.shift.sdc
   VIEW CHECK FAIL

The script was not changed with the SDC in commit 5a68334, and the miss
stands in ``signoff/pending``.

Not run
-------

- Release 1.1's top: its views, ``signoff`` and own checks were stopped to
  leave the cores to the changed top (the shift characterisation was half
  done).
- The changed top's full ``signoff`` with the new shift SDC, and its
  ``--release`` run.
- Its hand-off views, flat timing and view check ran with the shift SDC of
  commit 4df8d9f, before the bound on ``scan_en``.
