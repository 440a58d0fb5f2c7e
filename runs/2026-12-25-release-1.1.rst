Release 1.1 run, 2026-12-25
===========================

The candidate for release 1.1 was commit ``3da414e``: the memory clock
gates (``d5d51db``), the memories clocked ahead of the registers and the
hold repair of missed ends in the partitions (``bac7299``), the top's
early-clocked input stations, hold-sized port buffers and chains in tree
order (``34f311f``), and the partitions' minimum input delays
(``15610fd``). A fresh clone of it with an empty ``build/`` ran ``make
signoff SIGNOFF_RECORD=--record`` once, with ``../shared`` present.

``make signoff``
----------------

The run took 131 minutes on 15 cores (``real 130m40s``) and ended::

    SIGNOFF PASS border_store: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ctx_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail hold/func/FF: -0.00016 ns (at least 0), eng0_wbeat_valid to g_engine[0].u_wbeat_station.valid_q$_DFF_P_/D; 1 of 18312 endpoints miss
    fail hold_slack_ns: -0.00016 (at least 0.005)
    SIGNOFF FAIL trembler_lb (not signed off): 27 passed; failed: slack, goals; not applicable: frozen, antenna, rebuilt, faults, record
    flat: trembler_lb func slow setup 23.85 hold 24.24 failures 0 PASS in 24 s
    flat: trembler_lb func fast setup 205.99 hold 7.60 failures 31 FAIL in 21 s
    flat: trembler_lb shift slow setup 96.71 hold 24.24 failures 0 PASS in 29 s
    flat: trembler_lb shift fast setup 425.93 hold 7.60 failures 31 FAIL in 22 s
    make signoff: failed: signoff-trembler_lb SIGNOFF_JOBS=14 flat-timing

The top's miss: the valid register of engine 0's write-beat station is
clocked 42.3 ps after the mean at FF, and its port path (input buffer and
an AND2x4) takes 46 ps. The flow had the path at +12.5 ps in its final
report. The port budgets count from the mean arrival that the constraints
found after the tree, and the routed tree's mean lies up to 11 ps earlier
at FF, so the flow's view of port hold is that much too kind. The input
buffer was not sized as a hold cell because its path also feeds the
early-clocked gate enable, whose setup would have fallen under 100 ps. The
top's hold repair now aims 20 ps past hold (``f831061``); a top laid out
with it, on this run's partitions, passed ``slack`` (setup +63.3 ps, hold
+8.3 ps), ``clocks`` (worst port register 39.7 ps from the mean at SS,
bar 44.4), ``electrical`` and ``placement`` with 27,483 cells, 4,294.3
um2 and 1,585 hold buffers. Its ``power`` figure left the partitions out,
since that run read their reports through links, so it is not a goal
figure.

The flat timing's 31 failures are its own check that no partition input
arrives before the budget's minimum (``doc/integration.rst``, Minimum
input delays). Flat hold itself was met (+7.60 ps at FF). The input
stations of the top, clocked early to take their own hold, also launch
the slices' request and write-beat inputs, which now arrive up to 13.5 ps
before the slice's mean clock arrival (``u_slice0/eng_wbeat_ctx[1]``),
against a minimum of 0. The minima of those groups must follow the early
stations, below 0, and the partitions be laid out again to them; that was
not done in this session. ``signoff run --release`` was not run.

.. list-table:: Own checks in the same run
   :header-rows: 1

   * - check
     - ``ctx_slice``
     - ``border_store``
     - ``trembler_lb``
   * - scan shift (``make scan-<level>``)
     - 8 of 8 chains, protocol PASS
     - 8 of 8 chains, protocol PASS
     - 49 of 49 chains, protocol PASS
   * - floorplan check
     - 18 passed
     - 29 passed
     - 33 passed
   * - bump feed points
     -
     -
     - match the layout
   * - hand-off views
     - 14 of 14 read back
     -
     -

Figures
-------

Release 1.0 is the run of ``runs/2026-12-24-release-1.0.rst``. Power is on
``test=workload`` with the specification's memory figures added; the top
counts every partition copy at its own run's figure. Hold buffers are
counted by ``scripts/hold_sources.py`` on the routed netlists.

.. list-table::
   :header-rows: 1

   * - figure
     - slice 1.0
     - slice 1.1
     - border store 1.0
     - border store 1.1
     - top 1.0
     - top 1.1
   * - ``power_mw`` (goals 48, 68, 270)
     - 72.1
     - 38.4
     - 90.6
     - 63.0
     - 388.8
     - 225.7
   * - memories or blocks
     - 61.7
     - 27.9
     - 82.6
     - 55.1
     - 379.5
     - 216.9
   * - clock
     - 2.02
     - 2.06
     - 1.37
     - 1.40
     - 1.92
     - 1.88
   * - sequential
     - 4.34
     - 4.30
     - 3.09
     - 3.07
     - 5.07
     - 5.12
   * - combinational
     - 4.05
     - 4.16
     - 3.57
     - 3.43
     - 2.35
     - 1.81
   * - leakage
     - 1.05
     - 1.05
     - 2.07
     - 2.07
     - 0.01
     - 0.02
   * - cell area (um2; goals 6,150, 3,050, 4,350)
     - 6,152.2
     - 6,119.9
     - 3,104.3
     - 2,988.7
     - 4,689.8
     - 4,222.4
   * - placed cells
     - 31,932
     - 31,326
     - 16,792
     - 14,967
     - 34,244
     - 26,239
   * - hold buffers (input port, flip-flop, other)
     - 1,381 (795, 439, 147)
     - 255 (242, 12, 1)
     - 2,480 (615, 1,354, 511)
     - 533 (531, 1, 1)
     - 8,464 (6,138, 2,263, 63)
     - 340 (168, 38, 134)
   * - setup at SS (ps)
     - +34.7
     - +30.1
     - +213.8
     - +245.8
     - +53.1
     - +61.4
   * - hold at FF (ps; goal 5)
     - +10.1
     - +5.3
     - +13.0
     - +6.9
     - +10.6
     - -0.16
   * - IR drop
     - 0.46%
     - 0.39%
     - 0.67%
     - 0.64%
     - 1.20%
     - 0.83%

Placed cells over all levels fell from 178,764 to 166,510 (four slices,
the border store and the top).

The slice's hold of +5.3 ps and the border store's +6.9 ps stand close to
the 5 ps goal, since their repairs now pad only the ends under the flow's
10 ps margin. The slice's ``rtl`` check proved 9,975 of 11,127 register
next states and left 1,152 compare points downstream of the memories' read
data to its 64 random runs of 20,000 cycles (no difference); release 1.0
proved them all. Mutants: slice 30 of 30 and 19 of 20 (survivor 102),
border store 28 of 30 and 19 of 20 (survivors 8, 11 and 90, ``tb/README.rst``).

The layout pictures in ``runs/`` (``<level>_route.png``) are this run's.
The placed pictures were not redrawn.
