Ordering models
===============

The ordering rules of an engine port are model-checked in two Murphi models
under ``model/murphi/``, run by rumur. ``engine_port.m`` is the message model
of one engine port, from the engine through the top's stations and the slice's
input queues to the array, the boundary copy and the output path.
``slice_pipeline.m`` is the slice read pipeline cycle by cycle, with the
tables that decide read issue, write issue and the write hold. A slot reads
the columns of one beat from any start column, so a slot of a read whose
start is off the beat grid reads two addresses. Both models keep
a reference row in port acceptance order and compare every value that a read
takes from the array, the column registers or the boundary copy with it.

``make model`` builds both checkers under ``build/model/`` and runs them, and
fails on any error. It runs outside CI. ``make model-faults`` builds each
wrong rule listed under `Wrong rules`_ and fails unless every one of them
stops with a counterexample. Its traces are left in ``build/model/faults/``.

Size
----

Both models use the smallest geometry at which a read, a write and an
above-left sample collide, and in which a row goes on after the start group of
a boundary read. The real geometry is scaled as follows.

.. list-table::
   :header-rows: 1

   * - quantity
     - design
     - models
   * - columns per beat (memory pairs)
     - 4
     - 2
   * - columns in the tile column
     - 256
     - 8 (write beats 0 to 3)
   * - boundary columns
     - 16 *j* + 15
     - column 3 (write beat 1), start column 4 (write beat 2)
   * - beats per superblock row *B*
     - 1 to 64
     - 4
   * - input queue depth (credits)
     - 4
     - 2
   * - slice output queue, top output station
     - pipeline depth plus round trip, 2
     - 1, 2
   * - reads the engine keeps outstanding
     - any
     - 3
   * - sample values
     - 10 bits
     - 2 values, a scalarset (symmetry reduced)

Every column of a written beat carries the beat's value, so a value identifies
the write that produced it. The engine writes the beats of each row from left
to right, each exactly once, and may raise either channel in any cycle. No read
takes beat 3, so its writes carry no value. The beat is there so that a row
goes on after it has written beat 2, which lets a boundary read be accepted
between the row's write of its start group and the row's last write beat (a
read-ahead). The engine issues four read kinds, which between them take the
above-left sample from each of its sources:

.. list-table::
   :header-rows: 1

   * - kind
     - request (model columns)
     - above-left source
     - array slots
   * - 0
     - *s* = 0, 2 beats, unfiltered
     - column 0, first sample, from the first slot
     - beat 0, beat 1
   * - 1
     - *s* = 1, 1 beat, right neighbour needed
     - column 0, split between the copy beside column 1 in the array and the
       column registers
     - window of columns 1 and 2 (beats 0 and 1), extra slot for column 3
   * - 2
     - *s* = 2, 1 beat, right neighbour needed
     - column 1 from the column registers
     - beat 1, extra slot for column 4
   * - 3
     - *s* = 4, 1 beat, unfiltered
     - column 3 from the boundary copy
     - beat 2

Engine port model
-----------------

``engine_port.m`` has one rule for each message: the engine raising ``rreq``
or ``wbeat`` and taking ``rbeat``, the port accepting into a station, a station
forwarding into the slice, a credit returning, a read leaving its queue, a read
fetching one beat, a write being written, and a beat moving from the output
queue to the output station. Rules interleave freely, so every acceptance
order and every relative speed of the parts is covered. A read and a write
accepted at one edge are one of these interleavings, with the read first.

The slice keeps one order list across its two input queues. A read leaves its
queue only when no older write is ahead of it. The head write is written only
when no older read, fetching or still queued, needs its columns. A read needs
the columns of its beats still to fetch, its right neighbour until the last
beat, and its above-left column until its first beat.

Every write beat takes the slice's row parity when it reaches its queue, and
the fourth write beat to reach the queue ends the row. Writing a beat records
its parity for the beat (``group_parity``). A write to beat 1 whose parity
differs from the one recorded for beat 1 first moves column 3 into the second
copy. A boundary read takes the second copy when the parities of beats 1 and 2
differ, and the current column 3 otherwise. Reads carry no row tag. A frame
start sets every parity to 1, the parity of the row before row 0.

A message that its receiver can't take is an error: an entry forwarded into a
full input queue, a credit that would exceed the queue depth, a read beat with
no read outstanding and a ``last`` flag out of place. Credits are also checked
as an invariant. A deadlock is a state from which no rule leads to another
state.

