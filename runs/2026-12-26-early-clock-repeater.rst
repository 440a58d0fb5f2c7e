Top: repeaters for the early input clocks, 2026-12-26
======================================================

Commit ``294b4fd``, in the working checkout, after release 1.2. Only the
top's clock tree stage changed; the partitions' layouts are those of the
release 1.2 run, byte for byte. Not released.

Cause
-----

The release 1.2 run's top has 983 hold buffers, 929 of them on input ports,
against 673 and 616 in release 1.1 (``runs/2026-12-25-release-1.2.rst``).
``scripts/hold_sources.py --destinations`` on both routed netlists put them
at the input stations' ``data_q`` registers:

.. list-table:: Input-port hold buffers by station (routed netlists)
   :header-rows: 1

   * - station
     - release 1.1
     - release 1.2
   * - the four write stations (``g_engine[*].u_wbeat_station``)
     - 268
     - 865
   * - filter request station
     - 346
     - 34
   * - the four read request stations
     - 0
     - 28

The sign-off timing facts at FF (``timing/func/FF/sta.tsv``, sink rows)
show engine 0's write station alone moved: its 422 registers came 21.0 ps
before the mean of all 7,789 registers in release 1.1 and 5.8 ps after it
in release 1.2 (+1.9 to +15.0 ps), while the other stations stayed 8 to
22 ps before it. Counting the buffers in front of each register against
its clock offset, the 422 registers between 0 and +10 ps after the mean
took 500 buffers.

The tree stage's log gave the cause (``flow/common/early_clock.tcl``,
second round)::

    early clock: g_engine[0].u_wbeat_station.u_data_gate.u_icg, 422 registers, from clknet_6_0__f_core_clk by BUFx12f_ASAP7_75t_L, 432.7 ps (fast 253.3), target 393.9

39 ps after its target, where release 1.1 had taken ``clknet_4_0_0_core_clk``
and landed 3 ps before it. In release 1.2's tree that net's driver lies at
(157.9, 26.7) um, 142 um from the gate at (34.5, 7.6) um along x and y; in
release 1.1 it lay at (73.7, 26.2), 60 um from the gate.
A trace of every candidate (``EARLY_CLOCK_TRACE``) showed that each tap
early enough for the gate left its clock pin at 75 to 211 ps of slew at SS
with the buffer at the tap's driver, over the script's 60 ps limit, so the
nearest choice within the limit was the late tap.

First attempt: the buffer moved towards the gate
------------------------------------------------

The buffer was also tried 40 um from the gate and half way, on the line to
the tap's driver, with the buffer's input slew limited to 60 ps as well.
In the first round engine 0's write station took ``clknet_4_0_0_core_clk``
half way, 396.5 ps for a target of 389.0. But the long wires then hung on
shared tap nets three and four levels up, and the other registers under
them came later: the mean after the first round, from which the second
round's targets follow, came out 28 ps later than with the repeaters below
(this gate's second target 423.5 ps against 395.3), the same choices read
10 to 50 ps later in the second round than in the first, and engine 0's
write station fell back to the late tap, 475.3 ps. The run was stopped after the tree stage and the change taken
out.

Second attempt: a repeater half way
-----------------------------------

Where a tap's driver lies farther than ``EARLY_CLOCK_REACH`` (40 um along
x and y) from the gate, the script tries it with a repeater too: the buffer
stays at the driver, so that the tap net carries one nearby pin as before,
and a repeater (BUFx4, BUFx8 or BUFx12f, LVT or RVT) goes half way to the
gate, in the slot of the delay cell. Such a tap is still tried without one,
so the reach decides only what is tried; release 1.1's tap 60 um away
served without a repeater. The gate's, the buffer's and the repeater's
input slews must stay within 60 ps, and only a choice that does so counts
as early enough. The tree stage took 15 minutes at four threads (5 before).
Its second round::

    early clock: g_engine[0].u_wbeat_station.u_data_gate.u_icg, 422 registers, from clknet_2_0_0_core_clk by BUFx4_ASAP7_75t_R and repeater BUFx8_ASAP7_75t_R, 395.3 ps (fast 220.2), target 395.3
    early clock: g_engine[1].u_wbeat_station.u_data_gate.u_icg, 422 registers, from clknet_3_0_0_core_clk by BUFx2_ASAP7_75t_R and repeater BUFx12f_ASAP7_75t_L, 389.8 ps (fast 217.7), target 392.1
    early clock: g_engine[3].u_wbeat_station.u_data_gate.u_icg, 422 registers, from clknet_4_1_0_core_clk by BUFx12f_ASAP7_75t_R and repeater BUFx12f_ASAP7_75t_R, 393.4 ps (fast 229.2), target 392.7
    early clock: g_engine[1].u_rreq_station.u_data_gate.u_icg, 65 registers, from clknet_4_0_0_core_clk by BUFx4_ASAP7_75t_R and repeater BUFx12f_ASAP7_75t_R, 389.3 ps (fast 217.7), target 390.7
    early clock: g_engine[2].u_rreq_station.u_data_gate.u_icg, 65 registers, from clknet_4_0_0_core_clk by BUFx2_ASAP7_75t_R and repeater BUFx8_ASAP7_75t_R, 390.3 ps (fast 215.3), target 390.5
    early clock: g_engine[3].u_rreq_station.u_data_gate.u_icg, 65 registers, from clknet_5_1_0_core_clk by BUFx12f_ASAP7_75t_R and repeater BUFx12f_ASAP7_75t_R, 390.4 ps (fast 226.2), target 390.8
    early clock: u_flt_req_station.u_data_gate.u_icg, 650 registers, from clknet_3_1_0_core_clk by BUFx2_ASAP7_75t_R and repeater BUFx8_ASAP7_75t_L, 389.7 ps (fast 222.7), target 391.5
    early clock: mean 418.6 ps at the slow corner

