Design review
=============

The plan was reviewed by reading, against the requirements, before design
work, by reviewers who had no part in it. Each fault below is stated with the
case that shows it, its severity, the fix now in ``interface.rst`` and
``plan.rst`` (or the reason for none), and the testbench case or run that
covers it. A serious fault is closed only by the case or run named here.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - The edge filter used two real samples on each side of a beat. With the
       taps clamped as AV1 does, strength 3 with p382 = 0 and p383 to p386 =
       1023 gives p384' = 1023, and the unclamped filter gave 895; read-ahead
       past the edge gave 639 for 1023 at the right end. The request had no
       edge length.
     - Taps clamp at both ends of the edge; ``rreq_edge`` carries the edge
       length; nothing past the edge is read; the first beat carries the
       unfiltered above-left samples.
     - bench ``test=filter``: strengths 1 to 3 with edge lengths 4, 8, 20
       and 64 columns against the model, with these figures
   * - R2
     - serious
     - Columns *s* - 1 and *s* + 3 share a memory pair, so reading the
       above-left column with beat 0 cost a cycle and took ``LANES`` 8 to 12
       cycles against 11.
     - The read window starts at column *s* - 1; sums and rounding merge for
       ``LANES`` 8; one latency column for each ``LANES`` setting.
     - workload figure ``engine_latency_cycles``; ``make -f tb/bench.mk bench-lanes16``
   * - R3
     - serious
     - A copy of a superblock's last column taken by reading the array
       needed pair 3's read port while a stream used it; a read of the next
       superblock accepted before the last written beat took a stale copy.
     - Copies are loaded from the written beats and chosen by the
       superblock-row parity of the request.
     - ordering model ``engine_port.m``; bench ``test=corner``
   * - R4
     - serious
     - A 64-beat read accepted at cycle 1 fetched columns 8 to 11 at cycle 5,
       after a write to them accepted at cycle 2, and returned new data.
     - A write beat that overlaps columns an older read has not fetched is
       held until they are fetched.
     - ordering model; bench ``test=ordering``
   * - R5
     - serious
     - Two-entry engine stations are about 1,720 scan flops (627 um2) each,
       against a 12 um band of 612 um2 under a 51 um slice.
     - Band about 28 um; inbound stations of one entry with credits from the
       partition; the top re-estimated at the first synthesis.
     - first synthesis in ``runs/``; floorplan check of band utilisation
   * - R6
     - serious
     - At 52% a slice needs 56 to 58 um of width; four slices with 12 um
       channels ended inside the sensor's halo on a 480 um die.
     - Die about 530 x 212 um; slices about 56 x 180 um with 6 um channels;
       the slice row ends west of x = 249 um.
     - floorplan check of keep-out, channels, utilisation and sensor position
   * - R7
     - serious
     - The sensor's ``done`` toggle and codes reset to 0 on ``sens_rst_n``
       alone, and the core reported a zero reading; on ``core_rst_n`` alone
       the edge detector fired on a stale toggle.
     - The result crosses by a four-phase level handshake, so a reset can
       only withdraw a request.
     - bench ``test=resets``: each reset alone in each phase of a sensor
       transfer, and an access in the first cycle after each reset
   * - R8
     - serious
     - The alarm crossing starts at the sensor's clock pin and includes its
       2.0 ns output delay, so a bound of one period (0.889 ns) failed by
       about 1.1 ns.
     - A crossing's bound is one core period after the launching pin, 2.889
       ns at most.
     - sign-off ``constrained`` and ``slack`` at the top; bench alarm
       assertion
   * - R9
     - moderate
     - A core reset falling just after an edge left a station's registered
       ready high at the next edge, and a transfer completed into logic
       entering reset.
     - Every port ready and valid and every station valid toward a partition
       is gated by the asynchronously asserted reset level.
     - bench ``test=resets``: reset asserted in each cycle of a transfer
   * - R10
     - moderate
     - Start 253 covered column 256, which wrapped to column 0 with a 6-bit
       address; start 0's above-left wrapped to column 255.
     - Column arithmetic is clamped; past column 255 and past the edge the
       last sample is repeated; start 0 uses the first above sample.
     - bench ``test=edges``: starts 0 and 252 to 255, counts past 255, slice
       3 with a narrow frame
   * - R11
     - moderate
     - The alarm synchroniser on the core's synchronous reset delayed an alarm
       that rose during a core reset beyond 6 cycles.
     - The alarm synchroniser and pin register have no reset.
     - bench ``test=sensor``: alarm rising during a minimum-length core reset
   * - R12
     - moderate
     - Case analysis on ``test_mode`` in the flow's constraints held every
       clock gate's test enable at 1, which passes no edge in the timer, so
       shift paths got no hold repair.
     - The flow's constraints leave ``test_mode`` and ``scan_en`` free; case
       analysis only in the sign-off mode files.
     - sign-off hold slack in ``shift`` at FF
   * - R13
     - moderate
     - Slice macros standing on the south edge cut the M3 pin slots from 708
       to 476.
     - Macro columns start about 10 um above the slice's south edge.
     - floorplan check of pin density; congestion map at global route
   * - R14
     - moderate
     - The slices reach 2 to 3 W/mm2, and 50 um bumps as single points gave
       2.7% drop against the top's 2% share.
     - Bumps at about 40 um over the slices, each given as feed points under
       its 16 um pad.
     - sign-off ``ir`` at the top and in each partition
   * - R15
     - moderate
     - Two 16 um pads cannot both sit over a 24 um sensor.
     - ``VDD_SENSOR`` takes two bump sites next to the sensor; the IR run
       counts the sites lost to the core rails.
     - sign-off ``grid`` and ``ir`` on ``VDD_SENSOR``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - serious
     - With one copy per superblock loaded from the written beats, row 0
       writes A to column 31 and row 1 writes B, so the copy holds B, and
       superblock 1 of row 1 reading from column 32 got B instead of A.
     - Boundary columns keep two generations; each request and write beat is
       tagged with its superblock-row parity at acceptance; a read takes the
       older generation when its own row has written the column.
     - ordering model; bench ``test=corner`` (A then B at column 31)
   * - S2
     - serious
     - A write held in the slice let a read accepted at the port one cycle
       later enter the slice first, so the read returned old data.
     - The inbound stations hold one entry with credits and equal latency, so
       the slice sees the port's order; a read waits for every older write.
     - ordering model; bench ``test=ordering``
   * - S3
     - serious
     - One-beat requests needed the above-left column and the last column of
       the beat from one memory pair, so 64 of them took about 128 cycles.
       With registers for every fourth column only, 32 one-beat requests at
       starts 8\ *i* + 1 still took 63 cycles.
     - Bits 63:40 of the odd macros of pairs 1 to 3 hold a copy of the column
       to the left, written by the same beat. Registers loaded from the
       written beats hold the 6 bits of each copy that do not fit and the last
       samples of every fourth column. A slot reads exactly the columns of a
       beat at every start column, so *n* unfiltered beats take *n* slots.
     - workload figures ``engine_single_beat_cycles`` and
       ``engine_odd_start_cycles`` (64 one-beat reads at starts 4\ *i* + 1
       in 64 cycles); the same at starts 4\ *i* + 2 and 4\ *i* + 3;
       two-beat reads across every superblock boundary, also in a half-written
       row; slice pipeline model, read kind 1 and fault 11
   * - S4
     - serious
     - AV1 filters the above-left sample before the edge for angles between
       90 and 180 degrees when width plus height is at least 24; with left
       160 and a zero edge the first sample is 19, and the slice gave 0.
     - ``rreq`` carries each plane's first left sample and a corner filter
       enable per plane; the corner filter runs before the edge filter.
     - bench ``test=filter`` with these figures
   * - S5
     - moderate
     - At start column 0 the clamped above-left column was column 0's last
       sample; AV1 uses the first above sample, so above 0, 0, 0, 160 at
       strength 3 gave 60 instead of 0.
     - At start column 0 each plane's above-left sample is its first above
       sample.
     - bench ``test=edges`` at every strength
   * - S6
     - moderate
     - An engine that stops taking read beats until its write is accepted can
       stop its own port: the write waits for an older read, which waits for
       room in the output queue.
     - The interface requires the engine to keep accepting read beats while
       a write waits.
     - ordering model with engine back-pressure

