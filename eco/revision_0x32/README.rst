Revision code 0x32
==================

The top's revision code (``ID[7:0]``) goes from 0x31 to 0x32, as the first
metal revision would set it. Bits 0 and 1 differ, so the nets
``revision_code0`` and ``revision_code1`` move from ``revision_bit0`` and
``revision_bit1`` to the ties beside them (``revision_bit0_other``, a
``TIELOx1``, and ``revision_bit1_other``, a ``TIEHIx1``). Both nets are
routed again, and nothing else changes. The patch sets ``VALUE`` of
``rtl/revision_code.sv`` and the bench's expected ``ID`` in
``tb/trembler_model.sv``.
