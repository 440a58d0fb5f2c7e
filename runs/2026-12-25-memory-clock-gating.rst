Memory clock gating, 2026-12-25
===============================

In the release 1.0 run's ``power/instances.tsv`` the slice's eight
memories took 49.7 of its 60.1 mW of cell power, and the border store's
sixteen 50.6 of 58.6 mW. The memories' views charge 1.345 pJ on every edge
of ``rclk``, ``wclk`` or ``clk`` whether or not the memory is accessed,
and the clocks ran in every cycle, while in the workload run ``ren_in`` is
high in 41 to 46% of cycles, ``wen_in`` in 18% and ``ce_in`` in 43%.

Each memory clock pin now has a clock gate of its own (``clock_gate``, the
kit's ``ICGx1`` with ``SE`` on ``test_mode``) in the memory wrappers,
enabled by the same net as the memory's enable pin (``doc/plan.rst``,
Memory clocks). The trial below is the build of ``2856e02`` with this RTL
change, laid out with the release 1.0 flow and signed off with ``--only
slack,clocks,electrical,power,ir,goals,placement`` and ``--only
bench,gatesim,equiv,rtl,structure,crossings,mutants,coverage`` per
partition.

Synthesis kept every gate: 102 to 118 clock gates in the slice and 9 to 25
in the border store, the eight write gates of a slice unmerged although
they share ``write_go``. After layout every gate stands 1 to 5 um from its
memory in the slice and 1 to 12 um in the border store, with one clock
buffer between.

.. list-table:: Power on ``test=workload`` (mW) and layout figures
   :header-rows: 1

   * - figure
     - slice, release 1.0
     - slice, trial
     - border store, release 1.0
     - border store, trial
   * - ``power_mw`` (goal 48 and 68)
     - 72.1
     - 38.4
     - 90.6
     - 63.1
   * - memories
     - 61.7
     - 27.9
     - 82.6
     - 55.1
   * - each memory
     - 6.20 to 6.23
     - 1.94 to 2.11
     - 3.16 to 3.17
     - 1.44 to 1.45
   * - clock
     - 2.02
     - 2.00
     - 1.37
     - 1.25
   * - sequential
     - 4.34
     - 4.30
     - 3.09
     - 3.08
   * - combinational
     - 4.05
     - 4.21
     - 3.57
     - 3.69
   * - leakage
     - 1.05
     - 1.05
     - 2.07
     - 2.07
   * - setup at SS, hold at FF (ps)
     - +34.7, +10.1
     - +35.3, +10.3
     - +213.8, +13.0
     - +194.8, +10.5
   * - cell area (um2)
     - 6,152
     - 6,170
     - 3,104
     - 3,116
   * - placed cells
     - 31,932
     - 32,214
     - 16,792
     - 17,263
   * - hold buffers
     - 1,381
     - 1,278
     - 2,480
     - 2,871
   * - IR drop
     - 0.46%
     - 0.24%
     - 0.67%
     - 0.28%

The memory figures include the specification's 1.5 mW (slice) and 2 mW
(border store) a memory. The sixteen gates of a level take 0.02 mW
together. Power met both goals in the trial, and cell area missed both,
the border store by 66 um2: its hold buffers on the memories' write data
rose from 1,084 to 1,510. ``runs/2026-12-25-border_store-hold.rst`` traces
them to the memories' 50 ps hold time, and the released flow clocks the
memories 50 ps ahead of the registers.

Function
--------

Both partitions passed bench, gatesim, equiv, rtl, structure, crossings,
mutants and coverage. The slice's ``rtl`` check proved 9,975 of 11,127
register next-states, and the 1,152 downstream of the memories' read data
rest on its random simulation (64 runs of 20,000 cycles, no difference);
release 1.0 proved them all, and ``equiv`` proved all 11,127 against the
synthesized netlist. Mutants: slice 30/30 and 19/20 (survivor 102, as in
release 1.0; a drawn mutant of a read gate, its output stuck at 0, was
caught). Border store 28/30 and 19/20, survivors 8 and 90 as before and a
new one, 11: the enable of ``u_bank2.u_low.u_gate`` stuck at 1. The memory
is then clocked on every edge with ``ce_in`` low, which changes power and
not function, so the locked bench cannot see it.

The electrical check of the slice failed once in the trial: the repair
after placement rebuilt logic so that ``eng_rreq_edge[1]`` and ``[3]``
drove an FAx1 and a MAJIxp5 directly. ``flow/common/port_loads.tcl`` gives
such an input a buffer at its pin after that repair and keeps its net
untouched.

Not run on the trial: drc, lvs, the abstracts, the top and flat timing.