Review of the specification
---------------------------

The interface specification and the plan written from the two reviews above
were reviewed again, against the requirements alone.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - V1
     - serious
     - A core reset of 8 cycles (7.1 ns) can fall between two 20 ns sensor
       edges. The sensor side never saw the request withdrawn, and a request
       raised again at once picked up the result of the old conversion.
     - The sensor side returns its synchronised copy of the request; the core
       raises a request only when that copy, the result and its own request
       are low.
     - bench ``test=resets``: core reset of minimum length in each phase of a
       sensor transfer, then an immediate new start
   * - V2
     - serious
     - The specification claimed one beat per cycle for every unfiltered
       request, while its slot rule gives one-beat requests at start columns
       that are not multiples of 4 two slots each.
     - The rate is stated as it is: one beat per cycle for streams and for
       one-beat requests at multiples of 4, *n* in *n* + 1 cycles otherwise.
       Kept as a known limit of the pair interleave, and later removed (S3).
     - workload figures ``engine_stream_cycles`` and
       ``engine_single_beat_cycles``
   * - V3
     - serious
     - The centred sensor fixes the row's split, and the border store's 244
       x 180 um outline starts below the required 52% utilisation.
     - None within the first floorplan, where the border store started at
       28.5%. Fixed by the second floorplan: with the sensor column between
       slice 1 and slice 3, every partition starts at 52% with the sensor
       at the die's centre (border store 51.8%, see the review of the second
       floorplan below).
     - floorplan check, start utilization 51 to 53% per partition
   * - V4
     - moderate
     - With 64 beats per row, an engine that prefetches superblock 1 of row
       *R* + 1 after 63 of row *R*'s 64 write beats had its read tagged row
       *R* and got row *R* - 1's above-left sample.
     - The above-left rule compares the rows that last wrote the above-left
       column and the start column, so it does not depend on the read's
       own row.
     - ordering model; bench ``test=corner`` with a read-ahead
   * - V5
     - moderate
     - AV1 pads the above row before filtering and filters numPx samples, the
       padding included; at strength 3 the first padded sample of a 16x16
       block at 45 degrees with a14 = 0 and a15 = 1023 is 895, and the slice
       returned 1023.
     - ``rreq_filter`` carries the filtered length, padding comes before the
       filter, and the taps clamp at the filtered length.
     - bench ``test=filter`` with these figures
   * - V6
     - moderate
     - The outbound valids came from registers with a synchronous reset, so a
       beat could be taken at the edge at which a reset begins.
     - Every valid at the engine and filter ports is gated by the reset level.
     - bench ``test=resets``
   * - V7
     - moderate
     - The plan gave every scan flop a reset, which would clear the alarm
       path during a core reset against the 6-cycle requirement.
     - The alarm synchroniser and output register are listed as registers
       without a reset.
     - bench ``test=sensor``: alarm during a core reset
   * - V8
     - moderate
     - A filter that takes read beats only after its last write is accepted
       stops its own port once the queues fill.
     - The interface states the queue depths and that the filter must keep
       taking read beats while requests wait.
     - none: a rule for the requester, stated in ``interface.rst``
   * - V9
     - minor
     - A frame width of 2,000 columns gave 128 beats per row, beyond the
       7-bit field and the 256-column store.
     - A width of 0 is stored as 1 and one over 1,024 as 1,024.
     - bench register case
   * - V10
     - minor
     - The tile start was written as 4 *k T W* columns, beyond the frame.
     - Corrected to *k T W* columns.
     - bench case with a narrow frame

