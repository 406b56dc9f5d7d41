lane-repeat-1: the lane from two checkouts
==========================================

The lane of lane-final-4, built in the working tree, and the lane of
make-signoff-1, built by ``make signoff`` in a clean checkout, had the same
stage keys from synthesis to routing, at 8 threads. ``1_synth.v`` and
``4_scan.odb`` were byte-identical, but ``5_place.odb`` was not, and the two
lanes ended at 3,674.9 against 3,679.9 um2 of cells and +43.2 against
+40.9 ps of setup slack at SS.

What differed
-------------

The DEF written from the two ``5_place.odb`` differs in two lines. Every
location, net and pin is the same, and only the orientation of two cells
stacked at x = 64.854 um has changed:

.. code-block:: text

   working tree      - _33990_ OR2x2_ASAP7_75t_L + PLACED ( 64854 37530 ) S ;
                     - _33991_ AND2x2_ASAP7_75t_R + PLACED ( 64854 37260 ) FN ;
   clean checkout    - _33990_ OR2x2_ASAP7_75t_L + PLACED ( 64854 37530 ) FS ;
                     - _33991_ AND2x2_ASAP7_75t_R + PLACED ( 64854 37260 ) N ;

The two cells share both input nets (``_11867_`` on A, ``_11869_`` on B), so
mirroring both or neither gives the same wire length. The placement logs
are the same up to ``optimize_mirroring``:

.. code-block:: text

   working tree      [INFO DPL-0020] Mirrored 8429 instances
                     [INFO DPL-0022] HPWL after           122759.5 u
   clean checkout    [INFO DPL-0020] Mirrored 8427 instances
                     [INFO DPL-0022] HPWL after           122759.6 u

``6_cts.odb`` differs in four orientations: the same pair, now the other way
round, and ``_22414_`` with ``g_slice[3].u_slice.coeff_terms[20]_reg``
(10,284 against 10,286 cells mirrored). Global routing then starts from
other pin shapes, and the two builds part from there on:

.. code-block:: text

   working tree      M2         Horizontal     302556        201906          33.27%
                     [INFO GRT-0018] Total wirelength: 193130 um
   clean checkout    M2         Horizontal     302556        201907          33.27%
                     [INFO GRT-0018] Total wirelength: 193190 um

The clean checkout's lane came out of routing with -0.9 ps of hold at FF, so
its ECO ran, while the working tree's met timing and had no ECO.

Cause
-----