The other two gates (engine 2's write station and engine 0's read request
station) kept their first-round choices, within 2.5 ps of the new targets.
All nine gates now have a repeater (nine ``early_clkdly_*`` cells in the
routed netlist, BUFx8 and BUFx12f).

Result
------

The top was routed again (``make route-trembler_lb FLOW_THREADS=4``) and
signed off in the working checkout (``make signoff-trembler_lb
SIGNOFF_JOBS=12``, then ``make flat-timing clock-arrivals``), with the
scan shift test, the floorplan check, the spare pools, the bump feed
points and the hand-off views run beside it.

.. list-table:: Top, release 1.2 run against this layout
   :header-rows: 1

   * - figure
     - release 1.2 (``90fcf96``)
     - ``294b4fd`` (working checkout)
   * - hold buffers: input port, flip-flop, other
     - 983: 929, 29, 25
     - 265: 210, 21, 34
   * - input-port hold buffers at the write stations
     - 865
     - 207
   * - cell area (goal 4,350 um2)
     - 4,330.2
     - 4,276.2
   * - placed cells
     - 27,321
     - 26,606
   * - setup at SS, hold at FF (goals 20 and 5 ps)
     - +59.4, +10.1 ps
     - +50.7, +10.2 ps
   * - power (goal 235 mW); clock, sequential, combinational
     - 226.23; 1.97, 5.13, 1.86 mW
     - 226.25; 2.02, 5.13, 1.81 mW
   * - IR drop, VDD and VSS (limit 2%)
     - 0.83%, 0.52%
     - 0.83%, 0.52%
   * - input stations' registers from the mean at SS
     - -32.7 to +11.1 ps (engine 0's write station after the mean)
     - -38.5 to -17.1 ps
   * - port skew at SS (bar 44.4 ps)
     - 32.7 ps
     - 38.5 ps (the filter request station)
   * - setup of the input stations' registers at SS
     - engines 212.5 ps, filter 160.0 ps
     - engines 249.8 ps, filter 157.0 ps
   * - flat timing: ``func`` SS setup, FF hold; ``shift`` SS setup
     - +46.72, +10.05; +89.50 ps
     - +46.72, +10.05; +58.69 ps

The worst setup at SS fell by 8.7 ps and stays 30.7 ps over its goal; the
port skew at SS rose by 5.8 ps, to 5.9 ps under sign-off's bar, at the
filter request station, whose gate came 2 ps earlier than its target. The
flat timing's ``shift`` setup at SS fell by 31 ps and is still positive;
its ``func`` setup at SS and hold at FF equal the release run's to the
hundredth of a picosecond.

Checks run
----------

``signoff run signoff/trembler_lb.toml`` (12 jobs, 79 minutes) passed 29
checks, ``drc`` on its 242-window sample included, and failed ``levels``:
the working checkout's ``build/signoff/border_store/report.json`` was a run
of 2026-12-25 19:32, from before the release record, whose ``record``
check had failed on the setup figure recorded for release 1.1. The border
store's layout is unchanged. That report, and the slice's, had been
written through links to another build's folder. Both partitions were then
signed off again in the working checkout (seven jobs each, side by side):
SIGNOFF PASS ``ctx_slice``, 29 passed, and ``border_store``, 29 passed; and
``signoff run signoff/trembler_lb.toml --only levels`` then passed (2 of 2
items, SIGNOFF PARTIAL as ``--only`` runs are). No whole run of the top has
passed on this layout in one go.

``make scan-trembler_lb``: 50 passed (49 chains); ``make
check-floorplan-trembler_lb``: 33 passed; ``make spare-pools``: PASS at all
three levels; ``make check-bump-sources``: PASS; ``make handoff``: 14
passed. ``make flat-timing``::

    flat: trembler_lb func slow setup 46.72 hold 30.13 failures 0 PASS in 16 s
    flat: trembler_lb func fast setup 213.09 hold 10.05 failures 0 PASS in 16 s
    flat: trembler_lb shift slow setup 58.69 hold 30.13 failures 0 PASS in 19 s
    flat: trembler_lb shift fast setup 400.57 hold 10.05 failures 0 PASS in 19 s

``make clock-arrivals`` at the top (``core_clk`` at the partitions' clock
pins, and the mean over the top's 7,789 flip-flops)::

    clock-arrivals: trembler_lb func SS core_clk macro pins 5 mean 130.4 (120.4 to 153.1), flip-flops 7789 mean 391.6 (353.0 to 418.9), offset -261.2 ps
    clock-arrivals: trembler_lb func FF core_clk macro pins 5 mean 77.0 (70.7 to 91.4), flip-flops 7789 mean 226.6 (200.1 to 245.9), offset -149.6 ps

against 130.9 and 389.4 ps at SS and 77.5 and 227.0 ps at FF in the
release run. The partitions' own rows are those of their unchanged runs.

Not run: ``make signoff`` from a clean clone, ``signoff run --release``, the
partitions' budgets derived again from this top (``make budget``), and the
ECO trials on this base. The partitions' budgets and views are those of
release 1.2, and the flat timing above passed with them.