Findings of the first full pass
-------------------------------

These came from the first runs of every level to GDS and sign-off, and from
the bench, rather than from reading the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - F1
     - serious
     - The interface asserts ``core_rst_n`` asynchronously, but the top's
       reset registers for the partitions, stations and control took it only
       at the next ``core_clk`` edge, so with the clock stopped no partition
       entered reset. From random start values, six of nine workload runs
       tripped a slice assertion before the first edge.
     - The seven registers are cleared asynchronously by the top's reset
       level and set at the first edge after it rises; they stay off the
       scan chains.
     - ``bench-start-states``, seeds 2 to 10
   * - F2
     - serious
     - The slice's port buffers stood next to the logic, up to 145 um from
       their pins, and the top's sign-off read 0.39 ns of slew at 120
       partition outputs against the 0.32 ns limit.
     - Each port's own buffer is moved to its pin before the repair after
       global placement; the views' output pins fell from 33 fF to under
       1 fF.
     - the top's sign-off, ``electrical``

Findings of the closure pass
----------------------------

These came from reading the first pass's layouts and records against the
requirements, before the second floorplan was built.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - C1
     - serious
     - The outline at RTL freeze was sized from the routed cell area, which
       holds the hold and port buffers that repair adds later, and would
       have started the slices near 47.5% against the required 52%.
     - Each partition is sized from its starting area, the scan-swapped
       synthesized netlist with taps, tie cells and macros
       (``doc/floorplan.rst``, Outline at RTL freeze).
     - floorplan check, start utilization 51 to 53%: 52.0% and 51.8% in the
       release 1.0 run
   * - C2
     - serious
     - The routed design carried 4,882 hold buffers a slice, 3,834 in the
       border store and about 12,300 at the top. Most sat on scan links
       whose neighbouring flip-flops hung on different gated branches, and on
       the top's port inputs.
     - The chains are restitched in clock-tree order after the tree is built
       (``flow/common/scan_order.tcl``) and the kit's hold delay cells are
       freed around the hold repairs (``flow/common/hold_cells.tcl``).
     - ``runs/2026-12-24-hold-buffers.rst``; release 1.0 run: 1,381, 2,480
       and 8,464 buffers, hold +10.1, +13.0 and +10.6 ps at FF
   * - C3
     - moderate
     - The flow's four-cycle multicycle on ``test_mode`` and ``scan_en`` had
       no proof.
     - The scan shift test asserts that neither changes within four core
       cycles of a capture or of a change of the other.
     - ``make scan-<level>`` (protocol PASS at every level in the release
       1.0 run); ``make scan-early-enable-ctx_slice`` fails it, as it must
   * - C4
     - low
     - The committed layout pictures showed wires only, so macros, partition
       outlines, the sensor's halo and cell density could not be seen.
     - A placed picture per level with macros, outlines and halo, and a small
       routed picture of the top for the README.
     - ``runs/<level>_place.png``, ``runs/trembler_lb_route.png``
   * - C5
     - low
     - The figures in the open items were older than the README's.
     - ``signoff/pending`` holds only true misses with today's figures.
     - ``signoff/pending``, one row

