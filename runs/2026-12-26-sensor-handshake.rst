Sensor handshake and sign-off on the corrected bench, 2026-12-26
=================================================================

Commits ``bf576f1`` (sensor handshake), ``4e033de`` (its runs),
``6369408`` (spare pools) and ``21326dd`` (partition budgets), every level
laid out again, and ``make signoff SIGNOFF_RECORD=--record`` in the working
checkout with the sign-off bench's corrected ``test=workload``, which
expects an uncontended read to take 10 cycles at either ``LANES``, filtered
or not.

Sensor handshake after a core reset
-----------------------------------

A core reset that withdraws a request can meet the sensor side as it takes
the conversion's ``done`` with its copy of the request still high. The
sensor side then raises its result at the same ``sens_clk`` edge at which
its copy of the request falls. The core raised a new request when its
synchronisers of the two levels showed both low at one edge, and where the
echo's synchroniser took its fall an edge before the result's synchroniser
took its rise, a measurement waiting at that edge raised its request, took
the rising result as its own and loaded the cut conversion's codes. Its
one-cycle request never reached the sensor side.

A new request now waits until both levels have been low at two core edges
in a row (``rtl/sensor_interface.sv``). Two synchronisers of levels that
change at one source edge disagree for one edge at most, so the skew cannot
show the handshake idle. A handshake that has been idle for long keeps
``idle_before_q`` high, so a measurement written after the previous one
starts no later than before. No other decision of the design takes two
separately synchronised signals.

``make bench-sensor`` (``tests/sensor``) builds the top with a model of
``sync_2ff`` that takes each change at its edge or, at random, one edge
later, and cuts 1,600 measurements with 8-cycle core resets placed within
two sensor cycles of their conversion's end, each followed by a new
measurement written 0 to 15 cycles after the reset, beside 400 plain
measurements. Every conversion has codes of its own.

.. list-table:: ``late`` run, 1,600 cut measurements
   :header-rows: 1

   * - seed
     - failing trials before
     - after
   * - 1
     - 105 (420 errors)
     - 0
   * - 2
     - 101
     - 0
   * - 3
     - 91
     - 0

::

    ERROR 31031.000 ns: trial 62 (core reset -5.7 ns from the end of conversion 110, write 2 cycles after the release): RESULT 0x030a0070 at 31027.434 ns is the codes of conversion 110, started at 30901.237 ns and ended at 30981.237 ns, before the write at 30983.955 ns

The ``prompt`` run, every synchroniser on time, passed before and after.
With the fix the ``late`` run also passed at seeds 4 to 25. Busy fell within
307.0 ns of the write's ``reg_req`` without a reset (bound 327.1 ns) and
within 376.6 ns after a cut (bound 447.1 ns), the worst over those seeds.
The margin of the plain bound is 19.5 ns with late synchronisers, less than
a sensor cycle. Cuts earlier in a conversion, where the new request waits
out a whole discarded conversion, are not in this run.

Spare pools at the top
----------------------

The top laid out with the fixed sensor interface failed ``make
spare-pools``::

    FAIL aoi21 aoi22 buf dff dffr hold icg inv nand2 nor2 oai21 oai22 sdff tie tiehi xor2: register slice_rst_n_q[1]$_DFF_PN0_ is 40.53 um from pool p12, over 30 um

Global placement had left the register over slice 1. The pool step counted
it at the block's edge, x = 247 um, y = 45 um, in the channel beside the
sensor's keep-out, which has no rows, so no pool site was within reach and
the step only warned. Legalization moved the register up to the first row
above the keep-out (249.7, 58.1 um). The step now counts every register at
the row nearest to where it is counted, and a register that no site reaches
would get a pool at the nearest free site. The top laid out again with it
had 26 pools, its farthest register 25.65 um from one, and the partitions'
pools and layouts did not change. In the final layout, on the budgets
below, the top's farthest register lies 29.21 um from a pool, within the
30 um of the routed check.

Partition budgets
-----------------

The first ``make signoff`` on the top laid out with the fix gave SIGNOFF
PASS at the border store and SIGNOFF OPEN at the slice and the top, on the
power goal alone (and the top's ``levels`` on the slice's verdict), but its
``make budget`` step failed. The budgets are derived from the top's
synthesized netlist, which the new register in the sensor interface had
changed, and five came out over the committed ones::

    budget: ctx_slice eng_rreq_valid: input budget 220 ps, 230 ps derived
    budget: ctx_slice eng_wbeat_valid: input budget 230 ps, 235 ps derived
    budget: ctx_slice eng_rbeat_ready: input budget 170 ps, 175 ps derived
    budget: ctx_slice seq_frame_start: input budget 220 ps, 225 ps derived
    budget: border_store flt_req_credit: output budget 235 ps, 240 ps derived

