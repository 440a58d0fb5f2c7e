Trembler-LB integration
=======================

Trembler-LB is handed to chip integration as a hardened top level,
``trembler_lb``, that contains four ``ctx_slice`` partitions, one
``border_store`` partition and the black-box ``thermal_droop_sensor``. The
engine and filter ports face the engines on the south edge, and the
register, sensor, reset and test ports leave on the north edge. This page
gives what the chip team needs to place, supply, clock and time the block.

The outline, placement, pins and supply below are those of the current
floorplan (``doc/floorplan.rst``). Every figure that a layout or sign-off run
gives (slacks, clock arrival, IR drop, cell and chain counts) is that of the
release 1.2 run (``runs/2026-12-25-release-1.2.rst``), one ``make
signoff`` from a clean clone of commit ``90fcf96`` followed by ``signoff run
--release`` on each level; "the release run" below means that run, and
figures of release 1.1 (``runs/2026-12-25-release-1.1-third.rst``, commit
``28c0d29``) and release 1.0 (``runs/2026-12-24-release-1.0.rst``, commit
``b550ca1``) are named as such. Its results and what stays open are given
at the end of this page.

Hand-off views
--------------

``make handoff`` writes the views below into ``build/handoff/<level>`` from
the routed layouts and reads each one back (``make handoff-check``). None of
them is committed. ``make signoff`` runs both among its checks. In the
release run they wrote the views of the current floorplan, and all 14
read-back checks passed.
``runs/2026-12-24-handoff.rst`` describes how the views are written, from an
earlier run on the layouts of the first floorplan.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - levels
   * - OpenROAD database, read from the routed DEF
     - ``<level>.odb``
     - all
   * - the router's own database
     - ``<level>.router.odb``
     - all
   * - routed DEF and GDS
     - ``<level>.def``, ``<level>.gds``
     - all
   * - netlist without and with supply pins
     - ``<level>.v`` (no physical cells), ``<level>.pg.v`` (tap, fill and
       decap cells included)
     - all
   * - parasitics
     - ``<level>_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - all
   * - constraints of each mode, resolved
     - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - all
   * - abstract and timing views
     - ``<level>.lef``, ``<level>_slow.lib``, ``_typical.lib``,
       ``_fast.lib``
     - partitions
   * - budgets from ``make budget``
     - ``budget/<level>_budget.sdc``, ``budget/<level>.toml``
     - partitions
   * - sensor views and model
     - ``thermal_droop_sensor.lef``, ``_slow.lib``, ``_typical.lib``,
       ``_fast.lib``, ``thermal_droop_sensor.sv``
     - top

