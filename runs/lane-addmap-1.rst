lane-addmap-1: stock adder map
==============================

Synthesis maps the adders with no adder map, so that ABC builds them from
plain gates for delay. To check that this is the faster choice, we
synthesized the same RTL (key of lane-place-3) with the platform's adder map,
which extracts full and half adders into ``FAx1`` and ``HAxp5``.

.. list-table::
   :header-rows: 1

   * - Figure, scan stage, ideal wires
     - No adder map (lane-place-5)
     - Stock adder map
   * - Setup WNS at SS (ps)
     - +156.4
     - -673.8
   * - Cells
     - 32,377
     - 23,835
   * - Cell area (um2)
     - 4,338
     - 3,615

The worst path of the mapped netlist is the update add of slice 6, from
``g_update[0].u_update.product[1]_reg`` to ``u_ram.write_data[14]_reg``,
through 41 ``FAx1`` and ``HAxp5`` cells in a ripple. Global placement read
-759 ps, and the run was stopped there, since placement cannot recover that. The flow keeps no adder
map. Note that the cell count, and so the sizing, assumes this choice.
