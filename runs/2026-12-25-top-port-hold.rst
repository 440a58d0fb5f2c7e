Top hold buffers at the input registers, 2026-12-25
===================================================

The top of release 1.0 carried 8,464 hold buffers, 6,138 of them on the
engine and filter inputs and 2,263 on links of its own scan chains. Its
own cells took 4,690 um\ :sup:`2` against the release 1.1 goal of 4,350.
This run takes in the chains in tree order from the trial of
``runs/2026-12-24-top-scan-order.rst`` and moves the hold of the input
paths to the registers that capture them. All runs started from copies of
release 1.0's build folders with ``make route-trembler_lb`` and four
threads.

The 408 buffers that tree order added on the inputs
---------------------------------------------------

The trial gave 6,546 buffers on input ports against 6,138. The
restitch only rewires scan inputs, after a tree that is the same in both
layouts, on the same placement. Before the repair after the tree, the
2,598 input registers had the same clock arrival (-6.6 to +8.3 ps from the
mean at SS) and the same hold slack (worst -51.2 ps at FF, every one under
the 10 ps margin) in both. The extra buffers came from the repairs, 81
after the tree (4,851 to 4,932) and 327 on global routes (1,287 to 1,614).
They are spread over all nine input stations, most on the wide buses
(``eng2_wbeat_luma`` +58, ``eng1_wbeat_chroma`` +54,
``eng3_wbeat_chroma`` +45, ``flt_req_data`` +38).

On global routes only 21 input paths of release 1.0 and 9 of the trial
missed the margin before the repair, yet it added 1,287 and 1,614 buffers
to them. The repair pads paths that meet the margin narrowly. Against the
reference pin, the input registers sat 0.4 ps later at FF (1.1 ps at SS) in
the trial, and the number of padded paths follows such small shifts. The
ports' timing did not change, so the 408 are a matter of how the repair
pads, not a cost of tree order.

Cause and fix
-------------

Each input has a minimum delay of 0 at the mean arrival, and its register
is clocked near that mean, so the launch at the reference pin (early
derate) and the capture (late derate) stand about 23 ps apart at FF before
uncertainty and hold time. Every input register missed hold by about 45 ps
at FF after the tree, while it kept over 250 ps of setup at SS. The
registers sit behind nine gates of their own (``u_data_gate`` of the four
write-beat stations, the four request stations and the filter request
station), and the gates' enables had 90 to 220 ps of setup at SS (3 ps for
the filter station, which the repair mends).

``flow/common/early_clock.tcl``, sourced by ``post_cts.tcl`` before the
chains are restitched, clocks each of these gates from a buffer of its own
at the driver of a net three or four levels higher, so that its earliest
register comes 30 ps (``EARLY_CLOCK_OFFSET``) before the mean at SS. The
mean moves with 2,598 of the 7,789 registers::

    [INFO FLW-0980] early clock: mean 398.2 ps over 7789 registers, 2598 behind 9 gates, 385.8 ps expected
    [INFO FLW-0982] early clock: mean 387.0 ps at the slow corner

With an offset of 36 ps the routed top reached 44.42 ps at sign-off
against the bar of 44.44 ps, about 8 ps further out than the estimate after
the tree, so 30 ps was kept. The remaining hold is then taken by the port's
own buffer. ``size_port_buffers`` in ``flow/common/hold_cells.tcl`` gives
each input buffer the smallest of HB1xp67 to HB4xp67 that brings its paths
to ``PORT_HOLD_SLACK``::

    [INFO FLW-0983] input port buffers sized for hold: 1 HB1xp67_ASAP7_75t_R, 2561 HB4xp67_ASAP7_75t_R, 10 HB1xp67_ASAP7_75t_L, 37 HB3xp67_ASAP7_75t_R, 2 HB2xp67_ASAP7_75t_R, 1 HB1xp67_ASAP7_75t_SL

Sized to the 10 ps margin, the repair on global routes still padded the
input paths with 1,782 buffers (offset 36 ps), sized to 24 ps with 175.
The early registers took the mean, and the output budgets with it, 11 ps
earlier at SS, and the scan path from ``u_slice0`` to ``scan_out[3]``
came out at +6.3 ps in the flat timing. ``SETUP_SLACK_MARGIN`` of 20 ps
for the top's repairs brought it back (+45.9 ps in the flow's own timing).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - tree order
     - this run
   * - hold buffers (input port, flip-flop, other)
     - 8,464 (6,138, 2,263, 63)
     - 6,986 (6,546, 379, 61)
     - 981 (860, 35, 86)
   * - top cells
     - 34,244
     - 32,779
     - 26,802
   * - top cell area (um\ :sup:`2`)
     - 4,689.8
     - 4,603.1
     - 4,261.8
   * - sign-off setup SS, hold FF (ps)
     - +53.1, +10.6
     - +53.7, +11.2
     - +50.9, +11.2
   * - mean arrival SS, FF (ps)
     - 373.5, 217.4
     -
     - 362.1, 209.5
   * - input registers from the mean, SS
     - -8.0 to +6.9 ps
     - -10.1 to +10.2 ps
     - -37.7 to -21.1 ps
   * - input registers from the mean, FF
     - -6.5 to +4.8 ps
     - -8.3 to +7.7 ps
     - -23.5 to -13.9 ps
   * - furthest port register, SS, FF (bar 44.4 ps)
     - 12.1, 8.0 ps
     -
     - 38.1, 23.8 ps
   * - input paths, least setup SS, hold FF
     - +122.0, +16.1 ps
     - +117.6, +18.5 ps
     - +158.7, +18.1 ps
   * - flat timing, ``func`` SS setup, FF hold (ps)
     - +32.34, +10.14
     - +30.34, +10.14
     - +32.34, +10.14
   * - flat timing, ``shift`` SS setup, FF hold (ps)
     - +80.34, +10.14
     - +80.00, +10.14
     - +76.96, +10.14

Hold buffers are counted on the routed netlist by
``scripts/hold_sources.py``, the area is that of sign-off's
``cell_area_um2``. The arrivals of the input registers and the slack of
their paths come from the flow's own extraction, the other figures from
sign-off. ``signoff run signoff/trembler_lb.toml --only
slack,clocks,electrical,sdc,goals,placement,power,ir`` passed every check
but ``goals``, where ``cell_area_um2`` (4,261.8), ``setup_slack_ns`` and
``hold_slack_ns`` passed and ``power_mw`` (388.4 against 270) failed. The
six bench figures were not measured, since ``bench`` was not run. The
flat timing passed in both modes at SS and FF, the partitions' port
registers +11.1 to +14.4 ps (SS) and +12.4 to +17.3 ps (FF) from the top's
port registers. ``make scan-trembler_lb`` passed 50 of 50 and ``make
check-floorplan-trembler_lb`` 33 of 33.

Since ``post_cts.tcl`` and ``hold_cells.tcl`` changed, the partitions ran
again from the tree on. Their netlists and timing views are equal to
release 1.0's, and their sign-off reports were not run again.

Not run: the hand-off views, equivalence, DRC, LVS and a whole sign-off of
the top, and the flat timing on a clean checkout.