ASAP7 has one set of extraction rules, so the three SPEF files of a level
hold the same parasitics. Cut resistances are the platform's, as in
sign-off, and the netlists and SPEF files equal those that sign-off timed.
Each Liberty view of a partition was written in a session with its own
corner loaded, from constraints without driving cells. The constraints of a
mode are the level's file followed by the mode's file
(``constraints/<level>.sdc`` and ``constraints/mode_<mode>.sdc``, as the
level's sign-off configuration lists them), written out by the timer after
they were read with the routed clock tree. Port delays therefore name a
reference pin, the register whose clock arrives nearest the mean of the
level's own registers.

The GDS of the top contains the partitions' layouts. The memories and the
sensor are abstracts with no layout, and their cells are empty in the GDS.
In the release run the GDS of every level reached 0.023 um past the die area
at the north and south edges, where the standard cells' rails and wells end.

Outline and placement
---------------------

The figures of this section are inputs to the layout, set in
``flow/trembler_lb/config.mk`` and derived in ``doc/floorplan.rst``.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 547.776 x 218.16 um, origin at the lower-left corner
   * - orientation
     - R0, engine edge south; no other orientation was laid out or checked
   * - station band
     - y = 0 to 28.08 um along the south edge
   * - ``u_slice0``, ``u_slice2``, ``u_slice1``
     - x = 0, 84.24, 168.48; y = 28.08; 77.76 x 190.08 um; R0
   * - ``u_sensor``
     - origin (261.888, 30.0), 24 x 24 um, R0; centre x = 273.888 um, on
       the die's centre line
   * - ``u_slice3``
     - origin (292.896, 28.08), 77.76 x 190.08 um, R0
   * - ``u_border``
     - origin (376.704, 28.08), 171.072 x 190.08 um, R0
   * - column of top logic
     - x = 246.24 to 292.896 um, north of the sensor halo
   * - plain channels
     - 6.48 um between the west slices, 11.648 um west of the sensor halo,
       3.008 um east of it, 6.048 um between ``u_slice3`` and ``u_border``

Pins
----

Signal pins lie on M3 and M5 at twice their track pitch. Each group is
placed within its span below, and within a span the placer orders the pins
by the cells that they connect.

.. list-table::
   :header-rows: 1

   * - ports
     - count
     - edge
     - span x (um)
   * - ``eng0_*``
     - 940
     - south
     - 0 to 77.76, under ``u_slice0``
   * - ``eng2_*``
     - 940
     - south
     - 84.24 to 162.0, under ``u_slice2``
   * - ``eng1_*``
     - 940
     - south
     - 168.48 to 246.24, under ``u_slice1``
   * - ``core_clk``
     - 1
     - south
     - 247.32 to 291.816, under the column
   * - ``eng3_*``
     - 940
     - south
     - 292.896 to 370.656, under ``u_slice3``
   * - ``flt_*``
     - 1,294
     - south
     - 376.704 to 547.776, under ``u_border``
   * - ``reg_*``, ``sens_clk``, ``sens_rst_n``, ``sens_alarm``,
       ``core_rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 179
     - north
     - 247.32 to 291.816, over the column

The column's pins stand 1.08 um clear of ``u_slice1`` and ``u_slice3``,
whose obstructions reach the north edge. The exact pin positions are read
from the top's routed DEF of the release run.

Keep-outs and routing layers
----------------------------

.. list-table::
   :header-rows: 1

   * - region
     - rule
   * - sensor halo, x 257.888 to 289.888, y 26 to 58
     - hard placement blockage
   * - sensor outline, x 261.888 to 285.888, y 30 to 54
     - no routing on M1 to M7; its pins are reached on M5 from the north
   * - whole die
     - partitions route M2 to M6 and put their supply pins on M6; the top
       routes M2 to M7; M8 and M9 carry the top's power mesh alone

Chip-level signal wires may not cross the block on M1 to M9, because the
top routes its own signals and straps on M7 and holds its mesh on M8 and
M9.

Power
-----

The top has M7 straps (0.544 um wide, 5.4 um pitch) over the whole die that
meet the partitions' M6 pins, and a mesh of M8 and M9 straps 1.6 um wide,
a VDD and a VSS strap every 10 um. Bumps are 16 um pads on the M9 mesh. Each
rail has its own square array at a 40 um pitch over the whole die, aligned
on the sensor's centre (273.888, 42), the VSS array offset by half a pitch
in both directions.

.. list-table::
   :header-rows: 1

   * - net
     - sites (um)
     - extent of the centres (um)
     - sites
   * - VDD
     - (273.888 + 40 *i*, 22 + 40 *j*)
     - x 33.888 to 513.888, y 22 to 182
     - 63
   * - VSS
     - (293.888 + 40 *i*, 42 + 40 *j*)
     - x 13.888 to 533.888, y 42 to 202
     - 70
   * - ``VDD_SENSOR``
     - (273.888, 22) and (273.888, 62), taken from the VDD array
     -
     - 2

The counts are those of the bump feed points in
``signoff/trembler_lb.sources.toml``, which ``make check-bump-sources`` holds
to the layout. In the release run that check passed, and sign-off's ``ir`` fed VDD at 378 points, VSS at 420 and
``VDD_SENSOR`` at 18.

``VDD_SENSOR`` is the sensor's own net at core voltage. Its two sites feed it
instead of VDD through three M9 straps 1.2 um wide at x = 268.888, 273.888
and 278.888 um, from y = 14 to 70 um, which reach the sensor's five M8
``VDD_SENSOR`` bars. The mesh's M8 straps stop short of the sensor, and its
M9 VSS straps cross it, so ``VSS`` is shared and joined in metal. The chip's
bump plan must keep those two sites on ``VDD_SENSOR``.

The specification's static IR-drop limit of 3% on the core rails is shared
as 1% inside each partition and 2% at the top. ``VDD_SENSOR`` has 2% at the
top alone. The sign-off analysis takes 1.5 mW for each 64x64 memory, 3 mW
for each 256x128, 1 mW for each 256x32 and 0.3 mW for the sensor, and feeds
each bump as points on the M9 straps under its pad.

.. list-table:: Static IR drop in the release run
   :header-rows: 1

   * - level
     - share
     - VDD
     - VSS
     - ``VDD_SENSOR``
   * - ``ctx_slice``
     - 1%
     - 0.28%
     - 0.29%
     -
   * - ``border_store``
     - 1%
     - 0.35%
     - 0.28%
     -
   * - ``trembler_lb``
     - 2%, ``VDD_SENSOR`` 2%
     - 0.83%
     - 0.55%
     - 0.02%

The top's worst points lie at the border store (VDD, 5.8 mV) and in the
station band under it (VSS, 3.83 mV). Release 1.0 had 1.20% and 0.96% at
the top, before the memory clock gates took its power from 388.8 to
226.0 mW.

Power on the workload
~~~~~~~~~~~~~~~~~~~~~

Sign-off's power runs the bench's ``test=workload`` on the final netlist at
the signed-off period and adds the specification's 1.5 mW for each 64x64
memory and 2 mW for each border store memory. The top counts every
partition copy at its own run's figure. Every memory clock pin sits behind a
clock gate of its own in release 1.1 (``doc/plan.rst``, Memory clocks). The
memories' views charge a fixed energy on every clock-pin edge and nothing
for an access, so the saving is the views' figure: each memory's power
follows the share of cycles in which its clock runs. A memory whose power
rests on the access rather than the clock would save less.

.. list-table:: Power on ``test=workload``, mW
   :header-rows: 1

   * - level
     - release 1.0
     - release 1.1
     - memories, 1.0 to 1.1
     - each memory's view, 1.0 to 1.1
   * - ``ctx_slice``
     - 72.1
     - 38.5
     - 61.7 to 27.9
     - 6.20 to 6.23, then 1.94 to 2.11
   * - ``border_store``
     - 90.6
     - 62.9
     - 82.6 to 55.1
     - 3.16 to 3.17, then 1.44 to 1.45
   * - ``trembler_lb``
     - 388.8
     - 226.0
     - 379.5 to 217.2 (the five partitions and the sensor)
     -

The release 1.0 figures are from ``runs/2026-12-24-release-1.0.rst`` and
those of release 1.1 from its release run; each memory's view is read from
that run's ``power/instances.tsv``. Release 1.2, with its spare cells, gave
38.5, 62.9 and 226.2 mW. The sixteen
memory clock gates of a partition take 0.02 mW together.

Clocks, modes and resets
------------------------

``core_clk`` enters on the south edge under the column, between ``u_slice1``
and ``u_slice3``, and reaches every partition, the stations, the sequencer, the register port
and the core side of the sensor interface. ``sens_clk`` enters on the north
edge and reaches the sensor and the sensor side of its interface. The two
clocks are asynchronous to each other and to the register host.

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
   * - ``core_clk``
     - 888.9 ps (1.125 GHz)
     - 10 ns
   * - ``sens_clk``
     - 20 ns (50 MHz)
     - 10 ns

``func`` holds ``test_mode`` and ``scan_en`` at 0. ``shift`` holds both at 1,
with both clocks at 10 ns as the scan shift clocks.

The tree balances the band's port registers and the partitions' port
registers to one mean arrival, against a bar of 5% of the period (44.4 ps).

.. list-table:: Clock arrival in the release run
   :header-rows: 1

   * - figure
     - SS
     - FF
     - source
   * - ``core_clk``, mean at the top's port registers
     - 389.4 ps
     - 227.0 ps
     - ``make flat-timing``; sign-off ``clocks``
   * - ``core_clk``, mean and latest over every register
     - 394.9 ps, 411.4 ps
     - 236.6 ps, 251.2 ps
     - ``make flat-timing``
   * - furthest port register of the top from its mean (bar 44.4 ps)
     - 32.7 ps, before the mean
     - 23.0 ps, before the mean
     - sign-off ``clocks``
   * - each partition copy's port registers, from the top's mean
     - +1.7 to +11.5 ps
     - +7.6 to +15.9 ps
     - ``make flat-timing``
   * - a partition's own tree, mean at its registers from its ``core_clk``
       pin
     - slice 282.9 ps, border store 253.0 ps
     - 168.9 ps, 151.0 ps
     - the partitions' sign-off
   * - ``sens_clk``, mean at its port registers
     - 110.3 ps
     - 68.7 ps
     - the top's sign-off ``clocks``

The 2,598 registers that capture the engine and filter inputs straight
from their pins (the ``data_q`` registers of the four ``u_wbeat_station``
and four ``u_rreq_station`` copies and of ``u_flt_req_station``) sit behind
nine clock gates of their own. Each of these gates is clocked by a buffer
of its own from a net three or four levels higher in the tree, so that its
earliest register comes about 30 ps before the mean at SS and the hold of
the zero minimum input delay is met with one hold cell a port in place of
two or three buffers (``runs/2026-12-25-top-port-hold.rst``). Where no
tap comes within 2.5 ps of that aim, a delay cell beside the gate follows
the buffer (``runs/2026-12-25-early-clock-delay.rst``). In the release run
no station has one, and eight of the nine gates landed within about 5 ps of
their aim in the tree stage's estimate, their registers 20.3 to 32.7 ps
before the mean at SS in sign-off. Engine
0's write station did not: every tap early enough for it lay 142 um from
its gate, where the wire took the gate's clock slew past the 60 ps limit,
so its gate took a late tap, and its 422 registers came 2.0 to 11.1 ps
after the mean at SS. The top's hold repair then padded their inputs with
about 500 buffers, 929 on input ports in all against 616 in release 1.1
(``runs/2026-12-25-release-1.2.rst``). The mean moves with the early
registers: 389.4 ps at SS in the release run, 395.4 ps in release 1.1's.

In the release run the engine stations' input registers keep 212.5 ps of
setup slack at SS and the filter request station's 160.0 ps (sign-off
``slack``, timing facts of ``func`` at SS). The output budgets are unchanged
and count from the new mean.

