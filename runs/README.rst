Runs
====

Each row is one run that decided something, with its record beside it. Slacks
are at the slow corner (SS, 0.63 V, 100 C) with 25 ps setup uncertainty;
before the clock tree they use ideal clocks and estimated wires, and every
figure that rests on the kit memories' typical-only view is an estimate.
Cells are placed standard cells with tap cells, area is the level's outline.

.. list-table::
   :header-rows: 1

   * - date
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - 2026-12-23
     - all
     - synthesis
     - +1, +26, 0 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 25,252 / 11,137 / 19,225
     -
     - ``synthesis.rst``
   * - 2026-12-23
     - ``ctx_slice``
     - global placement, repair
     - +45.6
     - 0
     - met at FF (estimate)
     - not run
     - not run
     - 31,123
     - 65.664 x 211.68
     - ``2026-12-23-ctx_slice-place.rst``
   * - 2026-12-23
     - ``border_store``
     - global placement, repair
     - +265.8
     - 0
     - met at FF (estimate)
     - not run
     - not run
     - 22,044
     - 280.8 x 211.68
     - ``2026-12-23-border_store-place.rst``
   * - 2026-12-23
     - ``trembler_lb``
     - global placement, repair
     - +84.6
     - 0
     - 12 hold buffers
     - not run
     - not run
     - 28,575
     - 599.616 x 239.76
     - ``2026-12-23-trembler_lb-place.rst``
   * - 2026-12-24
     - ``ctx_slice``
     - detailed route, GDS, sign-off
     - +32.7
     - 0
     - +8.4 at FF
     - none short of tracks
     - 0
     - 36,183
     - 65.664 x 211.68
     - ``2026-12-24-ctx_slice-route.rst``
   * - 2026-12-24
     - ``border_store``
     - detailed route, GDS
     - +145.9
     - 0
     - +13.1 at FF
     - none short of tracks
     - 0
     - 27,324
     - 280.8 x 211.68
     - ``2026-12-24-border_store-route.rst``
   * - 2026-12-24
     - ``trembler_lb``
     - detailed route, GDS, sign-off
     - +45.0
     - 0
     - +10.2 at FF
     - 1 edge
     - 0
     - 39,804
     - 599.616 x 239.76
     - ``2026-12-24-trembler_lb-route.rst``
   * - 2026-12-24
     - ``ctx_slice``
     - second route, whole sign-off
     - +56.9
     - 0
     - +7.4 at FF
     - none short of tracks
     - 0
     - 34,246
     - 65.664 x 211.68
     - ``2026-12-24-first-pass.rst``
   * - 2026-12-24
     - ``border_store``
     - second route, whole sign-off
     - +152.6
     - 0
     - +6.9 at FF
     - none short of tracks
     - 0
     - 19,157
     - 280.8 x 211.68
     - ``2026-12-24-first-pass.rst``
   * - 2026-12-24
     - ``trembler_lb``
     - second route, whole sign-off
     - +42.5
     - 0
     - +9.6 at FF
     - 1 edge
     - 0
     - 38,160
     - 599.616 x 239.76
     - ``2026-12-24-first-pass.rst``
   * - 2026-12-24
     - all
     - hand-off views and their read-back
     - +42.5 (flat, ``func``, hand-off constraints)
     - 0
     - +22.3 at SS
     - not run
     - not run
     - 194,301
     - 599.616 x 239.76
     - ``2026-12-24-handoff.rst``
   * - 2026-12-24
     - ``ctx_slice``
     - chains in tree order, route, slack sign-off
     - +50.0
     - 0
     - +10.9 at FF
     - none short of tracks
     - 0
     - 30,790
     - 65.664 x 211.68
     - ``2026-12-24-hold-buffers.rst``
   * - 2026-12-24
     - ``border_store``
     - chains in tree order, route, slack sign-off
     - +135.0
     - 0
     - +15.2 at FF
     - none short of tracks
     - 0
     - 16,384
     - 280.8 x 211.68
     - ``2026-12-24-hold-buffers.rst``
   * - 2026-12-24
     - ``border_store``
     - three floorplans to global route, one to detailed route and GDS
     - +252.1
     - 0
     - +13.0 at FF
     - none
     - 0
     - 24,716
     - 171.072 x 190.08
     - ``2026-12-24-border_store-52.rst``
   * - 2026-12-24
     - ``ctx_slice``
     - release run from a clean clone, whole sign-off
     - +34.7
     - 0
     - +10.1 at FF
     - none
     - 0
     - 31,932
     - 77.76 x 190.08
     - ``2026-12-24-release-run.rst``
   * - 2026-12-24
     - ``border_store``
     - release run, whole sign-off
     - +213.8
     - 0
     - +13.0 at FF
     - none
     - 0
     - 16,792
     - 171.072 x 190.08
     - ``2026-12-24-release-run.rst``
   * - 2026-12-24
     - ``trembler_lb``
     - release run, whole sign-off, flat timing +32.3 / +10.1
     - +53.1
     - 0
     - +10.6 at FF
     - none
     - 0
     - 34,244
     - 547.776 x 218.16
     - ``2026-12-24-release-run.rst``
   * - 2026-12-24
     - all
     - release 1.0, ``make signoff`` from a clean clone of ``b550ca1``
       passed every step; layouts equal to the row above
     - +34.7, +213.8, +53.1
     - 0
     - +10.1, +13.0, +10.6 at FF
     - none
     - 0
     - 31,932 / 16,792 / 34,244
     - as above
     - ``2026-12-24-release-1.0.rst``
   * - 2026-12-24
     - ``trembler_lb``
     - trial: the top's chains in tree order, whole sign-off (SIGNOFF PASS)
       and flat timing; hold buffers 8,464 to 6,986; not in release 1.0
     - +53.7
     - 0
     - +11.2 at FF
     - none
     - 0
     - 32,779
     - 547.776 x 218.16
     - ``2026-12-24-top-scan-order.rst``
   * - 2026-12-25
     - ``trembler_lb``
     - chains in tree order, input registers clocked early, port buffers
       sized to hold cells; route, eight sign-off checks, flat timing;
       hold buffers 8,464 to 981; not in release 1.0
     - +50.9
     - 0
     - +11.2 at FF
     - none
     - 0
     - 26,802
     - 547.776 x 218.16
     - ``2026-12-25-top-port-hold.rst``
   * - 2026-12-25
     - ``ctx_slice``, ``border_store``
     - memory clocks gated (RTL); route, physical and functional sign-off checks; power 38.4 and 63.1 mW
     - +35.3, +194.8
     - 0
     - +10.3, +10.5 at FF
     - not read
     - not run
     - 32,214 / 17,263
     - 77.76 x 190.08, 171.072 x 190.08
     - ``2026-12-25-memory-clock-gating.rst``
   * - 2026-12-25
     - ``border_store``
     - memories clocked 50 ps early, repair of missed ends only; hold buffers 2,871 to 534
     - +168.6
     - 0
     - +13.1 at FF
     - not read
     - not run
     - 14,981
     - 171.072 x 190.08
     - ``2026-12-25-border_store-hold.rst``
   * - 2026-12-25
     - all
     - partition input minima from the top's layout, four rounds to flat timing; no measurable gain
     - +34.2, +228.1, +32.5
     - 0
     - +10.1, +6.6, +9.7 at FF
     - not read
     - not run
     - not counted
     - as release 1.0
     - ``2026-12-25-partition-minima.rst``
   * - 2026-12-25
     - all
     - release 1.1 candidate ``3da414e``, clean make signoff: partitions PASS, top FAIL (one hold end -0.16 ps, flat arrival check)
     - +30.1, +245.8, +61.4
     - 0
     - +5.3, +6.9, -0.16 at FF
     - none
     - deck passed
     - 31,326 / 14,967 / 26,239
     - as release 1.0
     - ``2026-12-25-release-1.1.rst``
   * - 2026-12-25
     - partitions
     - station payload minima below 0 (to -35 ps), port buffers sized as hold cells, routed repair of missed ends only; sign-off slack and placement
     - +32.2, +176.1
     - 0
     - +7.0, +7.6 at FF
     - not read
     - not run
     - not counted
     - 6,139.2 / 3,018.5 cell
     - ``2026-12-25-station-minima.rst``
   * - 2026-12-25
     - top
     - hold margin 10 ps, port paths 10 ps more, partition views with the budget minima; sign-off slack, placement and electrical, flat timing PASS in both modes
     - +49.3
     - 0
     - +8.5 at FF
     - not read
     - not run
     - not counted
     - 4,257.8 cell
     - ``2026-12-25-top-port-margin.rst``
   * - 2026-12-25
     - all
     - release 1.1 second candidate ``f74eb50``, clean make signoff: partitions PASS (and --release PASS), top FAIL on clocks (port skew 50.2 ps against 44.4)
     - +32.2, +176.1, +49.3
     - 0
     - +7.0, +7.6, +8.5 at FF
     - none
     - see record
     - 31,318 / 15,275 / 26,904
     - as release 1.0
     - ``2026-12-25-release-1.1-second.rst``
   * - 2026-12-25
     - top
     - delay cell behind an early tap (``28c0d29``); sign-off slack, placement, electrical and clocks PASS (port skew 31.6 ps against 44.4), flat timing PASS in both modes
     - +61.2
     - 0
     - +9.9 at FF
     - not read
     - not run
     - not counted
     - 4,230.9 cell
     - ``2026-12-25-early-clock-delay.rst``
   * - 2026-12-25
     - all
     - release 1.1 third candidate ``28c0d29``, clean make signoff: every step passed (SIGNOFF PASS at all three levels, flat timing, scan, floorplan, bumps, hand-off); signoff run --release PASS at every level; release 1.1
     - +32.2, +176.1, +61.2
     - 0
     - +7.0, +7.6, +9.9 at FF
     - none
     - see record
     - 31,318 / 15,275 / 26,394
     - as release 1.0
     - ``2026-12-25-release-1.1-third.rst``
   * - 2026-12-25
     - all
     - spare pools and revision code (``3c9a029``), after three bases that failed on tie net names, a register far from a pool, the derived budgets and the scan test's spare names; make signoff: slice PASS, border store and top FAIL on record only (no --record)
     - +47.9, +245.3, +59.4
     - 0
     - +6.5, +9.0, +10.1 at FF
     - none
     - see record
     - 31,796 / 15,122 / 27,321
     - 6,190.3 / 3,024.7 / 4,330.2 cell
     - ``2026-12-25-spare-base.rst``
   * - 2026-12-25
     - all
     - release 1.2 candidate ``90fcf96``, clean make signoff --record; make signoff: every step passed (SIGNOFF PASS at all three levels, flat timing, scan, floorplan, spare pools, slice equivalence, bumps, hand-off, clock arrivals); --release PASS at the slice and the border store; the top's --release, stopped unfinished that night, run again on 2026-12-26 alone on the same build: SIGNOFF PASS, 30 passed
     - +47.9, +245.3, +59.4
     - 0
     - +6.5, +9.0, +10.1 at FF
     - none
     - see record
     - 31,796 / 15,122 / 27,321
     - 6,190.3 / 3,024.7 / 4,330.2 cell
     - ``2026-12-25-release-1.2.rst``
   * - 2026-12-26
     - ``trembler_lb``
     - early input clocks with a repeater half way to a far tap (``294b4fd``), after a first attempt that moved the buffer towards the gate and was stopped at the tree stage; routed, sign-off 29 passed and ``levels`` failed on a stale border store report, then passed alone after both partitions passed again; flat timing, scan, floorplan, spare pools, bumps, hand-off passed; not released
     - +50.7
     - 0
     - +10.2 at FF
     - none
     - see record
     - 26,606
     - 4,276.2 cell
     - ``2026-12-26-early-clock-repeater.rst``
   * - 2026-12-26
     - all
     - filtered beats at two cycles with ``LANES`` 8 (``f2cbb75``), repair after routing from M2 (``fead807``), every level laid out anew from an empty build; make signoff: scan, floorplan, routed layers, spare pools, slice equivalence, bumps, hand-off, flat timing and clock arrivals passed; sign-off OPEN at every level on the locked bench's 11-cycle latency expectation, which fails ``test=workload`` and leaves coverage, mutants, the workload's gate runs, power and IR unmeasured; not released
     - +57.3, +243.4, +43.5
     - 0
     - +7.8, +9.1, +10.6 at FF
     - none
     - see record
     - 31,692 / 15,122 / 26,916
     - 6,189.2 / 3,024.7 / 4,321.4 cell
     - ``2026-12-26-lanes8-rate.rst``
   * - 2026-12-26
     - all
     - sensor handshake fix (``bf576f1``), the top laid out again; first make signoff on the corrected bench: border store SIGNOFF PASS, slice OPEN on the power goal, top OPEN on the power goal and ``levels``; an earlier run had been stopped when ``make spare-pools`` failed on the top (a register 40.5 um from a pool), fixed in ``6369408``; ``make budget`` failed, the top's new netlist deriving budgets 5 to 10 ps over the committed ones at five ports; flat timing passed (``func`` SS +9.45 ps)
     - +57.3, +243.4, +49.4
     - 0
     - +7.8, +9.1, +6.1 at FF
     - none
     - see record
     - 31,692 / 15,122 / see record
     - 6,189.2 / 3,024.7 / 4,276.4 cell
     - ``2026-12-26-sensor-handshake.rst``
   * - 2026-12-26
     - all
     - partitions laid out again on budgets derived from the top's netlist with the sensor fix (``21326dd``), the top from their views; make signoff: every step of its own passed (scan, floorplan, routed layers, spare pools, slice equivalence, bumps, budget, hand-off, flat timing ``func`` SS +33.77 ps, clock arrivals); border store SIGNOFF PASS; slice OPEN on power (41.61 mW for 40); top FAIL on its cell area (4,353.7 um2 for 4,350, the filter request station's early clock 22 ps late and 1,025 hold buffers), then OPEN alone with that miss listed; not released
     - +34.5, +227.0, +66.4
     - 0
     - +8.6, +7.2, +7.7 at FF
     - none
     - see record
     - 31,790 / 15,286 / 27,562
     - 6,177.8 / 3,035.3 / 4,353.7 cell
     - ``2026-12-26-sensor-handshake.rst``
   * - 2026-12-26
     - top
     - early clocks tried with two repeaters on taps over 80 um from their gate (``7450546``), the top laid out again on the same partitions; make signoff: every step of its own passed (flat timing ``func`` SS +12.06 ps, FF hold +9.45 ps); the filter request station 385.2 ps for a target of 384.7 (was 408.4 for 386.5), 496 hold buffers at the top (was 1,025); border store SIGNOFF PASS; slice and top OPEN on power only (239.33 mW for 235 at the top); not released
     - +34.5, +227.0, +33.0
     - 0
     - +8.6, +7.2, +5.0 at FF
     - none
     - see record
     - 31,790 / 15,286 / 27,089
     - 6,177.8 / 3,035.3 / 4,324.2 cell
     - ``2026-12-26-early-clock-two-repeaters.rst``