Review of the second floorplan
------------------------------

The second floorplan (slices 0, 2 and 1 west of the sensor column, slice 3
and the border store east of it, every partition at 52%) and the one-beat
reads at any start column were reviewed by reading, against the
requirements, before the layout was built from them. The outline, the pin
slots, the bump plan and the latencies were recomputed, and six cases of the
one-beat scheme were worked through the interface (boundary copies, a read
and a write of one column at one edge, a read of the next superblock row
ahead of the last write, reset) without finding a fault there.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - G1
     - medium
     - The strip between slice 1 and the halo was 12.512 um wide. Rows
       beside the halo would be 9.4 um long and are dropped (rows need
       14 um for a tap), so from y 26 to 58 it was a plain channel over the
       12 um limit.
     - The west channels are 6.48 um, which leaves 11.648 um west of the
       halo.
     - ``check-floorplan-trembler_lb``, channel widths
   * - G2
     - medium
     - North of the halo, 46.656 um lie between slice 1 and slice 3, wider
       than a plain channel.
     - None needed: it is the top's own placement area, which the centred
       sensor fixes, and holds the sequencer, register port, sensor
       interface and reset logic beside their pins (``doc/floorplan.rst``,
       Outline). The floorplan check counts its cells but sets no floor on
       their density.
     - ``check-floorplan-trembler_lb``, logic column
   * - G3
     - medium
     - The plan put the top's M7 straps over the whole die and M1, M2, M5
       and M6 supply metal in the column, and said nothing of the sensor,
       over which no metal of M1 to M7 may run.
     - The routing obstructions over the sensor keep the grid out too: on
       the first layout of this floorplan (``make route-trembler_lb``) a
       one-off query of the database found no supply wire or via on M1 to
       M7 over the sensor's outline. No committed check holds this; the
       floorplan check confirms only the obstructions.
     - one-off query of the routed top, not repeated
   * - G4
     - low
     - The border store's width was said to be rounded up, but 170.5 um
       needs 395 sites, not 396.
     - The text now says that the layout uses one site column more, at
       51.8%.
     - ``doc/floorplan.rst``
   * - G5
     - low
     - M6's 0.064 um pitch does not divide 2.16 um, so the text's claim that
       every horizontal track is aligned was wrong.
     - The text names M2 and M4 only; partitions have no M6 pins.
     - ``doc/floorplan.rst``
   * - G6
     - low
     - The band's derivation gave 17.6 um of rows for 650 um2 at 60%, where
       a slice's width gives about 15 um; the 16-lane example in the
       interface named 4x4 blocks, whose edges never reach past a beat.
     - Both texts are corrected.
     - ``doc/floorplan.rst``, ``doc/interface.rst``
   * - G7
     - low
     - The IR-drop shares of the border store, the top and the sensor net
       were not given.
     - ``doc/floorplan.rst`` (Power) gives them: 1% in each partition, 2% at
       the top, the sensor net's 2% at the top.
     - sign-off ``ir`` at each level

