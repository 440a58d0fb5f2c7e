Trembler-LB scan shift test
===========================

Every flip-flop of Trembler-LB except the synchroniser first stages, the
reset synchronisers and the top's seven reset registers, which are cleared
asynchronously, is a scan flip-flop (``SDFHx``\ *n*), stitched after
placement into chains that run from ``scan_in[i]`` to ``scan_out[i]``. The
shift test simulates the stitched netlist of a level with the kit's cells,
shifts a pseudo-random pattern through every chain at once and fails on any
chain that is broken, shorter or longer than its chain file says, or of the
wrong polarity. Its testbench also checks the tester's handling of
``test_mode`` and ``scan_en`` against the four-cycle multicycle path that
the constraints give them.

Chains
------

A chain stays within one clock domain and uses rising edges only. In the
partitions the chains are stitched by location after global placement and
stitched again in the order of the clock tree once the tree is built, so
that neighbours in a chain share a leaf buffer and their shift path needs
no hold buffer. The second stitching keeps each chain's length, ports and
end inverter, but may give it other flip-flops, so the chain order of the
routed layout differs from that of the placed one. Each
partition's chains are fed straight from the top's scan ports, so at the top
a partition's chain is the same chain, seen through the top's port buffers.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - flip-flops
     - clock
   * - ``ctx_slice``
     - 8
     - 11,111, 1,388 or 1,389 a chain
     - ``core_clk``
   * - ``border_store``
     - 8
     - 5,825, 728 or 729 a chain
     - ``core_clk``
   * - ``trembler_lb``, bits 8\ *k* to 8\ *k* + 7
     - 8 for slice *k*
     - those of the slice
     - ``core_clk``
   * - ``trembler_lb``, bits 32 to 39
     - 8
     - those of the border store
     - ``core_clk``
   * - ``trembler_lb``, bits 40 to 47
     - 8
     - the top's own
     - ``core_clk``
   * - ``trembler_lb``, bit 48
     - 1
     - the top's own
     - ``sens_clk``

The flip-flop counts are those of the routed partitions. ASAP7's scan
flip-flop has only an inverted output, so every stage inverts the shifted
bit. The stitching adds one inverter before ``scan_out`` on a chain with an
odd number of flip-flops, which makes every chain non-inverting, but the test
does not rely on that and takes the polarity of each chain from the netlist.

Running the test
----------------

``make scan-ctx_slice``, ``make scan-border_store`` and ``make
scan-trembler_lb`` run ``tests/scan/scan_shift.py`` on a level, and ``make
scan`` runs all three. The make fragment is ``tests/scan/scan.mk``.

