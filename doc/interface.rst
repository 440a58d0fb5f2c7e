Trembler-LB interface
=====================

Trembler-LB keeps the above row of every tile column for four mode-decision
engines and the superblock-boundary rows for the loop-filter pipeline of one
AV1 encoder core. Frames are up to 4,096 luma samples wide, 10-bit 4:2:0, in
four tile columns. This page specifies everything that can be seen at the
ports and registers of the top level ``trembler_lb``. All samples are 10 bits
wide and unsigned.

Clocks and conventions
----------------------

Every channel of the engine and filter ports is a valid/ready channel on the
rising edge of ``core_clk``. A transfer happens at an edge where both valid
and ready are high. Once valid is high the payload is held and valid stays high
until the transfer, and ready may depend on nothing that the other side drives
in the same cycle. A read beat channel's valid never waits for its ready. A
request channel's ready falls when the queues behind it are full, and those
queues drain only while the read beats are taken, so an engine or the filter
must keep taking read beats while it has requests or write beats waiting (see
`Ordering on an engine port`_ and `Filter requests`_). A read beat channel may
stall for any finite time, provided the end of the stall never waits for the
block to accept a request or write beat.

``sens_clk`` (50 MHz) runs the sensor and the sensor side of its interface.
The register port is asynchronous to both clocks. ``test_mode`` and
``scan_en`` are held at 0 in functional operation.

A cycle count in this page counts ``core_clk`` edges. The *latency* of a read
is the number of edges from the edge that accepts the request at the port to
the first edge at which its first beat is valid at the port, counting the
latter.

Ports
-----

Engine ports
~~~~~~~~~~~~

Each engine *k* (0 to 3) has one port with the prefix ``eng<k>_`` and three
channels. Engine *k* is served by context slice *k*, which holds tile column
*k*. A tile column has 256 columns of 4x4 blocks (1,024 luma samples).

.. list-table:: Engine read request ``eng<k>_rreq`` (engine to block)
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``rreq_valid``, ``rreq_ready``
     - 1, 1
     - handshake
   * - ``rreq_start``
     - 8
     - start column *s* of the edge, 0 to 255
   * - ``rreq_beats``
     - 6
     - beats to return, minus one (*n* = 1 to 64)
   * - ``rreq_edge``
     - 8
     - available edge length in columns, minus one (*L* = 1 to 256)
   * - ``rreq_filter``
     - 8
     - filtered length in columns, minus one (*P* = 1 to 256)
   * - ``rreq_strength``
     - 2
     - intra edge filter strength, 0 (none) to 3
   * - ``rreq_corner_filter``
     - 3
     - corner filter enable for luma (bit 0), Cb (bit 1) and Cr (bit 2)
   * - ``rreq_left_luma``, ``rreq_left_cb``, ``rreq_left_cr``
     - 10 each
     - first left sample of each plane, used only by the corner filter

.. list-table:: Engine read beat ``eng<k>_rbeat`` (block to engine)
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``rbeat_valid``, ``rbeat_ready``
     - 1, 1
     - handshake
   * - ``rbeat_luma``
     - 160
     - four columns of four luma samples
   * - ``rbeat_chroma``
     - 160
     - four columns of two Cb and two Cr samples
   * - ``rbeat_ctx``
     - 96
     - four 24-bit context words
   * - ``rbeat_corner``
     - 30
     - above-left luma (9:0), Cb (19:10) and Cr (29:20); the same on every
       beat of a request
   * - ``rbeat_last``
     - 1
     - last beat of the request

.. list-table:: Engine write beat ``eng<k>_wbeat`` (engine to block)
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``wbeat_valid``, ``wbeat_ready``
     - 1, 1
     - handshake
   * - ``wbeat_addr``
     - 6
     - beat address *g*; the beat is columns 4\ *g* to 4\ *g* + 3
   * - ``wbeat_luma``, ``wbeat_chroma``, ``wbeat_ctx``
     - 160, 160, 96
     - as in a read beat