Slice pipeline model
--------------------

``slice_pipeline.m`` has one rule, the clock edge, whose parameters are the
engine's choices for the next cycle (a new request, a new write beat and its
value, ``rbeat_ready``) and the read data of a macro read that meets a write to
the same address. It holds every register that decides order:

.. list-table::
   :header-rows: 1

   * - register
     - contents
   * - ``rstation``, ``wstation``, ``rcredit``, ``wcredit``
     - top input stations of one entry, credit counters loaded with the queue
       depth
   * - ``rcredit_pulse``, ``wcredit_pulse``
     - credit pulse registers, one for each entry that leaves a queue
   * - ``rqueue``
     - read queue, each entry with ``writes_before``, the count of older
       writes still queued
   * - ``wqueue``
     - write queue, each entry with its row parity and ``reads_before``, the
       count of older reads still queued
   * - ``slice_count``, ``slice_parity``
     - write beats accepted in the current row, row parity
   * - ``current``, ``current_slot``
     - the read whose slots are being issued
   * - ``mread``, ``mwrite``
     - the read slot and the write in the memory stage
   * - ``data_valid``, ``data_last``
     - stages 4 to 8, merged into one
   * - ``store``, ``copy_previous``, ``group_parity``
     - array, second copy of column 3, row parity of the last write of each
       beat
   * - ``out_queue``, ``out_station``
     - slice output queue, two-entry top output station

A request accepted at edge *e* sits in its station in the next cycle, reaches
its queue at edge *e* + 1, is at the queue head for the overlap check in the
cycle after, and reads the macro one cycle later, as in the latency table of
the interface specification. Stages 4 to 8 only carry data in order and never
stall, so they are merged into one stage and the output queue is scaled with
them. In each cycle the pipeline issues at most one read slot and one write:

* the sequencer issues the next slot of ``current``, or slot 0 of the queue
  head when its ``writes_before`` is 0, so back-to-back reads follow without a
  gap;
* a slot that completes a beat issues only while the output queue, counting
  the beats in flight, has a free entry;
* the head write issues unless ``current`` or one of the first
  ``reads_before`` queued reads still needs its address, with the slot issued
  in this cycle and the above-left column of a read that has not issued slot 0
  both counted as still needed;
* an issued write decrements ``writes_before`` of every queued read, and an
  issued read slot 0 decrements ``reads_before`` of every queued write.

The array write, the column registers, the copy move and the parity of the
written beat all take effect at the edge that ends the write's memory stage. A
read samples the column registers, both parities and the copy at the edge that
ends the memory stage of its slot 0, which is the edge after the slot issues,
and before that edge's write takes effect.

A read entry arriving at an edge counts the writes queued after that edge's
issue, and a write entry counts the reads queued including one arriving at the
same edge, so a read and a write of one edge keep the read older. A deadlock
is a state in which every choice of the engine leaves the state unchanged.

What the models check
---------------------

.. list-table::
   :header-rows: 1

   * - check
     - engine port
     - slice pipeline
   * - every column a read takes equals the reference at its acceptance
     - at the fetch of each beat
     - at the memory stage of each slot
   * - every above-left value equals the reference (at column 3, the value
       written by the latest row that had written beat 2)
     - at the first beat
     - at the memory stage of slot 0
   * - beats return in order, with ``last`` on the last beat of each read
     - yes
     - yes
   * - no entry without queue room, no credit beyond the depth
     - yes
     - yes, and no beat without output queue room
   * - no deadlock with an engine that may stall ``rbeat`` for any time
     - yes
     - yes

The reference follows the interface's rule at the port. While the port has
taken the row's write of beat 1 and not yet its write of beat 2, a boundary
read expects column 3 as it stood before that write, and otherwise column 3 as
it stands.

Each model also has cover properties, and an unreached one is an error. They
show that the run reached a read waiting for an older write, a write held by
the read being fetched and by a queued read, a held write with the whole output
path full, a boundary read accepted after its row had written beat 2 and
before beat 3, and boundary reads that take the second copy and the current
value with beat 1 written in an even row and in an odd one.

Results
-------

