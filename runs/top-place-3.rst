top-place-1 to top-place-3: the table-load ready path
====================================================

The first placement of the top on its real RTL (top-place-1) missed setup at
SS by 456 ps. Every one of the worst paths started at a ``laneN_tbl_ready``
port, whose budget leaves 500 ps of the period:

.. code-block:: text

   u_table_store3.u_ram.u_ram/addr_in[5] (fakeram_256x128)  920.00 1375.97 -455.97 (VIOLATED)
   u_table_port0.inflight_reg/D (SDFHx1_ASAP7_75t_L)         939.30 1359.30 -420.00 (VIOLATED)

The table port decided each read of the table macro from the beat that the
sequence detector was taking, so ``tbl_ready`` ran through the read decision
and the address mux into the macro, after about 130 ps of wire from the south
edge to the north band.

The second version (top-place-2) read a word only when both its beats fitted
in two word slots, from registered state. The macro was off the ready path,
but ``tbl_ready`` still drove the slot pointer and the beat counter, 188 ps
short:

.. code-block:: text

   u_table_port3.beat[8]_reg/D (SDFHx1_ASAP7_75t_L)  946.80 1135.10 -188.30 (VIOLATED)

The third version puts a skid buffer at the output. A beat leaves the word
slots only while the skid register is empty, so ``tbl_ready`` reaches only
the output and skid registers and the stream's own valid and last flags.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS at SS (ps)
     - TNS (ps)
     - Hold WNS at FF (ps)
     - Cells
   * - top-place-1
     - -456.0
     - -12,009.9
     - -10.0
     - 21,441
   * - top-place-2
     - -188.3
     - -3,323.9
     - -8.7
     - 23,826
   * - top-place-3
     - +65.1
     - 0
     - -13.3
     - 21,391

Clocks are ideal at this stage, and hold is not yet repaired. The lanes are
timed by their Liberty views from lane-place-6, which leave out the paths
inside a lane. The top's logic is 21,391 cells against the 12,000 planned;
the table builder (about 9,800 cells at synthesis) is the largest part.

.. image:: top-place-3.png