Both resets are asserted asynchronously and released through a
synchroniser in their own domain. While ``core_rst_n`` is asserted every
ready and valid at the engine and filter ports and ``reg_ack`` are low, and
every ready is high again by the fourth edge after it rises.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - alone
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - clears the stations, queues, pipelines, register port and registers;
       withdraws a pending sensor request, whose result is dropped;
       ``sens_alarm`` keeps following the sensor; stored rows are undefined
       until written
   * - ``sens_rst_n``
     - 4 ``sens_clk`` cycles
     - withdraws a result not yet acknowledged; a busy measurement stays
       busy and starts again after the reset

``doc/interface.rst`` (Resets) specifies both in full, together with the
register access that a core reset cuts.

Port timing
-----------

The port delays count from the mean clock arrival at the top's port
registers, which the resolved constraints name as a reference pin.

.. list-table::
   :header-rows: 1

   * - ports
     - input delay, max and min
     - output delay, max and min
     - left to the neighbour
   * - ``eng*`` (the engines abut)
     - 355 ps, 0
     - 355 ps, 0
     - 355 ps of each cycle on its side of every port
   * - ``flt_*`` (the pipeline sits beyond the engines)
     - 445 ps, 0
     - 445 ps, 0
     - 445 ps
   * - ``sens_alarm``
     -
     - 444.5 ps, 0
     -
   * - ``scan_in``, ``scan_out``
     - 266.7 ps in ``func``, 2.5 ns in ``shift``
     - the same
     -
   * - ``reg_*``, resets
     - one core period, no hold check
     - one core period, no hold check
     - asynchronous

