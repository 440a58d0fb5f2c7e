Border store hold buffers, 2026-12-25
=====================================

The border store was laid out with the memory clocks behind their clock
gates (``sram_256x128_1rw``, ``sram_256x32_1rw``) by ``make
route-border_store FLOW_THREADS=4``. ``scripts/hold_sources.py
--destinations`` groups each netlist's hold buffers by source kind and by
the register or memory pin that they feed.

Cause
-----

Release 1.0 had 2,480 hold buffers, and 1,641 of them fed the write data
of the memories (``wd_in``). Their source is the entry mux of the request
queue, so the counting by driver placed most of them "behind flip-flops"
through the mux's output inverter. With the buffers taken out, the path at
FF on the routed layout is::

   135.4  u_request.g_entry[3].entry_q[7]/CLK    (gated entry clock)
   206.6  mux output, after QN, OA331 and INV
   164.2  u_bank0.u_high.u_macro/clk            (7 levels of the tree)
    50.0  memory hold time, 8 ps uncertainty, -10.3 ps CRPR

so the write data missed hold by about 5 ps and by 15 ps against the 10 ps
margin. The tree balanced the memories with the registers, and the 50 ps
hold time of the kit's memory model is longer than the register-to-memory
path. With the memory clock gates in, the same path took 1,933 of 2,871
buffers.

The repair after global routing added about 650 buffers more to ends that
already met the margin, which it keeps in hand by default. The
``u_read_queue.out_q`` buffers (128 in the gated layout) were of this kind:
with every hold buffer removed these ends still had 13 ps at FF.

The 615 to 750 buffers on the filter request inputs (``flt_req_*`` to
``entry_q``) come from the zero minimum input delay of the partition
budget and were not changed here.

Fix
---

``flow/common/memory_clocks.tcl`` sets a latency of -50 ps on the sixteen
memory clock pins before the tree, and the tree builder builds it as skew
(``CTS_LATENCY_AS_SKEW``, whose option ``tools/flow_tool.mk`` names). The
level passes the repair's option that pads only the ends under the margin
(``HOLD_MISSED_ONLY``) through ``HOLD_REPAIR_ARGS``, which
``hold_cells.tcl`` appends. The same write data path now reads::

   160.5  u_request.g_entry[2].entry_q[7]/CLK
   256.1  u_bank0.u_high.u_macro/wd_in[5], no hold buffer
   155.6  u_bank0.u_high.u_macro/clk
    49.6  hold slack

Results
-------

Cell area and cells exclude taps, fillers and memories. Sign-off ran
``--only slack,clocks,electrical,goals,placement,power`` (all passed) on
the last row.

.. list-table::
   :header-rows: 1

   * - layout
     - hold buffers
     - on ``wd_in``
     - on inputs
     - cells
     - area (um2)
     - setup (ps)
     - hold (ps)
   * - release 1.0
     - 2,480
     - 1,641
     - 615
     - 16,792
     - 3,104.3
     - +213.8
     - +13.0
   * - gated memories
     - 2,871
     - 1,933
     - 750
     - 17,263
     - 3,116.2
     - not run
     - not run
   * - repair of missed ends alone
     - 1,801
     - 1,136
     - 586
     -
     -
     -
     -
   * - memories 50 ps early alone
     - 1,001
     - 11
     - 729
     -
     -
     -
     -
   * - both
     - 534
     - 0
     - 498
     - 14,981
     - 2,979.9
     - +168.6
     - +13.1

Power was 62.9 mW. The worst hold end is a scan link in the read queue
(+13.1 ps), the worst memory write data +24.0 ps. The tightest setup path
runs from ``flt_rbeat_ready`` to the spare clock gates. The scan test,
equivalence, DRC, LVS and the top's timing were not run on this layout.
