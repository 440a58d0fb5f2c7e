Trembler-LB plan
================

Trembler-LB is built in ASAP7 at 1.125 GHz (888.9 ps) as a top level with five
placed partitions of two hardened designs and one black-box sensor. The
behaviour at the ports and registers is specified in ``interface.rst``. This
page fixes the structure, the partition boundaries and the clocking. The
floorplan is derived in ``floorplan.rst``: slices of 77.76 x 190.08 um and a
border store of 171.072 x 190.08 um on a die of 547.776 x 218.16 um, which
start at 52.0% and 51.8% utilization against the specification's 52%.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - level
     - instances
     - planned cells
     - memories
     - contents
   * - ``ctx_slice``
     - ``u_slice0`` to ``u_slice3``
     - 20,000
     - 8 x ``fakeregfile_64x64``
     - above row of one tile column, read rotate, edge filter lanes,
       above-left copies, output queue
   * - ``border_store``
     - ``u_border``
     - 19,000
     - 8 x ``fakeram_256x128``, 8 x ``fakeram7_256x32``
     - CDEF and loop-restoration rows, request pipeline, read queue
   * - ``trembler_lb``
     - top
     - 14,000
     - ``thermal_droop_sensor`` as ``u_sensor``
     - port stations, superblock sequencer, register port, sensor
       interface, reset and test control

RTL modules, one per file in ``rtl/``:

* ``ctx_slice``: ``slice_request_sequencer``, ``slice_memory_array``,
  ``read_rotate``, ``edge_filter_lane``, ``corner_save``, ``output_queue``
* ``border_store``: ``border_request_pipeline``, ``border_row_bank``,
  ``read_queue``
* ``trembler_lb``: ``port_station_in``, ``port_station_out``,
  ``superblock_sequencer``, ``register_port``, ``sensor_interface``
* wrappers: ``sram_64x64_1r1w``, ``sram_256x128_1rw``, ``sram_256x32_1rw``,
  ``clock_gate``, ``sync_2ff``, ``reset_sync``
* ``trembler_pkg``: widths and chain counts shared by the levels

The planned cells are the specification's estimate of 113,000 in all, which
the locked sign-off limits hold as each level's ``cells``. Sign-off's
``size`` check allows the synthesized netlist 1.5 times as many (30,000,
28,500 and 21,000). The layouts hold far more placed cells than planned,
because the estimate left out the scan flip-flops' inverters, the above-left
registers and the repair and hold buffers. The release run
(``runs/2026-12-24-release-1.0.rst``) placed 31,932 cells in each slice,
16,792 in the border store and 34,244 at the top, 178,764 in all, from
26,582, 11,137 and 19,206 synthesized cells, so these counts, not the
planned ones, size the design. Hold buffers account for 1,381 of a slice's
cells, 2,480 of the border store's and 8,464 of the top's. Release 1.1's
run (``runs/2026-12-25-release-1.1-third.rst``) placed 31,318, 15,275 and
26,394 cells, 166,941 in all, from 26,757, 11,145 and 19,195 synthesized
cells, with 337, 783 and 673 hold buffers. The first
floorplan held 194,301 placed cells (``runs/2026-12-24-first-pass.rst``).
Most of a slice is registers whose number the queues and pipeline fix: 9,886
of its 25,252 synthesised cells were flip-flops at the first synthesis, and
the above-left copies of commit ``793e3e2`` added 1,152 registers, 11,111 in
the release run.

The sizing parameter ``LANES`` of ``ctx_slice`` (8 or 16) is set once, as the
parameter's default, from the first synthesis. It is 8: the first synthesis
counted 131,262 cells with 8 lanes and 131,370 with 16, so 8 is the nearer
to 113,000, though by less than one day's RTL edits moved the count
(``runs/synthesis.rst``). The top instantiates the slices with no parameter
override.

Partition ports
---------------

Every partition runs on ``core_clk`` alone. Its reset input ``core_rst_n`` is
synchronous and low active, driven by a register in the top for each
partition. That register is cleared asynchronously by the top's reset level
and set at the first edge after the level rises, so a partition enters reset
with the top, even with the clock stopped, and leaves it one edge after the
readies rise. Every partition output comes from a register, and every partition
input is driven by a register in the top, so no combinational path crosses a
partition boundary or the station band.

Inbound channels use credits. The top's input station holds one entry and a
credit counter loaded with the depth of the partition's input queue. It
accepts at the port only while it holds a credit, and forwards the entry to the
partition at the next edge. The partition takes every entry it is given, and
returns one credit pulse, from a register, for each entry that leaves its
input queue. Both inbound stations of an engine port have the same latency, so
the slice sees the port's acceptance order, with a read and a write of the
same edge arriving at the same edge.