Nothing reads ``scan_out`` in functional operation, and the tester reads it
only while shifting, no sooner than four ``core_clk`` cycles after a capture
(see Scan). The sign-off and flat timing therefore give the outputs of the
``core_clk`` chains four cycles in ``func``, with their hold check at the
launch edge. The flow and ``make budget`` keep one cycle, so the layouts and
the partition budgets are unchanged.

The minimum delays of 0 ask two things of the neighbours at the block's
reference edge. An engine or the filter pipeline must hold its outputs until
that edge has reached the block's port registers, so its own clock-to-output
time and wire must cover any lead of its clock over the block's mean arrival,
plus the block's hold time. It must also capture the block's outputs with no
hold time of its own past that edge, because the block's fastest output can
change at the edge itself. The block's own timing met both at FF with 8 ps
of hold uncertainty in the release run (+9.9 ps at the top).
Meeting them costs the top hold buffers. Release 1.0 had 8,464: 6,138
delaying data from the engine and filter inputs (write beats, filter
requests and left samples) to the port registers, and 2,263 on flip-flop to
flip-flop paths, nearly all of them links of the top's own scan chains in
the order of placement. Release 1.1 orders those chains by the tree
(``runs/2026-12-24-top-scan-order.rst``), clocks the input registers early
and sizes each input buffer to a hold cell (Clocks, modes and resets), and
its release run kept 673 hold buffers at the top: 616 behind the inputs
(346 at the filter request station, 268 at the write stations), 24 behind
flip-flops and 33 behind other cells. The counts come from tracing each
hold buffer of the final netlist back through buffers to its source
(``scripts/hold_sources.py``). The engine and filter ports keep the
minimum input delay of 0 that their budgets give.

The interface places these obligations on the neighbours:

* every channel follows the valid/ready rules of ``doc/interface.rst``: the
  payload and valid are held until the transfer, and no ready depends on
  the other side in the same cycle;
* an engine and the filter pipeline take read beats and may stall them as
  ``doc/interface.rst`` (Clocks and conventions) allows;
* ``CONTROL.frame_start`` and ``FRAME`` are written only when
  ``doc/interface.rst`` allows (Superblock rows, Registers);
* the register host holds ``reg_write``, ``reg_addr`` and ``reg_wdata`` from
  before ``reg_req`` rises until it sees ``reg_ack``.

Scan
----