.. list-table::
   :header-rows: 1

   * - input
     - file
   * - netlist
     - ``build/<level>/final/<level>.v`` once the level is routed, else
       ``build/<level>/place/<level>.v``
   * - chain order
     - ``build/<level>/final/<level>.chains`` with the routed netlist, which
       the clock tree stage wrote (``4_cts.chains`` in the flow's results),
       else ``build/<level>/place/<level>.chains``
   * - partitions, at the top
     - the same two files of ``ctx_slice`` and ``border_store``
   * - cell functions
     - the typical Liberty files of the kit's RVT, LVT and SLVT cells
   * - macros
     - the Liberty files of the level's memories and of the sensor

``SCAN_NETLIST_<level>`` and ``SCAN_CHAINS_<level>`` point a run at other
files. Results go to ``build/scan/<level>``, where ``report.txt`` repeats
what the run printed. The last line reads ``<level>: N passed, M failed``,
where the chains and the protocol check count one each, and the command
exits 1 when anything failed or could not be checked.

``make scan-early-enable-<level>`` runs the same test with ``scan_en``
falling one cycle before the capture after the shift
(``--enable-lead 1``). It passes only if the protocol check fails on that
capture, and keeps its output in ``build/scan/<level>_early_enable.log``.

A chain file holds one line for each scan input, in bit order, with the
level's own flip-flops from ``scan_in`` to ``scan_out`` separated by spaces,
as the layout database names them (brackets escaped with a backslash). At
the top, a line holds only the top's own flip-flops. The test places each
partition's chains into the top's chains where the netlist feeds the
partition's ``scan_in``, which is either the top's ``scan_in`` or one of the
top's flip-flops. A top chain file that already names the partitions'
flip-flops (as ``u_instance/flop``) is taken as it stands.

How the test works
------------------

The test reads the netlists, flattens the top's partitions into it and
looks up every cell's pins and functions in Liberty. Physical cells without
a Liberty view and without connections (tap, fill and decap cells) are left
out, and any other cell without a view fails the run. It then checks the
structure of each chain against its chain file.

* Every name is a scan flip-flop of the netlist and appears in one chain
  only, and every scan flip-flop of the netlist appears in a chain. A spare
  flip-flop (``spare_*``) whose clock is tied to a constant is no register
  yet and stays out of the chains. The test counts these, and a spare that a
  metal-only change has clocked must be in a chain like any other flop.
* The scan input of each flip-flop is driven, through buffers and inverters
  only, by the output of the flip-flop before it, or by ``scan_in[i]`` for
  the first. ``scan_out[i]`` is driven in the same way by the last.
* The scan enable of each flip-flop comes from ``scan_en`` through a
  non-inverting path.

Cells whose other inputs are held by the test settings (``scan_en`` and
``test_mode`` at 1, ``*_rst_n`` at 1, tie cells) count as buffers or
inverters where the held inputs reduce them to one. The expected polarity of
a chain is the parity of the inverting flip-flops and inverting cells along
it.

The simulation covers the shift path only: the cells behind ``scan_out`` and
behind the scan input, scan enable and clock of every chained flip-flop.
Everything behind a scan flip-flop's data input and a clock gate's enable is
left out and tied to 0, so a flip-flop that does not see ``scan_en``, or a
clock gate that does not see ``test_mode``, loses the pattern. The remaining
cells are written out as pruned copies of the level's modules, with a
partition used more than once kept as one module, and built with Verilator.
Combinational cells are modelled from their Liberty functions. Flip-flops,
clock gates, latches and the set-reset flip-flop have hand-written models
(``tests/scan/scan_cells.sv`` and the script), each used only after its
Liberty view has been checked against the model. Macros are stubs whose
outputs are 0, and no chain passes through one.

The testbench (``tests/scan/scan_tb.sv``) drives ``test_mode`` and
``scan_en`` as a tester would, holds the resets inactive, drives every clock
port from one clock and starts from a random state. It enters test mode,
gives one capture, raises ``scan_en``, shifts, lowers ``scan_en``, gives a
second capture and leaves test mode, with four cycles between each step and
the next. The controls change half a cycle after an edge would come, in a
cycle without one. Each shift cycle it applies a new bit at every
``scan_in`` and samples every ``scan_out`` before the clock edge. A chain of
*L* flip-flops passes when its structure checks pass and, from shift cycle
*L* on, ``scan_out[i]`` repeats the bit applied at ``scan_in[i]`` *L* cycles
earlier, inverted when the chain inverts.

The constraints give ``test_mode`` and ``scan_en`` a multicycle path of four
core cycles, and the top's ``core_clk`` scan outputs the same in ``func``,
which holds only if the tester leaves them that long. The
testbench checks this on its own stimulus and fails the run on any of these:

* a clock edge in test mode, shift or capture, less than four cycles after
  a change of ``test_mode`` or ``scan_en``;
* a change of either less than four cycles after a capture, an edge with
  ``scan_en`` low;
* a change of one less than four cycles after a change of the other.

It prints each fault and a count of changes, captures and faults, and a run
whose bench reports no count fails.

.. list-table::
   :header-rows: 1

   * - setting
     - value
   * - cycles
     - twice the longest chain plus 128, so that every chain compares at least
       its length plus 128 bits
   * - pattern
     - independent random bits for every chain, seed 1
   * - initial state
     - random (Verilator's ``+verilator+rand+reset+2``)

A failing chain is reported with what its ``scan_out`` shows instead: the
same chain with another length (short or long by *n*) or polarity, another
chain's ``scan_in``, a constant, or no delayed copy of any input. The
structural faults name the first wrong links of each chain.

Results
-------

The runs below were made on the netlists and chain files that the flow had
written when the test was written. The top was not yet placed, so its run
used a hand-made top netlist with the routed partitions, the port buffers and
2,413 flip-flops of its own.

.. list-table::
   :header-rows: 1

   * - level
     - netlist
     - chains passed
     - cells simulated
     - run time
   * - ``ctx_slice``
     - routed
     - 8 of 8
     - 14,274
     - 21 s
   * - ``border_store``
     - routed
     - 8 of 8
     - 9,389
     - 15 s
   * - ``trembler_lb``
     - hand-made top
     - 49 of 49
     - 69,046
     - 47 s

Run times include the Verilator build, which takes most of it and is
skipped when the simulated netlist has not changed, and exclude the first
reading of the kit's Liberty files (16 s), which is kept in
``build/scan/liberty``.

On the first floorplan, with the partitions routed with their chains in
tree order and with the protocol check, ``ctx_slice`` passed its 8 chains
and the protocol check (11,047 cells simulated, 35 s with the build) and
``border_store`` the same (24 s). ``make scan-early-enable-ctx_slice``
failed the protocol check, as it must, with ``capture 1.0 cycles after
scan_en changed`` and every chain passing. The top of that floorplan, with
its partitions and their chain files, passed its 49 chains and the protocol
check (77,524 cells, 78 s).

In the release run (``runs/2026-12-24-release-1.0.rst``) ``ctx_slice``
passed its 8 chains and the protocol check (12,450 cells, 71 s) and
``border_store`` the same (6,524 cells, 31 s). The top passed all 49
chains, 58,069 flip-flops in all, and the protocol check (67,199 cells,
118 s).

With the spare pools in the base (release 1.2), ``border_store`` passed its
8 chains with its 26 spare flip-flops left out. A copy of its routed netlist
in which ``spare_p00_sdff_0`` takes its clock from a leaf of the tree failed,
as it must, with ``1 scan flip-flops are in no chain, such as
spare_p00_sdff_0``.

What the test does not cover
----------------------------

The test checks shifting and the timing of the test controls. Its two
captures load the values of data inputs that the simulation ties to 0, and
neither is compared: the first is shifted out before the comparison starts
and the second is never shifted out. The data inputs, the functional logic
and the clock gates' enables are therefore not exercised, and the test
generates no ATPG patterns and measures no fault coverage. It runs without
delays, so hold and setup on the chains belong to the timing sign-off, and
the protocol check covers the testbench's stimulus, not a tester program.
The memories and the sensor are not tested.
