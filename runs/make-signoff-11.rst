make-signoff-11: release 1.1's levels, then the counter clear ECO
=================================================================

``make signoff`` in a fresh clone of commit 2d39ac4 (``/var/cache``, 4
threads a top level, 8 for the lane, ``signoff -j 8``). The clone's
``build/`` held only copies of make-signoff-10's ``vce_lane`` and ``vce_top``
folders, release 1.1's levels: the content keys of every stage of both
levels at commit 2d39ac4 equal those of that build, so make rebuilt
nothing of them, and every other folder (the ECO, its patched sources,
``signoff``'s and our own checks' outputs) started empty. Every check and
sign-off step ran again. The clone was moved to commit 3c36dee once the
ECO's patch stage had ended; that commit changes
``signoff/vce_top_eco.toml``'s goals and nothing that make reads, and the
ECO's ``signoff`` step read it.

Since commit b975462, the changed top's build and checks run beside the
top's checks, which the ECO does not read.

.. code-block:: text

   lane_build               pass     44 s
   top_build                pass     84 s
   top_table_pins           pass     12 s
   top_floorplan            pass      9 s
   lane_signoff             pass    408 s  SIGNOFF PASS vce_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   lane_floorplan           pass      5 s
   lane_scan_sim            pass     50 s  SCAN SHIFT PASS
   lane_slvt                pass      2 s  SLVT SHARE PASS
   lane_clock               pass     91 s  CLOCK REPORT PASS
   eco_src                  pass      3 s
   eco_bench                pass    216 s
   top_scan_sim             pass    510 s  SCAN SHIFT PASS
   top_slvt                 pass      8 s  SLVT SHARE PASS
   top_clock                pass    309 s  CLOCK REPORT PASS
   top_signoff              pass   1603 s  SIGNOFF PASS vce_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   flat_timing              pass    598 s  FLAT TIMING PASS
   view_check               pass   1068 s  VIEW CHECK PASS
   flat_clock               pass      0 s  FLAT CLOCK AGREEMENT PASS
   reset_xcheck             pass      2 s  RESET XCHECK PASS
   own_selftest             pass    673 s
   eco_build                pass   4383 s
   eco_table_pins           pass     12 s
   eco_floorplan            pass      9 s
   eco_scan_sim             pass    527 s  SCAN SHIFT PASS
   eco_slvt                 pass      9 s  SLVT SHARE PASS
   eco_clock                pass    338 s  CLOCK REPORT PASS
   eco_signoff              pass   1634 s  SIGNOFF PASS vce_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   eco_flat_timing          pass    511 s  FLAT TIMING PASS
   eco_view_check           pass    910 s  VIEW CHECK PASS
   eco_flat_clock           pass      0 s  FLAT CLOCK AGREEMENT PASS
   eco_reset_xcheck         pass      2 s  RESET XCHECK PASS
   MAKE SIGNOFF PASS

Every step passed, in 2 h 18 min. The ECO's stages, against eco-clear-4
(the same scripts on a copy of the same start, with the patch stage of
eco-clear-3's run): the same content keys, the same 24 threshold-voltage
swaps (``reports/eco_round1_vt.rpt`` identical), the same rounds report, and
a byte-identical final netlist (``final.v``) and DEF (``final.def``). The
two final databases are not byte-identical: their SPEF differs only in its
``*DATE`` line and in the order of three filler cells in the name map
(``FILLER_0_18``, ``_20``, ``_22``), so the patch stage placed the same
cells but created three fillers in another order; the cause was not looked
into.

A rebuild from an empty ``build/`` (``make LEVEL=vce_lane handoff`` at commit
963c5e9 in another clone, 8 threads) gave the lane's final database,
netlist, LEF, Liberty views and SDC byte-identical to make-signoff-10's, a
SPEF that differs only in its ``*DATE`` line, and a GDS whose records differ
only in the library's and cells' write dates. The same rebuild of the top
(``make LEVEL=vce_top`` to ``finish``, 4 threads, after the lane) gave a
final database, netlist and DEF byte-identical to make-signoff-10's, a SPEF
that differs only in its ``*DATE`` line and a GDS whose records differ only
in their write dates. Its ``finish`` stage has another content key than
make-signoff-10's (855ed19404edb503 against a6d31b6bca50506b), because the
key reads the lane's GDS, write dates included; a clean build therefore
redoes the ECO's patch stage from it, as make-signoff-11's empty ECO folder
did anyway.
Its hand-off (``make LEVEL=vce_top handoff``) gave all 12 Liberty views,
the LEF, both SDC files and the netlist byte-identical to make-signoff-10's
hand-off, and its SPEF and GDS differ in their write dates as above.

Figures
-------

Release 1.1's top is the ECO's start, and ``top_signoff`` signed it off
again in this run with release 1.1's figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - vce_top (release 1.1, start)
     - vce_top_eco (changed top)
   * - ``signoff`` setup at SS, ``func`` and ``shift``
     - +8.4 ps, +125.0 ps
     - +25.4 ps, +60.8 ps
   * - ``signoff`` setup at FF, ``func`` and ``shift``
     - +211.3 ps, +526.5 ps
     - +211.1 ps, +497.3 ps
   * - ``signoff`` hold at SS and FF, both modes
     - +17.4 ps, +10.9 ps
     - +18.5 ps, +11.0 ps
   * - Flat timing, ``func``: setup at SS, hold at FF
     - +10.3 ps, +10.9 ps
     - +17.3 ps, +11.0 ps
   * - Flat timing, ``shift``: setup at SS, hold at FF
     - +71.2 ps, +10.6 ps
     - +60.8 ps, +11.0 ps
   * - Flat insertion from ``dsp_clk`` and skew at SS
     - 490.6 to 548.4 ps, 57.8 ps
     - 490.8 to 548.6 ps, 57.8 ps
   * - Clock slew, worst tree pin at SS (flat)
     - 55.6 ps
     - 55.7 ps
   * - Port skew (``signoff``)
     - 16.3 ps
     - 16.2 ps
   * - Cells, cell area
     - 28,918, 4,084.9 um2
     - 28,995, 4,091.7 um2
   * - SLVT share
     - 9.40%
     - 9.43%
   * - Power on the virus load, static drop (worst rail)
     - 286.1 mW, 1.509%
     - 286.1 mW, 1.509%

The changed top's ECO goals in its ``signoff``: 98 cells added, 21 removed,
0 moved, 17 resized, 249 nets rerouted (goals 7 of 7, with the bench's
update rate), and frozen 7 of 7 with the 21 removed gates excepted.
Setup in ``shift`` at SS is lower than release 1.1's because the clear's
decode lies on the path from ``dsp_rst_n`` through ``test_mode``'s bypass to
the counters (1 ns bound). The flat ``func`` setup at SS, +17.3 ps, is a path
inside lane 1 (``u_slice.u_ram.write_address[1]_reg`` of slice 0 to
``shift_in[44]_reg`` of slice 1), which the lane's own ``signoff`` times
(+14.7 ps alone) and the ECO does not touch; the worst flat path through the
top's own logic is no longer the worst.
