Trembler-LB floorplan
=====================

Trembler-LB is a 547.776 x 218.16 um rectangle (2.51:1). A station band
28.08 um high runs along the south edge. Above it stand the hardened
partitions, 190.08 um tall: from the west edge the context slices of engines
0, 2 and 1, then a column of top logic that holds the thermal and droop sensor
at the die's centre, then the slice of engine 3 and the border store against
the east edge. Every engine and filter port enters on the south edge under the
partition that serves it, in the engine cluster's order, and the register,
sensor, reset and test ports leave on the north edge over the column.

All numbers below are in microns. Outlines are multiples of 0.432 um in x
(the site width of 0.054 um and both vertical pin pitches, 0.036 um on M3
and 0.048 um on M5) and of 2.16 um in y (the row height of 0.27 um and the
M2 and M4 pitches), so every partition placed at the top keeps its rows and
its pins' tracks aligned with the top's. M6 (0.064 um) is not aligned, which
does not matter, because the partitions have no pins on M6 but their supply
straps.

Outline
-------

Each partition is sized from its starting area at the RTL freeze (commit
``793e3e2`` for the slice, with one beat per cycle at every start column):
the scan-swapped synthesized netlist with its tap and tie cells and its
macros, as the floorplan stage measures it before any repair, at the
specification's 52%. The sensor's column is 32 wide (the 24 um sensor and
its 4 um halo), with a 3.008 gap to slice 3 east of it.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - slice starting area
     - 7,684 um\ :sup:`2`
     - 11,111 flip-flops, logic, taps and eight 8.36 x 28 memories (1,873);
       51.7% of a trial 78.192 x 190.08 outline
   * - border store starting area
     - 16,850 um\ :sup:`2`
     - 16 memories (14,045), logic, taps; 51.8% of 171.072 x 190.08
   * - east half
     - 1.25 *H*
     - 16 (half the column) + 3.008 + *w*\ :sub:`slice` + 6.048 +
       *w*\ :sub:`border`, with *H* = *h* + 28.08 for a 2.5:1 die
   * - partition height *h*
     - 190.08
     - 1.25 (*h* + 28.08) = (14,777 + 32,404) / *h* + 25.06 gives 190.3,
       rounded down to 88 x 2.16
   * - slice outline
     - 77.76 x 190.08
     - 7,684 / 0.52 / 190.08 = 77.74, rounded to 180 x 0.432; 52.0%
   * - border store outline
     - 171.072 x 190.08
     - 16,850 / 0.52 / 190.08 = 170.5, or 395 x 0.432; laid out at
       396 x 0.432, one site column wider, at 51.8%
   * - die
     - 547.776 x 218.16
     - twice the east half, 2 x (19.008 + 77.76 + 6.048 + 171.072), a
       multiple of 0.864 so that the sensor's centre (273.888) is on the M5
       grid; 119,503 um\ :sup:`2`, 2.51:1
   * - west half
     - 273.888
     - slices 0, 2 and 1 with two 6.48 channels take 246.24, which leaves
       a plain channel of 11.648 west of the halo

North of the halo, the column of top logic runs from slice 1 (x 246.24) to
slice 3 (x 292.896), 46.656 wide. It is not a channel but the top's own
placement area, which the centred sensor and its halo fix: its rows hold the
sequencer, the register port, the sensor interface and the top's reset
logic, next to the north pins and the sensor's pins. Beside the halo
(y 26 to 58) the rows on either side are shorter than 14 um and are dropped,
so that part is a plain channel on both sides.

Station band
------------

The band holds the port stations of each partition under that partition. An
engine's stations come to about 650 um\ :sup:`2` of placed cells, so about 15 um
of rows under a slice would hold them at 60%. The band is 28.08 um because at 21.6 um the
placer, which starts every cell at the die's centre, left the output stations
of engines 1 and 3 in the free rows of the sensor column, up to 140 um from
their ports (the placement record of the top gives the figures). The placed
band's utilization is held to at most 70% by the floorplan check.

Rows stop 1.08 um short of each partition's south edge for pin escape, and
3.1 um short of its sides, which leaves the 6.048 um channels and the 3.008 um
gap east of the sensor without rows. Rows shorter than 14 um beside a macro
are dropped, because they would get no tap cell.

Context slice
-------------

