Early clocks with two repeaters, 2026-12-26
============================================

Commit ``7450546`` (``flow/common/early_clock.tcl``), the top laid out
again on the partitions of ``runs/2026-12-26-sensor-handshake.rst``, which
did not change, and ``make signoff SIGNOFF_RECORD=--record`` in the working
checkout (83 minutes, every step passed).

Cause
-----

In the layout of ``runs/2026-12-26-sensor-handshake.rst`` the filter request
station's data gate (``u_flt_req_station.u_data_gate.u_icg``, 650 input
registers) was clocked from ``clknet_3_1_0_core_clk`` at 408.4 ps at SS, 22 ps
behind its target of 386.5 ps. The taps that come early enough lie 245 to
296 um west of the gate, and with the one repeater half way that the early
clock step tried, their clock slew reached 63.7 to 82.9 ps, over the limit
of 60. The top's hold repair then padded the station's inputs: 1,025 hold
buffers at the top, 955 of them on input ports, and a cell area of
4,353.7 um\ :sup:`2` against the goal of 4,350.

Change
------

A tap whose driver lies farther than twice ``EARLY_CLOCK_REACH`` (40 um)
from its gate is now also tried with two repeaters of one size, a third and
two thirds of the way, and where the latest choice that comes too early
has repeaters, the delay cells go in behind them, beside the gate. Every
repeater's input slew is held to the limit as before.

Trace of the gate on the same placement (``EARLY_CLOCK_TRACE``, on a copy
of the build, stopped after the tree stage); round 1 had a target of
380.3 ps and round 2 one of 384.7 ps:

.. list-table:: Filter request station, choices within the 60 ps slew limit
   :header-rows: 1

   * - tap (distance from the gate)
     - buffer and repeaters
     - SS arrival
     - worst slew
   * - ``clknet_2_0_0_core_clk`` (245 um)
     - BUFx12f_L, one BUFx12f_L
     - 387.6 ps
     - 63.7 ps (over)
   * - same
     - BUFx12f_L, two BUFx12f_L
     - 396.1 ps
     - 48.8 ps
   * - ``clknet_1_0__f_core_clk`` (296 um)
     - BUFx8_L, two BUFx12f_L
     - 382.1 ps
     - 55.3 ps
   * - ``clknet_0_core_clk`` (205 um), taken in round 2
     - BUFx4_R, two BUFx8_R
     - 385.2 ps (fast 206.3)
     - within

The tree stage's hold repair then inserted 349 buffers, where it inserted
990 on the same placement before; global routing added 108 and the repair
after detailed routing 26. Of the other eight gates, two now take two
repeaters, five one, and engine 2's read request station a delay cell, as
before (389.5 ps for a target of 386.0).

Results
-------

Partitions as in ``runs/2026-12-26-sensor-handshake.rst`` (same layouts,
signed off again in this run with the same figures).

.. list-table:: Top, before and after
   :header-rows: 1

   * - figure
     - ``runs/2026-12-26-sensor-handshake.rst``
     - this run
   * - filter station's early clock at SS (estimate after the tree)
     - 408.4 ps for 386.5
     - 385.2 ps for 384.7
   * - hold buffers (on input ports)
     - 1,025 (955)
     - 496 (330)
   * - placed cells
     - 27,562
     - 27,089 (169,535 over all levels)
   * - cell area
     - 4,353.7 um\ :sup:`2` (goal 4,350, missed)
     - 4,324.2 um\ :sup:`2`
   * - setup at SS
     - +66.4 ps
     - +33.0 ps (goal 20)
   * - hold at FF
     - +7.7 ps
     - +5.0 ps (goal 5)
   * - power on ``test=workload``
     - 239.38 mW
     - 239.33 mW (goal 235, missed); the top's own cells 9.50 mW
   * - IR drop
     - 0.83%
     - 0.83%
   * - port registers' clock at SS, FF
     - within the 44.4 ps of the mean
     - farthest 36.2 ps and 35.3 ps from the mean
       (``u_flt_req_station.data_q[290]``)
   * - flat timing
     - func SS +33.77, FF hold +9.45; shift SS +75.92 ps
     - func SS +12.06, FF hold +9.45; shift SS +64.89 ps

The top's worst setup path is now an input's: ``flt_req_valid`` to
``u_flt_req_station.credit_q[2]``, +33.0 ps at the top's own sign-off and
+12.06 ps in the flat timing, whose port delays count from the mean of all
registers, the partitions' included. The port's AND gate drives the
station's ``valid_q`` as well as the credit logic, and the path holds two
hold buffers (94 ps at SS) that the hold repair put there; both registers
hang on the ordinary tree, and ``credit_q[2]`` is clocked at 358.3 ps at
SS, 15 ps before the mean, where the input's minimum delay is 0. The previous layout's slack on this
path was not kept, so what moved it by more than 33 ps was not traced. The
hold slack of the top, +5.0 ps at FF, meets its goal of 5 ps with 0.007 ps
to spare, on ``u_flt_req_station.data_q[136]`` to the border store's
``flt_req_data[136]``: the root tap clocks that register at 172.4 ps at FF,
43 ps before the mean, and the border store's view asks its inputs to hold
to the mean plus the budget's minimum. The tap was taken as the one that
clocks the station earliest at FF among those within 2.5 ps of the target
at SS, which favours the hold of the station's inputs over that of its
outputs. The flat timing, which reads the border store's own registers,
has +9.45 ps of hold at FF.

::

    SIGNOFF PASS border_store: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN ctx_slice (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
        fail power_mw: 239.33 (at most 235) [open: ...]
        cell_area_um2: 4324.2 (at most 4350)  pass
        hold_slack_ns: 0.005007 (at least 0.005)  pass
    SIGNOFF OPEN trembler_lb (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record
    flat: trembler_lb func slow setup 12.06 hold 30.40 failures 0 PASS in 11 s
    flat: trembler_lb func fast setup 194.06 hold 9.45 failures 0 PASS in 13 s
    flat: trembler_lb shift slow setup 64.89 hold 30.40 failures 0 PASS in 14 s
    flat: trembler_lb shift fast setup 398.63 hold 9.45 failures 0 PASS in 13 s
    handoff: 14 passed, 0 failed
    spare pools: trembler_lb PASS
    make signoff: every step passed

The spare pools did not move (26 pools, farthest register 29.21 um for a
limit of 30), since the placement is the same. Coverage at the top is 708 of
710 lines and 293 of 294 branches, and its mutants 30 of 30 and 20 of 20.
``trembler_lb:goals:cell_area_um2`` left ``signoff/pending``; the two power
rows stay.

Not run in this record: ``signoff run --release`` (items are open), the ECO
trials (they run at ``90fcf96``), and ``drc`` outside its window sample.
