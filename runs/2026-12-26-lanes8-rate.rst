Filtered beats at LANES 8 and routing from M2, 2026-12-26
==========================================================

Commits ``fead807`` (routing), ``d773cc4`` (rate runs) and ``f2cbb75``
(sequencer), every level laid out anew from an empty ``build/`` and signed
off in the working checkout (``make signoff SIGNOFF_RECORD=--record``).

Filtered beats at LANES 8
-------------------------

With ``LANES`` = 8 the edge filter takes a filtered beat's window in two
halves, so the beat formed after a filtered one must wait a cycle. The
slice's request sequencer held the lanes for a cycle after every slot of a
filtered request, although a slot that forms no beat uses no lane, and a
request's first slot, which never forms a beat, also waited for them. A
one-beat read that takes the extra slot then spent four cycles a beat, and
a filtered read after an unfiltered one lost a cycle before its first beat.
The lanes are now held only after the forming of a filtered beat, and a
request's first slot waits for them only when it forms the beat that the
previous request left pending. The window register loads only on a formed
beat, and the output queue's reservation counts formed beats, so neither
sees the slots that no longer wait.

``make bench-rate`` (``tests/rate``) runs the two sequences on engine 0
after a full row of slice 0, with every beat checked against the reference
model, on the sequencer of ``d773cc4`` and on that of ``f2cbb75``:

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
     - at most
   * - ``one_beat``: 32 filtered one-beat reads at starts 4\ *i* + 1,
       filtered length 8
     - 125 cycles, 32 errors
     - 63
     - 63
   * - ``pairs``: 16 pairs of a filtered and an unfiltered two-beat read
     - 111 cycles, 16 errors
     - 96
     - 96

::

    ERROR 183.579 ns: request 1 beat 0 (strength 2) at cycle 207 came 4 cycles after the filtered beat at cycle 203, at most 2
    ERROR 186.246 ns: request 2 beat 0 (strength 2) at cycle 210 came 2 cycles after the unfiltered beat at cycle 208, at most 1

The uncontended latency of a filtered read at ``LANES`` = 8 fell from 11
cycles to 10, the unfiltered read's. Every run of the sign-off bench but
one passes on the new RTL. ``test=workload`` holds a filtered read at
``LANES`` = 8 to exactly 11 cycles and fails with four errors, one a port::

    ERROR 452.946 ns: eng0 filtered read latency 10 cycles, the table gives 11

That bench is a locked copy, so its run stays failed, and so do the checks
that need it to pass: ``coverage``, ``mutants``, ``gatesim``'s two
``test=workload`` items, ``power`` and ``ir``, which take their activity
from it under the locked limits, and the power goal. They stand in
``signoff/pending`` at every level.

Routing from M2
---------------

The repair on extracted wires after detailed routing
(``flow/common/post_route.tcl``) passed ``-bottom_routing_layer M1`` to the
router for the nets that it changes, where every other route of the flow
starts at ``MIN_ROUTING_LAYER`` (M2). It now passes that variable too. The
ECO router already routed from M2. ``make check-routed-<level>``
(``scripts/check_routed_layers.py``) counts the signal wires and patches
below the level's lowest routing layer in the routed DEF and fails on any;
``make signoff`` runs it at every level. A copy of the new border store's
DEF with one M2 wire moved to M1 failed it::

    FAIL routed layers: border_store: 1 wires and 0 patches below M2 in 16874 routed signal nets (vias onto pins: 48963), such as _00001_ wire on M1

Release 1.2 was laid out again from a clone of ``90fcf96`` with an empty
``build/``; its routed border store netlist is identical to the new one.
The check on its routed DEFs, against the new layouts:

.. list-table:: Signal wires and patches below M2 (routed DEF)
   :header-rows: 1

   * - level
     - release 1.2 (``90fcf96``)
     - new layout
   * - ``ctx_slice``
     - 0, 0
     - 0, 0
   * - ``border_store``
     - 104 wires, 6,483 patches
     - 0, 0
   * - ``trembler_lb``
     - 0 wires, 119 patches
     - 0, 0

Release 1.2's sign-off passed ``drc`` on its window sample. Whether any of
these shapes breaks a rule outside the sample was not checked.

