Spare pools and revision code in the base, 2026-12-25
=====================================================

The first layouts of release 1.2, in the working checkout: spare pools at
every level (``flow/common/spare_cells.tcl``), the revision code's ties at
the top (``rtl/revision_code.sv``, ``flow/common/revision_ties.tcl``) and
the four-cycle ``func`` budget of the top's scan outputs (finding F1). Four
layouts of all three levels were made and read before the mix and the
scripts settled; the last one, from commit ``3c9a029``, went through
``make signoff`` (without ``--record``).

Layouts that failed
-------------------

The first base ran sign-off on the slice. Its ``rtl``, ``equiv``,
``structure``, ``crossings``, ``power`` and ``ir`` checks stopped in the
netlist reader, because each spare tie and its net had one name::

    ERROR: Cannot add cell `\spare_p00_tie_0' because a signal with the same name was already created

and ``parasitics`` found 96 tie nets without parasitics. The tie nets are
now ``spare_<pool>_tie_<n>_net``.

On the same base the top's pool report failed::

    FAIL ...: register border_rst_n_q$_DFF_PN0_ is 41.96 um from pool p18, over 30 um

Global placement had left that register over the border store, where the
pool step did not count it, and legalization put it under the block's edge,
in the band's upper 10 um, which the block's halo keeps free of pools. A
register over a block now counts at the block's nearest edge. A register in
the sensor's keep-out, out of reach of every free site, is a warning in the
flow, and the routed report judges it (``u_core_valid_reset_sync.stage2_q``
lands 28.67 um from its pool, under the 30 um).

The second base's ``make signoff`` failed in two steps of its own:

* ``make budget``: the top, synthesized with the revision code's kept
  module, gave nine partition ports budgets 5 to 40 ps above the committed
  ones (``eng_wbeat_credit`` 240 to 275 ps, ``seq_row_done`` 260 to
  300 ps). The derived budgets were taken into ``constraints/`` and
  ``signoff/`` as they are, and the partitions laid out again.
* ``make scan-trembler_lb``: the 218 spare flops inside the partitions were
  counted as unchained, because the test matched the name ``spare_*`` on
  the flat path. It now matches the last part of the name.

The review of the plan (``doc/design_review.rst``, S1 to S5) then added a
hold cell to every pool and a ``DFFASRHQNx1`` and a ``DFFHQNx1`` to the
top's pools, which gave the base of this record.

Pools
-----

``make spare-pools`` on the routed layouts (every level PASS)::

    ctx_slice     22 pools, 440 cells, 54.5 um2, farthest register 25.41 um (limit 30)
    border_store  12 pools, 240 cells, 29.7 um2, farthest register 32.89 um (limit 38)
    trembler_lb   21 pools, 504 cells, 68.0 um2, farthest register 28.67 um (limit 30)
    revision code 0x31 (expected 0x31), each bit's ties 0.32 to 1.67 um apart

.. list-table:: Spare cells of one level (the top adds ``dffr``, ``dff`` and ``tiehi``)
   :header-rows: 1

   * - kind
     - cell
     - slice
     - border store
     - top
   * - nand2, nor2, inv
     - ``NAND2x1``, ``NOR2x1``, ``INVx1`` (LVT)
     - 44 each
     - 24 each
     - 42 each
   * - buf, aoi21, oai21, aoi22, oai22, xor2
     - ``BUFx2``, ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``,
       ``XOR2x1`` (LVT)
     - 22 each
     - 12 each
     - 21 each
   * - sdff, icg, hold
     - ``SDFHx1``, ``ICGx1``, ``HB4xp67`` (RVT)
     - 44, 22, 22
     - 24, 12, 12
     - 42, 21, 21
   * - dffr, dff
     - ``DFFASRHQNx1``, ``DFFHQNx1`` (RVT)
     - none
     - none
     - 21 each
   * - ties
     - ``TIELOx1``, ``TIEHIx1`` (LVT)
     - 88
     - 48
     - 105, 21
   * - area
     -
     - 54.5 um2
     - 29.7 um2
     - 68.0 um2

Sign-off
--------

``make signoff`` ran every step. ``ctx_slice`` gave SIGNOFF PASS. The border
store failed only ``record`` (setup moved from +176.1 to +245.3 ps, outside
the recorded figure's band), and the top ``record`` (cell area, and the new
multicycle of F1 among the exceptions) and ``levels``, which reads the
border store's verdict. These runs had no ``--record``; the release run
writes the figures. The scan shift test (242 spare flops outside the
chains at the top, 49 chains passed), the floorplan check, the routed
slice's equivalence with its RTL, the pool report, the bump feed points,
the hand-off views (14 of 14) and the flat timing in both modes passed.

.. list-table:: Release 1.1 run against this base
   :header-rows: 1

   * - figure
     - ctx_slice
     - border_store
     - trembler_lb
   * - power (mW)
     - 38.50 to 38.52
     - 62.89 to 62.88
     - 225.98 to 226.23
   * - clock, sequential, combinational, memories or blocks (mW)
     - 2.12, 4.31, 4.18, 27.89 to 2.17, 4.31, 4.13, 27.91
     - 1.28, 3.08, 3.45, 55.08 to 1.30, 3.10, 3.40, 55.08
     - 1.80, 5.10, 1.89, 217.18 to 1.97, 5.13, 1.86, 217.28
   * - cell area (um2), of which spares
     - 6,139.2 to 6,190.3 (54.5)
     - 3,018.5 to 3,024.7 (29.7)
     - 4,230.9 to 4,330.2 (68.0)
   * - placed cells
     - 31,318 to 31,796
     - 15,275 to 15,122
     - 26,394 to 27,321
   * - hold buffers: input port, flop, other
     - 314, 18, 5 to 512, 15, 1
     - 657, 123, 3 to 397, 127, 1
     - 616, 24, 33 to 929, 29, 25
   * - setup at SS, hold at FF (ps)
     - +32.2, +7.0 to +47.9, +6.5
     - +176.1, +7.6 to +245.3, +9.0
     - +61.2, +9.9 to +59.4, +10.1
   * - IR drop
     - 0.29% to 0.33%
     - 0.35% to 0.59%
     - 0.83% to 0.83%
   * - flat timing, func SS setup and FF hold (ps)
     -
     -
     - +18.45, +9.94 to +46.72, +10.05

Every goal of release 1.2 is met: power 38.5, 62.9 and 226.2 mW against 40,
65 and 235; cell area 6,190, 3,025 and 4,330 um2 against 6,270, 3,080 and
4,350. The top's area is 19.8 um2 under its goal: besides its 68 um2 of
spares it took 310 more hold buffers on input ports than release 1.1, after
its synthesis and the partitions' budgets changed. That growth was counted
(``scripts/hold_sources.py``) but not traced further.

The flat timing of record now reads +46.72 ps at SS in ``func``, against
+18.45 ps in release 1.1, since ``scan_out`` is no longer its worst end
(F1). ``make clock-arrivals`` gave the memory pins 43.2 ps (SS) and 26.3 ps
(FF) ahead of the slice's flip-flops and 38.2 and 20.8 ps ahead in the
border store (F3).