Every flip-flop but the synchroniser first stages, the reset synchronisers
and the top's seven reset registers is a scan flip-flop, stitched into
chains of one clock domain each (``doc/scan.rst``). A partition's chains
run straight from the top's ports.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - chains
     - flip-flops a chain
     - clock
   * - 8 *k* to 8 *k* + 7
     - slice *k*
     - 1,388 or 1,389
     - ``core_clk``
   * - 32 to 39
     - border store
     - 728 or 729
     - ``core_clk``
   * - 40 to 47
     - top
     - 971 or 972
     - ``core_clk``
   * - 48
     - top
     - 26
     - ``sens_clk``

The chain lengths are those of the chain files of the release run, 58,069
scan flip-flops in all, as in release 1.0. In
that run the scan shift test passed the 8 chains of each partition and all
49 at the top.

Every chain is non-inverting. The tester holds both resets inactive while
shifting, sets ``test_mode`` and ``scan_en`` to 1 for shift and to 0 for
functional operation, and changes either no sooner than four ``core_clk``
cycles after a capture edge or after the other changed, because the flow
times both test ports as four-cycle paths. No capture or ATPG pattern has
been run.

Partition budgets and flat timing
---------------------------------

``make budget`` times the synthesized top with each partition pin as an
endpoint or startpoint at the clock edge and adds the band wire, 56 um
(9.7 ps) to a station or 190 um (104.2 ps) from a top pin, rounded up to
5 ps. A port whose paths are held over several cycles (``test_mode`` and
``scan_en``, with their four-cycle multicycle path) gets no budget, and the
partition's own constraints time it. The committed budgets in
``constraints/<partition>_budget.sdc`` must cover what the script derives,
with a maximum no lower and a minimum no higher, and the partitions are
built and signed off to them. The hand-off carries
the derived budgets. Each partition's sign-off configuration repeats its
committed budgets as port limits. Release 1.2 took the budgets that
``make budget`` derived from its top, whose synthesis changed with the
revision code: nine ports moved by 5 to 40 ps, the largest being
``eng_wbeat_credit`` (240 to 275 ps) and ``seq_row_done`` (260 to 300 ps),
both register outputs with time to spare.

.. list-table:: Committed budgets of ``ctx_slice`` (ps)
   :header-rows: 1

   * - ports
     - input
     - output
   * - ``eng_rreq`` payload, ``eng_wbeat`` payload
     - 165
     -
   * - ``core_rst_n``
     - 180
     -
   * - ``eng_rreq_valid``, ``eng_wbeat_valid``, ``eng_rbeat_ready``
     - 220, 230, 170
     -
   * - ``seq_frame_start``, ``seq_row_beats``
     - 220, 195
     -
   * - ``eng_rbeat`` payload, ``eng_rbeat_valid``
     -
     - 75, 190
   * - ``eng_rreq_credit``, ``eng_wbeat_credit``, ``seq_row_done``
     -
     - 280, 275, 300
   * - ``scan_in``, ``scan_out``
     - 375
     - 375

.. list-table:: Committed budgets of ``border_store`` (ps)
   :header-rows: 1

   * - ports
     - input
     - output
   * - ``flt_req`` column, data and plane
     - 165
     -
   * - ``core_rst_n``
     - 180
     -
   * - ``flt_req_valid``, ``flt_req_write``, ``flt_rbeat_ready``
     - 230, 175, 175
     -
   * - ``flt_rbeat_data``, ``flt_rbeat_valid``, ``flt_req_credit``
     -
     - 65, 180, 235
   * - ``scan_in``, ``scan_out``
     - 375
     - 375

Minimum input delays
~~~~~~~~~~~~~~~~~~~~

Every partition input is launched by a register of the top, so its data
reaches the partition no sooner than that register's clock edge plus its
clock-to-output time, wire and buffers. ``make update-port-arrivals`` takes
the earliest arrival at each partition pin from the flat timing at FF in
``func`` and ``shift``, counted from the mean clock arrival at the
registers of that partition copy, which is the reference of the budgets
(``at_mean_arrival core_clk``). It writes them into
``constraints/port_arrivals.tsv``, and ``make budget`` sets each input's
minimum from the earliest arrival over every copy and both modes, rounded
down to 5 ps:

- in general, the arrival less 45 ps, and never below 0. Two layouts of the
  top, against partitions rebuilt with minima, moved single nets by up to
  33.6 ps against the release 1.0 run and the payload buses by up to 8 ps.
  The largest move was the border store's ``core_rst_n``, whose reset
  register took a clock branch 22 ps earlier and a lighter load;
- where only the data registers of the request and write-beat stations
  launch the input (``eng_rreq`` and ``eng_wbeat`` payloads, ``flt_req``
  column, data and plane), the arrival less 10 ps if that is lower, which
  goes below 0. Those registers also capture the engine and filter inputs,
  and the top clocks them on an early branch of their own (see above), so
  their data can reach a partition pin before the partition's registers are
  clocked. Between the two layouts of the top above, the data buses moved
  by up to 8 ps, and the early branch is placed to 2.5 ps at SS; 10 ps
  covers both. A margin of 15 ps cost the slice 31 um2 more cell area
  (6,149.4 um2 against 6,118.4 um2 in the flow, a goal of 6,150).

