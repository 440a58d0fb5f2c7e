Release 1.1, third candidate run (the release run), 2026-12-25
==============================================================

The third candidate for release 1.1 was commit ``28c0d29``: the second
candidate (``runs/2026-12-25-release-1.1-second.rst``) with a delay cell
behind an early tap for the top's input stations
(``runs/2026-12-25-early-clock-delay.rst``). A fresh clone of it with an
empty ``build/`` ran ``make signoff SIGNOFF_RECORD=--record`` once, with
``../shared`` present, from 12:40. The partitions' layouts were those of the
second candidate (their routed netlists identical, byte for byte), and the
top's was that of the trial in the working checkout.

``make signoff``
----------------

Every step passed, in 106 minutes (``real 105m36s``), the last hour
beside the partitions' ``--release`` runs::

    SIGNOFF PASS border_store: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ctx_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trembler_lb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    handoff: 14 passed, 0 failed
    flat: trembler_lb func slow setup 18.45 hold 24.92 failures 0 PASS in 13 s
    flat: trembler_lb func fast setup 214.19 hold 9.94 failures 0 PASS in 13 s
    flat: trembler_lb shift slow setup 61.89 hold 24.92 failures 0 PASS in 17 s
    flat: trembler_lb shift fast setup 391.03 hold 9.94 failures 0 PASS in 15 s
    make signoff: every step passed

The top's ``clocks`` check, which the second candidate failed, passed::

    port_skew/func/SS/core_clk: 0.031638 ns (at most 0.044445), u_flt_req_station.data_q[141]$_DFF_P_/CLK at 0.3638, mean 0.3954; 0 of 5094 port registers over
    port_skew/func/FF/core_clk: 0.023881 ns (at most 0.044445), g_engine[0].u_wbeat_station.data_q[312]$_DFF_P_/CLK at 0.2094, mean 0.2332; 0 of 5094 port registers over

The scan shift test passed at every level (8 chains of the slice, 8 of
the border store, 49 at the top with 58,069 flip-flops; protocol PASS, 0
faults), and so did the floorplan check, the bump feed points (VDD 378,
VDD_SENSOR 18, VSS 420; ``signoff/trembler_lb.sources.toml`` matches the
layout) and the hand-off views (14 of 14). ``runs/signoff.csv`` holds this
run's figures, and ``runs/trembler_lb_route.png`` its routed top; the
partitions' pictures did not change.

``signoff run --release``
-------------------------

``ctx_slice``: SIGNOFF PASS, 29 passed. ``border_store``: SIGNOFF PASS, 29
passed. Both ran at three jobs each beside the ``make signoff`` run, from
13:26. ``trembler_lb`` ran after it, at 14 jobs from 14:37::

    SIGNOFF PASS trembler_lb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Commit ``28c0d29`` is therefore release 1.1. ``signoff/pending`` drops the
top's port skew item; the one item left concerns ``LANES`` = 16, a
configuration that is not built.

Figures
-------

.. list-table:: This run (second candidate in brackets)
   :header-rows: 1

   * - figure
     - ``ctx_slice``
     - ``border_store``
     - ``trembler_lb``
   * - ``power_mw`` (goals 48, 68, 270)
     - 38.5 (38.5)
     - 62.9 (62.9)
     - 226.0 (226.0)
   * - power by group: memory, clock, sequential, combinational,
       leakage (mW; the top's memory figure is its partitions and sensor)
     - 27.9, 2.1, 4.3, 4.2, 1.0
     - 55.1, 1.3, 3.1, 3.4, 2.1
     - 217.2, 1.8, 5.1, 1.9, 0.02
   * - cell area (um2; goals 6,150, 3,050, 4,350)
     - 6,139.2 (6,139.2)
     - 3,018.5 (3,018.5)
     - 4,230.9 (4,257.8)
   * - placed cells
     - 31,318 (31,318)
     - 15,275 (15,275)
     - 26,394 (26,904)
   * - hold buffers (input port, flip-flop, other)
     - 337 (314, 18, 5)
     - 783 (657, 123, 3)
     - 673 (616, 24, 33); was 1,219
   * - setup at SS, hold at FF (ps; goals 20, 5 at each level)
     - +32.2, +7.0 (same)
     - +176.1, +7.6 (same)
     - +61.2, +9.9 (+49.3, +8.5)
   * - IR drop
     - 0.29%
     - 0.35%
     - 0.83% (0.83%)
   * - port registers, furthest from the mean at SS (at most 44.4 ps)
     - 10.3 ps
     - 12.7 ps
     - 31.6 ps (50.2 ps, failed)

Placed cells over all levels: 166,941 (167,451 in the second candidate,
178,764 in release 1.0). The flat timing's setup at SS is +18.45 ps
(+22.60 in the second candidate); the flat check's bar is 0, and each
level's own slack goal of 20 ps is met in its sign-off.

Mutants: slice 30 of 30 and 19 of 20 (survivor 102), border store 28 of 30
and 19 of 20 (survivors 8, 11 and 90), as in the earlier candidates. The
slice's ``rtl`` check proved 11,007 of its 11,127 registers' next states
and every output, clock, reset and memory input, and found 0 differences
in 64 random runs of 20,000 cycles for the rest; the border store's proved
all 5,841.
