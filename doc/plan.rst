Trembler-LB plan
================

Trembler-LB is built in ASAP7 at 1.125 GHz (888.9 ps) as a top level with five
placed partitions of two hardened designs and one black-box sensor. The
behaviour at the ports and registers is specified in ``interface.rst``. This
page fixes the structure, the partition boundaries, the clocking and the
floorplan.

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
     - 29,000
     - 8 x ``fakeregfile_64x64``
     - above row of one tile column, read rotate, edge filter lanes,
       above-left copies, output queue
   * - ``border_store``
     - ``u_border``
     - 15,000
     - 8 x ``fakeram_256x128``, 8 x ``fakeram7_256x32``
     - CDEF and loop-restoration rows, request pipeline, read queue
   * - ``trembler_lb``
     - top
     - 25,500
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

The planned cells are placed standard cells without tap cells, as the first
placement counted them (``runs/2026-12-23-*-place.rst``), about 156,000 in
all. The first estimate of 113,000 (20,000 a slice, 19,000 for the border
store, 14,000 for the top) left out the scan flip-flops' inverters, the
above-left registers and the repair buffers. Most of a slice is registers
whose number the queues and pipeline fix: 9,886 of its 25,252 synthesised
cells are flip-flops.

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

The last samples of every fourth column (columns 4\ *g* + 3) are also held in
registers, loaded from the written beats, so a request whose start is a
multiple of 4 takes its above-left samples from them and needs no read of the
above-left column. At the sixteen boundary columns (16\ *j* + 15) a second
copy keeps the value from before the first write of the latest superblock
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
