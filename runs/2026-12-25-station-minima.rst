Partition minima below 0 behind the early stations, 2026-12-25
==============================================================

In the release 1.1 candidate run (``runs/2026-12-25-release-1.1.rst``) the
flat timing at FF failed its own arrival check on 31 partition inputs. The
top clocks the data registers of its request, write-beat and filter
request stations on an early branch (``flow/common/early_clock.tcl``), and
those registers also launch the slices' ``eng_rreq`` and ``eng_wbeat``
payloads and the border store's ``flt_req`` payload. Their data reached
the partition pins up to 13.5 ps before the partition's mean clock arrival
(``u_slice0/eng_wbeat_ctx[1]``), against a minimum input delay of 0. Flat
hold itself was met (+7.60 ps).

Change
------

- ``constraints/port_arrivals.tsv`` is taken from the flat timing of the
  release 1.1 candidate's layouts (``make update-port-arrivals`` on that
  run's folder), the first with the early stations.
- ``scripts/budget.tcl``: where every register that launches an input is a
  data register of the early stations, the minimum is the earliest arrival
  less 10 ps if that is below the general rule's, so it can go below 0.
  The general rule (less 45 ps, never below 0) is unchanged. The data
  buses moved by up to 8 ps between two top layouts
  (``runs/2026-12-25-partition-minima.rst``), and the early branch is
  placed to 2.5 ps at SS.
- Slice minima: ``eng_rreq_edge`` and ``eng_wbeat_ctx`` -25 ps,
  ``eng_rreq_beats``, ``eng_rreq_left_luma``, ``eng_rreq_start`` and
  ``eng_wbeat_luma`` -20 ps, the other payload ports -15 ps. Border store:
  ``flt_req_data`` -25 ps, ``flt_req_column`` and ``flt_req_plane`` -5 ps.
  Inputs launched by other registers follow the new arrivals under the old
  rule (``seq_frame_start`` and ``seq_row_beats`` 0 where they were 10 and
  15; border store ``flt_req_write`` 55, ``flt_req_valid`` 30,
  ``flt_rbeat_ready`` 15, ``core_rst_n`` 10, ``scan_in`` 25 ps).
- The partitions size each input port's buffer as a hold cell
  (``PORT_HOLD_SLACK`` 15 ps), as the top does.
- The repair after placement takes setup alone
  (``flow/common/place_repair.tcl``).
- The repair on the routed layout pads only ends under 7 ps, with the kit's
  hold cells, at the partitions (``flow/common/post_route.tcl``).

Trials
------

Each trial ran ``make route-ctx_slice route-border_store`` with four
threads a level, on the unchanged RTL and top netlist. The floorplan's
repair adds 4 or 5 hold buffers in each trial, not counted below. Cell area is the
flow's last legalisation, which equalled sign-off's ``cell_area_um2`` in
the candidate run and in the last trial below.

.. list-table:: ``ctx_slice``
   :header-rows: 1

   * - trial
     - hold buffers inserted (placement, tree, global route, route)
     - cell area (um2)
     - flow setup, hold (ps)
   * - release 1.1 candidate, minima 0
     - 0, 190, 65, 0
     - 6,119.9
     - +19.3, +5.4
   * - margin 15 ps, flow as it was
     - 397, 82, 100, 226
     - 6,168.6
     - +30.7, +11.6
   * - margin 15 ps, setup alone after placement
     - 5, 139, 191, 286
     - 6,165.4
     - +26.2, +11.0
   * - margin 15 ps, and routed repair of missed ends only
     - 5, 139, 191, 4 + 1
     - 6,149.4
     - +26.2, +8.4
   * - margin 10 ps, all three
     - 1, 125, 189, 1
     - 6,118.4
     - +31.6, +8.0

The first margin-15 trial showed the two repairs that cost most. Against
the ideal clock of placement, every short payload path missed hold at
-25 ps, and that repair padded 397 paths before the tree existed. On the
routed layout the repair padded 226 to 286 ends up to its own aim of about
11 ps, where only one end missed the 5 ps margin. At 15 ps the slice
ended 0.6 um2 under its goal of 6,150 um2, so the margin went to 10 ps.

Result
------

``signoff run --only slack,placement`` on the last trial's layouts:

.. list-table::
   :header-rows: 1

   * - level
     - cell area (um2)
     - setup, hold (ps)
     - hold cells (candidate)
     - input port buffers sized as hold cells (candidate)
   * - ``ctx_slice``
     - 6,118.4 (6,119.9)
     - +39.7, +6.5 (+30.1, +5.3)
     - 316 (255)
     - 293 (263)
   * - ``border_store``
     - 3,017.8 (2,988.7)
     - +173.3, +5.0 (+245.8, +6.9)
     - 733 (533)
     - 396 (232)

