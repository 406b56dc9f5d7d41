make-signoff-vce32-1: the first build of release 2.0
====================================================

Release 2.0 is the derivative at 32 coefficients: the block of release 1.2
(register map revision 2) with ``NUM_COEFFS`` = 32, eight kernel macros a
lane and 36 macros in the block, built by ``make signoff-vce32`` from
revision 2's sources with the package's one parameter changed
(doc/derivative.rst). This is its first build from an empty ``build/``:
the lane ``vce32-lane-12`` and the top ``vce32-top-3``. The lane is signed
off, with ``signoff run --release`` passing. The top is not: ``signoff``
fails electrical on two nets, so release 2.0 is not made yet.

How it was built
----------------

``make signoff-vce32`` ran in the project's checkout at commit 0efb16e, with
``build/`` a link to an empty folder (make-signoff-vce32-1). Its steps:

.. code-block:: text

   sources                  pass      8 s
   bench                    pass    198 s
   lane_build               pass   2127 s
   lane_signoff             FAIL    494 s  SIGNOFF FAIL vce32_lane (not signed off): 27 passed; failed: electrical; ...
   lane_ir_map              pass      2 s
   lane_floorplan           pass      6 s
   lane_scan_sim            pass     78 s  SCAN SHIFT PASS
   lane_slvt                pass      2 s  SLVT SHARE PASS
   lane_clock               FAIL    105 s  CLOCK REPORT FAIL

The lane failed ``signoff`` electrical on two nets at SS: an INVx1 that
drives a kernel macro's data input over 84 um of routed wire (349.2 ps
against 320 ps) and, once that was mended, a hold buffer's own output
(322.6 ps). The route stage repairs slew on the global-route estimate, so
the lane's ECO stage now ends with a slew round on its extracted database
(flow/eco/slew_stage.tcl, commits 50eacdc to f1b6a12): the driver of each
net over 290 ps takes the next faster threshold voltage of the same cell,
which keeps every wire. It made two swaps (INVx1 R to SL, 349.2 to
258.2 ps; HB4xp67 R to L, 322.6 to 262.1 ps) and left one net at 312.9 ps.
The top's build was stopped after its ECO stage while the lane was mended.

In the same build the lane's stages from the ECO on were made again
(``make LEVEL=vce32_lane handoff``, stage keys of commit f1b6a12). Its 178
view files came out byte-identical to those the top had been built on, so
the top's stages up to its ECO kept their keys, and only its finish and
views stages ran again for the lane's new GDS. The lane's and the top's
steps of ``make signoff-vce32`` were then run again with the same commands.
A run of ``make signoff-vce32`` that passes every step from an empty
``build/`` in one go has not been made yet.

The lane's steps again, in the same build:

.. code-block:: text

   lane_build               pass   1067 s
   lane_signoff             pass    640 s  SIGNOFF PASS vce32_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   lane_ir_map              pass      2 s
   lane_floorplan           pass      6 s
   lane_scan_sim            pass     95 s  SCAN SHIFT PASS
   lane_slvt                pass      2 s  SLVT SHARE PASS
   lane_clock               FAIL    110 s  CLOCK REPORT FAIL

Our clock report fails at SS on one pin, in both modes, and passes at TT
and FF:

.. code-block:: text

   func ss  dsp_clk  sinks   4830  insertion   211.4 to   278.7 ps  skew   67.3 ps  (limits 595, 100)  PASS
   func ss  clock slew: worst 60.4 ps at clkbuf_leaf_6_dsp_clk_regs/A, 1 of 7376 pins over 60.0 ps  FAIL
   func tt  clock slew: worst 53.8 ps at clkbuf_leaf_6_dsp_clk_regs/A, 0 of 7376 pins over 60.0 ps  PASS
   func ff  clock slew: worst 51.5 ps at clkbuf_leaf_6_dsp_clk_regs/A, 0 of 7376 pins over 60.0 ps  PASS