Each slice is 77.76 x 190.08. Its eight ``fakeregfile_64x64`` macros stand in
two columns of four at the west and east edges. Pair *p* of the memory array
sits in row *p* from the south, the even macro (luma and context word) in the
west column and the odd one (chroma) in the east column. The west column is
mirrored (MY), so that the pins of both columns, on M4 at the macro's left
edge, face the logic between them. The columns start 10.08 um above the south
edge, which keeps a strip of that edge free for the pins' escape, and the rows
repeat every 28.08 um, a multiple of the M4 pitch, so that every macro pin
lies on a track and stacked macros stand 0.08 um apart, more than the 0.072 um
that their wide M4 obstructions need. Rows stop 1.08 um from a macro's sides and 0.54 um from its
ends.

All 969 ports stand on the south edge on M3 and M5 at twice their pitch.
There are 1,080 such slots on M3 and 810 on M5 along 77.76 um, so the edge is
51% used.

Border store
------------

The border store is 171.072 x 190.08 (396 x 0.432 by 88 x 2.16). Each of its
eight banks holds one row of a filter beat in a ``fakeram_256x128`` (the eight
MSBs of 16 samples) and a ``fakeram7_256x32`` (their two LSBs). Banks 0 to 3
hold the luma rows and banks 4 to 7 the chroma rows, so bank *b* and bank
*b* + 4 take the same write data and meet at the read multiplexer ahead of the
read queue's data register. The floorplan faces each such pair across a
channel at the same height, and the placer puts that logic between their
pins.

The memories stand in six columns from the north edge down. Columns of two
256x128s flank the two outer channels, and columns of four 256x32s flank the
middle one. Every memory has its pins on one side edge on M4, and each column
is mirrored or not so that its pins face its channel. Stacked memories stand
0.096 apart (two M4 tracks), because a wire on the top pin of the lower one
would break the spacing to the wide M4 obstruction of the upper one.

.. list-table::
   :header-rows: 1

   * - column origin x
     - orientation
     - memories from north to south
     - pins face
   * - 0
     - MY
     - ``u_bank0.u_high``, ``u_bank1.u_high``
     - west channel
   * - 50.865
     - R0
     - ``u_bank4.u_high``, ``u_bank5.u_high``
     - west channel
   * - 67.585
     - MY
     - ``u_bank0.u_low`` to ``u_bank3.u_low``
     - middle channel
   * - 95.127
     - R0
     - ``u_bank4.u_low`` to ``u_bank7.u_low``
     - middle channel
   * - 103.487
     - MY
     - ``u_bank2.u_high``, ``u_bank3.u_high``
     - east channel
   * - 154.352
     - R0
     - ``u_bank6.u_high``, ``u_bank7.u_high``
     - east channel

The 256x128s stand at y = 106.08 and 21.984, the 256x32s at y = 148.08,
105.984, 63.888 and 21.792, all on the M4 grid.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - memory width
     - 83.6
     - 4 x 16.72 + 2 x 8.36
   * - channels
     - 87.472
     - 171.072 - 83.6
   * - outer channels
     - 34.145 each
     - 87.472 x 1,068 / 2,736, in proportion to the memory pins facing
       them (4 x 267 against 1,068 + 1,068 + 8 x 75)
   * - middle channel
     - 19.182
     - 87.472 - 2 x 34.145
   * - column height
     - 168.096 and 168.288
     - 2 x 84 + 0.096, and 4 x 42 + 3 x 0.096
   * - south band
     - 21.792
     - 190.08 - 168.288, below the 256x32s (21.984 below the 256x128s)
   * - starting utilization
     - 51.8%
     - 16 macros (14,045), 2,671 of cells and 4,782 taps (139) in 32,517,
       measured at the floorplan

Each channel must carry every memory pin that faces it on its own vertical
tracks, M3 and M5 (48.6 tracks per micron), without climbing over the
memories, where the supply straps run. The outer channels need 1,068 / 48.6 =
22.0 and the middle one 600 / 48.6 = 12.3. With eight columns of a 256x128
over a 256x32 at this width, every channel would be 9.33 wide against 14.1
needed for its 684 pins. ``scripts/check_floorplan.py`` holds the border
store to this rule and to a starting utilization of 51 to 53%.

The request queue's entries, the read queue and the port buffers of each row
fill its channel, the MSBs between its 256x128s and the LSBs between its
256x32s. The pin placer puts the filter ports (1,314) on the south edge below
the channels that hold their registers, and the south band carries the port
wires and the request control. There are no pockets beside the memories, so the border store has no
placement blockages, and the gaps between stacked memories are too low for
rows.

Top level
---------