Outbound channels are valid/ready. The top's output station is a two-entry
register slice whose ready to the partition is a register.

.. list-table:: ``ctx_slice`` ports
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1, 1
     - clock, synchronous reset
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``SLICE_CHAINS`` each
     - scan chains, outputs 0 until stitched
   * - ``eng_rreq_valid`` and the ``eng_rreq_`` payload of ``interface.rst``
     - in
     - 1 + 65
     - read request from the station
   * - ``eng_rreq_credit``
     - out
     - 1
     - one pulse for each request that leaves the input queue
   * - ``eng_wbeat_valid``, ``eng_wbeat_addr``, ``_luma``, ``_chroma``, ``_ctx``
     - in
     - 1 + 422
     - write beat from the station
   * - ``eng_wbeat_credit``
     - out
     - 1
     - one pulse for each write beat that leaves the input queue
   * - ``eng_rbeat_valid`` and the ``eng_rbeat_`` payload
     - out
     - 1 + 447
     - read beat to the output station
   * - ``eng_rbeat_ready``
     - in
     - 1
     - the output station's registered ready
   * - ``seq_row_beats``
     - in
     - 7
     - beats per superblock row of this tile, 0 to 64
   * - ``seq_frame_start``
     - in
     - 1
     - one-cycle pulse: restart the superblock-row count
   * - ``seq_row_done``
     - out
     - 1
     - one-cycle pulse when a superblock row ends

.. list-table:: ``border_store`` ports
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``, ``core_rst_n``, ``test_mode``, ``scan_en``
     - in
     - 1 each
     - as for the slice
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``BORDER_CHAINS`` each
     - scan chains
   * - ``flt_req_valid``, ``flt_req_write``, ``_plane``, ``_column``, ``_data``
     - in
     - 1 + 650
     - request from the station
   * - ``flt_req_credit``
     - out
     - 1
     - one pulse for each request that leaves the input queue
   * - ``flt_rbeat_valid``, ``flt_rbeat_data``
     - out
     - 1 + 640
     - read beat to the output station
   * - ``flt_rbeat_ready``
     - in
     - 1
     - the output station's registered ready

The top's ``scan_in`` and ``scan_out`` are ``4 SLICE_CHAINS + BORDER_CHAINS +
TOP_CHAINS + 1`` wide: slice *k* takes bits from ``k SLICE_CHAINS``, then the
border store, then the top's ``core_clk`` chains, and the last bit is the
``sens_clk`` chain.

Memories
--------

A slice's tile column is 256 columns. Column *c* lives in memory pair *c* mod
4 at address *c* div 4. The even macro of a pair holds the column's luma (bits
39:0) and context word (bits 63:40), the odd one its chroma (bits 39:0). A beat
of four consecutive columns touches every pair once, at one of two adjacent
addresses. The macros are 1R1W, so one read slot and one write beat are served
in each cycle.

A read slot covers exactly the columns of a beat, so the above-left samples
must come from somewhere other than a second read of their pair. Bits 63:40 of
the odd macro of pairs 1 to 3 hold a copy of the column to the left, which is
in the same write beat: its luma sample 3, Cb sample 1 and bits 3:0 of Cr
sample 1. Bits 9:4 of that Cr sample (18 bits a group) and the last samples of
every fourth column (columns 4\ *g* + 3) are held in registers, loaded from
the written beats. A request whose start is not a multiple of 4 takes its
above-left samples from the copy beside its start column, read in its first
slot, and from the registers of the same group. A request whose start is a
multiple of 4 takes them from the registers of column *s* - 1 alone. Pair 0's
bits 63:40 are written as 0, because the column to the left of column 4\ *g*
belongs to another write beat. The copy is always as current as the start
column it sits beside, because both are written by the same beat, so it needs
no second generation. Only a start at a multiple of 4 can have a boundary
column to its left.

At the sixteen boundary columns (16\ *j* + 15) a second copy keeps the value from before the first write of the latest superblock
row that wrote it. The slice tags every accepted write beat with the parity of
its superblock row, and every column group (four columns) records the parity
of the row that last wrote it. A write from a new row to a boundary group moves
the first copy to the second before loading it. A read at a boundary column
takes the second copy when the above-left group's parity differs from the
parity of the group at the start column, which means that the superblock to
the left has already written its bottom row for the next superblock row. A
frame start and a reset set every group's parity to the value of the row
before row 0.

The border store holds a row in one ``fakeram_256x128`` (bits 9:2 of 16
samples) and one ``fakeram7_256x32`` (bits 1:0), with the address the 16-sample
column. Row *r* of plane *p* is bank 4\ *p* + *r*. A beat uses the four banks
of one plane. The macros are single-port, so one read or one write is served in
each cycle.