Column *j* (0 to 3) of a beat holds, with *x* counting samples from the
left:

.. list-table:: Beat layout
   :header-rows: 1

   * - field
     - bits of column *j*
   * - luma sample *x* (0 to 3)
     - ``luma[40j + 10x +: 10]``
   * - Cb sample *x* (0, 1)
     - ``chroma[40j + 20x +: 10]``
   * - Cr sample *x* (0, 1)
     - ``chroma[40j + 20x + 10 +: 10]``
   * - context word
     - ``ctx[24j +: 24]``

The context word is stored and returned unchanged. Its fields (partition
context, segment, reference pair, skip, transform size) are the engines'.

Filter port
~~~~~~~~~~~

The filter port ``flt_`` is served by the border store, which holds eight rows
of 4,096 samples: for luma and for interleaved chroma, CDEF rows 0 and 1 and
loop-restoration rows 0 and 1.

.. list-table:: Filter request ``flt_req`` and read beat ``flt_rbeat``
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``flt_req_valid``, ``flt_req_ready``
     - 1, 1
     - request handshake
   * - ``flt_req_write``
     - 1
     - 1 writes the beat, 0 reads it
   * - ``flt_req_plane``
     - 1
     - 0 luma, 1 chroma (Cb and Cr interleaved, Cb first)
   * - ``flt_req_column``
     - 8
     - 16-sample column, 0 to 255
   * - ``flt_req_data``
     - 640
     - write data; ignored for a read
   * - ``flt_rbeat_valid``, ``flt_rbeat_ready``
     - 1, 1
     - read beat handshake
   * - ``flt_rbeat_data``
     - 640
     - read data

A beat holds the plane's four rows at one column. Sample *i* (0 to 15) of row
*r* is ``data[160r + 10i +: 10]``, with *r* = 0 and 1 for CDEF rows 0 and 1
and *r* = 2 and 3 for loop-restoration rows 0 and 1. Every read request
returns exactly one beat, and a write returns nothing.

Register, sensor and test ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     - core clock, 1.125 GHz
   * - ``core_rst_n``
     - in
     - 1
     - core reset, low active, asynchronous assertion
   * - ``sens_clk``
     - in
     - 1
     - sensor clock, 50 MHz
   * - ``sens_rst_n``
     - in
     - 1
     - sensor-side reset, low active, asynchronous assertion
   * - ``sens_alarm``
     - out
     - 1
     - the sensor's alarm, synchronised to ``core_clk``
   * - ``reg_req``, ``reg_ack``
     - in, out
     - 1, 1
     - four-phase register handshake
   * - ``reg_write``
     - in
     - 1
     - 1 for a write
   * - ``reg_addr``
     - in
     - 8
     - byte address; bits 1:0 are ignored
   * - ``reg_wdata``, ``reg_rdata``
     - in, out
     - 32, 32
     - write and read data
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - test controls, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 49, 49
     - scan chains (``scan_out`` is 0 until the chains are stitched)

Engine reads
------------

A read request asks for *n* beats of the above row from start column *s*. Beat
*i* (0 to *n* - 1) holds columns *s* + 4\ *i* to *s* + 4\ *i* + 3, and the last
beat has ``rbeat_last`` set. The beats of one request are returned in order,
and requests are served in the order of acceptance.

The available edge ends at column *E* = min(*s* + *L*, 256), exclusive. No
column at or beyond *E* is read from the store, so no address wraps. A column
*c* >= *E* is padded: each luma sample equals luma sample 3 of column *E* - 1,
each Cb sample equals Cb sample 1 of column *E* - 1, each Cr sample equals Cr
sample 1 of column *E* - 1, and its context word is 0. This is the AV1 padding
of an above row past the available samples (AV1 Bitstream and Decoding Process
Specification, section 7.11.2), and it also defines every beat that runs past
column 255. Padding comes before filtering, as in AV1, so the filter of the
next section sees padded samples wherever *P* > *L*.

Above-left samples
~~~~~~~~~~~~~~~~~~

