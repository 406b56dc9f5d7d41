Release 1.1
===========

Release 1.1 is the build of commit 996c062 as ``make signoff`` made it in
make-signoff-10 (runs/make-signoff-10.rst): a fresh clone, ``build/``
empty, the pinned thread counts, every step passing, the view check
included. The clone was moved to commit d53ab52 during the top's build,
which deletes signoff/pending and changes nothing that the build reads.
Commits after d53ab52 add records and documents only. The RTL is frozen at
commit 21f7222, and neither RTL nor testbench changed since release 1.0.

Release bars
------------

``signoff run --release`` was run on the release build's final databases
in the project's own checkout, so that ``lock`` is judged, with its own
output folders (``build/release/vce_lane``, ``-j 8``, at commit 996c062;
``build/release/vce_top``, ``-j 6``, at commit d53ab52). The top's run was
started once make-signoff-10's ``top_signoff`` had ended, beside the flat
timing, view check and self-test steps. The last lines:

.. code-block:: text

   SIGNOFF PASS vce_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``record`` compared each run's figures with runs/signoff.csv as
make-signoff-10 wrote it (17 of 17 for the lane, 18 of 18 for the top), so
the release runs repeat the make signoff's figures. The top's ``levels``
check read the lane's release run (``build/release/vce_lane``). The checks
that were not applicable gave the same reasons as at release 1.0
(runs/release-1.0.rst).

The static drop maps per rail, with the workload window of the virus load
(48,639.5 to 51,141.8 ns of ``+test=workload``), were drawn from the
release runs' ir folders (``scripts/ir_map.py``).

.. image:: release-1.1-top-ir.png
   :alt: Static drop of the top on VDD and VSS, worst 10.53 mV and 10.56 mV

.. image:: release-1.1-lane-ir.png
   :alt: Static drop of the lane on VDD and VSS, worst 2.96 mV and 2.78 mV

Hand-off views
--------------

