Release 1.2 run, 2026-12-25
===========================

The candidate for release 1.2 was commit ``90fcf96``: the base of
``runs/2026-12-25-spare-base.rst`` with the documents of the review. A fresh
clone of it with an empty ``build/`` ran ``make signoff
SIGNOFF_RECORD=--record`` once, with ``../shared`` present, from 20:35. Its
routed netlists of all three levels are identical, byte for byte, to those
of the working checkout's base, so the figures of that record hold here.

``make signoff``
----------------

Every step passed, in 181 minutes (10,855 s), slowed by the
``--release`` runs and an ECO trial's sign-off that ran beside it::

    SIGNOFF PASS border_store: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ctx_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trembler_lb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    handoff: 14 passed, 0 failed
    flat: trembler_lb func slow setup 46.72 hold 30.13 failures 0 PASS in 26 s
    flat: trembler_lb func fast setup 219.30 hold 10.05 failures 0 PASS in 25 s
    flat: trembler_lb shift slow setup 89.50 hold 30.13 failures 0 PASS in 29 s
    flat: trembler_lb shift fast setup 413.35 hold 10.05 failures 0 PASS in 24 s
    make signoff: every step passed

The pool report (``make spare-pools``)::

    spare pools: ctx_slice PASS       22 pools, 440 cells, 54.529 um2, farthest register 25.41 um (limit 30)
    spare pools: border_store PASS    12 pools, 240 cells, 29.743 um2, farthest register 32.89 um (limit 38)
    spare pools: trembler_lb PASS     21 pools, 504 cells, 67.972 um2, farthest register 28.67 um (limit 30)

The scan shift test passed at every level (8, 8 and 49 chains, 58,069
flip-flops at the top, the chain counts of release 1.1), with 242 spare
flip-flops left out of the chains; so did the floorplan check, the bump
feed points, ``make equiv-final-ctx_slice`` (the routed slice equal to its
RTL, every register proved) and the hand-off views (14 of 14).
``runs/signoff.csv`` holds this run's figures, and ``runs/`` its routed
pictures; the placed pictures, with the pools marked, come from the working
checkout's identical layouts.

``signoff run --release``
-------------------------

``border_store``: SIGNOFF PASS, 29 passed, at four jobs beside the ``make
signoff`` run. ``ctx_slice``: SIGNOFF PASS, 29 passed, at three jobs beside
it::

    SIGNOFF PASS border_store: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ctx_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``trembler_lb`` started at six jobs at 22:29, beside the top's run of
``make signoff`` and an ECO trial's sign-off. By 23:57 it had passed 26
checks (``lock``, ``size``, ``structure``, ``design``, ``placement``,
``crossings``, ``grid``, ``equiv``, ``rtl``, ``bench``, ``coverage``,
``parasitics``, ``electrical``, ``slack``, ``corners``, ``routing``,
``macros``, ``power``, ``gatesim``, ``ir``, ``lvs``, ``clocks``,
``exceptions``, ``constrained``, ``sdc``, ``mutants``), and ``drc`` had run
37 of its 242 windows at about two a minute. It was stopped then, since it
could not end within the session, and it wrote no verdict.

On 2026-12-26 it ran again on the same clone and build, at 14 jobs, from
00:31 to 01:58 (1 h 27 min; a routing trial of the working checkout at four
threads ran beside it for 40 minutes), and passed every check, ``drc`` in
5,181 s::

    PASS  lvs          7 of 7 items passed, 2949 s
    PASS  drc          3 of 3 items passed, 5181 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS trembler_lb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures equal those of the top's ``make signoff`` run (cell area
4,330.2 um2, setup +59.4 ps, hold +10.1 ps, 226.2 mW, 27,321 placed cells),
and ``runs/signoff.csv`` was left unchanged by it. Release 1.2 has passed
``--release`` at every level.

Figures
-------

