Rows cut short by a frame start
===============================

``ROWS<k>[15:0]`` counts the superblock rows that slice *k* completed since
the frame start. In the base, a frame start that comes after some but not
all beats of a row drops that row, and software cannot tell from the count
whether the last frame ended inside a row. With this change the frame start
ends such a row, which then counts as the first row of the new frame
(``ROWS<k>`` reads 1 instead of 0). Status that a later software release
asks for, held in one new register and reported through an existing one,
is a common change to a block after tape-out.

The slice's request sequencer gets the register ``row_empty``, set by reset,
a frame start and the end of a row, and cleared by a write beat. The slice
pulses ``seq_row_done`` in the cycle after a frame start that finds the register
clear. The ports of the slice and the top are unchanged. The patch changes
``rtl/slice_request_sequencer.sv``, the bench's reference model
(``tb/trembler_model.sv``, whose ``frame_start`` now counts the open row)
and ``doc/interface.rst``.

Mapping
-------

The router script takes the pool nearest to ``u_sequencer.row_done`` that
has a free cell of each kind the change needs: on the current base, pool
``p15``, 17.6 um away. The change uses its spare flip-flop and five of its
gates, which read nets of the existing row logic, where run is ``rst_n``
and not ``frame_start``. The script finds these nets from ``row_done``'s D
pin, so it does not depend on the names that synthesis and repair gave
them.

.. list-table::
   :header-rows: 1

   * - spare cell
     - output
     - inputs
   * - ``spare_p15_sdff_0``
     - ``eco_row_open``, the inverse of ``row_empty`` (QN)
     - D ``eco_row_empty_next``, CLK on ``row_done``'s clock leaf
   * - ``spare_p15_nor2_0``
     - ``eco_row_running``: run and not ``row_end``
     - not run, and ``row_done``'s old D (run and ``row_end``)
   * - ``spare_p15_inv_0``
     - ``eco_wbeat_late``: ``eng_wbeat_valid``
     - the existing inverter of ``eng_wbeat_valid``
   * - ``spare_p15_oai21_0``
     - ``eco_row_empty_next``
     - ``eco_row_open``, ``eco_wbeat_late``, ``eco_row_running``
   * - ``spare_p15_nand2_0``
     - ``eco_cut_row``
     - not run, ``eco_row_open``
   * - ``spare_p15_oai22_0``
     - ``eco_row_done_next``, the new input of ``row_done``'s hold buffer
     - not ``rst_n``, ``eco_cut_row``, not run, not ``row_end``

Not run, taken with ``rst_n`` and the open row, is the frame start that cuts
the row. The inputs come a gate or more behind the ports, and the fifth gate
(the inverter) is there for hold: on an earlier base, where the new paths
ran from the port buffers through one or two gates, they missed hold at FF
by 9.6 ps and 6.9 ps, because the registers' clock leaf arrives 20 ps after
the mean arrival that the port budgets count from.

The spare flip-flop's SE and SI stay on their tie, so the register takes D
in every mode and is in no scan chain. It becomes a sink of the clock tree,
and keeps its spare name: the equivalence check matches it to the
synthesized ``u_sequencer.row_empty`` by function.