Both models run on 8 threads by default. State counts are exact, and run
times vary by up to a fifth from run to run. The last run times below were
taken with ``MODEL_THREADS=4`` on a machine shared with other jobs; the last
run of ``make model`` and ``make model-faults``, on 2026-12-26 with the models
as they stand since ``793e3e2``, gave the same state counts, and every
wrong variant stopped with its counterexample (7 minutes beside a sign-off
run).

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - run time
     - memory
     - errors
   * - ``engine_port``
     - 16,523,496
     - 73,408,300
     - 37 to 43 s on 8 threads, 71 s on 4
     - 0.8 GB
     - none
   * - ``slice_pipeline``
     - 7,415,852
     - 60,193,152
     - 118 to 162 s on 4 threads
     - 0.4 GB
     - none

``make model-faults`` takes about 2 minutes, most of it in the C compiler.
Writes in row order cut both state spaces by about a factor of ten. With two
outstanding reads the models have 2,808,344 and 1,175,484 states, so the third
outstanding read was added back. An earlier engine port model with eleven read
kinds, three outstanding reads and writes in any order passed 800 million
states in 13 minutes before it ran out of memory.

Wrong rules
-----------

Each wrong rule is selected by the constant ``FAULT`` in its model, which is 0
for the design. Every one of them fails.

.. list-table::
   :header-rows: 1

   * - model
     - ``FAULT``
     - wrong rule
     - result
   * - both
     - 1
     - no write hold
     - above-left from a younger write (engine port), undefined beat data
       (slice pipeline)
   * - both
     - 2
     - reads do not wait for older writes
     - old data where an older write was expected
   * - both
     - 3
     - no second copy at the boundary column
     - above-left from the current row
   * - both
     - 4
     - engine stops taking read beats while a write waits
     - deadlock
   * - engine port
     - 5
     - the two input stations forward independently
     - a read passes an older write
   * - engine port
     - 6
     - the hold leaves out the above-left column
     - above-left from a younger write
   * - engine port
     - 7
     - the copy is chosen by the read's own row parity, taken when it reaches
       the slice, against the parity of beat 1
     - above-left from the row before on a read-ahead
   * - slice pipeline
     - 5
     - the ``wbeat`` station one cycle slower than ``rreq``
     - a read passes an older write
   * - slice pipeline
     - 6
     - the hold ends in the cycle that issues the last needed slot
     - read and write of one address in one cycle
   * - slice pipeline
     - 7
     - the hold leaves out an above-left column from the column registers
     - above-left from a younger write
   * - slice pipeline
     - 8
     - a read issues in the cycle that its last older write issues
     - read and write of one address in one cycle
   * - slice pipeline
     - 9
     - the parities are sampled at the edge that issues slot 0, one edge
       before the copy
     - current value where the second copy was due
   * - slice pipeline
     - 10
     - as engine port fault 7
     - above-left from the row before on a read-ahead
   * - slice pipeline
     - 11
     - the column-register part of an above-left sample that is split
       between the array copy and the column registers is sampled one edge
       after the array copy
     - above-left from a younger write

Decisions taken in the models
-----------------------------

The specification leaves the following open, and the models fix them as
stated. The RTL must either follow them or be checked against the models
again.

* The write hold counts every older read that has not finished, including
  reads still in the input queue, because a younger write to a queued read's
  columns must not pass it.
* The above-left column of a read counts as a column still to fetch until the
  read has issued its first slot, whether it comes from the array, the column
  registers or the boundary copy, and so does its start column. In the models
  the start column is always in slot 0.
* A read waits until every older write has issued, held or not, and issues its
  first slot no earlier than the cycle after the last of them. The macro's read
  data is undefined for a read and a write of one address in one cycle, so the
  hold likewise ends only in the cycle after the last needed slot has issued.
* The column registers, the copy and the parities are loaded at the same edge
  as the array write, and a read samples all of them at one edge, the one
  after its slot 0 issues. The parities must not be sampled earlier, at the
  issue edge, because the read's last older write can take effect at that edge
  (fault 9).
* Order across the two input queues is kept by the counts ``writes_before``
  and ``reads_before`` in the queue entries. A write entry takes the row
  parity when it reaches its queue, and the row parity changes after the
  row's last write entry.
* An output queue entry is reserved by the slot that completes a beat, which
  for a filtered read aligned to a beat is the extra slot of its right
  neighbour.

What was found
--------------