.. list-table::
   :header-rows: 1

   * - instance
     - origin
     - orientation
   * - ``u_slice0``, ``u_slice2``, ``u_slice1``
     - x = 0, 84.24, 168.48; y = 28.08
     - R0
   * - ``u_sensor``
     - (261.888, 30.0)
     - R0, pins to the north
   * - ``u_slice3``
     - (292.896, 28.08)
     - R0
   * - ``u_border``
     - (376.704, 28.08)
     - R0

The sensor's outline lies 30 um above the south edge and its centre on the
die's centre line. A hard placement blockage covers its 4 um halo (x 257.888
to 289.888, y 26 to 58), and routing obstructions on M1 to M7 cover its
outline. On M5 the obstruction stops 0.24 um short of the north edge, where
the sensor's pins stand, so that they can be reached on M5 from the north.

The plain channels are 6.48 um between the west slices, 11.648 um west of the
sensor halo, 3.008 um east of it and 6.048 um between slice 3 and the border
store, all within the 12 um limit.

Top pins
--------

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - span
   * - ``eng0_*``, ``eng2_*``, ``eng1_*`` (940 each)
     - south
     - under ``u_slice0``, ``u_slice2``, ``u_slice1``
   * - ``core_clk``
     - south
     - under the column, between ``u_slice1`` and ``u_slice3``
   * - ``eng3_*`` (940)
     - south
     - under ``u_slice3``
   * - ``flt_*`` (1,294)
     - south
     - under ``u_border``
   * - ``reg_*``, ``sens_*``, ``core_rst_n``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out`` (179)
     - north
     - over the column, 1.08 um clear of ``u_slice1`` and ``u_slice3``

Pins use M3 and M5 at twice their pitch, as in the partitions. Within its span
the placer orders each group by the cells it connects. The north group keeps
a row height from the slices, whose obstructions reach the north edge: a pin
at the slice's corner left an M4 spacing marker in the first route.

Power
-----

Each partition has M1 and M2 rails on every other row boundary (0.018 wide,
0.54 pitch), M5 straps (0.12 wide, 5.4 pitch) that also cross the memories and
meet their M4 supply bars, denser M5 straps every 1.08 um over each memory's
supply bars, and M6 straps (0.288 wide, 5.4 pitch) that are the partition's
supply pins. On an earlier layout the slice dropped 1.19% at its register
files without the denser straps, against its 1% share, and 0.43% with them.
In the release run (``runs/2026-12-24-release-1.0.rst``) it dropped 0.46%.

The top has the same rails and M5 and M6 straps in the band and the column,
M7 straps (0.544 wide, 5.4 pitch) over the whole die that meet the
partitions' M6 pins, and a mesh of M8 and M9 straps (1.6 wide, a VDD and a
VSS strap every 10 um) that carries power alone. The cut pitch of the M6 to
M7 vias is 0.34 by 0.08 um, and of the M8 to M9 vias 0.114 um.

Bumps are 16 um pads on the M9 mesh. Each rail has its own square array at
a 40 um pitch over the whole die, the other rail's array offset by half a
pitch in both directions, aligned on the sensor's centre (273.888, 42): VDD
at (273.888 + 40 i, 22 + 40 j) and VSS at (293.888 + 40 i, 42 + 40 j). With
the border store at 52% its memories draw about twice the power per area of
the first floorplan, so it keeps the slices' 40 um pitch.

``VDD_SENSOR`` is a net of its own. The two sites of the VDD array next to the
sensor, (273.888, 22) and (273.888, 62), feed it instead of VDD, through three
M9 straps 1.2 um wide at x = 268.888, 273.888 and 278.888. These stand midway
between the mesh's VSS and VDD straps, 1.1 um from each, and run from the far
edge of one pad to the far edge of the other (y 14 to 70), with vias to the
sensor's five M8 ``VDD_SENSOR`` bars. The mesh's M8 straps stop short of the
sensor, and its M9 VSS straps cross it and meet the sensor's M8 ``VSS`` bars,
so the ground is shared in metal.

Static IR drop is shared out between the levels, since their drops add: 1%
in each partition (``ir_drop_pct`` in its limits), 2% at the top, which
together stay within the specification's 3% on the core rails, and the
whole of the sensor net's 2% at the top, where ``VDD_SENSOR`` runs from its
two bumps to the sensor's pins.

The flow writes every bump as feed points for sign-off's IR analysis into
``build/trembler_lb/power/sources.toml``: on each M9 strap of the bump's net
under its pad, points 6 um apart.