Findings of the power and area recovery
---------------------------------------

These came from the power report and the hold buffers of the release 1.0
run, after RTL freeze. P1 changed the RTL, the rest the flow and the
budgets. P1 to P6 were closed by the release 1.1 candidate run
(``runs/2026-12-25-release-1.1.rst``), which found P7 and P8; the second
candidate run (``runs/2026-12-25-release-1.1-second.rst``) closed those at
the partitions and in the flat timing, and found P9. The release run of
release 1.1 (``runs/2026-12-25-release-1.1-third.rst``, commit ``28c0d29``)
closed all nine at every level.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - P1
     - serious
     - The memories' views charge 1.345 pJ on every clock edge whether or
       not the memory is accessed, and every memory clock ran in every
       cycle. On ``test=workload`` the memories took 61.7 of the slice's
       72.1 mW and 82.6 of the border store's 90.6 mW (with the
       specification's 1.5 and 2 mW a memory), while ``ren_in`` is high in
       41 to 46% of cycles, ``wen_in`` in 18% and ``ce_in`` in 43%.
     - Each memory clock pin has a clock gate of its own, enabled by the
       net on the memory's enable pin and opened by ``test_mode``
       (``doc/plan.rst``, Memory clocks).
     - sign-off ``power`` and ``goals`` at each level; bench, gatesim,
       equiv, rtl and mutants at each partition
       (``runs/2026-12-25-memory-clock-gating.rst``)
   * - P2
     - moderate
     - The memories need 50 ps of hold on their inputs, and the tree
       clocked them with the registers, so every write data bit of the
       border store took hold buffers (1,641 of 2,480 in release 1.0, 1,933
       once the memory clocks were gated); the counting by driver placed
       them behind flip-flops through the request queue's mux.
     - The memory clock pins are clocked 50 ps ahead of the registers in
       both partitions (``flow/common/memory_clocks.tcl``).
     - ``runs/2026-12-25-border_store-hold.rst``;
       ``scripts/hold_sources.py --destinations``
   * - P3
     - moderate
     - The hold repair padded ends that already met its 10 ps margin:
       about 650 buffers in the border store after global routing, and at
       the top 1,287 buffers for 21 input paths under the margin.
     - The partitions' repairs pad only ends under the margin; the top's
       port buffers are sized as hold cells to 24 ps before its repair.
     - ``runs/2026-12-25-border_store-hold.rst``,
       ``runs/2026-12-25-top-port-hold.rst``
   * - P4
     - moderate
     - The top's engine and filter inputs have a minimum delay of 0 at the
       mean arrival, and their registers were clocked near that mean, so
       each missed hold by about 45 ps at FF while it kept over 250 ps of
       setup at SS: 6,138 buffers.
     - The nine gates of those registers are clocked from earlier taps of
       the tree, their earliest register 30 ps before the mean at SS
       (``flow/common/early_clock.tcl``), within the 44.4 ps that sign-off
       allows port registers.
     - ``runs/2026-12-25-top-port-hold.rst``; sign-off ``clocks`` and flat
       timing
   * - P5
     - low
     - The top's own chains followed placement order, and 2,263 hold
       buffers sat on their links.
     - The top's chains are restitched in tree order, as the partitions'
       are.
     - ``runs/2026-12-24-top-scan-order.rst``; ``make scan-trembler_lb``
   * - P6
     - low
     - The partition budgets assumed a minimum input delay of 0, though
       every partition input is launched by a top register.
     - Minima from the earliest arrival at FF less a margin
       (``doc/integration.rst``, Minimum input delays). The data buses
       arrive 20 to 27 ps after the mean, under the margin, so they keep 0
       and the gain is small.
     - ``runs/2026-12-25-partition-minima.rst``; flat timing checks every
       arrival against its minimum
   * - P7
     - serious
     - With P4, the early stations also launch the partitions' request,
       write-beat and filter request payloads, which in the release 1.1
       candidate reached the partition pins up to 13.5 ps before the
       partition's mean clock, against a minimum of 0: the flat arrival
       check failed on 31 inputs. Minima below 0 then made the partitions'
       views ask less hold of the top, and each new top layout moved the
       payloads by 12 to 18 ps more.
     - Minima below 0 for those payloads (the earliest of two layouts less
       10 ps, -35 to -5 ps); the partitions size their port buffers as hold
       cells; the partition views raise each input's hold check to the
       mean clock plus its minimum, so the top repairs to the budget.
     - ``runs/2026-12-25-station-minima.rst``; flat timing
   * - P8
     - serious
     - The top's port budgets count from the mean arrival found after the
       tree, which the routed tree moves up to 11 ps earlier at FF: the
       candidate missed hold by 0.16 ps on ``eng0_wbeat_valid``. A 20 ps
       margin on every end cured it at 2,407 hold buffers and
       4,349.7 um2, 0.3 um2 under the goal.
     - The top repairs hold to 10 ps, and its engine and filter input
       paths to 10 ps more (``PORT_HOLD_EXTRA``).
     - ``runs/2026-12-25-top-port-margin.rst``; sign-off ``slack`` and
       ``goals``
   * - P9
     - serious
     - The early clock of a station's gate takes the nearest tap where
       none lies within 2.5 ps of its target. In the second release 1.1
       candidate the filter request station's gate took one 20 ps early,
       and its 650 registers came 50.2 ps before the mean at SS, over the
       44.4 ps that sign-off allows port registers. Its own branch, the
       next tap, is 28 ps late, and the hold padding that then takes puts
       the top over its area goal.
     - Where no tap comes within 2.5 ps, a delay cell (BUFx2 or a hold
       cell) goes in series behind the buffer at the latest tap that came
       too early, beside the gate, so the tree still sees one pin
       (``flow/common/early_clock.tcl``). The filter station then lands
       3 ps after its target; its registers came 31.6 ps before the mean.
     - ``runs/2026-12-25-release-1.1-second.rst`` (the failure),
       ``runs/2026-12-25-early-clock-delay.rst``; sign-off ``clocks`` in
       ``runs/2026-12-25-release-1.1-third.rst``