The pin is the input of a leaf buffer on a register tree trunk, a BUFx12f
that drives six leaf buffers up to 44 um away. Five changes to the lane's
tree and route were tried against the lane's clock slew
(runs/vce32-lane-3.rst, runs/vce32-lane-4.rst); this build has the best
figure, and the miss stands in ``signoff/pending``.

The top's steps, in the same build (``top_build`` is its finish and views
stages; the top's configuration listed the modes twice at first, which
stopped every timing check, and was mended at commit 7b1476c before the
sign-off below):

.. code-block:: text

   top_build                pass   2708 s
   top_table_pins           pass     11 s
   top_floorplan            pass      9 s
   top_scan_sim             pass    742 s  SCAN SHIFT PASS
   top_slvt                 pass      8 s  SLVT SHARE PASS
   top_signoff              FAIL   1420 s  SIGNOFF FAIL vce32_top (not signed off): 28 passed; failed: electrical; ...
   top_ir_map               pass      9 s
   top_clock                FAIL    338 s  CLOCK REPORT FAIL
   flat_timing              FAIL    613 s  FLAT TIMING FAIL
   view_check               pass   1020 s  VIEW CHECK PASS
   flat_clock               pass      0 s  FLAT CLOCK AGREEMENT PASS
   reset_xcheck             pass      1 s  RESET XCHECK PASS

``signoff`` electrical at the top:

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst place6955/A 0.3643 ns (at most 0.32), place8103/A 0.3409 ns (at most 0.32)
   fail slew/func/TT: 1 pins over; worst place6955/A 0.3334 ns (at most 0.32)

Our flat clock report and flat timing on the same files:

.. code-block:: text

   func ss  dsp_clk  sinks  23454  insertion   439.7 to   548.5 ps  skew  108.8 ps  (limits 595, 100)  FAIL
     earliest read_addr_3[0]_reg/CLK
     latest   u_lane1/g_slice[3].u_slice.u_ram.write_enable_reg/CLK
   func ss  clock slew: worst 67.0 ps at clkbuf_wire_0_run_2/A, 5 of 36736 pins over 60.0 ps  FAIL
   shift  ss  hold   all    -12.7 ps  TNS     -170.4 ps  register to register     35.5 ps  ports    -12.7 ps  FAIL
   shift  ff  hold   all    -13.5 ps  TNS     -268.2 ps  register to register     15.3 ps  ports    -13.5 ps  FAIL

The lanes' root buffers are clocked at 284.8 to 296.8 ps, within the plan's
315 ps, and the lanes' sinks end at 548.5 ps, but some of the top's own
registers are clocked from 439.7 ps, so the top's register tree is about
50 ps early against the plan's balance. The flat hold misses in ``shift``
are ``ahb_hwdata`` inputs to the fabric side's ``launch_data`` registers
(18 of the 20 worst at FF), at 0 ps minimum input delay against a
``fab_clk`` tree whose arrivals spread over 81.9 ps; ``func`` passes at
every corner. These were not examined further in this build.

The sign-off's electrical misses are nets of the table ports' output paths, which run from the north
band down to the output registers in the strip below the lanes. The route
stage read -23.5 ps of setup at SS on those paths, and the ECO stage's
repair on the global-route estimate took them to +24.5 ps and its
threshold-voltage round to +27.2 ps, with no check of slew on the extracted
wires. The lane's slew round is set for the top's ECO stage from commit
49d051d, after this build, and the miss stands in ``signoff/pending``.

Release bars
------------

``signoff run signoff/vce32_lane.toml --release --out build/release/vce32_lane
-j 4`` ran in the project's checkout at commit a5754fd, which commits the
lane's figures to runs/signoff.csv:

