eco-clear-1: first trial of the counter clear ECO
=================================================

The counter clear (register map revision 2) was put into release 1.1's routed
top by the scripted ECO of commit 25f2e9c, on make-signoff-10's build of
release 1.1 (4 threads). The lanes were not rebuilt or touched.

Patch
-----

``flow/eco/patch.py`` compared release 1.1's ``final.v`` with the synthesis
of the patched RTL. Synthesis left two flops of a recoded state machine
without register names, and they were paired by their next state:

.. code-block:: text

   paired _37433_ of the start with _36595_ of the target
   paired _37434_ of the start with _36596_ of the target
   endpoints compared 5477
   endpoints proved equal 1509
   endpoints changed 521
   nets proved equal in the patch 567
   cells added 98
   cells removed 21
   pins rewired 186
   gates kept in place 12
   endpoints patched by substitution 507

The 521 changed endpoints are the 512 counter flops, the slave's state
(two of its one-hot bits), ``hreadyout``, the low bit of the command
operation, bits 0 and 1 of ``hrdata`` (the ID), and the DSP end's
``cmd_valid``, acknowledge toggle and response clock gate. 1,509 further
endpoints differ in structure after resynthesis and were proved equal by
z3. For 507 counter flops the patch adds no gate of its own: each lane's
counters take the clear beside each copy of the synchronized reset, through
24 OR2 and 18 AND2 gates on the reset's two polarities. The decode and the
slave's changes add 56 more gates. The 98 new cells were placed with every
other cell locked (largest move 1.7 um), and 223 nets were routed again with
no violation. ``signoff --only equiv,structure`` on the patched database
passed (6 of 6 and 7 of 7 items).

Timing rounds
-------------

.. code-block:: text

   round 0 on 7_patch.odb: setup -125.8 ps (SS -125.8, FF 211.5), hold 11.0 ps (SS 16.5, FF 11.0), extracted
   round 1: 18 cells new or resized
   round 1 on 7_eco_round1.odb: setup 5.6 ps (SS 5.6, FF 216.6), hold 11.0 ps (SS 16.5, FF 11.0), extracted
   round 2: 2 cells new or resized
   round 2 on 7_eco_round2.odb: setup 17.0 ps (SS 17.0, FF 216.6), hold 11.0 ps (SS 16.5, FF 11.0), extracted
   round 3: 0 cells new or resized
   round 3 on 7_eco_round3.odb: setup 13.8 ps (SS 13.8, FF 216.6), hold 11.0 ps (SS 16.5, FF 11.0), extracted
   floor missed after 3 rounds

The patch's worst path ran from ``dsp_rst_n`` through the reset bypass of
``test_mode`` into the copied decode gate (an AO21x1 driving 13 loads at
374 ps of slew), against the reset's 1 ns bound. Round 1 sized that gate and
met it. What was left is release 1.1's own worst path, from
``u_lane3/kxp_slice[2]`` through five repeaters to the table builder's
``next_phase`` registers. The repair's own figure after each round was far
better than the next round's extracted one:

.. list-table::
   :header-rows: 1

   * - Round
     - Repair's figure (ps)
     - Extracted after the reroute (ps)
   * - 1
     - +32.9
     - +5.6
   * - 2
     - +36.7
     - +17.0
   * - 3 (one pin swap)
     - +36.2
     - +13.8

The repair estimates the nets that it changes from their global routes, and
the rerouted wires come out longer. Round 3 swapped one pair of pins and lost
3.2 ps in the reroute. The stage then went on with the last round's database,
not the best one.

Sign-off
--------

``signoff run signoff/vce_top_eco.toml`` on this trial's final database failed
two checks:

.. code-block:: text

   FAIL  frozen       5 of 6 items passed
           fail placement: 22 changes: _30544_ (was 211.41 131.49 MX, is 211.194 131.49 MX), _30974_ (removed), ...
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 8 ports meet logic with no buffer or pad between: ahb_haddr[4], ahb_haddr[5], ...

The placement changes are the 21 gates that the patch removed and one gate
that round 1 resized; the configuration had no ``except`` list yet. The
electrical failure is the patch's: for a copied decode gate it took the
port's own net, which carries the same function as the port buffer's output,
and so bypassed the buffer. Ports, pins, pin order, outline and the clock
tree were unchanged, equivalence passed, and setup and hold passed at every
corner and mode.

Fixes
-----

Commit 98dd235:

- New gates read the buffered copy of an input port, never the port's net.
- The rounds keep the best round's database, leave nets of threshold-voltage
  swaps as routed (the footprint is the same), swap no pins, and aim 25 ps
  over the floor, the size of the gap above.
- The repair session starts from a fresh global route, because a trial of
  the new rounds on this patch stopped with RSZ-0074 on a net whose global
  route the repair could not rebuild.
- A repair that stops with an error ends the rounds, and the best database
  goes on.

Of these, eco-clear-2 kept all but the 25 ps aim, the pin swaps and the
fresh global route.

The second trial is eco-clear-2.