Findings of the release 1.1 run and the spare cells
---------------------------------------------------

F1 to F3 came from the release 1.1 run
(``runs/2026-12-25-release-1.1-third.rst``). The spare pools and the
revision code of release 1.2 changed the architecture and were reviewed by
reading in the same way, against the first base with pools; S1 to S5 are
that review's findings. The release 1.2 run closes all eight.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - F1
     - moderate
     - The flat timing read setup at SS in ``func`` 13.8 ps below the
       hand-off read-back (+18.45 against +32.21 ps), under each level's
       20 ps. The two reports name different ends: the flat timing's worst
       is ``scan_out[4]``, launched by the last flop of ``u_slice0``'s chain
       4 and measured against an output delay of 0.3 periods on a
       reference register of ``u_slice2``, whose early arrival the flat
       session takes with only 8.4 ps of common path credit. Nothing reads
       ``scan_out`` in functional operation.
     - In ``func`` the top's ``core_clk`` scan outputs get four cycles, hold
       at the launch edge, because the tester reads them only while
       shifting, at least four core cycles after a capture, which the scan
       testbench enforces. The flow and the partition budgets keep one
       cycle.
     - flat timing of the release 1.2 run; ``make scan-trembler_lb``
   * - F2
     - low
     - The slice's ``rtl`` check left 120 of 11,127 registers' next states
       (30 edge filter results, 90 output queue entries behind them) to
       random simulation in the release 1.1 run, and 1,152 in its
       ``--release`` run: its bounded proofs give up on the edge filter's
       adder trees, which synthesis built anew for release 1.1 (471 full
       adders against 290). Names, clocks, resets and macro pins all pair.
     - ``make equiv-final-ctx_slice``, a step of ``make signoff``, proves
       the whole routed slice equal to its RTL with the synthesis stages as
       hints (a changed gate in ``result_luma[13]``'s logic fails it). The
       sign-off check's own bound is not the project's to change.
     - ``make equiv-final-ctx_slice`` in the release 1.2 run
   * - F3
     - low
     - The memory clock pins' arrivals were not measured in the release 1.1
       run: sign-off's ``sta.tsv`` holds flip-flop sinks only, so the plan's
       arrival table still came from an earlier candidate.
     - ``make clock-arrivals``, a step of ``make signoff``, times the
       memory and block clock pins and the flip-flops of every level at SS
       and FF from the sign-off runs, and fails unless its flip-flop
       arrivals match sign-off's within 0.05 ps.
     - ``make clock-arrivals`` in the release 1.2 run
   * - S1
     - moderate
     - The plan rated a change's added delay with an LVT gate driving both
       wires, 44 ps at 24 um. The wire to the pool is driven by the
       register itself, an RVT ``SDFHx1`` at 7.3 ps per fF, so a pool at
       24 um adds about 55 ps, more than the 30 to 70 ps of the slices'
       worst paths.
     - The plan derives the reach with the register's drive and the wire's
       own delay, and states that changes on those paths take a nearer pool
       or a larger cell: a reach that served them (about 13 um) would take
       3.4 times the pools, more area than each level leaves for spares.
     - ``doc/plan.rst`` (Spare cells); ``make spare-pools``
   * - S2
     - moderate
     - The pools held only ``SDFHx1``, which has no reset, while the top's
       reset registers are ``DFFASRHQNx1`` and its synchroniser first
       stages ``DFFHQNx1``, which must stay out of the chains.
     - Each of the top's pools also holds a ``DFFASRHQNx1`` (set and reset
       tied high) and a ``DFFHQNx1``.
     - ``make spare-pools`` (mix of every top pool); ``make
       check-floorplan-trembler_lb`` (plain flops allowed by name)
   * - S3
     - moderate
     - The plan said nothing of how a used spare flop is clocked, and the
       pool had no hold cell: at the top a one-gate path between leaves
       whose arrivals differ by 36 ps at FF can miss hold by 6 ps, and the
       pool's only delay cell was its buffer.
     - A used spare flop or clock gate takes the leaf net of the registers
       it joins, and each pool holds an ``HB4xp67`` hold cell.
     - ``doc/plan.rst`` (Spare cells); the slice ECO trial
   * - S4
     - low
     - The mix table rated a counter bit at three cells; with enable and
       synchronous clear on a flop with only an inverted output it takes a
       flop and five gates.
     - The table lists it so; a slice's pool holds one such bit.
     - ``doc/plan.rst`` (Spare cells)
   * - S5
     - low
     - Release 1.1 already read ``ID`` = 0x544C_4231, so the code alone does
       not tell it from the release 1.2 base.
     - ``doc/interface.rst`` says that the code tells apart the metal
       revisions of one set of base layers.
     - ``doc/interface.rst`` (Register map)