Every kit memory has only a typical view, so timing through it carries a 10%
derate, and figures that rest on it are estimates. Each macro has a model of the
project's own with the kit's pin names.

Memory clocks
-------------

The memories' Liberty views charge 1.345 pJ on every rising clock edge,
whether or not the memory is accessed, so each memory clock pin is driven by
a clock gate of its own (``clock_gate``, an ``ICGx1``) placed beside the
memory. A gate's enable is the same net as the memory's enable pin, so the
memory is clocked only in the cycles in which it is accessed. In the workload
run ``ren_in`` is high in 41 to 46% of cycles, ``wen_in`` in 18% and ``ce_in``
in 43%.

.. list-table::
   :header-rows: 1

   * - memory
     - gated pin
     - gate
     - enable, also on
   * - ``slice_memory_array.u_pair<p>_even``, ``_odd``
     - ``rclk``
     - ``u_read_gate``
     - ``read_enable[p]`` of ``slice_request_sequencer``, ``ren_in``
   * - same
     - ``wclk``
     - ``u_write_gate``
     - ``write_go`` of ``slice_request_sequencer``, ``wen_in``
   * - ``border_store.u_bank<b>.u_high``, ``.u_low``
     - ``clk``
     - ``u_gate``
     - ``bank_enable[b]`` of ``border_request_pipeline``, ``ce_in``

The eight write gates of a slice share one enable and are kept apart, so
that each stands next to its memory and its branch of the clock tree is as
short as the read gate's. Synthesis keeps every instantiated gate.

Each enable is decoded from registers of the request logic and must meet the
gate's setup at SS in the cycle before the access.
The gate's latch takes the enable while ``core_clk`` is low, so the memory
sees the rising edge at which ``ren_in``, ``wen_in`` or ``ce_in`` is high, the
same edge as with a free clock, and read latency is unchanged. In scan shift
``test_mode`` is 1 on the gates' test enables, so the memories are clocked on
every edge, as before. A core reset clears the request logic's valid
registers from its first edge, so the enables are low and the gates stay
closed until the first access after the reset, which clocks its memory on the
same edge as before.

The memories need 50 ps of hold on their inputs, so the tree builder clocks
each memory pin about 50 ps ahead of the registers
(``flow/common/memory_clocks.tcl``), through its gate and one clock buffer.
The read paths gain that time, and the paths into the memories and the gate
enables give it up.

The figures below come from three runs. Release 1.0 is the run of
``b550ca1``. The gating trial is the build of ``2856e02`` with this change
and the release 1.0 flow, laid out and signed off (``slack``, ``clocks``,
``power``) per partition, its clock arrivals taken on the flow's extracted
wires. The release 1.1 candidate is the run of
``runs/2026-12-25-release-1.1.rst``, timed as sign-off times it, on its
extracted parasitics. The clock arrivals of the release 1.1 and 1.2 runs
(``runs/2026-12-25-release-1.1-third.rst`` and
``runs/2026-12-25-release-1.2.rst``) are those of ``make clock-arrivals``,
which times the memory pins beside sign-off's own flip-flop arrivals.

.. list-table:: Memory paths, worst slack in ps (a dash where not measured)
   :header-rows: 1

   * - level, run
     - gate enable, setup at SS
     - gate enable, hold at FF
     - read data, setup at SS
     - memory inputs, setup at SS
     - memory inputs, hold at FF
   * - ``ctx_slice``, release 1.0
     -
     -
     - +514.7
     -
     -
   * - ``ctx_slice``, gating trial
     - +75.2
     - +136.8
     - +495.3
     -
     -
   * - ``ctx_slice``, release 1.1 candidate
     - +55.1
     - +169.5
     - +558.5
     - +93.6
     - +25.1
   * - ``border_store``, release 1.0
     -
     -
     -
     - +213.8
     -
   * - ``border_store``, gating trial
     - +242.5
     - +108.0
     -
     - +209.1
     -
   * - ``border_store``, release 1.1 candidate
     - +276.2
     - +124.2
     - +513.1
     - +252.3
     - +20.6

