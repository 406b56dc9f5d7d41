top-final-8: a buffer beside each far clock port
================================================

The top of commit 25eb791 with the clock port buffer of the commit that
follows it, in the working tree at 4 threads, from top-final-7's placement.
A clock port with a load more than 40 um away drives a buffer beside it,
which drives all its loads. Both ports qualified: ``fab_clk``'s tree root
stood 76 um from its port, and one load of ``dsp_clk`` more than 40 um from
its port.

.. code-block:: text

   word slots moved to their macro's pin side: 91
   clock port dsp_clk: a buffer beside the port drives its 3 loads
   clock port fab_clk: a buffer beside the port drives its 2 loads
   clock wires: 7 repeater chains
   lane trunk 0 and register tree 0 delay buffers: target 507.4 ps, sinks 196.5 to 507.4 ps
   tree balancing: 439 delay buffers, sinks 495.2 to 534.9 ps, target 507.4 ps

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (own checks, files of the flow)
     - top-final-7
     - top-final-8
   * - Setup at SS, hold at FF (flow, extracted)
     - +27.7 ps, +3.1 ps
     - +22.3 ps, +5.0 ps
   * - Flat clock skew at SS, TT, FF (at most 100 ps)
     - 58.3, 45.9, 40.0 ps
     - 56.7, 45.2, 38.7 ps
   * - Flat insertion at SS (at most 595 ps)
     - 432.5 to 490.8 ps
     - 464.3 to 521.0 ps
   * - Worst clock pin slew at SS, TT, FF (at most 60 ps)
     - 83.7, 68.0, 61.2 ps
     - 56.3, 52.9, 51.7 ps
   * - ``make clock-report``, every corner and mode
     - FAIL
     - PASS
   * - Flat setup at SS, hold at FF
     - -82.3 ps, +3.1 ps
     - -100.4 ps, +5.0 ps

The flat clock report passes at every corner and mode. The port buffer on
``dsp_clk`` adds a stage to every sink, so the insertion rose by about
30 ps. Flat setup misses for the same cause as in top-final-7
(runs/top-final-7.rst): ``cmd_data[21]_reg`` to
``u_lane0/g_slice[0].u_slice.load_data[21]_reg`` at -100.4 ps, and three
more kernel load paths into ``u_lane0`` and ``u_lane1``. TT and the shift
mode of the flat timing were not run on this build. ``signoff`` was not run
on it.