The figure stops at the output of the top's last driver, without the wire
to the partition pin, and the partition's own timing adds its model driver
to the minimum, so both errors are on the safe side.

The figures are the earliest of two runs, which
``constraints/port_arrivals.tsv`` names: the layouts of the release 1.1
candidate run (``runs/2026-12-25-release-1.1.rst``), the first with the
early stations, and the layouts rebuilt with the first minima below 0
(``runs/2026-12-25-station-minima.rst``). In the second, with the same
station clock, ``u_slice2``'s request payload arrived up to 18.5 ps earlier (``eng_rreq_start[2]`` at -20.9 ps against
its first minimum of -20 ps); ``make update-port-arrivals
PORT_ARRIVALS_KEEP=1`` keeps the rows of the runs before.
There, against minima of 0 for the station payloads, the flat timing's
arrival check failed on 31 inputs, the earliest 13.5 ps before the mean
(``u_slice0/eng_wbeat_ctx[1]``), while flat hold itself was met at
+7.60 ps. FF sets the minima because delays are shortest there, and the
flat timing checks them at SS as well. In the release run every partition
input arrived at or after its minimum in both modes, the nearest 13.4 ps
after it (``u_slice0`` ``eng_rreq_left_luma`` at FF).

.. list-table:: Earliest arrival at ``ctx_slice`` inputs at FF and minimum input delay (ps)
   :header-rows: 1

   * - inputs
     - launched by
     - ``u_slice0``
     - ``u_slice1``
     - ``u_slice2``
     - ``u_slice3``
     - minimum
   * - ``eng_rreq`` payload
     - ``u_rreq_station.data_q`` (early)
     - -11.5
     - -10.3
     - -20.9
     - -12.9
     - -35 to -15, by port
   * - ``eng_rreq_valid``
     - ``u_rreq_station.valid_q``, valid reset synchroniser
     - 28.7
     - 15.5
     - 27.8
     - 25.0
     - 0
   * - ``eng_wbeat`` payload
     - ``u_wbeat_station.data_q`` (early)
     - -13.5
     - -7.0
     - -9.0
     - -8.2
     - -25 to -15, by port
   * - ``eng_wbeat_valid``
     - ``u_wbeat_station.valid_q``, valid reset synchroniser
     - 34.5
     - 27.8
     - 28.0
     - 30.8
     - 0
   * - ``eng_rbeat_ready``
     - ``u_rbeat_station.ready_q``
     - 19.2
     - 21.3
     - 26.0
     - 28.8
     - 0
   * - ``seq_frame_start``
     - ``u_sequencer.frame_start_q``
     - 69.9
     - 41.6
     - 73.4
     - 45.2
     - 0
   * - ``seq_row_beats``
     - ``u_sequencer.beats_q``
     - 56.2
     - 42.9
     - 47.4
     - 68.1
     - 0
   * - ``core_rst_n``
     - ``slice_rst_n_q``
     - 30.3
     - 8.7
     - 7.6
     - 12.1
     - 0
   * - ``scan_in``
     - the top's ``scan_in`` pins
     - 66.0
     - 26.3
     - 48.5
     - 38.0
     - 0

The payload minima by port: ``eng_rreq_start`` -35; ``eng_rreq_edge`` -30;
``eng_rreq_beats``, ``eng_rreq_filter``, ``eng_rreq_left_luma`` and
``eng_wbeat_ctx`` -25; ``eng_rreq_strength``, ``eng_wbeat_chroma`` and
``eng_wbeat_luma`` -20; the other payload ports -15
(``constraints/ctx_slice_budget.sdc``).

.. list-table:: Earliest arrival at ``border_store`` inputs at FF and minimum input delay (ps)
   :header-rows: 1

   * - inputs
     - launched by
     - ``u_border``
     - minimum
   * - ``flt_req_data``
     - ``u_flt_req_station.data_q`` (early)
     - -11.8
     - -25
   * - ``flt_req_column``, ``flt_req_plane``
     - ``u_flt_req_station.data_q`` (early)
     - 5.3, 8.3
     - -5
   * - ``flt_req_write``
     - ``u_flt_req_station.data_q`` (early)
     - 101.7
     - 55
   * - ``flt_req_valid``
     - ``u_flt_req_station.valid_q``, valid reset synchroniser
     - 77.5
     - 30
   * - ``flt_rbeat_ready``
     - ``u_flt_rbeat_station.ready_q``
     - 48.9
     - 0
   * - ``core_rst_n``
     - ``border_rst_n_q``
     - 51.1
     - 5
   * - ``scan_in``
     - the top's ``scan_in`` pins
     - 48.4
     - 0

