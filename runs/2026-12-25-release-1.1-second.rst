Release 1.1, second candidate run, 2026-12-25
=============================================

The second candidate for release 1.1 was commit ``f74eb50``: the first
candidate (``runs/2026-12-25-release-1.1.rst``) with the station minima
below 0 and the partition views that carry the budget minima
(``runs/2026-12-25-station-minima.rst``), the top's hold margin on its port
paths alone (``runs/2026-12-25-top-port-margin.rst``), and the input port
nets left untouched after placement. A fresh clone of it with an empty
``build/`` ran ``make signoff SIGNOFF_RECORD=--record`` once, with
``../shared`` present, from 09:50. The flows gave the same layouts as the
trials in the working checkout (the slice's DEF was identical, byte for
byte).

``make signoff``
----------------

Both partitions ended in SIGNOFF PASS with every goal met::

    SIGNOFF PASS border_store: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ctx_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top failed one item of ``clocks``::

    FAIL  clocks       15 of 16 items passed, 2761 s
            fail port_skew/func/SS/core_clk: 0.050172 ns (at most 0.044445), u_flt_req_station.data_q[141]$_DFF_P_/CLK at 0.3469, mean 0.3971; 395 of 5094 port registers over

    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF FAIL trembler_lb (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record
    flat: trembler_lb func slow setup 22.60 hold 24.52 failures 0 PASS in 13 s
    flat: trembler_lb func fast setup 210.84 hold 8.46 failures 0 PASS in 13 s
    flat: trembler_lb shift slow setup 70.69 hold 24.52 failures 0 PASS in 17 s
    flat: trembler_lb shift fast setup 397.76 hold 8.46 failures 0 PASS in 18 s
    make signoff: failed: signoff-trembler_lb SIGNOFF_JOBS=14

The run took 135 minutes (``real 134m41s``), the last hour beside the
partitions' ``--release`` runs. Every other check of the top passed,
``goals`` (power, area, setup and hold) and ``drc`` among them, and the
flat timing passed in both modes at SS and FF, with no partition input
before its minimum. The scan shift test (8, 8 and 49 chains, protocol
PASS), the floorplan check, the bump feed points and the hand-off views
(14 of 14) passed. ``runs/signoff.csv`` holds this run's figures.

The early clock of the filter request station's data gate
(``flow/common/early_clock.tcl``) found no tap within 2.5 ps of its target
and took the nearest, 20 ps earlier than the target, so its 650 registers
came 50.2 ps before the mean at SS against sign-off's 44.4 ps. The
working-checkout trials had read ``slack``, ``placement``,
``electrical`` and flat timing, not ``clocks``, whose run takes 46
minutes. The flat timing's own figures show it too: the top's port
registers reach from 0.3470 to 0.4209 ns around a mean of 0.3970 ns at
SS in the flat timing of the same layouts in the working checkout.

``signoff run --release``
-------------------------

``border_store``: SIGNOFF PASS, 29 passed. ``ctx_slice``: SIGNOFF PASS, 29
passed. Both ran at three jobs each beside the ``make signoff`` run.
``trembler_lb``: started and then stopped by hand, since ``clocks`` fails
on the same layout.

Figures
-------

.. list-table:: This run (first candidate in brackets)
   :header-rows: 1

   * - figure
     - ``ctx_slice``
     - ``border_store``
     - ``trembler_lb``
   * - ``power_mw`` (goals 48, 68, 270)
     - 38.5 (38.4)
     - 62.9 (63.0)
     - 226.0 (225.7)
   * - cell area (um2; goals 6,150, 3,050, 4,350)
     - 6,139.2 (6,119.9)
     - 3,018.5 (2,988.7)
     - 4,257.8 (4,222.4)
   * - placed cells
     - 31,318 (31,326)
     - 15,275 (14,967)
     - 26,904 (26,239)
   * - hold buffers (input port, flip-flop, other)
     - 337 (314, 18, 5); was 255
     - 783 (657, 123, 3); was 533
     - 1,219 (1,156, 27, 36); was 340
   * - setup at SS, hold at FF (ps; goals 20, 5 at each level)
     - +32.2, +7.0 (+30.1, +5.3)
     - +176.1, +7.6 (+245.8, +6.9)
     - +49.3, +8.5 (+61.4, -0.16)
   * - IR drop
     - 0.29% (0.39%)
     - 0.35% (0.64%)
     - 0.83% (0.83%)

The top's hold buffers rose from 340 to 1,219 with the 20 ps aim on its
port paths (P8), still a seventh of release 1.0's 8,464. Placed cells over
all levels: 167,451 (166,510 in the first candidate, 178,764 in release
1.0).

Mutants: slice 30 of 30 and 19 of 20 (survivor 102), border store 28 of 30
and 19 of 20 (survivors 8, 11 and 90), as in the first candidate. The
slice's ``rtl`` check again leaves 1,152 of 34,952 compare points to
20,000 random cycles.

Trial: a limit on the early taps
--------------------------------

In the working checkout, ``early_clock.tcl`` was given a limit: no tap, not
even the nearest one, that puts a gate's earliest register more than 38 ps
before the mean at SS (44.4 ps less the 6 ps by which the routed layout
landed further out). The filter request station's gate then found nothing
between the tap 20 ps early and its own branch, and took its own branch,
28 ps later than its target (430.7 against 402.3 ps at SS). Its 650 input
paths then needed hold padding: the top's repairs inserted 1,622, 2 and
764 hold buffers, and its cell area came to 4,364.3 um2 in the flow,
over the goal of 4,350 um2. Sign-off was not run on it, and the change was
not kept. What the station needs is a tap between the two, for example a
buffer of its own that adds delay, or a branch built for it; that is open
(``signoff/pending``, ``release_1_1_top_port_skew``).

A second trial added the kit's hold cells (HB1xp67 to HB4xp67) as
candidates, placed beside the gate and fed from the tap, for a delay
between two taps, under the same 38 ps limit. In the first round the
filter request station's gate took an HB1xp67 from an earlier tap at
382.6 ps against its target of 390.3 ps, but the long wires from the taps
to the cells loaded the tree: the second round's targets rose to 437 to
442 ps, the stations' registers ended at or after the mean (432.8 ps), and
the top's input hold would have been back where release 1.0 had it. The
run was stopped after the tree, and the change was not kept. A buffer at
the tap with the delay cell beside the gate, so that the tree sees one
input pin, is the next thing to try.