The partitions had been laid out against budgets 5 to 10 ps short of what
the top takes on those ports. The derived budgets, three of them looser on
outputs, were copied into ``constraints/`` and the sign-off configurations,
and every level was laid out again from them. That run's flat timing had
passed at +9.45 ps (``func`` at SS, from ``flt_req_valid`` to the filter
request station's credit counter at the top).

Layout
------

The slice and the border store were laid out against the new budgets, the
top from their new views with the sensor interface's one register and one
more spare pool.

.. list-table:: Layouts (slice, border store, top)
   :header-rows: 1

   * - figure
     - ``runs/2026-12-26-lanes8-rate.rst``
     - this run
   * - setup at SS (goal 20 ps)
     - +57.3, +243.4, +43.5 ps
     - +34.5, +227.0, +66.4 ps
   * - hold at FF (goal 5 ps)
     - +7.8, +9.1, +10.6 ps
     - +8.6, +7.2, +7.7 ps
   * - cell area (goals 6,270, 3,080, 4,350 um2)
     - 6,189.2, 3,024.7, 4,321.4
     - 6,177.8, 3,035.3, 4,353.7 (over)
   * - placed cells
     - 31,692, 15,122, 26,916
     - 31,790, 15,286, 27,562
   * - spare pools, farthest register (limits 30, 38, 30 um)
     - 25, 12, 23; 25.7, 32.9, 25.7 um
     - 23, 15, 26; 24.65, 33.67, 29.21 um
   * - flat timing: ``func`` SS setup, FF hold; ``shift`` SS setup
     - +36.57, +10.34; +69.63 ps
     - +33.77, +9.45; +75.92 ps
   * - hold buffers (input ports)
     - not counted in the partitions; 489 (438) at the top
     - 340 (298), 342 (311), 1,025 (955)
   * - top port registers' mean at SS; partitions' port registers from it
       (bar 44.4 ps)
     - 371.4 ps; +4.1 to +17.6 ps
     - 376.7 ps; +21.8 to +27.8 ps
   * - memory clock pins ahead of the slice's and the border store's
       flip-flops at SS (50 ps asked)
     - 43.2, 38.2 ps (release 1.2)
     - 46.6, 39.2 ps

Sign-off
--------

``make signoff SIGNOFF_RECORD=--record`` on the new budgets (76 minutes)
passed every step of its own: the scan shift test, the floorplan and
routed-layer checks, the spare pools, the routed slice's equivalence with
its RTL, the bump feed points, ``make budget`` and the hand-off views (14
of 14), the flat timing and the clock arrivals::

    flat: trembler_lb func slow setup 33.77 hold 30.40 failures 0 PASS in 13 s
    flat: trembler_lb func fast setup 204.10 hold 9.45 failures 0 PASS in 12 s
    flat: trembler_lb shift slow setup 75.92 hold 30.40 failures 0 PASS in 16 s
    flat: trembler_lb shift fast setup 408.71 hold 9.45 failures 0 PASS in 15 s

    SIGNOFF PASS border_store: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN ctx_slice (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL trembler_lb (not signed off): 27 passed; failed: goals; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

Bench, coverage, mutants, the gate-level runs, power and IR drop passed at
every level. The top's ``goals`` failed on an item that
``signoff/pending`` did not list::

    fail cell_area_um2: 4353.7 (at most 4350)

The partitions' new layouts gave the top's clock tree a later mean, 409.0
ps at SS in the tree stage's estimate where the layout before had 365.1 ps,
and the early clock of the filter request station found no tap early
enough: it landed at 407.1 ps for a target of 380.3 ps, and 408.4 ps for
386.5 ps after the second round, where it had landed within 0.5 ps before.
The hold repair then padded that station's 650 input registers, and the top
holds 1,025 hold buffers, 955 of them on input ports, against 489 before.
The miss, 3.7 um2, is listed in ``signoff/pending``; nothing was tried
against it in this run. A trace of the gate's candidates in the tree stage
(``EARLY_CLOCK_TRACE``, on a copy of the build, stopped after that stage)
shows why: the taps above its own branch would be early enough, but with a
single repeater half way they break the 60 ps clock-slew limit, and the
earliest tap that keeps it is 22 ps late.

.. list-table:: Filter request station, earliest choice at each tap (round 2, target 386.5 ps)
   :header-rows: 1

   * - tap
     - earliest, any slew
     - worst clock slew of it
     - earliest within 60 ps
   * - ``clknet_1_0__f_core_clk``
     - 364.0 ps
     - 82.9 ps
     - none
   * - ``clknet_2_0_0_core_clk``
     - 387.2 ps
     - 63.7 ps
     - none
   * - ``clknet_3_1_0_core_clk``
     - 402.2 ps
     - 95.3 ps
     - 408.4 ps
   * - ``clknet_4_2__f_core_clk``
     - 411.9 ps
     - 34.4 ps
     - 411.9 ps

A second repeater on the long taps, or the station's gate placed nearer
the tree's upper levels, would be the next things to try. The top's sign-off was run again alone on the same
layout with ``--record``:

::

    SIGNOFF OPEN trembler_lb (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

Its figures equal the first run's, and ``runs/signoff.csv`` holds them.

.. list-table:: Sign-off figures (goals)
   :header-rows: 1

   * - figure
     - ``ctx_slice``
     - ``border_store``
     - ``trembler_lb``
   * - power on ``test=workload`` (40, 65, 235 mW)
     - 41.61, over
     - 63.11
     - 239.38, over
   * - static IR drop (1%, 1%, 2%)
     - 0.29%
     - 0.22%
     - 0.83% (``VSS`` 0.56%, ``VDD_SENSOR`` 0.02%)
   * - mutants, all and control
     - 30 of 30, 19 of 20 (survivor 102)
     - 28 of 30, 19 of 20 (8, 11, 90)
     - 30 of 30, 20 of 20
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - 708 of 710 lines, 293 of 294 branches (the sensor interface's
       ``default`` arm)

Power
-----

The power goals were set on release 1.2's run of ``test=workload``, whose
window moved 24,852 engine beats. With filtered beats at the rate that the
specification asks, the same run moves 28,172, and the slice takes
41.61 mW against its goal of 40 (release 1.2: 38.52 mW). From this run's
``power/instances.tsv`` and activity:

.. list-table:: Slice power on ``test=workload`` (41.61 mW)
   :header-rows: 1

   * - part
     - mW
     - what sets it
   * - eight memories, the specification's figure
     - 12.0
     - 1.5 mW each, locked
   * - memories' clock and signal pins
     - 16.8
     - 1.345 pJ an edge; reads enabled 47 to 53% of cycles, writes 20%, one
       read or write event a beat
   * - flip-flops
     - 4.8
     - 10,841 of 11,156 behind clock gates, loaded only on a beat (read
       data, slot, window, filter result, output queue); 46 are spares
   * - clock tree and clock gates
     - 2.2
     - 664 buffers, 141 gates
   * - other buffers, inverters and logic
     - 4.5
     - including about 0.33 mW in the output ports' buffers
   * - memories' leakage and output switching
     - 1.2
     -

The goal leaves 28 mW for everything but the locked 12 mW, and the
memories' clock pins take 16.8 of it, one event for each beat that the
workload moves, so the rest would have to fall from 12.8 mW to 11.2 mW, by
12.5%. The registers are already loaded only on
the beats that use them. Three attempts on the slice did not come near:

.. list-table::
   :header-rows: 1

   * - attempt
     - slice power
     - result
   * - clock tree from BUFx4 and BUFx8 only, without BUFx12f
       (``runs/2026-12-26-lanes8-rate.rst``)
     - 41.40 mW
     - 0.35 mW saved, setup +35.1 ps and the tree's insertion delay 41 ps
       longer at SS, which the top's early clocks and budgets are derived
       from; not adopted
   * - power recovery after the tree stage's repairs (same record)
     - 41.75 mW (the layout before the new budgets)
     - every change was taken back
   * - sink clustering in the tree stage, which the slice's own tree
       arguments had seemed to leave out
     - 41.75 mW (same)
     - the router clusters sinks in any case and reported that the option
       changes nothing; the layout was the same

Less power at this workload needs fewer register loads or memory events
per beat, for instance no separate read data register behind the memories,
which would move the read timing and the ordering of reads against writes
by a cycle. That is an architecture change and was not made. The top's
239.38 mW is the four slices' 166.42 mW and the border store's 63.11 mW,
which is within its goal of 65, and 9.85 mW of the top's own stations,
port buffers and clock tree. Both misses stand in ``signoff/pending`` and
the README's targets.

Bench runs outside sign-off
---------------------------

``make -f tb/bench.mk bench-lanes16``, ``bench-start-states`` (the workload
from random start values, Verilator seeds 2 to 10) and ``make -f
tools/simulate.mk xcheck`` passed on this RTL. ``make bench-rate`` and
``make bench-sensor`` passed.

A local ``.ci/run`` from a clean clone of ``6d13093``, with an empty HOME
and no locked files beside it, passed in 31 minutes, its sign-off step
and the rate and sensor runs with it, beside the top's sign-off run at 14
jobs.

Not run
-------

``signoff run --release`` (the power goals are open), the ECO trials (they
run at ``90fcf96``), ``make model`` and the simulator's runs of
``design.json`` outside sign-off.