.. list-table:: Clock arrival at SS and FF, mean (least to most), ps
   :header-rows: 1

   * - level, run
     - registers at SS
     - memory pins at SS
     - registers at FF
     - memory pins at FF
   * - ``ctx_slice``, release 1.0
     - 271.5 (261.1 to 283.5)
     - 275.4 (267.6 to 280.2)
     - 162.8 (154.5 to 172.5)
     - 167.3 (160.8 to 172.4)
   * - ``ctx_slice``, gating trial
     - 281.8 (272.0 to 293.6)
     - 290.4 (282.2 to 296.4)
     - 170.8 (163.3 to 185.9)
     - 176.1 (170.2 to 183.5)
   * - ``ctx_slice``, release 1.1 candidate
     - 302.4 (292.6 to 311.6)
     - 253.9 (247.0 to 262.3)
     - 182.5 (170.9 to 192.5)
     - 153.1 (148.2 to 158.5)
   * - ``ctx_slice``, release 1.1 run
     - 271.1 (262.5 to 281.4)
     - 224.1 (215.6 to 234.4)
     - 164.5 (157.0 to 173.1)
     - 133.5 (127.9 to 140.6)
   * - ``ctx_slice``, release 1.2 run
     - 282.9 (274.3 to 290.7)
     - 239.7 (229.9 to 244.7)
     - 168.9 (161.5 to 178.0)
     - 142.6 (138.5 to 145.9)
   * - ``border_store``, release 1.0
     - 264.2 (250.0 to 280.6)
     - 263.6 (257.1 to 275.5)
     - 155.2 (145.0 to 167.0)
     - 161.0 (154.6 to 172.5)
   * - ``border_store``, gating trial
     - 268.1 (253.2 to 282.2)
     - 268.9 (260.7 to 277.2)
     - 158.3 (148.4 to 166.8)
     - 158.9 (152.3 to 167.9)
   * - ``border_store``, release 1.1 candidate
     - 286.6 (277.9 to 302.0)
     - 243.6 (233.0 to 254.4)
     - 170.3 (159.9 to 180.0)
     - 144.1 (136.5 to 150.0)
   * - ``border_store``, release 1.1 run
     - 271.8 (261.9 to 285.4)
     - 231.3 (223.6 to 235.9)
     - 164.7 (155.2 to 175.6)
     - 139.5 (133.9 to 143.2)
   * - ``border_store``, release 1.2 run
     - 253.0 (247.4 to 264.5)
     - 214.8 (204.9 to 223.4)
     - 151.0 (145.5 to 160.9)
     - 130.2 (122.4 to 135.3)

.. list-table:: Power on ``test=workload``, mW
   :header-rows: 1

   * - level, run
     - total
     - memories
     - each memory
     - clock
     - sequential
     - combinational
     - leakage
   * - ``ctx_slice``, release 1.0
     - 72.1
     - 61.7
     - 6.20 to 6.23
     - 2.02
     - 4.34
     - 4.05
     - 1.05
   * - ``ctx_slice``, gating trial
     - 38.4
     - 27.9
     - 1.94 to 2.11
     - 2.00
     - 4.30
     - 4.21
     - 1.05
   * - ``border_store``, release 1.0
     - 90.6
     - 82.6
     - 3.16 to 3.17
     - 1.37
     - 3.09
     - 3.57
     - 2.07
   * - ``border_store``, gating trial
     - 63.1
     - 55.1
     - 1.44 to 1.45
     - 1.25
     - 3.08
     - 3.69
     - 2.07

The memory group is sign-off's macro figure, and each memory the instance's
figure from its power report. The 16 gates of a partition take 0.02 mW.

The release 1.1 run (``runs/2026-12-25-release-1.1-third.rst``) has the
partitions rebuilt after that run with the station minima and the later
hold changes of finding P7 (``doc/design_review.rst``). Its sign-off
endpoint slacks (each level's ``timing/func/SS`` and ``FF`` tables) give,
in ps: the memory gate enables +61.0 setup at SS and +133.7 hold at FF in the slice, +203.2 and
+166.0 in the border store; the memory inputs +59.0 and +24.5 in the slice,
+180.8 and +21.1 in the border store; the slice's read data +568.6 at SS.
The border store's read-queue registers are worst at SS on their plane
select (+239.1), so their paths from the memories have at least that. The
memory pins' clock arrivals were measured afterwards on its sign-off
outputs by ``make clock-arrivals`` (table above). Its power figures are
38.5 mW for the slice and 62.9 mW for the border store, with the memories
at 27.9 and 55.1 mW. In the release 1.2 run the memory pins lead the
flip-flops by 43.2 ps at SS and 26.3 ps at FF in the slice, and by 38.2
and 20.8 ps in the border store, short of the 50 ps asked of the tree; the
memory inputs' hold at FF is part of each level's hold slack (+6.5 and
+9.0 ps).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - reaches
   * - ``core_clk``
     - 888.9 ps
     - 10 ns
     - every partition, the stations, the sequencer, the register port and
       the core side of the sensor interface
   * - ``sens_clk``
     - 20 ns
     - 10 ns
     - the sensor and the sensor side of its interface

The clocks are asynchronous. ``core_rst_n`` and ``sens_rst_n`` are asserted
asynchronously and released through ``reset_sync`` in their own domain. Every
ready and valid at the engine and filter ports, ``reg_ack``, and every station
valid toward a partition is gated by the top's asynchronously asserted reset
level, so nothing is accepted at the edge on which a reset begins. The readies
take the level of the top's ``core_rst_n`` synchroniser, and the valids and
``reg_ack`` that of a second synchroniser of the same input, which keeps the
load on each level small. Both levels are low whenever either has released,
so it does not matter if they release one edge apart. The stations' own
registers leave reset one edge after the readies rise, so an entry accepted at
that edge is kept.

Every flip-flop except synchroniser first stages, reset synchronisers and the
top's seven reset registers (control, stations, four slices and the border
store) is a scan flip-flop, with a synchronous reset where it needs one, because no ASAP7
scan flip-flop has an asynchronous reset. The alarm synchroniser's second stage
and the ``sens_alarm`` output register have no reset, so an alarm that rises
during a core reset still reaches the pin within 6 cycles. Chains stay within one clock domain. Clock gates are
``ICGx1`` behind ``clock_gate``, with their test enable on ``test_mode``.