The unfiltered above-left sample *C* of each plane is:

* at *s* = 0, the plane's first sample of column 0 (luma sample 0, Cb sample
  0, Cr sample 0), as AV1 uses when there is no left neighbour;
* at a *boundary column* (*s* - 1 is 15 modulo 16, the last column of a
  64-sample superblock position), if column *s* - 1 was last written in a later
  superblock row than column *s* (see `Superblock rows`_), the samples of
  column *s* - 1 (luma sample 3, Cb sample 1, Cr sample 1) as they stood
  before that later row's first write to it;
* otherwise, the same samples of column *s* - 1 as they stand when the request
  is accepted.

The boundary rule gives the next superblock the bottom row of the superblock
row above, even after the superblock to its left has replaced its own bottom
row in the store, and it follows the columns' own rows, so a read of the next
superblock row issued before the current row's last write beat is answered
correctly too. Both the above-left column and column *s* count as columns of
the read for the ordering rules.

Where ``rreq_corner_filter`` is set for a plane, the plane's above-left sample
is replaced by the AV1 corner filter (AV1 Bitstream and Decoding Process
Specification, section 7.11.2, filter corner process):

    *C'* = (5 *left* + 6 *C* + 5 *A0* + 8) >> 4

with *left* the request's left sample of that plane and *A0* the plane's first
unfiltered above sample (column *s*). Otherwise *C'* = *C*. ``rbeat_corner``
returns *C'* of each plane. The engine needs *C* for Paeth prediction, where AV1
never filters the corner, and *C'* for directional prediction between 90 and
180 degrees.

Intra edge filter
~~~~~~~~~~~~~~~~~

Strength 0 returns the stored samples. Strengths 1 to 3 filter each plane's
edge as the intra edge filter process of the AV1 Bitstream and Decoding Process
Specification (section 7.11.2.12) does, with luma, Cb and Cr each filtered on
their own samples:

* the edge array is ``edge[0]`` = *C'* followed by the plane's samples of
  columns *s* to *s* + *P* - 1 in order, padded where a column is at or beyond
  *E* (4 per column for luma, 2 per column for Cb and for Cr), so its size is
  *sz* = 1 + 4\ *P* for luma and 1 + 2\ *P* for each chroma component (AV1's
  numPx);
* output sample *j* of the plane (counting from column *s*) is, for *j* + 1 <
  *sz*, (sum over *t* = 0 to 4 of *K*\ [*t*] ``edge[clip(j + 1 - 2 + t, 0,
  sz - 1)]`` + 8) >> 4, with the kernels *K* = {0, 4, 8, 4, 0}, {0, 5, 6, 5,
  0} and {2, 4, 4, 4, 2} for strengths 1, 2 and 3;
* ``edge[0]`` itself is not filtered here, and samples at columns >= *s* +
  *P* are returned unfiltered (stored, or padded at or beyond *E*).

Context words are never filtered.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

``LANES`` is the number of edge-filter lanes in each slice. A lane filters one
luma and one chroma sample position, so 16 lanes filter a beat in one cycle and
8 lanes in two. With ``LANES`` = 8 every beat of a filtered request takes two
cycles: the next beat at the port, of the same request or the next one,
follows two cycles after it.

A request takes one array slot per beat at every start column, plus one slot
when the strength is not 0 and min(*E*, *s* + *P*) > *s* + 4\ *n* (the last
beat then needs two stored samples to its right). The above-left samples never
take a slot of their own. Back-to-back requests follow without a gap, and the
engine port returns one beat per slot while the engine is ready. So unfiltered
requests run at one beat per cycle from any start column: a request of *n*
beats returns them in *n* cycles, and *n* one-beat requests return their beats
in *n* cycles, 4x4 and 8x8 blocks at odd positions included.