Layout
------

Every level was laid out from an empty ``build/`` at four threads: the
border store from its unchanged RTL, the slice from the new sequencer, then
the top from their views. Only the slice's netlist changed (26,580
synthesized cells for 26,652). The top's clock tree put the nine input
stations within 4 ps of their early-clock targets, seven of them through a
repeater, 20.7 to 28.0 ps before the tree's mean of 400.8 ps at SS, where
the working checkout of ``294b4fd`` had them 23.3 to 29.3 ps before 418.6
ps. Its hold repair added 402 buffers at the tree stage and 74 after global
routing, 489 in the routed netlist (438 on input ports, 366 of them at the
write stations), against 983 in release 1.2 and 265 in that checkout.

.. list-table:: Release 1.2 run and this layout (slice, border store, top)
   :header-rows: 1

   * - figure
     - release 1.2 (``90fcf96``)
     - this layout
   * - setup at SS (goal 20 ps)
     - +47.9, +245.3, +59.4 ps
     - +57.3, +243.4, +43.5 ps
   * - hold at FF (goal 5 ps)
     - +6.5, +9.0, +10.1 ps
     - +7.8, +9.1, +10.6 ps
   * - cell area (goals 6,270, 3,080, 4,350 um2)
     - 6,190.3, 3,024.7, 4,330.2
     - 6,189.2, 3,024.7, 4,321.4
   * - placed cells
     - 31,796, 15,122, 27,321
     - 31,692, 15,122, 26,916
   * - SLVT share of placed cells
     - 5.6%, 0.1%, 0.9%
     - 10.0%, 0.1%, 0.8%
   * - spare pools, farthest register (limits 30, 38, 30 um)
     - 22, 12, 21; 25.4, 32.9, 28.7 um
     - 25, 12, 23; 25.7, 32.9, 25.7 um
   * - flat timing: ``func`` SS setup, FF hold; ``shift`` SS setup
     - +46.72, +10.05; +89.50 ps
     - +36.57, +10.34; +69.63 ps
   * - top port skew at SS (bar 44.4 ps); partitions' port registers from
       the top's mean
     - 32.7 ps; +1.7 to +11.5 ps
     - 30.2 ps; +4.1 to +17.6 ps
   * - ``test=workload``: engine beats in 14,000 cycles
     - 24,852
     - 28,172

The routed pictures in ``runs/`` are this layout's; the placed pictures are
still release 1.2's.

Sign-off
--------

``make signoff SIGNOFF_RECORD=--record`` (74 minutes) passed every step of
its own: the scan shift test (8, 8 and 49 chains, 58,065 flip-flops at the
top), the floorplan check, the routed-layer check, the spare pools, the
routed slice's equivalence with its RTL, the bump feed points, the hand-off
views (14 of 14), the flat timing and the clock arrivals::

    flat: trembler_lb func slow setup 36.57 hold 24.82 failures 0 PASS in 14 s
    flat: trembler_lb func fast setup 203.54 hold 10.34 failures 0 PASS in 10 s
    flat: trembler_lb shift slow setup 69.63 hold 24.82 failures 0 PASS in 14 s
    flat: trembler_lb shift fast setup 407.88 hold 10.34 failures 0 PASS in 14 s

The three sign-off runs in it failed, since ``signoff/pending`` did not yet
list the gate runs, power, IR and goals that ``test=workload`` takes down,
and the top's ``levels`` failed on the partitions' verdicts. With those
rows added, each level was signed off again on the same layouts, without
``--record``:

::

    SIGNOFF OPEN ctx_slice (not signed off): 22 passed; open: bench, coverage, mutants, gatesim, power, ir, goals; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN border_store (not signed off): 22 passed; open: bench, coverage, mutants, gatesim, power, ir, goals; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN trembler_lb (not signed off): 22 passed; open: bench, coverage, mutants, gatesim, power, ir, levels, goals; not applicable: frozen, antenna, rebuilt, faults

The top's ``drc`` passed on its 242-window sample in 2,285 s at 12 jobs,
and its ``levels`` is open on the partitions' open verdicts.

``runs/signoff.csv`` holds the ``--record`` run's figures, which have no
power and none of the bench's figures but the alarm latency.