Spare cells
-----------

Every level carries pools of spare cells in its base layers, so that a
functional change after the base masks are made needs new metal and vias
only. The mix of a pool follows the changes that a block like this one
takes after tape-out.

.. list-table::
   :header-rows: 1

   * - change
     - cells it takes
   * - decode of a new address or state
     - two NAND2 or NOR2 and an inverter
   * - compare of two bits, or an equality term
     - XOR2, then NOR2 or NAND2
   * - counter bit with an enable and a synchronous clear
     - a flip-flop, XOR2, AOI22 or OAI22 for the enable, NOR2 for the
       clear, and an inverter for the flop's inverted output
   * - new register bit with an enable
     - a flip-flop, AOI22 or OAI22 and an inverter
   * - a new path that misses hold
     - a hold cell
   * - two-way mux on a data path
     - AOI22 or OAI22 and an inverter
   * - a term added to an existing condition
     - AOI21 or OAI21
   * - a repaired path or a longer wire
     - a buffer
   * - a group of new registers that hold their value
     - a clock gate

One pool therefore holds 16 cells: two each of ``NAND2x1``, ``NOR2x1``
and ``INVx1``, one each of ``BUFx2``, ``AOI21x1``, ``OAI21x1``,
``AOI22x1``, ``OAI22x1`` and ``XOR2x1`` (all LVT, as on the design's
fastest paths), two ``SDFHx1`` (RVT, the design's own flip-flop), one
``ICGx1``, the design's clock gate, and one ``HB4xp67`` hold cell. At the
top, whose reset registers and synchroniser first stages are plain
flip-flops, each pool also holds a ``DFFASRHQNx1`` and a ``DFFHQNx1``. The
inputs sit on ``TIELOx1`` cells, ten pins at most to a tie, but for set and
reset pins, which sit on a ``TIEHIx1``, and the outputs are open. A pool
takes 2.48 um2 (3.24 um2 at the top) and about 5 by 1 um. A slice's pools
can hold one counter bit with enable and clear each, or two where the
``OAI22`` serves as the second XOR. Cells are named
``spare_<pool>_<kind>_<n>``, for instance ``spare_p07_xor2_0``, and the
ties ``spare_<pool>_tie_<n>`` drive nets ``spare_<pool>_tie_<n>_net``.

The distance from a register to its pool bounds what a change can add to a
path. A signal wire is 0.173 fF and 32 ohm per um. At the slow corner the
register's own ``SDFHx1`` (RVT) adds 7.3 ps per fF of load, so the wire to a
pool *d* um away adds 1.27 *d* ps, and an LVT gate of size 1 adds 5.1 ps per
fF (``INVx1``), so the wire back adds 0.88 *d* ps, each plus
0.5 *r c d*\ :sup:`2` in the wire itself. A change that takes a pool at
distance *d* from its registers therefore adds about 55 ps at 24 um and
75 ps at 32 um, against the period of 888.9 ps. The flow places pools so
that every register lies within 24 um (Manhattan) of one in the slices and
at the top, and within 32 um in the border store, whose registers sit in
three channels between memory columns and whose worst setup path has more
than 150 ps to spare. Legalization and repair move cells after the pools
are chosen, so the routed layout is held to 30 um and 38 um. A change on a
path with less slack than that (the slices' worst paths have 30 to 70 ps)
takes a nearer pool, where one is, or a larger cell than the pool's. A
reach short enough for those paths, about 13 um, would take some 3.4 times
the pools, more area than each level leaves for spares.

A change that takes a spare flip-flop or clock gate connects its clock pin
to the leaf net of the tree that clocks the registers it joins, so that it
is clocked with them, and its scan enable to the chain's ``scan_en`` if it
also joins a chain, or leaves it tied. Its new paths are timed by sign-off
at both corners, and a hold miss takes the pool's hold cell.

``flow/common/spare_cells.tcl`` runs after global placement, before the
detailed placement. It takes sites on a 4 um grid outside every block and
memory with a 4 um halo and outside every placement blockage, which keeps
pools out of the memory halos, the top's channels between partitions and
the sensor keep-out. It then picks, one at a time, the site that brings the
most registers not yet served within reach, until every register is. A
register that global placement left over a block counts at the block's
nearest edge, or at the row nearest to that edge where the edge has none,
as beside the sensor's keep-out, and a register left where no row is counts
at the nearest row. A register that no site reaches would get a pool at the
free site nearest to it. The gates and ties are ``dont_touch``, so repairs leave
them. The flip-flops and clock gates are not, because a ``dont_touch``
flip-flop stops the clock tree builder, but their clock pins are tied low,
so they are no sinks of the tree. The scan chains are stitched before the
pools exist, so the spare flip-flops are in no chain, and the scan shift
test counts them apart.

``scripts/spare_pools.py`` reports each routed level's pools (``make
spare-pools``, one of the steps of ``make signoff``): cells and area by
kind, each pool's centre, and for each kind the register farthest from the
nearest pool that holds it. It fails on a missing kind in a pool, a
register beyond the level's distance, a spare input on no tie or a spare
output on a net (unless a change has used that spare and says so). The
placed pictures show the pools in cyan with their names. The release 1.2
run (``runs/2026-12-25-release-1.2.rst``) placed 22 pools in each slice
(54.5 um2, 0.9% of its cell area), 12 in the border store (29.7 um2, 1.0%)
and 21 at the top (68.0 um2, 1.6%), and the farthest registers lie 25.4,
32.9 and 28.7 um from a full pool.

Revision code
~~~~~~~~~~~~~

``ID[7:0]`` comes from ``revision_code``, a module that synthesis keeps
whole, so that each bit is one tie cell of its own (0x31: ``TIEHIx1`` on
bits 0, 4 and 5, ``TIELOx1`` on the others). Before the tie repair of the
floorplan, ``flow/common/revision_ties.tcl`` renames them ``revision_bit<k>``,
their nets ``revision_code<k>``, and sets both ``dont_touch``, so each keeps
its single load. The spare step puts a tie of the other polarity,
``revision_bit<k>_other``, beside each. A bit is flipped by moving its net
from one tie to the other, in metal and vias only. ``make spare-pools``
checks on the routed top that each bit has its two ties within 2 um, one of
them driving the bit's single load, and that they give the expected code;
it fails on a code other than 0x31 in the base and on a pair of one
polarity.

Requirement coverage
--------------------

Each requirement of the specification is shown by the test, check or run
below, with its last figure. Bench runs are those of ``tb/README.rst``,
started by ``make bench``, and ``make bench`` and ``make model`` passed on the
slice RTL of ``793e3e2``; ``make model`` and ``make model-faults`` passed
again on 2026-12-26 (``doc/ordering_model.rst``, Results). Figures that a layout or sign-off run gives are
those of the release run (``runs/2026-12-24-release-1.0.rst``), on the
current floorplan, unless the row names another record. Its sign-off ran
the top's bench with ``test=workload``, ``filter``, ``edges``, ``corner``,
``ordering``, ``resets``, ``sensor``, ``registers`` and ``random`` (seeds 1
to 3), and every test passed. A row without a test says so.

.. list-table::
   :header-rows: 1
   :widths: 24 28 28 20

   * - requirement
     - shown by
     - last figure
     - run
   * - engine read latency, at most 11 cycles
     - bench ``test=workload``, figure ``engine_latency_cycles``; sign-off
       goal
     - 10, filtered or not, at ``LANES`` 8 and 16
     - bench at ``f2cbb75``; sign-off in
       ``runs/2026-12-26-sensor-handshake.rst``
   * - filtered beats in two cycles at ``LANES`` 8, no gap between requests
     - ``make bench-rate`` (``tests/rate``): 32 filtered one-beat reads that
       take the extra slot, and 16 pairs of a filtered and an unfiltered
       two-beat read, against the reference model
     - 63 cycles (at most 63) and 96 (at most 96)
     - bench at ``f2cbb75``
   * - filter read latency, at most 9 cycles
     - bench ``test=workload``, figure ``filter_latency_cycles``
     - 6
     - bench at ``793e3e2``; 6 again in the release run
   * - one beat per cycle on each engine port, streams
     - figure ``engine_stream_cycles`` (64 beats, engine always ready)
     - 64 cycles
     - bench at ``793e3e2``; 64 again in the release run
   * - one beat per cycle, one-beat reads at starts that are multiples of 4
     - figure ``engine_single_beat_cycles``
     - 64 cycles for 64 requests
     - bench at ``793e3e2``; 64 again in the release run
   * - one beat per cycle, one-beat reads at any other start
     - figure ``engine_odd_start_cycles`` and its locked goal of 64; bench
       assertions at starts 4\ *i* + 1, 4\ *i* + 2 and 4\ *i* + 3 and
       across superblock boundaries
     - 64 cycles for 64 requests
     - bench at ``793e3e2``; 64 again in the release run
   * - writes at one beat per cycle beside reads
     - bench ``test=workload`` and ``test=ordering`` (writes beside a long
       read)
     - 16 writes in 16 cycles
     - bench at ``c505b8c``; both tests passed in the release run, which
       records no figure for this
   * - superblock read and replace in 32 cycles
     - figure ``superblock_cycles``
     - 32
     - bench at ``793e3e2``; 32 again in the release run
   * - ordering, above-left and padding rules
     - Murphi models (``make model``); bench ``test=ordering``,
       ``test=corner``, ``test=edges``, ``test=filter``; reference model in
       every run
     - 2,760 ordering case runs, no error
     - bench at ``c505b8c``; the four tests passed in the release run,
       which does not run the models
   * - each reset alone, in mid-traffic
     - bench ``test=resets`` (resets alone and together in mid-traffic, a
       core reset in each of 16 cycles of a transfer)
     - no error
     - bench at ``c505b8c``; passed in the release run
   * - an access in the first cycle after each reset
     - bench ``test=resets`` (after a core reset), ``test=resets`` and
       ``test=sensor`` (a measurement started right after a sensor reset)
     - no error
     - bench at ``c505b8c``; passed in the release run
   * - resets at minimum length, alone and together
     - every reset of the bench is 8 ``core_clk`` or 4 ``sens_clk`` cycles
       long; ``both_resets`` in ``test=resets``
     - no error
     - bench at ``c505b8c``; passed in the release run
   * - resets from random start states
     - ``test=resets +verilator+rand+reset+2``, ``test=random +seed=3``,
       ``make -f tb/bench.mk bench-start-states`` (seeds 2 to 10)
     - 9 of 9 starts pass
     - bench at ``c505b8c``; the release run ran the first two, which
       passed, and not ``bench-start-states``
   * - each reset in each cycle of a sensor transfer
     - bench ``test=resets`` (``sensor_reset_sweep``)
     - no error
     - bench at ``c505b8c``; passed in the release run
   * - a measurement after a core reset reports no conversion from before
       it, with synchronisers that take a change one edge late
     - ``make bench-sensor`` (``tests/sensor``), 1,600 cut measurements
       with late synchronisers at random, and the same with prompt ones
     - no error; busy fell within 307.0 ns of the write without a reset
       (bound 327.1) and 373.2 ns after a cut (bound 447.1)
     - bench at ``bf576f1``
   * - no transfer accepted during a reset
     - port rule checks of every bench run
     - no error
     - bench at ``c505b8c``; passed in the release run
   * - alarm at the pin within 6 core cycles
     - bench ``test=sensor``, figure ``alarm_latency_cycles``; sign-off
       goal
     - 3 cycles
     - the release run
   * - sensor timing: outputs 0.4 to 2.0 ns after its clock, 1.5 ns setup,
       0.5 ns hold
     - the sensor's Liberty views (``doc/sensor.rst``); setup and hold on
       ``start`` in the top's sign-off ``slack``
     - met in both modes at SS and FF
     - the release run
   * - no control output unknown after reset
     - the four-state run, ``make -f tools/simulate.mk xcheck``
     - PASS
     - 2026-12-24 at ``87c034e``; not part of the release run
   * - scan shift through every chain
     - ``make scan-<level>`` (``doc/scan.rst``)
     - 8 of 8, 8 of 8, 49 of 49 chains, with the protocol check
     - the release run
   * - core clock at SS with 25 ps setup uncertainty, hold at FF with 8 ps,
       5% OCV
     - signoff ``slack`` and ``corners`` at every level
     - setup +34.7, +213.8, +53.1 ps; hold +10.1, +13.0, +10.6 ps
     - the release run
   * - power on ``test=workload``: slice at most 48 mW, border store at
       most 68 mW
     - signoff ``power`` and ``goals``
     - 41.61 and 63.11 mW, over the locked goal of 40 mW in the slice and
       within that of 65 mW in the border store (README, Targets)
     - ``runs/2026-12-26-sensor-handshake.rst``; 38.4 and 63.1 mW in the
       gating trial (`Memory clocks`_), on release 1.2's slower workload
   * - engine ports 355 ps, filter port 445 ps
     - top constraints; signoff ``sdc`` and ``slack`` with the port limits
     - met
     - the release run
   * - partition budgets
     - ``make budget``, also the first step of ``make handoff``
     - committed budgets derived again from the frozen top netlist with a
       190 um wire from a top pin, exactly as committed; ``test_mode`` and
       ``scan_en`` get none
     - the release run
   * - flat timing across both levels
     - ``make flat-timing``
     - PASS in both modes at SS and FF, setup +32.34 ps, hold +10.14 ps,
       partition port registers -2.7 to +9.9 ps from the top's mean against
       44.4 ps
     - the release run
   * - SLVT at most 35% of cells
     - ``make check-floorplan-<level>``
     - 5.0%, 0.0%, 0.8%
     - the release run
   * - starting utilization 52% per partition
     - ``make check-floorplan-<level>`` (51 to 53%); sign-off ``placement``
     - slice 52.0% (7,684 um\ :sup:`2` in 77.76 x 190.08 um), border store
       51.8% (16,850 um\ :sup:`2` in 171.072 x 190.08 um)
     - the release run
   * - outline at RTL freeze
     - sign-off goals ``die_area_um2``: at most 15,300, 34,500 and
       126,000 um\ :sup:`2`
     - 14,781, 32,517 and 119,503 um\ :sup:`2`
     - the release run
   * - plain top channels at most 12 um
     - ``make check-floorplan-trembler_lb``
     - 6.48 um between the west slices, 11.648 um and 3.008 um beside the
       sensor halo, 6.048 um east of slice 3
     - the release run
   * - sensor centred, 30 um in, 4 um halo, no routing on M1 to M7
     - ``make check-floorplan-trembler_lb``
     - centre x = 273.888 um on the die's centre line, outline 30 um above
       the south edge, halo x 257.888 to 289.888 um with no cell in it, M1
       to M7 obstructed over the sensor
     - the release run
   * - pin order and sides
     - ``make check-floorplan-<level>``
     - engines 0, 2, 1 west of the sensor, ``core_clk`` under the column
       (x = 265.329 um), engine 3 and the filter east of it on the south
       edge; 179 north pins over the column
     - the release run
   * - static IR drop: 1% in each partition, 2% at the top, 2% on
       ``VDD_SENSOR``
     - signoff ``ir`` at every level, bump feed points checked by ``make
       check-bump-sources``
     - 0.46%, 0.67%, 1.20%; ``VDD_SENSOR`` 0.02%; feed points match the
       layout
     - the release run
   * - routing layers: partitions M1 to M6, top M7, M8 and M9 power only
     - ``make check-floorplan-<level>`` (the flow's settings), ``make
       check-routed-<level>`` (the routed DEF's wires); signoff ``routing``
     - M2 to M6, M2 to M7, no signal net above M7; no signal wire or patch
       below M2 in ``runs/2026-12-26-sensor-handshake.rst``
     - the release run; that record's layout
   * - about 113,000 placed cells, 48 SRAMs
     - signoff ``size`` (synthesized cells at most 1.5 times the planned
       cells), ``placement`` and ``macros``
     - not met as placed cells: 178,764; synthesized 26,582, 11,137 and
       19,206, within ``size``; 48 memories
     - the release run
   * - hand-off views: databases, GDS, LEF, Liberty, netlists, SPEF, SDC,
       budgets
     - ``make handoff`` with its read-back, part of ``make signoff``
     - 14 of 14 checks pass
     - the release run
   * - equivalence of the netlist with the RTL
     - signoff ``equiv``; the equivalence check of the placed slice in CI
     - passed
     - the release run
   * - DRC and LVS
     - signoff ``drc`` and ``lvs``
     - passed, ``drc`` on a sample of windows (36 of 160 in the slice, 72
       of 360 in the border store, 242 of 1,210 at the top); the sensor has
       no layout
     - the release run
   * - spare cells at every level, every register within a stated
       distance of a full pool (release 1.2)
     - ``make spare-pools``
     - 22, 12 and 21 pools; farthest register 25.4, 32.9 and 28.7 um
       (limits 30, 38 and 30)
     - ``runs/2026-12-25-release-1.2.rst``
   * - revision code in ``ID[7:0]``, set by metal alone (release 1.2)
     - ``make spare-pools`` (ties and code); the ECO trial
       ``revision_0x32``
     - 0x31 in the base; 0x32 after the trial, which kept the base layers
     - ``runs/2026-12-25-release-1.2.rst``,
       ``runs/2026-12-25-eco-trials.rst``
   * - base ready for a metal-only change (release 1.2)
     - the ECO trials, each with ``frozen``, ``equiv``, ``rtl``, bench,
       ``slack``, ``electrical``, ``routing``, ``drc`` and ``lvs``
     - see the record
     - ``runs/2026-12-25-eco-trials.rst``
