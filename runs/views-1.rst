views-1: hand-off views against flat timing
============================================

Release 1.0's Liberty views were written by ``write_timing_model`` alone, at
an ideal clock edge and with no edge at the data pins. ``make view-check``
now times each kind of view against the flat layout: the lanes' views in the
top, pin by pin, and the top's views in a wrapper, port by port, under one
characterisation SDC (doc/verification.rst, Liberty views against the
layout). All runs here are on release 1.0's databases, which did not change.

Cause
-----

Three faults of the written models showed in the first comparison and in
single paths read side by side with flat timing (func, SS):

- The clock pin's ramp was ideal. The top delivers 24.1 to 26.6 ps at the
  four lane clock pins (SS), which adds about 5.6 ps to the lane's clock
  tree paths.
- Setup and hold were taken with the capture clock on the same side of the
  OCV derate as the data. For ``ctl_adapt`` the model gave a hold
  constraint of 43.1 ps where the lane's own session, at the same edges,
  gives 62.0 ps.
- Clock-to-output had one table for late and early, which read below the
  session's earliest arrival (``upd_valid``: 332.4 ps on the model, 342.8 ps
  early and 395.4 ps late at 5 fF). Even underated, the lane's late and
  early arrivals differ by up to 26 ps, because the kit's cells have
  different pin capacitances for the two.

Fix
---

``flow/common/characterise.tcl`` writes a model at each of three clock
ramps and four data edges, measures every setup and hold from the worst
path of its input and edge in the same session, and measures the latest and
earliest arrival at every output. ``flow/common/merge_views.py`` makes
tables over ramp and edge, writes the measured constraints over the
model's, and shifts the model's clock-to-output tables by the measured
arrivals into a late and an early view. The same stage still writes the
views that the top is built on, unchanged, so the release databases stand.

Results
-------

``make view-check`` at every mode and corner on the hand-off views, worst
optimistic and worst pessimistic error in ps (view slack less flat slack):

.. code-block:: text

   func_ss_lane  setup in   +2.5 / -4.0    hold in  +3.1 / -1.5    outputs  +83.4 / -57.2
   func_tt_lane  setup in   +1.6 / -2.5    hold in  +3.0 / -0.9    outputs  +51.6 / -45.4
   func_ff_lane  setup in   +1.0 / -1.9    hold in  +2.4 / -0.5    outputs  +46.7 / -42.8
   func_ss_top   inputs   +140.7 / -1.0    output late  +32.0 / -156.2    early  -0.4 / -23.1
   func_tt_top   inputs   +107.1 / -1.7    output late  +22.2 / -117.5    early  -0.4 / -19.5
   func_ff_top   inputs    +87.8 / -1.9    output late  +19.8 / -95.1     early  -0.4 / -14.7

Against an ideal-edge lane view, as release 1.0 wrote them, every lane pin
failed at func SS: the inputs were 17.4 to 30.9 ps optimistic in setup and
11.9 to 28.5 ps in hold, the outputs up to 52.6 ps in setup and 38.8 ps in
hold (the self test's run). The lane inputs are now within a few ps. What still fails, at every mode and
corner (doc/verification.rst):

- The lane outputs, because release 1.0's top hangs up to 29 fF on them
  and the top is built on views that set no limit there. 281 of 344 lane
  outputs fail in setup at func SS.
- The resets. Their views carry no arc, since only ``set_max_delay``
  bounds them, and the flat session times their 58.6 to 99.8 ps inside the
  top. In ``shift`` the lane's ``dsp_rst_n`` reaches its flops' resets and
  misses by up to 198.3 ps.
- ``scan_in[19]`` and ``scan_out[19]`` (``fab_clk`` chain, cause not
  found) and the top's ``scan_out`` ports of the lane chains.
- ``u_lane2/kxp_phase[3]``, 3.1 ps optimistic in hold at SS.

Top on the hand-off views (top-views-1)
---------------------------------------

A trial built the top on the lane's hand-off views, read as late and early
view in every flow session, with a ``max_capacitance`` of 5 fF at the lane
outputs and the ECO's setup floor at 20 ps. Placement buffered 315 lane
output nets for the limit (557 buffers). The clock tree did not hold: the
register tree's latest leaf came out near 615 ps at SS against 546 ps in
release 1.0, so the lane trunk took eight delay buffers in place of four
and the balancing target rose from 552.6 to 620.3 ps, over the 595 ps
insertion limit (``LANE_SINK_OFFSET`` at 15 ps gave 617.0 ps, at 35 ps
620.3 ps). The post-tree spread of the top's sinks was 140.3 ps at SS,
against 33.4 ps in release 1.0. Before placement, with ideal clocks, the
flow's sessions also read the early lane view's arcs as negative delays
(``u_lane1/upd_error[7]``: -245.0 ps at SS), which standalone OpenSTA on the
same files does not do. The trial was stopped at routing, and the top stays
on the views it was built on.

The negative delays were traced afterwards. Before the tree, the clock net
is one unbuffered net across the die, and the lane clock pins see a ramp
of 2,991.2 ps at SS in the placement stage's session. The hand-off views' clock tables end at 40 ps,
so OpenSTA extends them by their last segment to 2,991 ps, and the arcs and
clock tree paths read there are meaningless (``u_lane1/upd_error[3]``:
-322.9 ps, with the view read late alone). Placement and its repair were
therefore driven by false timing (setup -191.8 ps at SS against -19.3 ps
in release 1.0), which is the likely cause of the late register tree. The
views written by ``write_timing_model`` alone have scalar clock arcs and
are not affected.

A second trial (top-views-2) placed the top on the lane's late hand-off
views with their clock tables ended flat, one more point at 5,000 ps that
repeats the 40 ps values (merged by hand from the same measurements, not
in the committed merge). Placement then times as in release 1.0, and its
repair meets the 5 fF limit at the lane outputs:

.. list-table::
   :header-rows: 1

   * - After placement
     - release 1.0
     - top-views-1
     - top-views-2
   * - Setup WNS at SS
     - -19.3 ps
     - -191.8 ps
     - -20.1 ps
   * - Hold WNS at SS, FF
     - +27.7 ps, -13.2 ps
     - -204.6 ps, -194.2 ps
     - +26.2 ps, -13.9 ps
   * - Capacitance violations repaired
     - 1
     - 215
     - 322, then 199 and 222

The trial stopped after placement. Ending the clock tables flat in the
merge, then building the top on the hand-off views through the tree, is
the next step.

Not run
-------

- No clean ``make signoff`` of these scripts, and no release.
- The ECO's setup floor stays at 45 ps, since the top is not timed on the
  hand-off views.
