ECO trials on the release 1.2 base, 2026-12-25
==============================================

Two metal-only changes were made on the routed base of the working
checkout, whose netlists are identical, byte for byte, to those of the
release 1.2 run (``runs/2026-12-25-release-1.2.rst``), each with ``make
eco-<name>`` and checked with ``make signoff-eco-<name>``
(``eco/README.rst``). Neither is released: the base stays release 1.2, with
revision code 0x31.

Revision code 0x32
------------------

``eco/revision_0x32`` sets ``ID[7:0]`` to 0x32, as the first metal revision
would. The router script moved bits 0 and 1 to the ties beside them and
routed the two nets again::

    revision_bit0        H  revision_code0 -> -
    revision_bit0_other  L  - -> revision_code0
    revision_bit1        L  revision_code1 -> -
    revision_bit1_other  H  - -> revision_code1
    eco: 2 nets touched, 2 routed again
    eco: 0 touched nets without wires, 0 routing violations

``scripts/spare_pools.py`` on the changed top reads ``revision code 0x32
(expected 0x32)``, each bit's single load on the tie that now drives it.
The patch sets ``VALUE`` to 8'h32 and the bench's expected ``ID``.

``signoff run signoff/eco_revision_0x32.toml --only
frozen,equiv,rtl,bench,slack,electrical,routing,drc,lvs`` (four jobs,
beside the release run): every check passed (SIGNOFF PARTIAL, as ``--only``
leaves the rest out)::

    frozen      base_layers 0 changes, ports 0, pins 0, outline 0, V7 to M9 0 changes
    figures     cells_added 2, cells_removed 2, cells_resized 0, cells_moved 0, nets_rerouted 2
    bench equiv rtl routing drc lvs slack electrical: pass
    setup +59.4 ps at SS, hold +10.1 ps at FF (as the base)

The bench ran with the patched model, which expects ``ID`` = 0x544C_4232.
``base_layers`` reads no change, yet the figures count two cells added and
two removed: the logic comparison leaves out a tie whose output is open, so
each bit that moves counts as one tie added and one removed. The
configuration's goals allow two of each for that reason; goals are judged
only in a whole run, which was not run for either trial.

Slice change: rows cut short by a frame start
---------------------------------------------

``eco/slice_cut_row`` lets a frame start that comes inside a superblock row
end that row, which then counts in ``ROWS<k>`` (``eco/slice_cut_row/README.rst``
gives the change and why it is typical: status that a later software
release asks for, held in one new register). It adds the register
``row_empty`` to the slice's request sequencer, with the ports unchanged.
The router script took the pool nearest to ``u_sequencer.row_done``, ``p15``
at 17.6 um, and used its spare flip-flop and five gates: 21 pin edits, 15
nets routed again, the flop's clock on the leaf net ``clknet_leaf_43_core_clk``
of the register it joins, its scan pins left on their tie, so it is in no
chain. The first attempt, on an earlier base, took the new paths straight
from the port buffers and missed hold at FF by 9.6 and 6.9 ps; the script
now reads them a gate later, through the pool's inverter.

``signoff run signoff/eco_slice_cut_row.toml --only
frozen,equiv,rtl,bench,slack,electrical,routing,drc,lvs``: every check
passed (SIGNOFF PARTIAL, as ``--only`` leaves the rest out)::

    frozen      base_layers 0 changes, ports 0, pins 0, outline 0, V6 to M9 0 changes
    figures     cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 15
    bench equiv rtl routing drc lvs slack electrical: pass
    setup +47.9 ps at SS, hold +6.7 ps at FF (base: +47.9, +6.5)

The top's flat timing with the changed slice in all four copies
(``flat-timing-eco-slice_cut_row``)::

    flat: trembler_lb func slow setup 36.48 hold 30.13 failures 0 PASS
    flat: trembler_lb func fast setup 218.62 hold 10.03 failures 0 PASS
    flat: trembler_lb shift slow setup 88.19 hold 30.13 failures 0 PASS
    flat: trembler_lb shift fast setup 412.66 hold 10.03 failures 0 PASS

``func`` setup at SS fell from +46.72 to +36.48 ps, above the levels'
20 ps. The pool report on the changed slice lists the six used spares and
passes with ``--allow-used``.

What the trials show
--------------------

Neither trial needed a change of the base: the pool lay within reach, the
ties freed by metal alone, and the router found tracks for every touched
net on M2 to the level's top layer. A changed slice keeps its pins and
outline, so the top's layout still fits it; the flat timing above decides
the top. The slice trial did not set a new revision code at the top, which
a real metal revision would do together with it.
