Top: a delay cell behind an early tap, 2026-12-25
=================================================

Commit ``28c0d29``, in the working checkout, from the second release 1.1
candidate (``f74eb50``, ``runs/2026-12-25-release-1.1-second.rst``), whose
top failed ``clocks`` on one item: the filter request station's 650 input
registers came 50.2 ps before the mean at SS, over the 44.4 ps that sign-off
allows port registers (``doc/design_review.rst``, P9). Only the top changed;
the partitions' layouts are those of that run.

Cause
-----

``flow/common/early_clock.tcl`` clocks each of the nine input stations'
gates by a buffer of its own, placed at a net higher in the tree, so that
its earliest register comes 30 ps before the mean at SS. It takes the tap
and buffer size whose arrival lies within 2.5 ps of that target, or else
the nearest. The filter request station's nearest taps lay 20 ps before and
28 ps after its target, and the eight buffer sizes moved the arrival by a
few ps only, so the tap 20 ps early was taken (log of the tree stage in
that run)::

    early clock: u_flt_req_station.u_data_gate.u_icg, 650 registers, from clknet_4_1_0_core_clk by BUFx12f_ASAP7_75t_R, 379.3 ps (fast 225.3), target 399.2

Two earlier trials had not served: a limit on the taps put the station on
its own branch, 28 ps late, and the top's hold padding then took its cell
area over the goal; hold cells beside the gate, fed straight from the taps,
hung long wires on the tree and undid the early clocks (both in
``runs/2026-12-25-release-1.1-second.rst``).

Change
------

Where no tap and buffer come within the tolerance, the script now puts a
delay cell in series behind the buffer of the latest choice that still came
too early, and places it beside the gate. The tree sees the one input pin
of the buffer at the tap, as before; the delay cell drives only the gate's
clock pin. The candidates are ``EARLY_CLOCK_DELAYS`` in
``flow/trembler_lb/config.mk``: BUFx2 and the kit's hold cells HB1xp67 to
HB4xp67, in LVT and RVT. Both rounds of the script may use one; in the
second round the target follows the new mean.

Result
------

The tree stage's choices (second round; the first round chose the same for
the filter station)::

    early clock: g_engine[0].u_wbeat_station.u_data_gate.u_icg, 422 registers, from clknet_4_0_0_core_clk by BUFx4_ASAP7_75t_R and HB1xp67_ASAP7_75t_L, 390.7 ps (fast 224.5), target 394.0
    early clock: u_flt_req_station.u_data_gate.u_icg, 650 registers, from clknet_4_1_0_core_clk by BUFx12f_ASAP7_75t_R and BUFx2_ASAP7_75t_L, 400.5 ps (fast 236.8), target 397.3
    early clock: mean 421.8 ps at the slow corner

The filter station now lands 3.2 ps after its target, and one engine's
write station took a delay cell too. Checks run on the routed top of the
working checkout (``signoff run --only slack,placement,electrical``, then
``--only clocks``, and ``make flat-timing`` with the partitions' sign-off
results of the second candidate run):

.. list-table:: Top, second candidate run against this layout
   :header-rows: 1

   * - figure
     - ``f74eb50`` (make signoff)
     - ``28c0d29`` (working checkout)
   * - port registers, furthest from the mean at SS (sign-off
       ``clocks``, at most 44.4 ps)
     - 50.2 ps (FAIL)
     - 31.6 ps (PASS, 16 of 16 items)
   * - top port registers at SS, flat timing: mean, earliest
     - 397.0, 347.0 ps
     - 395.4, 363.9 ps
   * - cell area (goal 4,350 um2)
     - 4,257.8 um2
     - 4,230.9 um2
   * - setup at SS, hold at FF (sign-off ``slack``)
     - +49.3, +8.5 ps
     - +61.2, +9.9 ps
   * - hold buffers (input port, flip-flop, other)
     - 1,219 (1,156, 27, 36)
     - 673 (616, 24, 33)
   * - input hold buffers by station
     - 1,155 at the write stations
     - 268 at the write stations, 346 at the filter request station
   * - flat timing, both modes
     - PASS; func SS setup +22.60, FF hold +8.46 ps
     - PASS; func SS setup +18.45, FF hold +9.94 ps
   * - nearest partition input after its minimum at FF (flat)
     - 11.9 ps
     - 13.4 ps (``u_slice0`` ``eng_rreq_left_luma``)

The write stations' hold buffers fell because their gates now come nearer
their targets at FF; the filter station's rose, since its registers are no
longer 20 ps early. Power and IR drop were not run on this layout; the
release run gives them (``runs/README.rst``). The flat timing's setup at SS
fell by 4 ps to +18.45 ps; its bar is 0, and each level keeps its own goal
of 20 ps in sign-off.