``make handoff`` at both levels, run by make-signoff-10's build steps,
wrote the files below (``build/LEVEL/handoff``, with a ``SHA256SUMS``
file). They are not committed, and commit 996c062 rebuilds them. Each
level has a late and an early Liberty view for each corner and mode, named
``LEVEL_CORNER.lib`` for mode ``func`` and ``LEVEL_shift_CORNER.lib`` for
mode ``shift``. doc/integration.rst (Hand-off views) describes how to read
them.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``vce_lane.func.sdc``
     - 106,331
     - ``3a3a244fdb95a066f23961af495336c7df1d3ed7d19e238f35ebec82363f1d1b``
   * - ``vce_lane.gds``
     - 43,176,986
     - ``91fd0842a26504dd56222ec4e7dd7ed482331dc44528e3c33e4aa8e0fb9ad500``
   * - ``vce_lane.lef``
     - 37,676
     - ``cd1c32a3c0775af36ee2f7b201fdf5054565be4161b0c94f557ea19dcd0ff2cc``
   * - ``vce_lane.shift.sdc``
     - 95,311
     - ``9eb1411b527da9633b63f80b7cce407ff8c51e8e2e5a57a38eeeb02e6f076add``
   * - ``vce_lane.spef``
     - 39,519,713
     - ``be35a591c49ef3a0696f7fc5d5025453735a6d5ba4bd1991832f05d84589c6cc``
   * - ``vce_lane.v``
     - 3,494,301
     - ``18547c7f9a72dc1bab34e71a4098625e51f9f137971241d15bd1a8b635dc641e``
   * - ``vce_lane_ff.lib``
     - 518,450
     - ``cb65d80bf435d70ac0bd51a406f2fb87dec5fe162995a579cece938fc5182e85``
   * - ``vce_lane_ff_early.lib``
     - 518,450
     - ``38a84db940bf5cc2495242eb708088a46546bc6357530fa6a2d626849eb32e0a``
   * - ``vce_lane_shift_ff.lib``
     - 520,423
     - ``b011bbefd7087d1f283b7e7acb3dcb9b138c20f6ecf590ebcdbafc4c833adc0d``
   * - ``vce_lane_shift_ff_early.lib``
     - 520,423
     - ``a16b4c60352b34e285f23076522e38c085b6f20281ca5ef5c5f76a714b3a4e61``
   * - ``vce_lane_shift_ss.lib``
     - 525,905
     - ``546290ed649ec191a4b16bebc521935cbc1c9bc3d6e4369880ea6d088e0e53bb``
   * - ``vce_lane_shift_ss_early.lib``
     - 525,885
     - ``433c0526aa8a988d0b178be461f8eca0c3a1e9743b0af5c9d3d952349262fbb0``
   * - ``vce_lane_shift_tt.lib``
     - 521,273
     - ``e166c30ae13620774466f5c252d9aae6928c83895144006c2a8fb51ae8aeb2fc``
   * - ``vce_lane_shift_tt_early.lib``
     - 521,273
     - ``d7d98bca58b4ab57821aff416cae898fc05aae0bab61cba7b4a9f3b2aa3b14b8``
   * - ``vce_lane_ss.lib``
     - 523,900
     - ``926088e715a0499559c648db40cd9d82ea25fef4ea008675867f1bf78d5b31df``
   * - ``vce_lane_ss_early.lib``
     - 523,880
     - ``a03d7eefcd415038bc65805c0d9bf279ba69fcea342b8c52d47dce78ffdcb004``
   * - ``vce_lane_tt.lib``
     - 519,300
     - ``77c5140c93ca8dab1fa44b13b62a0621bde91dce6c410a3ddfa739ec23fa3597``
   * - ``vce_lane_tt_early.lib``
     - 519,300
     - ``0ac829818884d636e2e9258861697d80a149fcdb0bc5acecb4ab3f3b826fa5a4``
   * - ``vce_top.func.sdc``
     - 247,888
     - ``91cf9d4af9e97e125842c38b121281151ff9ba85708c206437cef1f1f1b52fb9``
   * - ``vce_top.gds``
     - 175,482,292
     - ``0d584c5428ce309bea1155e06bd2498f364cc47dce7f03c75365a9df760d9cfb``
   * - ``vce_top.lef``
     - 102,157
     - ``c15bf9bfb34f2228bd7872d5995d57a775bf616dc6b642b8dfefeeebaaa2abeb``
   * - ``vce_top.shift.sdc``
     - 262,166
     - ``f8f4704ab52f2d7797d48da0df12c2665e65b138a0a35d49662139b4869e76c0``
   * - ``vce_top.spef``
     - 68,173,496
     - ``6323828c7b75149a4d0824f94829e9a81011ef9fc2da7b1083cd0455ef52507b``
   * - ``vce_top.v``
     - 3,181,129
     - ``f285e063e21621045383406fb52a6bdc6a38f35160181c2464bbdba3a46c8674``
   * - ``vce_top_ff.lib``
     - 1,417,479
     - ``606b200dd0404557a7d65c9954d037517c01a57c54f7f495d9bc8f90de43c1c8``
   * - ``vce_top_ff_early.lib``
     - 1,417,467
     - ``29a42f3bac1771bc5386bb7e3b71d0acc2e1818c128b6615fca109f55b8369bf``
   * - ``vce_top_shift_ff.lib``
     - 1,421,387
     - ``8e5eebc098133a9d620a1ff2f8bcd8dd8a34edc90f5960a3c119f9c36fc04f45``
   * - ``vce_top_shift_ff_early.lib``
     - 1,421,375
     - ``1504940b65d2fba801b0e89cde2485ab736356534a2b0d4d2c03d667fda38b77``
   * - ``vce_top_shift_ss.lib``
     - 1,428,482
     - ``8e2c0430e3f4daa736ac7412ee01fe5c0fcc1abdcd8506d541346d0583a5664f``
   * - ``vce_top_shift_ss_early.lib``
     - 1,428,405
     - ``bfd00b825ed1cfd6d4319a6a61f019590830faf82319181f82014ec597ecefe1``
   * - ``vce_top_shift_tt.lib``
     - 1,423,754
     - ``ac7b319bcfb62f0133c13f2af4f4117142a9301029c0b3311caf57e183db0424``
   * - ``vce_top_shift_tt_early.lib``
     - 1,423,762
     - ``b5fcf415f4c9c9a2f99304a3410b80c36bb497a1b97d188eb4dd118b0933365a``
   * - ``vce_top_ss.lib``
     - 1,424,576
     - ``41aff8d6b0da0556ccfd73ffe61a9e4af26c531b0d267203a3d2ae41bfa61c5d``
   * - ``vce_top_ss_early.lib``
     - 1,424,499
     - ``d806cdd0ffe80568c5c361fbdfc58c643880f70a6ec259bc82daf5f475191699``
   * - ``vce_top_tt.lib``
     - 1,419,846
     - ``68d6433bcf6c99a98d6b85f472a54f01da4c5bfdb6c5c4dd2795742c65d62bb0``
   * - ``vce_top_tt_early.lib``
     - 1,419,854
     - ``7fd5241f57e0537c61df349f357656b4b83c6ecbacb83a7a08727c4c257a7237``