With the design's rules, neither model found an error or a deadlock. The wrong
rules above show that each of these rules is needed: the write hold, reads
waiting for older writes, the second copy at boundary columns, the parities
of the two groups rather than a row tag on the read, parities and copy sampled
at one edge, stations of equal latency, and an engine that keeps taking read
beats. The read's own row tag fails on a read-ahead, where the read is tagged
with the row that is still writing and has already written the start group.

The hold on the above-left column is not needed at a boundary column. With
the hold left out there only, both models pass (16,523,496 states for the
engine port, 7,338,292 for the slice pipeline). Because a row writes every
group once and from left to right, a younger write to the left group can pass
a read only as the first write of a later row than the left group's last. If
the read expects the current value, that write moves it into the second copy
and makes the parities differ, so the read takes the same value. If the read
expects the second copy, the start group must be written first, and column *s*
holds that write. The interface keeps the hold, the RTL's hold range already
includes the group (*s* - 1)/4, and the models keep it as well. The slice
pipeline's fault 9 used to leave it out and now stands for the parity sample.

The parity comparison gives "written in a later superblock row" only while the
two groups' rows differ by at most one, which left-to-right writes ensure for
every start column inside the tile. The interface does not say that *s* lies
inside the tile (*s* < 4\ *B*\ :sub:`k`). A start group that the rows never
write keeps the parity of the row before row 0, so a boundary read there gets
the copy when the left group was last written in an even row and the current
value when it was last written in an odd one. Suggested wording:
the above-left rule at a boundary column holds for *s* < 4\ *B*\ :sub:`k`, and
the above-left value of a read that starts beyond it is undefined.

What the models leave out
-------------------------

* The split of an above-left sample into bits. Where the sample comes from the
  copy in the array and the column registers together, each part is one
  value of the column's write, and both must equal the reference, so the
  models check that the two parts come from the same write but not which
  bits each part holds.
* A read whose start is off the beat grid and that needs no right
  neighbour, which takes a single slot. Kind 1 has the same window and
  corner sources and adds the right neighbour's slot, which holds its second
  address one slot longer.
* The real widths and depths, scaled as in `Size`_. Reads of more than two
  beats, reads past the edge end or past column 255 (padding), the corner
  filter and the intra edge filter arithmetic, and ``LANES`` = 8, whose
  two-cycle beats only slow the output.
* Rows of other lengths. The models' row has the boundary group as its second
  write beat, the start group as its third and one beat after it.
* Start columns outside the tile's width, and write orders other than left to
  right, which the interface does not allow.
* A frame start other than at the start of the run, and core reset.
* Changes of ``FRAME`` and rows with *B* = 0.
* Values at the ports. The models compare values where a read takes them, and
  the output path carries only the ``last`` flag, because its queues can't
  reorder or alter beats.
* Starvation and throughput. Deadlock is checked, but no fairness argument is
  made for a read that waits forever while other traffic moves.
* The border store's in-order read-then-replace, which has one request stream
  and no second channel to race with.

Cases for the testbench
-----------------------

Each counterexample is listed below in real columns. Model write beats 0 to 3
become beats 2 to 5 (columns 8 to 23), so model column 3 becomes boundary
column 15 and model column 4 its start column 16, and the read kinds become:

.. list-table::
   :header-rows: 1

   * - name
     - model kind
     - ``rreq`` (start, beats, strength, edge length, filtered length)
     - above-left
   * - R8
     - 0
     - 8, 2, 0, 8, 8
     - column 7 (column registers)
   * - R9
     - 1
     - 9, 1, 1, 8, 8
     - column 8 (array copy beside column 9 and column registers)
   * - R12
     - 2
     - 12, 1, 1, 8, 8
     - column 11 (column registers)
   * - R16
     - 3
     - 16, 1, 0, 4, 4
     - column 15 (boundary copy)

Value A fills every sample of a beat with 256 and every context word with
0x0000AA, and value B with 768 and 0x000055. Every case starts with slice 0,
``FRAME`` set to 128 columns and 64-sample superblocks (*B*\ :sub:`0` = 8),
all eight beats written with A and a frame start after them. Beats 0 and 1 of
row 0 are then written with A and completed before edge 1, so that the case's
first write beat is beat 2. Edges count port acceptances from the first one of
the case. ``rbeat_ready`` is high unless the case says otherwise. The expected
values are the raw columns, which the testbench's reference model filters
where the strength is not 0.