Hold cells are the repair's ``hold*`` instances in the routed DEF; input
port buffers are the ``input*`` instances whose master is a hold cell.
The border store's hold slack, +5.02 ps on ``flt_req_data[441]`` into the
request queue, meets the goal of 5 ps by 0.02 ps; the flow's own
extraction had it at +7.2 ps. The goals hold at both partitions, but the
border store now carries 200 more hold cells than in the candidate, nearly
all on the ``flt_req_data`` inputs, whose minimum went from 0 to -25 ps.

Second round
------------

The top laid out against these partitions (``runs/2026-12-25-top-port-margin.rst``)
failed the flat arrival check once: ``u_slice2/eng_rreq_start[2]`` arrived
at -20.9 ps against its minimum of -20 ps, and ``u_slice2``'s whole
request payload came 12 to 18.5 ps earlier than in the candidate. The
station's clock was the same (216.3 against 216.5 ps at FF), so the
wires and cells between the station and the slice pins were faster; that
path was not traced further. ``make
update-port-arrivals PORT_ARRIVALS_KEEP=1`` added that run's arrivals to
the candidate's, and the minima follow the earlier of the two: slice
``eng_rreq_start`` -35, ``eng_rreq_edge`` -30, ``eng_rreq_beats``,
``eng_rreq_filter``, ``eng_rreq_left_luma`` and ``eng_wbeat_ctx`` -25,
``eng_rreq_strength``, ``eng_wbeat_chroma`` and ``eng_wbeat_luma`` -20,
the rest -15; border store unchanged on the payload, ``core_rst_n`` 5,
``flt_rbeat_ready`` and ``scan_in`` 0. In the border store, sign-off read
hold at +3.98 ps where the flow's extraction had +7.0 ps, on
``flt_req_data`` into the request queue, so its routed repair aims 10 ps
(``ROUTED_HOLD_MARGIN``).

.. list-table:: Second round, ``signoff run --only slack,placement``
   :header-rows: 1

   * - level
     - cell area (um2)
     - setup, hold (ps)
   * - ``ctx_slice``
     - 6,147.6
     - +36.0, +6.5
   * - ``border_store``
     - 3,017.3
     - +163.5, +7.2
   * - ``trembler_lb``
     - 4,232.2
     - +59.8, +10.5

The slice is 2.4 um2 under its goal of 6,150 um2: the deeper request
minima cost it 29 um2. Flat timing on these layouts passed in both modes,
with every partition input at least 8.9 ps after its minimum.

Third round: the minima in the views
------------------------------------

A third top layout, against the slices of the second round (whose port
buffers now also stay in place, ``flow/common/port_loads.tcl``), failed
the arrival check again: ``u_border/flt_req_column`` at -6.4 ps against
-5 ps, and the earliest arrivals moved once more (``eng_wbeat_ctx`` to
-19.7 ps, ``eng_wbeat_luma`` to -17.8 ps). Chasing each layout's arrivals
with deeper minima does not converge, and the slice has no area for it.
The cause is that a partition padded for a minimum below 0 asks less hold
of the top than its budget promises, so nothing in the top's repair keeps
the payloads at or after the minimum. The partitions' views now raise each
input's hold check to the level's mean register clock arrival plus the
input's minimum (``flow/common/abstract.tcl``): at FF 157.5 ps in the
slice and 156.0 ps in the border store, 507 and 661 inputs, every hold
value of which was under that floor. The top repairs hold against it.

.. list-table:: Third round, ``signoff run --only slack,placement,electrical``
   :header-rows: 1

   * - level
     - cell area (um2)
     - setup, hold (ps)
   * - ``ctx_slice``
     - 6,139.2
     - +32.2, +7.0
   * - ``border_store``
     - 3,018.5
     - +176.1, +7.6
   * - ``trembler_lb``
     - 4,257.8
     - +49.3, +8.5

``make flat-timing`` on these layouts passed in both modes: SS setup
+22.60 ps (``func``) and +70.69 ps (``shift``), FF hold +8.46 ps, and
every partition input at least 11.9 ps after its minimum
(``u_border/flt_req_column``). The slice's electrical check, which a clean
run of the second round failed on ``eng_rreq_edge[1]`` (no buffer between
the port and its logic), passed.