The views were measured in the layout's own session, one corner a
session, as tables over the clock ramp at ``dsp_clk`` and ``fab_clk`` (10,
25 and 40 ps) with no driving cell (doc/physical.rst, Views). The chip's
tree must deliver a ramp of at most 40 ps (doc/integration.rst, Timing
views). On this build the view check, at ramps of 25, 20 and 15 ps at SS,
TT and FF, holds them to flat timing within 2.7 ps optimistic and 2.0 ps
pessimistic at every lane pin and top port, in both modes and at every
corner.

Changes from release 1.0
------------------------

- Hand-off views of both levels, late and early, for modes ``func`` and
  ``shift``, measured at the parent's clock ramp and at five output loads,
  and ``make view-check``, which compares them with flat timing
  (runs/views-1.rst to runs/views-3.rst). Release 1.0's views were written
  at an ideal clock edge, for ``func`` only.
- The top is built and timed on the lanes' hand-off views, its clock tree
  balanced to the lanes' sinks as those views give them, and the ECO's
  setup floor is 20 ps again (45 ps at release 1.0).
- Every lane input has a buffer at its pin (``BUFFER_PORTS = inputs``).
- The top's route stage repairs every load within 25% of its limit
  (runs/top-cap-1.rst).
- Flat timing reads every SPEF with its coupling capacitance.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0
     - release 1.1
   * - ``signoff`` setup at SS, lane and top
     - +14.6 ps, +48.8 ps
     - +14.7 ps, +8.4 ps
   * - ``signoff`` hold at FF, lane and top
     - +11.6 ps, +6.3 ps
     - +12.4 ps, +10.9 ps
   * - Flat timing, ``func``: setup at SS, hold at FF
     - +17.2 ps, +6.3 ps
     - +10.3 ps, +10.9 ps
   * - Flat insertion and skew at SS
     - 509.1 to 580.2 ps, 71.0 ps
     - 490.6 to 548.4 ps, 57.8 ps
   * - Cells on the final databases (lane, top)
     - 28,696, 28,935
     - 28,844, 28,918
   * - Static drop at the top, VDD and VSS
     - 1.503%, 1.508%
     - 1.504%, 1.509%

Open items
----------

As in the README's Status at this release:

- The top's ECO repaired setup at SS to +23.5 ps in its own session, and
  its reroute brought it to +8.4 ps once extracted. The stage does not
  repair a second time, so it ends under its 20 ps floor (runs/top-cap-1.rst).
- Power and drop rest on the fake macros' Liberty power with the specified
  macro power added, and timing on typical-only macro views, so they are
  estimates.
- The resets have no Liberty arc. The block uses about 100 ps of their
  1,000 ps bound in mode ``func`` and up to 930.2 ps in mode ``shift`` at
  SS, and the chip must leave it that share (doc/integration.rst).
- ``lock`` is not applicable in a clone outside the project's folder, so the
  release runs were made in the project's checkout.