Sign-off on a copy
------------------

For the figures that the locked bench cannot give, sign-off ran on a clone
of the working checkout in which one line of ``tb/trembler_lb_tb.sv`` is
changed, the filtered read's expected latency at ``LANES`` = 8 set from 11
to 10 cycles, with ``build/`` linked to the layout run's. Nothing of it is
committed. Its ``lock`` check had no locked files to compare there, and its
``record`` check compares with the figures of release 1.2, so both say
nothing. The partitions ran every check, the top every check but ``drc``,
``lvs`` and the other layout checks that the layout run had passed on the
same files.

.. list-table::
   :header-rows: 1

   * - check
     - ``ctx_slice``
     - ``border_store``
     - ``trembler_lb``
   * - bench
     - pass
     - pass
     - pass
   * - coverage (lines, branches)
     - 425 of 425, 145 of 145
     - 79 of 79, 43 of 43
     - 706 of 708, 293 of 294
   * - mutants (all, control)
     - 30 of 30, 19 of 20 (survivor 102)
     - 28 of 30, 19 of 20 (8, 11, 90)
     - 30 of 30, 20 of 20
   * - gatesim
     - 22 of 22
     - 22 of 22
     - 22 of 22
   * - power (goals 40, 65, 235 mW)
     - 41.75 mW, over
     - 62.91 mW
     - 239.63 mW, over
   * - IR drop (limits 1%, 1%, 2%)
     - 0.38%
     - 0.59%
     - 0.83% (``VSS`` 0.56%, ``VDD_SENSOR`` 0.02%)

The survivors are those of the earlier runs (``tb/README.rst``). The power
rose because the same ``test=workload`` now moves more beats:

.. list-table::
   :header-rows: 1

   * - ``test=workload``, seed 1
     - release 1.2 RTL
     - this RTL
   * - engine beats, filter beats
     - 24,852, 6,033
     - 28,172, 6,033
   * - cycles
     - 14,017
     - 14,000
   * - slice power, energy over the window
     - 38.52 mW, about 480 nJ
     - 41.75 mW, 519.6 nJ

The slice's energy per engine beat fell by about 4% and its power rose by
3.2 mW; the top's 239.6 mW is 13.4 mW over release 1.2's, 12.9 mW of it in
the four slices. Where it
comes from in the slice, from the copy run's ``power/instances.tsv``: the
memories' activity 18.0 mW (plus the 12 mW that the limits add for the
eight memories), flip-flops 4.9 mW, buffers and inverters 4.2 mW (the
clock tree's 475 BUFx12f alone 1.5 mW) and other logic 2.6 mW. Two trials
on the slice alone, in clones with the same bench copy, were not adopted:

.. list-table::
   :header-rows: 1

   * - trial
     - slice power
     - setup at SS
     - result
   * - clock tree from BUFx4 and BUFx8 only, without BUFx12f
     - 41.40 mW (clock 1.99 mW for 2.19)
     - +35.1 ps
     - 0.35 mW saved, the tree's insertion delay 41 ps longer at SS
   * - ``repair_timing -recover_power 100`` after the tree stage's repairs
     - not measured
     - not measured
     - every change was taken back; no cell changed

The memories' activity, which follows the beats moved, is most of the
slice's power, and neither trial came near the 1.75 mW that the goal asks.
No power was recovered in this layout.

Bench runs outside sign-off
---------------------------

The runs of ``make bench`` were made one by one. ``bench-lanes16`` and the
simulator's ``simulator-lanes16`` passed (``LANES`` = 16 keeps its timing),
and so did ``xcheck``. The simulator's runs of ``design.json`` gave the
same result as Verilator's, every run passing but ``test=workload`` with
the same four errors, and the nine workload runs from random start values
(``bench-start-states``) each failed with those four errors and no other.
A local ``.ci/run`` from a clean clone of ``146bbea``, with an empty HOME
and no locked files beside it, passed in 11 minutes, its sign-off step
open on the same items.

Not run
-------

``signoff run --release`` (it cannot pass while items are open), the ECO
trials (they run at ``90fcf96``) and ``make model``. ``make budget`` was run
after the layout and found the committed budgets covering the derived
ones.