.. code-block:: text

   SIGNOFF PASS vce32_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` compared 17 of 17 figures with runs/signoff.csv. The top's
release run was not made, since its sign-off fails.

Against release 1.2
-------------------

Figures of release 1.2 (runs/release-1.2.rst; its lane is release 1.1's)
and of this build, ``signoff`` unless named otherwise:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - vce32-lane-12 and vce32-top-3
   * - Cells synthesized, lane and top
     - 23,082 and 21,082
     - 32,377 and 24,124
   * - Cells placed (flow, at placement), four lanes and top
     - 117,914
     - 159,349 (4 x 33,321 + 26,065)
   * - Cells on the final databases
     - 144,371
     - 193,540 (4 x 39,975 + 33,640)
   * - Macros
     - 24 kernel and 4 table
     - 32 kernel and 4 table
   * - Lane outline, utilization
     - 100.44 um square, 55.4%
     - 116.64 um square, 55.1%
   * - Block outline, ratio
     - 452.1 x 199.0 um, 2.27:1
     - 516.24 x 215.19 um, 2.399:1
   * - Setup at SS, ``func``: lane, top
     - +14.7 ps, +25.4 ps
     - +23.5 ps, +27.2 ps
   * - Setup at SS, ``shift``, top
     - +60.8 ps
     - +166.0 ps
   * - Hold at FF, both modes: lane, top
     - +12.4 ps, +11.0 ps
     - +15.3 ps, +15.6 ps
   * - Clock slew (``signoff``, TT), lane and top
     - 45.1 ps at the top
     - 43.7 ps, 46.9 ps
   * - Port skew, top
     - 16.2 ps
     - 42.2 ps
   * - SLVT share, lane and top (``make slvt``)
     - 11.6%, 9.43%
     - 11.98%, 10.15%
   * - Power on the virus load, lane and top
     - 63.1 mW, 286.1 mW
     - 84.9 mW, 373.7 mW
   * - Static drop, lane VDD and VSS
     - 0.423%, 0.397%
     - 0.344%, 0.317%
   * - Static drop, top VDD and VSS
     - 1.504%, 1.509%
     - 1.20%, 1.30%
   * - Coverage, top, lines and branches
     - 99.0%, 98.7%
     - 99.0%, 98.7%
   * - Flat timing, ``func``: setup at SS, hold at FF
     - +17.3 ps, +11.0 ps
     - +23.5 ps, +15.3 ps
   * - Flat timing, ``shift``: setup at SS, hold at FF
     - +60.8 ps, +11.0 ps
     - +115.0 ps, -13.5 ps
   * - Flat insertion from ``dsp_clk`` and skew at SS
     - 490.8 to 548.6 ps, 57.8 ps
     - 439.7 to 548.5 ps, 108.8 ps
   * - Flat insertion and skew at FF
     - 295.7 to 337.7 ps, 42.0 ps
     - 264.6 to 342.6 ps, 78.1 ps
   * - Worst clock slew at a tree pin (flat, SS)
     - 55.7 ps
     - 67.0 ps
   * - Clock at the lanes' root buffers (flat, SS)
     - 301.2 to 308.2 ps
     - 284.8 to 296.8 ps
   * - Views against flat timing, worst optimistic and pessimistic
     - 2.7 ps, 2.0 ps
     - 2.7 ps, 2.4 ps

The drop maps per rail, with the virus window of ``+test=workload``
(60,831.5 to 63,333.8 ns), from the sign-off runs' ir folders
(``scripts/ir_map.py``):

.. image:: vce32-lane-12-ir.png
   :alt: Static drop of the derivative lane on VDD and VSS, worst 2.41 mV and 2.22 mV

.. image:: vce32-top-3-ir.png
   :alt: Static drop of the derivative top on VDD and VSS, worst 8.39 mV and 9.09 mV

Hand-off views
--------------

``make LEVEL=vce32_lane handoff`` and ``make LEVEL=vce32_top handoff``
wrote the files below (``build/vce32_lane/handoff`` and
``build/vce32_top/handoff``, each with a ``SHA256SUMS`` file). They are not
committed. Each level has a late and an early Liberty view for each corner
and mode, ``NAME_CORNER.lib`` for ``func`` and ``NAME_shift_CORNER.lib`` for
``shift``, measured in the level's own sessions, one corner a session.

The lane (``vce_lane`` at 32 coefficients):

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``vce_lane.func.sdc``
     - 105,317
     - ``aff8ce64da0f09d6d29294c2e75c8ff7e72f73ab4f445f8833507457f84fdafe``
   * - ``vce_lane.gds``
     - 60,266,682
     - ``17064c45d7b621c6ca49e213592167606c53fbbf2dc0e4f6270e0cfe3f3707fb``
   * - ``vce_lane.lef``
     - 39,817
     - ``b9c5c561fae5914f773c275dde352944463d1d1729939085ba230f67d2e92164``
   * - ``vce_lane.shift.sdc``
     - 95,659
     - ``d32f47df6ba4177fd96fbd54edb46e0aeb137c32bcd5c91ad62f3cda0151aba6``
   * - ``vce_lane.spef``
     - 57,161,962
     - ``83189c904f93c1816508f20bf50c22320314cecbe4dc14edab136bc391ef0c02``
   * - ``vce_lane.v``
     - 4,755,756
     - ``66429492cfe779c37eb7a9a427c9e1c67180b9c6d599cfb1eff14e2ddb39a910``
   * - ``vce_lane_ff.lib``
     - 518,076
     - ``8bcbbfebe00f9e40415c39b8422c927fb5f72e918d0a0b2acfea34500fd1c2e9``
   * - ``vce_lane_ff_early.lib``
     - 518,076
     - ``c2712a77345940666cafd5d584fdf1d672636f7222bd6732471e3a816c19692d``
   * - ``vce_lane_shift_ff.lib``
     - 520,053
     - ``222946ea4dd579a0c73ef5846988bfd77e36455f1527d38ddf6321212168206a``
   * - ``vce_lane_shift_ff_early.lib``
     - 520,053
     - ``9fc268d760bb7f6ca967c427f082319f51b3f2c94ba85a60dae662e80697455c``
   * - ``vce_lane_shift_ss.lib``
     - 525,295
     - ``6c0da8365db1b4486af70e06b0376039544e62dd378972c9932321c6e83fff8d``
   * - ``vce_lane_shift_ss_early.lib``
     - 525,275
     - ``4c6ca4d77db92d56243e36e9fd8135f2bcad90dc598ddf61c75cda03f8256966``
   * - ``vce_lane_shift_tt.lib``
     - 521,056
     - ``691d1fdb9e46f29d8852d85471a5980933c4b9c2464da42ff57c26fee5887da2``
   * - ``vce_lane_shift_tt_early.lib``
     - 521,048
     - ``4c9c5929e0e0b282d9956e2b39e9c62eecf7729c4c1b38638cc725772b919632``
   * - ``vce_lane_ss.lib``
     - 523,290
     - ``982ec6339b53bf141bec4355e9d8833279aa19a3f73db4de2f8d6ae09af02654``
   * - ``vce_lane_ss_early.lib``
     - 523,270
     - ``eddbc1b5571d1816a711d913f7cfc6086a5f72589940b0b114afe77c60668cae``
   * - ``vce_lane_tt.lib``
     - 519,051
     - ``c0f22dacf4780f476ea00253e8929626a2a4dbfbee7bd5f41b5d42b01a745418``
   * - ``vce_lane_tt_early.lib``
     - 519,043
     - ``083b5b22557495fe315a1a774bc265e25c6ed413777bf42a2900d4ce89e8968a``

The top:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``vce_top.func.sdc``
     - 254,038
     - ``b9356e4ceb00ecdbb6308b285fbdf0bae7ed5d67c82c45029976cd595fce792d``
   * - ``vce_top.gds``
     - 215,285,186
     - ``283f5bd015a2b9f45c0dee40953ebfa8af63da7de4d23ea723e448d558efdbd2``
   * - ``vce_top.lef``
     - 102,658
     - ``4eb09ad6f78e3b093e6d383d4b46740c6133de47a953cb6478b8ce3ae72e8768``
   * - ``vce_top.shift.sdc``
     - 259,200
     - ``98e752325d9c57d100ce2067e11c19f062ee7cb2c1599b6a942e16d12082bacf``
   * - ``vce_top.spef``
     - 80,179,226
     - ``9b9d45614952c2824aa08fb70b60b91d78f1abe3146d81195927ec89f625a933``
   * - ``vce_top.v``
     - 3,645,072
     - ``a222ede2fa140b77c17056e479993bb7b82b88048030b181780416e3652bb477``
   * - ``vce_top_ff.lib``
     - 1,417,092
     - ``7e4212c3ed993a87bada67200bdc20dec6e2a3627aaaf3556023d19573c647ff``
   * - ``vce_top_ff_early.lib``
     - 1,417,100
     - ``0024f1ea8d5bc5201a53c8e7e20c99b1974570b5f69988db345deba071e99757``
   * - ``vce_top_shift_ff.lib``
     - 1,420,993
     - ``56852010127f1bbb6b274bb4b6ea45be0a1ee4931f78466b47d2281be853b825``
   * - ``vce_top_shift_ff_early.lib``
     - 1,421,001
     - ``9a421c00032cfec1136842820c39d3a35d8a359cc28979ac8822e3d803654b06``
   * - ``vce_top_shift_ss.lib``
     - 1,428,274
     - ``223b298eb524be2a5a0053afba2c3d98a4b3b2606470af89e0f2c533071bb9a6``
   * - ``vce_top_shift_ss_early.lib``
     - 1,428,150
     - ``5c43719d7d0afc6013f077a1e0163b6321be4e94cac36241805b54b9034e2392``
   * - ``vce_top_shift_tt.lib``
     - 1,423,605
     - ``e56c4eedfba536ea49abcdb58fe4e78cbfacce11901ee019fff9a1e1d35f5bba``
   * - ``vce_top_shift_tt_early.lib``
     - 1,423,613
     - ``ade5c2d4630a74947ccfb71360589c8ff1dbbfed71cd5a72f0edd0ed5dffeb96``
   * - ``vce_top_ss.lib``
     - 1,424,275
     - ``364bd4a4079fbc9a1e5c71f49f8167afb230d9104ff2d165f5d2c16bd1df50a5``
   * - ``vce_top_ss_early.lib``
     - 1,424,151
     - ``f88a3f137313fa4dacf2344d9a743bef60d8f9f163ff689c21f0a48cb486b2da``
   * - ``vce_top_tt.lib``
     - 1,419,694
     - ``414283857154206bc53bc432fb588385afa059f2efe39e1db351be2ea59355c5``
   * - ``vce_top_tt_early.lib``
     - 1,419,702
     - ``1651e8a3d67ac133d17621e62ef801196c57bb05c82cc358572c0f2d7c4551e6``

The top's files are those of vce32-top-3, which does not pass sign-off; the next
build of the top will replace them.

Open items
----------

- The top's ``signoff`` electrical: two nets over 320 ps at SS, one at TT
  (above). The next build runs the slew round at the end of the top's ECO
  stage.
- Our flat clock report (108.8 ps of skew and 67.0 ps of slew at SS) and
  flat hold in ``shift`` (-13.5 ps at FF), above.
- The lane's clock slew at SS, 60.4 ps on one pin by our clock report, in
  ``signoff/pending`` with the five attempts that led here.
- The top's release run, and a ``make signoff-vce32`` that passes every
  step from an empty ``build/`` in one go.
- Power and drop rest on the fake macros' Liberty power with the specified
  macro power added, and timing on typical-only macro views, so they are
  estimates.