The partitions' timing views carry the minima. A partition padded for a
minimum below 0 asks less hold of the top at that pin than its budget
promises, and the top's layouts moved the station payloads by 12 to
18 ps between runs, so the flat arrival check failed twice more on minima
taken from earlier layouts. The view of each corner now raises every
input's hold check to the level's mean register clock arrival at that
corner plus the input's minimum (``flow/common/abstract.tcl``), and the
top repairs hold against it with its 10 ps margin, so each partition input
arrives at least its minimum after the partition's mean clock; the top's
sign-off reads the same views.

A partition's chains start at the top's ``scan_in`` pins, so its
``scan_in`` figure is the top's own minimum of 0 at those pins plus the
top's buffers and wire. ``constraints/mode_shift.sdc`` sets only the
maximum on scan inputs, so a partition keeps its budget's minimum while
shifting and the top keeps 0.

Minima below 0 cost the partitions hold delay on the payload inputs, and
three settings keep that cost down (``flow/<partition>/config.mk``):

- each input port's own buffer becomes a hold cell (HB1xp67 to HB4xp67,
  12 to 34 ps at FF against BUFx2's 13 ps) where the paths behind it miss
  hold, before the repair pads the rest, as at the top
  (``PORT_HOLD_SLACK`` 15 ps);
- the repair after placement takes setup alone
  (``flow/common/place_repair.tcl``): against ideal clocks every short
  payload path missed hold, and that repair padded 397 of them in the slice
  before the tree was built;
- the repair on the routed layout pads only the ends under its margin,
  7 ps in the slice and 10 ps in the border store, where sign-off read the
  request queue's input paths 3 ps under the flow's extraction, with the
  kit's hold cells (``flow/common/post_route.tcl``); padding every end up
  to its own aim took 226 to 286 buffers in the slice.

Flat timing
~~~~~~~~~~~

The flat timing reads every level's routed netlist and extracted parasitics
(each partition copy's by its instance path), links the whole top and times
it in both modes at SS and FF with the top's constraints, then measures the
clock arrival at the port registers of every partition copy. It also
measures the earliest arrival at every partition input as above, and fails
where one comes before its budget's minimum.

.. list-table:: Worst slack in the release run (ps)
   :header-rows: 1

   * - run
     - ``func`` SS setup
     - ``func`` FF hold
     - ``shift`` SS setup
     - ``shift`` FF hold
   * - flat timing
     - +46.72
     - +10.05
     - +89.50
     - +10.05
   * - ``ctx_slice`` sign-off
     - +47.9
     - +6.5
     - +7,118.0
     - +6.5
   * - ``border_store`` sign-off
     - +245.3
     - +9.0
     - +7,254.9
     - +9.0
   * - ``trembler_lb`` sign-off
     - +59.4
     - +10.1
     - +100.9
     - +10.1
   * - flat timing on the hand-off views
     - +47.93
     -
     -
     -

The flat timing of record counts the port delays from the register whose
clock arrives nearest the mean over every register, the partitions'
included, which in the release run was 394.9 ps at SS, 5.5 ps later than
the mean at the top's port registers. The hand-off constraints use the
top's own registers, as the top's sign-off does. The read-back times the
hand-off views in ``func`` at SS only, with the hand-off's own extraction
of each level rather than sign-off's parasitics, which the flat timing of
record reads. In release 1.1 the flat timing of record was worst at
``scan_out[4]`` in ``func``, 13.8 ps below the read-back, from a register of
``u_slice0``'s chain against a reference register of ``u_slice2`` whose
capture clock arrived at 366.2 ps with the early derate (finding F1).
Since release 1.2 the core scan outputs have four cycles in ``func``, and
both figures end inside the slices (+46.72 against +47.93 ps). The memories have a typical view only, derated by 10%, so
every figure through them is an estimate.

Spare cells and metal-only changes
----------------------------------

Every level's base layers carry pools of spare cells (``doc/plan.rst``,
Spare cells): 22 pools in each slice, 12 in the border store and 21 at the
top, each of two NAND2, NOR2 and inverters, a buffer, AOI21, OAI21, AOI22,
OAI22, XOR2, two ``SDFHx1``, an ``ICGx1`` and an ``HB4xp67`` hold cell, and at
the top also a ``DFFASRHQNx1`` and a ``DFFHQNx1``. Every register lies within
30 um of a full pool (38 um in the border store). The cells are named
``spare_<pool>_<kind>_<n>``; their inputs hang on ``TIELOx1`` (set and reset
pins on ``TIEHIx1``) and their outputs are open. ``make spare-pools`` writes
each routed level's pools, with every pool's centre, to
``build/spare_pools/<level>.rpt``; they also show on the placed pictures.
The spare cells are in the hand-off netlists and databases like any other
cell. Spare flip-flops have their clock tied low, so they are in no clock
tree and no scan chain, and the scan shift test counts them apart.