``optimize_mirroring`` settles such ties by the order in which it visits
nets of equal HPWL. We take that order to follow the session's memory
layout, which moves with the strings that the session allocates, such as
the absolute paths of the checkout. The installed tool's source was not
read, so this mechanism is not checked; the runs below show only that the
path length decides the tie. We reran the
placement stage from the clean checkout's ``4_scan.odb`` and stamps, at 8
threads, in two further checkouts of the same commit whose absolute paths
have 22 and 25 characters (the clean checkout's path also has 25):

.. list-table::
   :header-rows: 1

   * - Checkout path
     - Environment
     - Paths given to the tools
     - ``5_place.odb`` (md5)
     - Mirrored
   * - 22 characters
     - ordinary shell, twice
     - absolute
     - b85e3d1c, same as the working tree's
     - 8,429
   * - 22 characters
     - ``env -i`` as in ``make signoff``, twice
     - absolute
     - b85e3d1c
     - 8,429
   * - 25 characters
     - ordinary shell
     - absolute
     - 185bb9cc, same as the clean checkout's
     - 8,427
   * - 22 and 25 characters
     - ordinary shell, ``CURDIR=.`` given to make
     - relative
     - b85e3d1c
     - 8,429
   * - 22 characters
     - ordinary shell, ``CURDIR := .`` in the Makefile
     - relative
     - 185bb9cc
     - 8,427
   * - 25 characters
     - ``env -i``, ``CURDIR := .`` in the Makefile
     - relative
     - 185bb9cc
     - 8,427

Each setting repeats its own result byte for byte, and ``env -i`` against an
ordinary shell changed nothing at the same path. The checkout's path alone
flips the pair. With relative paths the placement no longer depended on the
path, but it changed with the way make was told (``CURDIR=.`` on the command
line puts it in ``MAKEFLAGS``, which is in the tools' environment), and the
clock tree stage of the last two rows still came out with ``_22414_`` and
``coeff_terms[20]_reg`` mirrored the other way. So no setting of paths or
environment pins the outcome, and the Makefile was left as it was.

Not the cause: the stage keys, the files that placement reads outside its
key (``reports/floorplan.plan`` and the platform's Liberty, LEF and
``setRC.tcl``, the same in both builds), the thread count (8 throughout),
stage restarts and file order.

Fix
---

``optimize_mirroring`` is no longer run, in ``flow/common/place.tcl`` after
detailed placement and in ``flow/common/cts.tcl`` after the clock tree.
Both scripts change, so both stage keys change, and every build reruns from
placement. The lane from placement to ``finish``, run in the 22-character
checkout from an ordinary shell and in the 25-character checkout under
``env -i``, now gives byte-identical checkpoints in both:

.. code-block:: text

   5_place.odb  3ba5176cd2a945e5a1cb1b708dc97292
   6_cts.odb    da3d284222acdc84ed0c15eb822d37ed
   7_route.odb  a08b162f76b7ea8457838ed6e4b595be
   7_eco.odb    399bce497ed86b886c206d3b81c9a2b1
   8_final.odb  82d0449e3e14c4f263e23a1f1e4ee7fb
   final.def    fb301da1f96862a7b4100c4b02d746ab

The SPEF files differ only in their ``*DATE`` line, and ``final.gds`` only in
the dates of its library and structure records.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-final-4 (working tree)
     - make-signoff-1 (clean checkout)
     - No mirroring (either checkout)
   * - HPWL after detailed placement (um)
     - 122,759.5
     - 122,759.6
     - 124,829.5
   * - Setup WNS at SS after placement (ps)
     - +87.4
     - +87.4
     - +84.4
   * - Global route wire length (um)
     - 193,130
     - 193,190
     - 195,686
   * - Setup WNS at SS after routing (ps)
     - +43.2
     - +40.8
     - +20.3
   * - Hold WNS at FF after routing (ps)
     - +1.2
     - -0.9
     - -2.6
   * - Cells changed by the ECO
     - none
     - ECO ran
     - 109
   * - Final setup WNS at SS (ps)
     - +43.2
     - +40.9
     - +20.6
   * - Final hold WNS at FF (ps)
     - +1.2
     - +5.0
     - +4.6
   * - Cells
     - 27,801
     - 27,870
     - 27,786
   * - Cell area (um2)
     - 3,674.9
     - 3,679.9
     - 3,674.2

Mirroring took 1.7% off the placed wire length and 1.9% after the clock
tree. Without it the lane keeps positive slack, but 22.6 ps less of it than
lane-final-4. One run cannot tell how much of that is the mirroring and how
much is a different path through repair. With the fix, lane-final-4 itself
cannot be repeated, because its orientations came from one outcome of the
tie.

Not checked
-----------

* Each way was run once after the fix, and the full lane only from the
  clean checkout's ``4_scan.odb``.
* No ``signoff`` run, IR drop or views on the new lane. ``runs/signoff.csv``
  and ``runs/runs.csv`` still hold lane-final-4 and must be recorded again
  from a full lane run, and the top rebuilt on the new views.
* The hash table is taken from the tool's published source. Of the
  installed build only the symbol names were seen. A small session that
  read ``5_place.odb``, undid the mirroring and ran ``optimize_mirroring``
  gave the same result with environment variables of 0 to 100 characters
  added, so the effect could not be reproduced outside the full stage.
* Other thread counts, and other machines or tool builds.
* The top, whose placement and clock tree stages run the same scripts and
  so also rerun, was not compared between builds.
* The fix was tested on the scripts of lane-final-4 with
  ``optimize_mirroring`` removed, not together with the port buffers, held
  cells and clock slew repair being added to ``place.tcl`` and ``cts.tcl``.