The model's pipeline has the latency table's front end, so the cycle of a
collision matches the RTL only where the RTL does too. Each case should
therefore also be run with every acceptance after edge 1 delayed by 0 to 12
edges, and with ``rbeat_ready`` low for 0 to 20 cycles from edge 3.

.. list-table::
   :header-rows: 1

   * - case
     - edge
     - port events
     - expected
   * - 1, write at the edge of an older read (faults 1 and 6)
     - 1
     - ``rreq`` R8, ``wbeat`` beat 2 = B
     - first R8 returns A in columns 8 to 15
   * -
     - 2
     - ``rreq`` R8
     - second R8 returns B in columns 8 to 11 and A in columns 12 to 15
   * - 2, read after older writes that another read holds (faults 2 and 8)
     - 1
     - ``rreq`` R9, ``wbeat`` beat 2 = B
     - R9 returns corner A, columns 9 to 12 A, right neighbour column 13 A
   * -
     - 2
     - ``wbeat`` beat 3 = B
     -
   * -
     - 3
     - ``rreq`` R12
     - R12 returns corner B, columns 12 to 15 B, column 16 A
   * - 3, boundary read after the row's write of beat 3 (fault 3)
     - 1
     - ``wbeat`` beat 2 = B
     -
   * -
     - 2
     - ``wbeat`` beat 3 = B
     -
   * -
     - 3
     - ``rreq`` R16
     - R16 returns corner A (column 15 before row 0 wrote it), columns 16 to
       19 A
   * - 4, held write with the output path full (fault 4)
     - 1
     - ``rreq`` R9
     - R9 returns A
   * -
     - 2
     - ``rreq`` R8, ``wbeat`` beat 2 = A
     - first R8 returns A
   * -
     - 3
     - ``rreq`` R8
     - second R8 returns A
   * -
     - 4 on
     - ``wbeat`` beats 3, 4, 5, 6 and 7 = A until ``wbeat_ready`` is low;
       ``rbeat_ready`` low from edge 3 until then, high afterwards
     - every read and write completes, with no hang. With the real depths,
       first fill the output path with a 64-beat read from column 0.
   * - 5, read one edge after a write (fault 5)
     - 1
     - ``rreq`` R9, ``wbeat`` beat 2 = B
     - first R9 returns corner A, columns 9 to 13 A
   * -
     - 2
     - ``rreq`` R9
     - second R9 returns corner B, columns 9 to 11 B, column 12 and right
       neighbour column 13 A
   * - 6, register corner behind stalled reads (fault 7, engine port fault 6)
     - 1
     - ``rreq`` R8
     - R8 returns A
   * -
     - 2
     - ``rreq`` R9
     - R9 returns A
   * -
     - 5
     - ``rreq`` R12; ``rbeat_ready`` low from edge 7 to edge 13
     - R12 returns corner A (column 11 before the younger write), columns 12
       to 15 A, column 16 A
   * -
     - 9
     - ``wbeat`` beat 2 = B
     -
   * - 7, boundary read issued as its last older write lands (fault 9)
     - 1
     - ``wbeat`` beat 2 = A
     -
   * -
     - 2
     - ``wbeat`` beat 3 = B
     -
   * -
     - 3
     - ``rreq`` R16
     - R16 returns corner A (column 15 before row 0 wrote it), columns 16 to
       19 A
   * - 8, read-ahead (fault 10, engine port fault 7)
     - 1 to 3
     - ``wbeat`` beat 2 = A, beat 3 = B, beat 4 = A
     -
   * -
     - 4
     - ``rreq`` R16, ahead of row 0's beats 5 to 7; ``rbeat_ready`` low from
       edge 4 for 12 cycles
     - first R16 returns corner B (column 15 as row 0 wrote it), columns 16
       to 19 A
   * -
     - 5 to 11
     - ``wbeat`` beats 5, 6 and 7 = A, then beats 0, 1, 2 and 3 of row 1 = A
     -
   * -
     - 12
     - ``rreq`` R16
     - second R16 returns corner B (column 15 before row 1 wrote it),
       columns 16 to 19 A

Case 3 is also run in rows 1 and 2 of the frame, each time after the rows
before it have been completed with A, to cover both parities of the boundary
group.