Flow
----

The flow is OpenROAD-flow-scripts on the ASAP7 platform, with the hooks in
``flow/common`` and the settings of each level in ``flow/<level>/config.mk``.
The synthesized netlist and the level's constraints stand in for the flow's
own synthesis. Placement runs timing driven at the slow and fast corners
(libraries of all three Vt flavours, LVT first), with four threads and a fixed
seed, through global placement, repair and detailed placement, and a final
timing repair.

.. list-table::
   :header-rows: 1

   * - make target
     - result
   * - ``floorplan-<level>``
     - ``build/<level>/flow/results/asap7/<level>/base/2_floorplan.odb`` and
       ``.def``
   * - ``place-<level>``
     - ``3_6_place_repair_timing.odb`` and ``.def`` in the same folder, the
       picture ``build/<level>/place/<level>.png`` and
       ``build/<level>/flow/reports/asap7/<level>/base/3_place_summary.rpt``
   * - ``abstract-<level>``
     - a partition's LEF and its slow and fast Liberty in
       ``build/<level>/abstract``, each corner written in a session of its own
       from the constraints without their driving cells
   * - ``check-floorplan-<level>``
     - ``scripts/check_floorplan.py`` on the placed level
   * - ``ci-flow``
     - ``place-ctx_slice`` and its floorplan check

The top is placed from the partitions' placed views. The flow stops with an
error when:

* a pattern in the constraints matches no object,
* an endpoint is unconstrained, a register unclocked or a loop present, after
  synthesis and again after the scan swap (an output driven by a pin without
  timing arcs, as the partitions' scan outputs are until their chains are
  stitched, counts as tied, not as unconstrained),
* a macro is not fixed, lies outside the core, overlaps another macro or has a
  signal pin off the routing grid,
* a supply pin has no net, or a supply net's grid is not one connected piece.

Scan
----

After the floorplan every plain rising-edge flip-flop ``DFFHQNx``\ *n* becomes
``SDFHx``\ *n* of the same flavour, and every falling-edge one ``SDFLx``\ *n*.
Its scan enable joins ``scan_en`` and its scan input takes the data input's
net until the chains are stitched after global placement. Reset synchroniser
flip-flops (``DFFASRHQN``, asynchronous) and synchroniser first stages
(instances named ``*stage1_q*``) stay plain, because no ASAP7 scan flip-flop
has an asynchronous reset and no chain may end on a first stage. The flow
stops on ``DFFHQx4`` or ``DFFLQx4``, which have no scan twin; synthesis must
not use them, and the flow keeps them out of repair too.

Floorplan check
---------------

``scripts/check_floorplan.py LEVEL`` reads the level's placed DEF, its
floorplan DEF, their LEFs and the flow's settings, and prints PASS or FAIL for
each target. It exits 1 if any fails or cannot be read.

.. list-table::
   :header-rows: 1

   * - check
     - target
   * - start utilization
     - 51 to 53% in each partition
   * - placed utilization
     - partitions at most 70%
   * - macro orientation
     - every macro fixed, its pins on one edge, facing 8 um of die clear of
       other macros
   * - pins
     - all placed, on M3 or M5, at least two tracks apart; partitions on the
       south edge alone
   * - top pins
     - each engine's pins under its slice, the filter's under the border
       store, in engine order, ``core_clk`` between engine 1 and engine 3,
       the north group on the north edge
   * - sensor
     - centre within 0.05 um of the die's centre line, outline 30 um above
       the south edge, a hard blockage over the 4 um halo with no cell in it,
       routing obstructions on M1 to M7 over the outline
   * - partition row
     - slices in engine order, slices 0, 2 and 1 west of the halo, slice 3
       and the border store east of it
   * - channels
     - every gap between neighbouring partitions, or between a partition and
       the halo, at most 12 um, except a strip west of the halo that has rows
       over at least half its area and placed cells north of the halo (the
       logic column); each border store channel at least as wide as the M3
       and M5 tracks that the memory pins facing it need
   * - north pins
     - on the north edge, between slice 1 and slice 3
   * - stations
     - at least 95% of each station's cells under its partition or its
       channels, in the band
   * - band utilization
     - at most 70%
   * - Vt
     - SLVT at most 35% of the cells
   * - scan
     - every flip-flop a scan flip-flop, but synchroniser first stages and
       reset synchronisers
   * - routing layers
     - M2 to M6 in the partitions, supply pins on M6; M2 to M7 at the top