With ``LANES`` = 16, a filtered request whose last beat needs its right
neighbour runs at *n* beats in *n* + 1 cycles, so such one-beat requests run at
half rate (one-beat filtered requests whose edge runs on past the beat's
four columns). This
is a limitation of the ``LANES`` = 16 configuration. Removing it would take two
samples of each plane of every column (60 bits a column, about 15,000
flip-flops a slice) in registers. With ``LANES`` = 8 a filtered request of *n*
beats returns them in 2\ *n* cycles, with or without the extra slot, because
a slot that forms no beat is read while the lanes finish the beat before it.

.. list-table:: Latency without contention (cycles)
   :header-rows: 1

   * - stage
     - engine read
     - filter read
   * - top input station
     - 1
     - 1
   * - partition input register, column arithmetic, overlap check
     - 2
     - 2 (plane select)
   * - memory read
     - 3
     - 3
   * - read data register
     - 4
     - 4 (plane multiplexer)
   * - rotate
     - 5
     - 5 (border output register)
   * - window complete
     - 6
     - 6 (top output station)
   * - filter sums (with ``LANES`` = 8, the first half's sums and rounding)
     - 7
     -
   * - rounding, strength select, queue write (with ``LANES`` = 8, the
       second half)
     - 8
     -
   * - slice output register
     - 9
     -
   * - top output station
     - 10
     -
   * - **latency**
     - **10**
     - **6**

An engine read has this latency at either ``LANES``, filtered or not, and so
does a read that takes the extra slot. The specification's limits are 11
cycles for an engine read and 9 for a filter read.

Engine writes
-------------

A write beat replaces columns 4\ *g* to 4\ *g* + 3, all planes and context
words, with its data. Writes take effect in order of acceptance, one per cycle
when nothing holds them.

Superblock rows
~~~~~~~~~~~~~~~

Each slice counts the write beats it accepts. A superblock row of tile column
*k* begins with the acceptance of its first write beat and ends with the
acceptance of its *B*\ :sub:`k`-th, where *B*\ :sub:`k` is the number of
beats per row of that tile (register ``ROWS<k>``), and the next write beat
belongs to the next superblock row.
Within a superblock row the write beats go from left to right, so a column
group is never written in a row before the group to its left. The boundary
rule compares the rows of two groups, so it holds for start columns inside the
tile's width (*s* < 4\ *B*\ :sub:`k`); at a start column beyond it the
above-left sample of a boundary column is undefined. Each
column records the row of the write beat that last wrote it, and this decides
the above-left rule at boundary columns. The count restarts at 0 after a frame start (``CONTROL.frame_start``)
and after a core reset. After either, every column counts as last written in
the row before row 0. Every superblock row must write every beat of its tile
width exactly once. A slice whose *B*\ :sub:`k` is 0 never ends a row.
``CONTROL.frame_start`` must be written only while no engine transfer is
accepted and not yet completed.

Ordering on an engine port
~~~~~~~~~~~~~~~~~~~~~~~~~~

Requests and write beats are ordered by the edge at which the port accepts
them. Where a read request and a write beat are accepted at the same edge, the
read counts as the older.

* A read returns the row as it stood when the read was accepted, with every
  older write beat applied and no younger one, except for the above-left rule
  at boundary columns.
* A write beat whose columns overlap a column that an older read has still to
  fetch is held until that column has been fetched. A read still has to fetch
  its above-left column until it has taken it, wherever it comes from (array,
  column registers or boundary copy). A read request waits until every older
  write beat has been written. The port keeps accepting write beats
  until its input queue (4 beats) is full, and then ``wbeat_ready`` is low.
  The read request queue holds 4 requests.
* Write beats are written in order, so a write beat waits behind an older held
  write. Otherwise writes to columns that no older read still needs go on at
  full rate.

The engine must keep accepting read beats while any of its write beats waits.
A write beat held behind an older read can only complete once that read has
fetched its columns, and a read can only fetch while its output queue has
room, so an engine that stops taking read beats until a write is accepted can
stop its own port.

Filter requests
---------------

The filter port serves its single request stream in order of acceptance, one
request per cycle. A read after a write to the same plane and column returns
the written data, and a read before it the old data. Read beats return in
request order, one per cycle with the filter always ready. A 128-sample
superblock is 8 luma and 8 chroma beats, read and then replaced in 32 requests.

The request queue holds 4 requests, and a read is issued only when its beat
has room in the read queue. While ``flt_rbeat_ready`` is low, reads stop
there, and later requests, writes included, wait behind them. The filter must
therefore keep taking read beats while it has requests waiting.

Registers
---------

The register port is a four-phase handshake with bundled data. The host sets
``reg_write``, ``reg_addr`` and ``reg_wdata`` and then raises ``reg_req``, and
holds them until it sees ``reg_ack`` high. The block performs the access,
drives ``reg_rdata`` and then raises ``reg_ack``. The host lowers ``reg_req``,
and the block then lowers ``reg_ack``. The host starts the next access only
after ``reg_ack`` is low. ``reg_ack`` rises at most 5 ``core_clk`` cycles after
``reg_req`` rises, and falls at most 5 cycles after it falls. Where ``reg_req``
rises before the first ``core_clk`` edge after ``core_rst_n`` rises, ``reg_ack``
rises at most 6 cycles after ``core_rst_n`` rises. ``reg_rdata`` is 0 outside
a read and holds its value while ``reg_ack`` is high. While ``core_rst_n`` is
asserted, ``reg_rdata`` is 0 from the first ``core_clk`` edge on.

.. list-table:: Register map
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
   * - 0x00
     - ``ID``
     - read
     - 31:8 block identifier 0x544C42; 7:0 revision code, 0x31 in the
       base layers
     - 0x544C_4231
   * - 0x04
     - ``FRAME``
     - read, write
     - 10:0 frame width in 4-sample columns (1 to 1,024); 16 superblock size
       (0: 64 samples, 1: 128 samples)
     - 1,024 columns, 128 samples
   * - 0x08
     - ``CONTROL``
     - write
     - 0 ``frame_start``: restarts every slice's superblock-row count; 1
       ``sensor_start``: starts a measurement if the sensor is idle. Reads 0.
     - 0
   * - 0x0C
     - ``SENSOR``
     - read, write 1 to clear bit 3
     - 0 busy; 1 result valid; 2 alarm (the level at ``sens_alarm``); 3 alarm
       seen since last cleared
     - 0, but bit 2 follows ``sens_alarm``, and bit 3 is set within 5 cycles
       after ``core_rst_n`` rises while ``sens_alarm`` is high
   * - 0x10
     - ``RESULT``
     - read
     - 9:0 temperature code; 25:16 voltage code
     - 0
   * - 0x14 + 4\ *k*
     - ``ROWS<k>``
     - read
     - 15:0 superblock rows completed by slice *k* since the frame start;
       22:16 beats per row *B*\ :sub:`k` of the row in progress, or, between
       rows, of the next row
     - 0; *B*\ :sub:`k` from ``FRAME``
   * - 0x24
     - ``FILTER``
     - read
     - 15:0 filter reads accepted; 31:16 filter writes accepted, each modulo
       65,536 since reset
     - 0

The revision code in ``ID[7:0]`` tells metal revisions apart. Each of its
bits is driven by a tie cell of its own, with one of the other polarity
beside it, so a change of metal alone can set any code. The base layers give
0x31, and each metal-only change that alters function sets a new code
(0x32, 0x33, and so on). Software reads ``ID`` once after reset, takes
``ID[31:8]`` = 0x544C42 as the block, and ``ID[7:0]`` as its revision: 0x31
is the base, and any other value names the metal revision and the changes it
carries, as its release notes list them. The code tells apart the metal
revisions of one set of base layers; a new base starts again at 0x31, and
releases before 1.2, whose ``ID`` read the same value, had no spare cells.

Other addresses read as 0 and ignore writes. A write to ``FRAME`` takes effect
for rows that begin at or after the second ``core_clk`` edge after its
``reg_ack`` rises. A frame width of 0 is stored as 1, and one over 1,024 as
1,024. A new width is written together with a frame start, before the frame's
first row, because the above-left rule at boundary columns holds only among
the rows since the last frame start.

The tiles follow AV1's uniform tile spacing with four tile columns. With *F*
the frame width in columns and *W* = 16 or 32 columns per superblock,
*S* = ceil(*F* / *W*) superblocks span the frame and each tile is
*T* = ceil(*S* / 4) superblocks wide. Tile *k* starts at column *k T W* of
the frame, holds *w*\ :sub:`k` = min(max(*F* - *k T W*, 0), *T W*) columns,
and has *B*\ :sub:`k` = ceil(*w*\ :sub:`k` / 4) beats per row.

Sensor
------

The thermal and droop sensor measures when its ``start`` input is high at a
``sens_clk`` edge. It then returns a 10-bit temperature code and a 10-bit
voltage code with ``done``, and drives ``alarm`` at any time.

A write of 1 to ``CONTROL.sensor_start`` while ``SENSOR.busy`` is 0 starts a
measurement: busy rises and result valid falls. The request crosses to the
sensor clock and the result returns by a four-phase level handshake, with the
codes held on the sensor side until the core's acknowledge returns. The sensor
side also returns its synchronised copy of the request level, and the core
raises a new request only when its own request is low and that copy and the
result level have both been low at two ``core_clk`` edges in a row, so a
request withdrawn by a core reset is seen as withdrawn on the sensor side
before the next one starts. One edge is not enough, because the sensor side
can change the two levels at one edge and their synchronisers can take the
changes one edge apart. When the result arrives, ``RESULT`` is loaded and result valid rises. Busy falls once the
handshake has returned to idle. A write while busy is ignored. A measurement,
from the write of ``CONTROL.sensor_start`` to the fall of busy, takes at most
12 ``sens_clk`` cycles plus 8 ``core_clk`` cycles beyond the sensor's own
conversion time. After a core reset that cut a measurement, the next one can
first wait for the cut conversion and take up to one more conversion time and
2 ``sens_clk`` cycles beyond that bound. One that a sensor reset restarts
meets the bound counted from the end of that reset.

``sens_alarm`` follows the sensor's alarm within 6 ``core_clk`` cycles of the
sensor's output changing, also while ``core_rst_n`` is asserted, because its
synchroniser and output register have no reset.

Resets
------

Both resets are asserted asynchronously and released synchronously to their
own clock.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - every station, queue and pipeline, the register port, the
       superblock-row counts, ``FRAME``, ``SENSOR``, ``RESULT``, ``ROWS`` and
       ``FILTER``, and the core side of the sensor handshake
   * - ``sens_rst_n``
     - 4 ``sens_clk`` cycles
     - the sensor side of the sensor handshake

While ``core_rst_n`` is asserted, from the asserting edge on, every ``ready``
and every ``valid`` at the engine and filter ports is low, and ``reg_ack`` is
low, so no transfer is accepted at the edge at which a reset begins or during
it. Transfers accepted before the reset and not yet completed are discarded.
The stored rows and the above-left copies are undefined after a core reset and
must be written before they are read. Every ``ready`` of the engine and filter
ports is high again by the fourth edge after ``core_rst_n`` rises, with the
partitions' input queues empty.

A core reset alone withdraws a pending sensor request. The sensor side finishes
any conversion and drops its result without delivering it, and the core starts
no new request until the handshake has returned to idle, so a result from
before the reset is never reported. ``sens_alarm`` keeps following the
sensor.

A sensor reset alone withdraws a result that has not been acknowledged. A
measurement that was busy stays busy, and once the reset ends, the sensor side
starts it again, so a reset of either side can withdraw a request but never
create one. The sensor itself has no reset, so the first result after a
sensor reset can come from a conversion that began before it.

A register access whose ``reg_req`` is still high when a core reset ends is
performed again after the reset, because the block sees a new request. A host
that resets the core during an access repeats nothing itself.
