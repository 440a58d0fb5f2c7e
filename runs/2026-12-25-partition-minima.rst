Minimum input delays of the partitions, 2026-12-25
==================================================

The partition budgets set a minimum input delay of 0 against the
partition's mean clock arrival, while each partition input is launched by
a register of the top. In release 1.0, 795 hold buffers a slice and 615 in
the border store sat on input ports. ``make update-port-arrivals`` now
takes the earliest arrival at each partition pin at FF from the flat
timing of a routed top (``constraints/port_arrivals.tsv``), and ``make
budget`` sets the minima from it (``doc/integration.rst``, Minimum input
delays). The flat timing fails where an arrival comes before its budget's
minimum.

Margin
------

Four rounds rebuilt every level (partitions, abstracts, top, flat
timing). At a margin of 15 ps the flat check failed: the border store's
``core_rst_n`` arrived at 35.1 ps against a minimum of 45 ps. At 30 ps it
failed again, at 30.0 ps against 30, because that reset register had moved
to a clock branch 22 ps earlier with a lighter load. Over those two top
layouts single nets moved by up to 33.6 ps and the data buses by up to 8
ps, so the margin is 45 ps, with 40 ps more on inputs launched by a station
register, since the top's input stations may be clocked up to 40 ps early
(``runs/2026-12-25-top-port-hold.rst``).

Result
------

The earliest arrivals on the data buses are 20 to 27 ps after the mean,
under the 85 ps margin of a station register, so those groups keep 0, and
they hold nearly all of the input buffers (783 of 795 in a slice, 603 of
615 in the border store). Minima above 0 are ``seq_frame_start`` 10 ps,
``seq_row_beats`` 15 ps, and at the border store ``flt_req_write`` 45 ps,
``flt_req_valid`` 15 ps, ``core_rst_n`` 15 ps and ``scan_in`` 10 ps.

.. list-table:: Last round, release 1.0 design with the minima
   :header-rows: 1

   * - level
     - hold buffers (on inputs)
     - cell area (um2)
     - setup, hold (ps)
   * - ``ctx_slice``, release 1.0
     - 1,381 (795)
     - 6,152.2
     - +34.7, +10.1
   * - ``ctx_slice``
     - 1,420 (831)
     - 6,161.1
     - +34.2, +10.1
   * - ``border_store``, release 1.0
     - 2,480 (615)
     - 3,104.3
     - +213.8, +13.0
   * - ``border_store``
     - 2,642 (669)
     - 3,114.5
     - +228.1, +6.6
   * - ``trembler_lb``
     - 8,464 to 8,562
     - not measured
     - +32.5, +9.7 (``--only slack``)

The small groups whose minimum rose lost their buffers in some rounds and
not in others, and the data groups, whose minimum stayed 0, moved from
layout to layout. The minima alone gained nothing measurable. The flat
timing of the last round passed in ``func`` and ``shift`` at SS and FF,
worst setup +26.91 ps and hold +7.46 ps (inside the border store), and
every raised group arrived at least 22 ps above its minimum.

In two earlier rounds the slice's electrical check failed on inputs that
had lost their buffer (``eng_rreq_edge[1]``, ``[3]``,
``seq_frame_start``); ``flow/common/port_loads.tcl`` now mends that.
Not run: whole sign-off at any level, power, the bench and the scan test.