.. list-table:: This run (release 1.1 run in brackets)
   :header-rows: 1

   * - figure
     - ``ctx_slice``
     - ``border_store``
     - ``trembler_lb``
   * - ``power_mw`` (goals 40, 65, 235)
     - 38.52 (38.50)
     - 62.88 (62.89)
     - 226.23 (225.98)
   * - power by group: memory or block, clock, sequential, combinational,
       leakage (mW)
     - 27.91, 2.17, 4.31, 4.13, 1.05
     - 55.08, 1.30, 3.10, 3.40, 2.07
     - 217.28, 1.97, 5.13, 1.86, 0.02
   * - cell area (um2; goals 6,270, 3,080, 4,350), of which spares
     - 6,190.3 (6,139.2), 54.5
     - 3,024.7 (3,018.5), 29.7
     - 4,330.2 (4,230.9), 68.0
   * - placed cells
     - 31,796 (31,318)
     - 15,122 (15,275)
     - 27,321 (26,394)
   * - hold buffers: input port, flop, other
     - 512, 15, 1 (314, 18, 5)
     - 397, 127, 1 (657, 123, 3)
     - 929, 29, 25 (616, 24, 33)
   * - setup at SS (goal 20 ps)
     - +47.9 (+32.2)
     - +245.3 (+176.1)
     - +59.4 (+61.2)
   * - hold at FF (goal 5 ps)
     - +6.5 (+7.0)
     - +9.0 (+7.6)
     - +10.1 (+9.9)
   * - IR drop (limits 1%, 1%, 2%)
     - 0.33% (0.29%)
     - 0.59% (0.35%)
     - 0.83% (0.83%)
   * - port skew at SS
     - 9.2 ps
     - 11.5 ps
     - 32.7 ps (bar 44.4)

The top's cell area is 19.8 um2 under its goal. The flat timing gave
``func`` +46.72 ps setup at SS and +10.05 ps hold at FF (release 1.1:
+18.45 and +9.94; finding F1), and ``shift`` +89.50 and +10.05 ps.

.. list-table:: Clock arrival, mean (least to most), ps, from ``make clock-arrivals``
   :header-rows: 1

   * - level
     - flip-flops at SS
     - memory or block pins at SS
     - flip-flops at FF
     - memory or block pins at FF
   * - ``ctx_slice``
     - 282.9 (274.3 to 290.7)
     - 239.7 (229.9 to 244.7), 43.2 ahead
     - 168.9 (161.5 to 178.0)
     - 142.6 (138.5 to 145.9), 26.3 ahead
   * - ``border_store``
     - 253.0 (247.4 to 264.5)
     - 214.8 (204.9 to 223.4), 38.2 ahead
     - 151.0 (145.5 to 160.9)
     - 130.2 (122.4 to 135.3), 20.8 ahead
   * - ``trembler_lb`` (partition ``core_clk`` pins)
     - 389.4 (356.7 to 411.4)
     - 130.9 (120.9 to 155.2)
     - 227.0 (204.0 to 242.4)
     - 77.5 (70.5 to 93.2)

At the top, a partition's clock pin is the root of its own tree, whose
flip-flops come 253 to 283 ps after it at SS, so the top's offset is no
skew. The memory pins lead the flip-flops by 38 to 43 ps at SS, against
the 50 ps that the flow asks of the tree (``doc/plan.rst``, Memory clocks).

Not run or not judged
---------------------

``drc`` ran on a window sample (36 of 160 in the slice, 72 of 360 in the
border store, 242 of 1,210 at the top), as in every run. The slice's own
``rtl`` check left 1,151 of its 34,952 compare points (the edge filter's
results and the output queue entries behind them) to 20,000 random cycles
rather than proof, as in release 1.1's ``--release`` run; ``make
equiv-final-ctx_slice`` proved the whole routed slice equal to its RTL. The
growth of the top's hold buffers on input ports (616 to 929) was traced
after the release (``runs/2026-12-26-early-clock-repeater.rst``): engine
0's write station was clocked 39 ps after its target, since every tap
early enough for it lay 142 um from its gate, past the clock slew limit.