``ID[7:0]`` is the revision code, 0x31 in the base (``doc/interface.rst``).
Its bit *k* is driven by the tie ``revision_bit<k>`` at the top, on net
``revision_code<k>``, with ``revision_bit<k>_other`` of the other polarity
beside it; ``make spare-pools`` checks the pairs and the code.

A metal-only change (an ECO) is made on the routed database of the level it
changes and never changes the base: ``eco/README.rst`` describes the steps
and ``eco/eco.mk`` holds the targets. The RTL and test change is a patch in
``eco/<name>/`` that ``make`` applies to a copy of the sources; that copy is
synthesized as the new reference; a router script in ``flow/eco/`` moves
pins of spare cells from their ties to the design's nets (and, for the
revision code, moves a bit's net to its other tie), destroys the wires of
the touched nets and routes them again, on the metal layers only. Each ECO
has its own sign-off configuration, ``signoff/eco_<name>.toml``, with the
level's limits and a ``[frozen]`` table whose start is the routed base:
``frozen`` then proves that the base layers (every cell and fill in its
place), the ports, pins and outline are kept. The change is checked by
``equiv`` against the patched RTL's synthesis, ``rtl``, the patched bench,
``slack``, ``electrical``, ``routing``, ``drc`` and ``lvs``, and a changed
slice also by the top's flat timing with its new netlist and parasitics.
A changed partition keeps its pins and outline, so the top's layout still
fits it, and the flat timing with the new netlist and parasitics decides
whether the top needs a change of its own. Each change that alters function
also sets a new revision code at the top.

Two trials were made on the release 1.2 base and are not part of the
release (``runs/2026-12-25-eco-trials.rst``): the revision code set to 0x32,
and a change in the slice that takes a spare flip-flop and five spare gates
of the nearest pool.

Open items
----------

Release 1.2 (``runs/2026-12-25-release-1.2.rst``) passed every step of
``make signoff`` and ``signoff run --release`` at every level. The layout
of the present RTL (``runs/2026-12-26-early-clock-two-repeaters.rst``)
passed every step of its own and every sign-off check but the goals: the
power goal of the slice and of the top. The border store is
signed off. The same ``test=workload`` now moves 28,172 engine beats in its
window, where release 1.2's moved 24,852, because filtered beats come at
the rate that the specification asks, so the slice takes 41.61 mW against its goal of
40 mW and the top 239.33 mW against 235 mW. The slice's memories take
28.8 mW of that, the specification's 12 mW for the eight macros and
16.8 mW on their clock pins, one event for each beat read or written.

.. list-table::
   :header-rows: 1

   * - item
     - reason
   * - ``lanes16_filtered_one_beat_rate``
     - with ``LANES`` set to 16, which is not the built configuration, a
       filtered one-beat read whose beat needs the column to its right takes
       two array slots, *n* beats in *n* + 1 cycles
   * - ``ctx_slice:goals:power_mw``
     - 41.61 mW for a goal of 40; all but the memories would have to lose
       12.5% of their 12.8 mW, and three attempts on the slice saved at
       most 0.35 mW
   * - ``trembler_lb:goals:power_mw``
     - 239.33 mW for a goal of 235: four slices at 41.61 mW, the border
       store at 63.11 mW, the sensor at 0.30 mW and the top's own 9.50 mW

The sign-off also leaves these limits, which are not open items:

* ``drc`` ran on a sample of windows, 36 of 160 in the slice, 72 of 360 in
  the border store and 242 of 1,210 at the top;
* the sensor has no GDS, so no DRC or LVS of the sensor itself was run;
* the present layouts hold 169,535 placed cells against the
  specification's estimate of about 113,000, and sign-off's ``size`` check
  bounds the synthesized cells only;
* the slice's ``rtl`` check leaves part of its compare points to random
  simulation (20,000 cycles) rather than proof, since its bounded proofs
  give up on the edge filter's adder trees: 120 registers in the release
  1.1 run, and 1,151 of 34,952 points in its ``--release`` run and in the
  release 1.2 run, where the check's solver step ended without an answer.
  These are result registers of the edge filter and entries of the output
  queue behind them, whose next states depend only on the read window's
  registers. ``make equiv-final-ctx_slice``, one of the steps of ``make
  signoff``, proves the whole routed netlist of the slice equal to its RTL.
