Release 1.0
===========

Release 1.0 is the build of commit 1c39017 as ``make signoff`` made it in
make-signoff-6 (runs/make-signoff-6.rst): a clean checkout, ``build/``
empty, the pinned thread counts, every step passing. Its final databases are
byte-identical to those of make-signoff-5 (commit 4388aab,
runs/make-signoff-5.rst), so the figures of both runs describe this layout.
Commits after 1c39017 add records and documents only. The RTL is frozen at
commit 21f7222.

Release bars
------------

``signoff run --release`` was run on the release build's final databases,
in the project's own checkout so that ``lock`` is judged, one level after
the other, each with its own output folder (``build/signoff/vce_lane`` and
``build/signoff/vce_top``, ``-j 8``). The top's ``levels`` check read the
lane's release run. The last lines:

.. code-block:: text

   SIGNOFF PASS vce_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``record`` compared each run's figures with runs/signoff.csv (17 of 17 for
the lane, 18 of 18 for the top), so the release runs repeat
make-signoff-5's figures. The checks that were not applicable gave these
reasons: ``frozen`` "the configuration freezes nothing", ``antenna`` "the
kit has no antenna rules", ``rebuilt`` "no [[rebuilt]] view is listed",
``faults`` "no [[fault]] is listed for this run", and at the lane ``levels``
"no macro is a hardened block with a gds and no netlist".

A first ``--release`` run of the top failed ``exceptions``: three
exceptions without a reason and twelve that matched no path. The SDC files
had been edited in the checkout while that run was reading them, and the
check had read the two versions' line numbers against each other. The run
was repeated with the checkout at the release's files, and both levels ran
again in sequence. The verdicts above are from the second runs.

The static drop maps per rail, with the workload window of the virus load
(48,639.5 to 51,141.8 ns of ``+test=workload``), were drawn from the
release runs' ir folders (``scripts/ir_map.py``). The lane's map is
identical to runs/vce_lane_ir.png.

.. image:: release-1.0-top-ir.png
   :alt: Static drop of the top on VDD and VSS, worst 10.52 mV and 10.56 mV

Hand-off views
--------------

``make handoff`` at both levels on the same databases wrote the files below
(``build/LEVEL/handoff``, with a ``SHA256SUMS`` file). They are identical to
those that make-signoff-6 wrote. They are not committed, and commit 1c39017
rebuilds them.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``vce_lane.gds``
     - 43,091,720
     - ``fe8818e7713fee9b7cdf111eb2a12300f2a2da3233d2e1280244bf50cf1f3a94``
   * - ``vce_lane.lef``
     - 37,676
     - ``cd1c32a3c0775af36ee2f7b201fdf5054565be4161b0c94f557ea19dcd0ff2cc``
   * - ``vce_lane_ss.lib``
     - 182,084
     - ``3c0a845df4d4a0ff13670ab708191e3287f104af5ba023547dc79b6c9919f64a``
   * - ``vce_lane_tt.lib``
     - 181,858
     - ``f8adb5eaac37be3e3f6b7ec8e514feeb294212011570a0a72d14f2497b8f3311``
   * - ``vce_lane_ff.lib``
     - 181,608
     - ``349448d87f820a5925edfa9f76df3187c98dfe0203357030ae52e3ddbbb86be9``
   * - ``vce_lane.v``
     - 3,483,040
     - ``ce7a389479326a2d5a1a2b22620b30f00595f589c5b3dabc224ef3ce8fee26e0``
   * - ``vce_lane.spef``
     - 39,426,285
     - ``4cdfc1aae5462f395fb0af42df2b1ec86fc2111d1acc6a7b3e2089735a8088da``
   * - ``vce_lane.func.sdc``
     - 106,331
     - ``312fd89cc6ea3111d1b5d5d7d1d2c946f22fdb485b830695864cd60f89371f0a``
   * - ``vce_lane.shift.sdc``
     - 95,311
     - ``9eb1411b527da9633b63f80b7cce407ff8c51e8e2e5a57a38eeeb02e6f076add``
   * - ``vce_top.gds``
     - 175,488,594
     - ``96bfe39c00eaad68b6e221d574a57b24b5dbfb584eba7aadc8bec397b0d23705``
   * - ``vce_top.lef``
     - 102,157
     - ``c15bf9bfb34f2228bd7872d5995d57a775bf616dc6b642b8dfefeeebaaa2abeb``
   * - ``vce_top_ss.lib``
     - 513,124
     - ``8888d213b204c3b1dc3834d2fe895a7b9b75b15f1a53042a7ac39d85c39e1f03``
   * - ``vce_top_tt.lib``
     - 512,192
     - ``79509bac0f48cfd060cddfa9817fbcef2595423103afacddb8ce33d6a5546f3d``
   * - ``vce_top_ff.lib``
     - 511,813
     - ``a3add7d243cfcc41432daeffd3dba56c46cfbe5687e78142bc63e35fe5eb73df``
   * - ``vce_top.v``
     - 3,178,083
     - ``a043a35f6a9ecd6429aa376976d86f0a371e117d500ac08445415b30049caa48``
   * - ``vce_top.spef``
     - 68,235,768
     - ``1b6ca9766543561c6ed2210d99177b65b634126df89ade0b4f7415260ece0e75``
   * - ``vce_top.func.sdc``
     - 242,330
     - ``e67dbd787591639e457c56e154666a9ca77e12c65a5915e3806eb79170384139``
   * - ``vce_top.shift.sdc``
     - 255,646
     - ``8cd9924f1579c844df91dba7dbdcd0f06dd9798e79938e4a05c3b8b01ef79197``

``vce_top.gds`` holds the lanes' layout: its four ``vce_lane`` instances
refer to the lane's full cell (462,175 instances, 246,911 shapes), read back
with KLayout. The kernel and table macros stay empty cells, because the
platform ships no GDS for them. Each level has one SPEF, because the kit has
one set of RC rules for every corner, so the same file serves SS, TT and FF.
The SDC files are the modes' constraints as the timer wrote them, with the
port budgets as plain delays from the final tree.

The Liberty views are written at an ideal edge on each clock pin. The top
reads paths out of the lanes up to 35 ps early on the lanes' views
(top-final-11), and the ECO's 45 ps setup floor covers that inside the
block. The chip team should read the views with that in mind (see the open
items).

Open items
----------

As in the README's Status at this release:

- Insertion at SS reaches 580.2 ps against 595 ps.
- The views take every arc at an ideal clock edge, and nothing compares them
  with the layout yet. The top's own views carry the same kind of error at
  its ports.
- There is no Liberty view of mode ``shift``.
- Power and drop rest on the fake macros' Liberty power with the specified
  macro power added, and timing on typical-only macro views, so they are
  estimates.
- ``lock`` is not applicable in a clone outside the project's folder, so the
  release runs were made in the project's checkout.

Earlier candidate
-----------------

make-signoff-2 (commits 81b61cf to 9a4b0b9, runs/make-signoff-2.rst) was a
release candidate that was not signed off: ``signoff`` failed the top on
drc, clocks and electrical, and flat clock skew and flat setup at SS missed.
Its build is not a release.
