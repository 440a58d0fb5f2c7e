Top chains in tree order, trial, 2026-12-24
===========================================

The partitions restitch their scan chains in the order of the clock tree
once it is built (``runs/2026-12-24-hold-buffers.rst``), but the top's eight
``core_clk`` chains and its ``sens_clk`` chain keep the order of placement.
Tracing each hold buffer of release 1.0's top back to its source
(``scripts/hold_sources.py``) gave:

.. code-block:: text

    trembler_lb: 8464 hold buffers
        6138  input port
        2263  flip-flop or its inverter
          63  other cell, block or macro

Nearly all of the second group sit on scan links, from one flip-flop's
``QN`` into the next one's ``SI``. These are the links that tree order
removed in the partitions.

Trial
-----

The trial ran in a scratch checkout of ``b550ca1`` on copies of release
1.0's partition and top builds, with one line added to
``flow/trembler_lb/config.mk`` below ``POST_GLOBAL_PLACE_TCL``::

    export SCAN_ORDER_TCL = $(FLOW_SCRIPTS)/scan_order.tcl

``make route-trembler_lb`` with four threads then laid the top out again
from the floorplan. The restitch reported::

    [INFO FLW-0975] scan chains in tree order: 7548 of 7791 links within one leaf (before 4961), 12637 um from flop to flop, longest step 307.3 um, 48 buffers of old links removed

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - trial
   * - hold buffers after the tree
     - 5,797
     - 4,962
   * - hold buffers after global routing
     - 2,655
     - 2,012
   * - hold buffers in the routed top
     - 8,464
     - 6,986
   * - of those from input ports
     - 6,138
     - 6,546
   * - of those from flip-flops
     - 2,263
     - 379
   * - placed cells of the top
     - 34,244
     - 32,779
   * - sign-off setup slack at SS
     - +53.1 ps
     - +53.7 ps
   * - sign-off hold slack at FF
     - +10.6 ps
     - +11.2 ps

The sign-off figures of the trial come from ``signoff run
signoff/trembler_lb.toml --only slack,corners,electrical,parasitics``, which
passed all four checks. The repair put 408 more buffers on the input ports,
where the tree is unchanged, so part of the saving moved rather than went.

``make scan-trembler_lb`` on the trial's layout shifted all 49 chains and
passed the enable protocol check (50 passed, 0 failed), so the restitched
chains and the partitions' chains still join as the chain files say.

A whole sign-off run of the trial top (``signoff run
signoff/trembler_lb.toml -j 11``, 84 minutes, with the partitions' release
1.0 runs for ``levels``) then ended::

    SIGNOFF PASS trembler_lb: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``lock`` had nothing to compare in the scratch checkout. IR drop was 1.20%
(VDD), 0.96% (VSS) and 0.02% (``VDD_SENSOR``), as in release 1.0, and
``drc`` ran on 242 of 1,210 windows. The flat timing on the trial's netlists
and parasitics passed in both modes::

    flat: trembler_lb func slow setup 30.34 hold 25.89 failures 0 PASS in 19 s
    flat: trembler_lb func fast setup 215.99 hold 10.14 failures 0 PASS in 20 s
    flat: trembler_lb shift slow setup 80.00 hold 25.89 failures 0 PASS in 20 s
    flat: trembler_lb shift fast setup 405.47 hold 10.14 failures 0 PASS in 17 s

The floorplan check (33 passed) and the bump feed-point check passed too.

Not run on the trial: the hand-off views, and one ``make signoff`` from a
clean checkout with the change committed. The change is therefore not in
release 1.0, and ``flow/trembler_lb/config.mk`` is unchanged. It needs that
one run to be taken in.