Findings of the release 1.2 run
-------------------------------

G1 came from tracing the release 1.2 run's hold buffers after the release
(``runs/2026-12-26-early-clock-repeater.rst``), G2 and G3 from directed
runs and a reading of the flow after it, and G4 from working the sensor
handshake through a core reset with synchronizers that resolve one edge
late. The fixes of G1 to G4 are in the working checkout's layout
(``runs/2026-12-26-early-clock-two-repeaters.rst``), which is signed off at
the border store and open on the power goal at the slice and the top.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - G1
     - low
     - The top's input-port hold buffers rose from 616 (release 1.1) to
       929, at engine 0's write station: its 422 registers were clocked
       2 to 11 ps after the mean at SS, 39 ps after the early clock's
       target, because every tap early enough for its gate lay 142 um away
       and left the gate's clock pin over the 60 ps slew limit. The top
       still met its area goal, by 19.8 um2.
     - A tap farther than 40 um from the gate is also tried with the
       buffer at the tap's driver and a repeater half way to the gate, all
       three clock slews within 60 ps. Moving the buffer itself towards the
       gate was tried first and loaded shared tap nets, which made the
       mean 28 ps later than with the repeaters. A tap farther than 80 um
       is also tried with two repeaters, a third and two thirds of the way,
       after the filter request station's gate found no tap within one
       repeater's slew limit in the layout on the sensor fix's budgets and
       landed 22 ps late (1,025 hold buffers, cell area over its goal).
     - the working checkout's top at ``294b4fd``: 265 hold buffers, all
       stations 17 to 39 ps before the mean at SS, sign-off and flat timing
       passed (``runs/2026-12-26-early-clock-repeater.rst``); with two
       repeaters at ``7450546``: the filter request station 0.5 ps from its
       target, 496 hold buffers, cell area 4,324.2 um2
       (``runs/2026-12-26-early-clock-two-repeaters.rst``); no release run
       yet
   * - G2
     - serious
     - With ``LANES`` = 8, 32 filtered one-beat reads that take the extra
       slot returned a beat every 4 cycles (125 cycles), and 16 pairs of a
       filtered and an unfiltered two-beat read took 111 cycles for 96:
       the sequencer held the lanes after every filtered slot, and a
       request's first slot waited for them, though neither forms a beat.
     - The lanes are held only after a filtered beat is formed, and a first
       slot waits only when it forms the previous request's last beat. The
       uncontended filtered latency falls from 11 to 10 cycles.
     - ``make bench-rate`` (63 and 96 cycles); the sign-off bench's
       ``test=workload`` (10 cycles)
   * - G3
     - moderate
     - The repair after routing routed the nets it changed from M1, where
       a wire over a cell's pin can break V0.M1.AUX.3; release 1.2's border
       store held 104 such wires and 6,483 patches, its top 119 patches,
       and the sampled ``drc`` passed.
     - The repair routes from ``MIN_ROUTING_LAYER`` (M2) like every other
       route.
     - ``make check-routed-<level>``, in ``make signoff``: no wire or patch
       below M2 at any level
   * - G4
     - low
     - After a core reset that cuts a measurement, the sensor side can
       raise its result at the edge at which its copy of the request falls;
       where the core's two synchronizers take these changes one edge
       apart, a waiting measurement reports the cut conversion's codes
       (159 of 4,000 trials with synchronizers late at random, none with
       them on time).
     - A new request is raised only after the result level and the
       returned request have both been low at two edges in a row. Two
       synchronisers of levels that change at one source edge disagree for
       one edge at most, so their skew can no longer show the handshake
       idle. No other decision takes two separately synchronised signals:
       the register port and the alarm use one each, and the core reset's
       two synchronisers gate different outputs.
     - ``make bench-sensor``: 1,200 measurements cut by minimum-length
       core resets around their conversion's end and 400 cut early, with
       every synchroniser late by one edge at random; 81 reported a cut
       conversion or ended too early before the fix (105 before the early
       cuts were added), none after
