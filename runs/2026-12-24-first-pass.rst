First full pass, 2026-12-24
===========================

Every level went again from its netlist to GDS and through a whole sign-off
run, on the RTL of ``b9be28e`` and the flow of ``d0021c2``. The partitions
were routed with ``make route-<level> abstract-<level>``, the top with
``make route-trembler_lb`` on their new views, and each level was signed off
with ``make signoff-<level> SIGNOFF_RECORD=--record``: the partitions with
four jobs each, side by side, and the top with 14 jobs on the bench of
``c505b8c``. RTL freeze is declared at ``b9be28e``. The scan shift test, the
floorplan check and the flat timing ran on the same layouts.

Changes this pass asked for
---------------------------

The first whole top run had failed ``electrical`` at 120 partition outputs,
with up to 0.391 ns of slew against the 0.32 ns limit. Global placement had
left the slice's output buffers next to the logic, up to 145 um from their
pins, so the slice's view gave each such pin 33 fF of its own wire and
0.33 ns of slew with no load. A hook before the repair after global
placement (``flow/common/port_buffers.tcl``) now puts each port's own
buffer at its pin::

    [INFO FLW-0969] port buffers: 962 moved to their pins (farthest 160.4 um away), 7 ports without a buffer of their own

In the new views every output pin is below 0.8 fF with about 17 ps of slew
at the smallest load, and the top's ``electrical`` passes. The windows under
the partitions' pins, which the top used to cut into its own copy of their
LEF, are now cut by the partitions' abstract step, so the top and the
sign-off read one LEF.

Random start values showed that the top's reset registers for the
partitions took ``core_rst_n`` only at the next clock edge, against the
interface's asynchronous assertion (review finding F1). They are now cleared
asynchronously; the RTL has not changed since (``b9be28e``).

The slice's first whole run failed ``drc`` on a single marker of a rule that
stock blocks never break::

    fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (37.41, 118.12) in ctx_slice

A router wire on M1 lay over the B pin of an ``OR2x4``. The router had put
15,163 wire shapes on M1 in the slice, so detailed routing now starts at M2
and reaches the pins by ``VIA12``. Every level then routed with no marker.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup, SS (ps)
     - hold, FF (ps)
     - IR drop
     - placed cells
     - utilization
   * - ``ctx_slice``
     - SIGNOFF PASS
     - +56.9
     - +7.4
     - 0.46%
     - 34,246
     - 56.6%
   * - ``border_store``
     - SIGNOFF PASS
     - +152.6
     - +6.9
     - 0.54%
     - 19,157
     - 29.6%
   * - ``trembler_lb``
     - SIGNOFF PASS
     - +42.5
     - +9.6
     - 1.33%
     - 38,160
     - 84.1% (with the partitions)

The partitions' last lines::

    SIGNOFF PASS ctx_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS border_store: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

and the top's, which read the partitions' passing runs in ``levels``::

    SIGNOFF PASS trembler_lb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's ``drc`` ran on 288 of its 1,440 windows and took 100 minutes with
14 jobs; a first whole run with four jobs passed every other check and was
stopped during ``drc``, which would have taken about four hours more.

Each run sampled 36 of the die's windows for ``drc``, the command's default
draw; the rest of each layout was not run through the deck. The mutants
check passed at both partitions (slice 29 of 30 and 18 of 20, border store
27 of 30 and 19 of 20) and left seven survivors. Two new bench cases catch three of them, and
``tb/README.rst`` gives the reason why the other four change no output; the
top's run, on the new bench, caught 30 of 30 and 20 of 20.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - ``ctx_slice``
     - ``border_store``
     - ``trembler_lb``
   * - ``make scan-<level>``
     - 8 of 8 chains
     - 8 of 8 chains
     - 49 of 49 chains
   * - ``make check-floorplan-<level>``
     - 18 passed
     - 26 passed
     - 32 passed

Flat timing
-----------

``make flat-timing`` read every level's routed netlist and parasitics
from the sign-off runs::

    flat: trembler_lb func slow setup 14.36 hold 24.31 failures 0 PASS in 20 s
    flat: trembler_lb func fast setup 193.76 hold 7.43 failures 0 PASS in 22 s
    flat: trembler_lb shift slow setup 68.71 hold 24.31 failures 0 PASS in 24 s
    flat: trembler_lb shift fast setup 414.24 hold 7.43 failures 0 PASS in 24 s

The worst flat setup path runs from ``flt_req_valid`` into the filter
request station's ready register. The core clock reaches the top's port
registers at 361.6 ps on average at SS, and each partition copy's port
registers 29.0 to 37.5 ps later (23.6 to 26.7 ps at FF), within the bar of
44.4 ps. The SDC sets no slew limit on clock paths, so no own clock-slew
script was needed; sign-off's ``clocks`` read at most 33.4 ps at the top.

Picture: ``runs/trembler_lb_route.png``, with the partitions' own in
``runs/ctx_slice_route.png`` and ``runs/border_store_route.png``.
