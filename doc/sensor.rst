Thermal and droop sensor
========================

The thermal and droop sensor ``thermal_droop_sensor`` is a 24 x 24 um black
box, placed once in the top as ``u_sensor`` at the hotspot beside the engine
edge. It runs on its own supply ``VDD_SENSOR`` and on ``sens_clk``. Its views
are the abstract ``views/thermal_droop_sensor.lef``, one Liberty view for each
corner and the behavioural model ``models/thermal_droop_sensor.sv``. It has no
GDS.

Pins
----

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - sensor clock, 50 MHz in operation (``sens_clk``)
   * - ``start``
     - in
     - 1
     - starts a measurement when high at a rising edge of ``clk``
   * - ``temp``
     - out
     - 10
     - temperature code of the last measurement
   * - ``volt``
     - out
     - 10
     - voltage code of the last measurement
   * - ``done``
     - out
     - 1
     - high for one cycle when ``temp`` and ``volt`` are loaded
   * - ``alarm``
     - out
     - 1
     - thermal or droop alarm, a level
   * - ``VDD_SENSOR``
     - supply
     -
     - the sensor's own supply at core voltage
   * - ``VSS``
     - ground
     -
     - shared with the core

Every signal pin is on the north edge on M5, facing the sensor interface. The
engine edge of the core lies to the south. A pin shape is 0.024 um wide (the
M5 minimum) and runs 0.192 um in from the outline. The centres lie 0.960 um
apart (20 M5 tracks), from west to east:

.. list-table::
   :header-rows: 1

   * - pins
     - centre x from the west edge (um)
   * - ``temp[0]`` to ``temp[9]``
     - 0.972 + 0.960 *i*
   * - ``done``, ``start``, ``clk``, ``alarm``
     - 10.572, 11.532, 12.492, 13.452
   * - ``volt[0]`` to ``volt[9]``
     - 14.412 + 0.960 *i*

The centres sit at 0.012 um plus a multiple of 0.048 um, so they fall on the
M5 tracks of the platform (offset 0.012 um, pitch 0.048 um) when the lower-left
corner of the macro is placed at a multiple of 0.048 um in x. The floorplan
places the corner at (261.888, 30.0), on that grid, and the centre at
x = 273.888 um on the die's centre line. The LEF gives no
symmetry, so the macro is placed in orientation R0 only. A
mirrored placement would move the pins off the tracks by half a pitch.

Obstruction and halo
--------------------

The LEF obstructs M1 to M4, M6 and M7 over the whole outline, and M5 over all
of it but a strip 0.240 um deep along the north edge that holds the pin
shapes. The router therefore reaches each pin on M5 from the north and never
crosses the sensor below M8. Supply straps of the top on M1 to M7 must also
stay outside the outline, because a wire inside an obstruction counts as a
short at sign-off.

The 4 um placement halo cannot be written in LEF. The floorplan sets it as a
placement blockage around the fixed instance. With the lower-left corner at
(261.888, 30.0) the halo spans x = 257.888 to 289.888 um and y = 26 to 58 um.
Signal wires may cross the halo.

Supply
------

``VDD_SENSOR`` and ``VSS`` are horizontal M8 stripes, 0.8 um wide, across the
full width of the macro. They alternate every 2.4 um, with the centres of
``VDD_SENSOR`` at y = 1.2, 6.0, 10.8, 15.6 and 20.4 um and those of ``VSS`` at
3.6, 8.4, 13.2, 18.0 and 22.8 um. The top joins them from its M9 straps
through V8 vias. The core's own M8 straps must stop short of the outline,
since they would otherwise short ``VDD`` to the ``VDD_SENSOR`` stripes.

In the top, two bump sites of the VDD array, (273.888, 22) and
(273.888, 62), feed ``VDD_SENSOR`` instead of VDD. Three M9 straps 1.2 um
wide at x = 268.888, 273.888 and 278.888 um run from y = 14 to 70 um, from
the far edge of one pad to the far edge of the other, with vias to the
sensor's ``VDD_SENSOR`` stripes. The mesh's M9 ``VSS`` straps cross the
sensor and meet its ``VSS`` stripes.

``VDD_SENSOR`` is at core voltage: 0.63 V at the slow corner, 0.70 V at the
typical corner and 0.77 V at the fast corner. The Liberty views carry no
power. The IR analysis takes 0.3 mW on ``VDD_SENSOR`` for the sensor, given as
a per-instance figure.

Timing
------

The sensor samples ``start`` at the rising edge of ``clk``, and its outputs
change 0.4 to 2.0 ns after that edge under every condition. The views give
one delay per arc, so the slow view carries the late bound for setup and the
fast view the early bound for hold. The typical view takes the midpoint and is
not used for sign-off. The delay does not depend on the load up to the
capacitance limit.

.. list-table::
   :header-rows: 1

   * - view
     - conditions
     - ``clk`` to outputs
     - output transition, 1 to 60 fF
   * - ``thermal_droop_sensor_slow.lib``
     - 0.63 V, 100 C
     - 2.0 ns
     - 0.020 to 0.180 ns
   * - ``thermal_droop_sensor_typical.lib``
     - 0.70 V, 25 C
     - 1.2 ns
     - 0.014 to 0.126 ns
   * - ``thermal_droop_sensor_fast.lib``
     - 0.77 V, 0 C
     - 0.4 ns
     - 0.010 to 0.090 ns

At every corner ``start`` needs 1.5 ns of setup and 0.5 ns of hold against
the rising edge of ``clk``. The outputs allow at most 60 fF of load. The input
capacitance is 3 fF on ``clk`` and 2 fF on ``start``. The views are written in
ns and pF, as are the kit's memory views, and the conditions of each corner
are those of the kit's standard-cell libraries.

The hold requirement on ``start`` is unusual for a core-side register. A
register on the rising edge of ``sens_clk`` that drives ``start`` directly
arrives after about 0.04 ns at the fast corner and 0.09 ns at the slow one,
and misses the hold by more than 0.4 ns. The sensor interface must either
launch ``start`` from the falling edge of ``sens_clk``, which leaves 8.5 ns
of setup at 50 MHz and 3.5 ns in scan shift at 100 MHz, or have the hold
repaired with delay cells.

Simulation model
----------------

The model takes its measurements from the testbench's package
``sensor_stim_pkg``, which must be compiled before it:

.. list-table::
   :header-rows: 1

   * - variable
     - type
     - use
   * - ``temperature``
     - ``logic [9:0]``
     - loaded into ``temp`` when a measurement completes
   * - ``voltage``
     - ``logic [9:0]``
     - loaded into ``volt`` when a measurement completes
   * - ``alarm``
     - ``logic``
     - copied to the ``alarm`` pin at every rising edge
   * - ``conversion_cycles``
     - ``int unsigned``
     - length of a measurement in ``clk`` cycles, 6 by default

All outputs start at 0. A measurement starts at a rising edge at which
``start`` is high and the sensor is idle. At the ``conversion_cycles``-th
rising edge after it, the model loads ``temp`` and ``volt`` from the package
and raises ``done`` for one cycle. A count of 0 acts as 1. The sensor is idle
again from the next edge on, so a ``start`` at the completing edge or during
the measurement is ignored. The codes hold their values until the next
measurement completes. The model has no delays, so its outputs change at the
clock edge itself. It runs in Verilator (``--binary --timing``) and in the
simulator.

Views against the specification
-------------------------------

The table sets the figures of the specification's sheet for the sensor
against those that the views themselves give. The LEF is
``views/thermal_droop_sensor.lef`` and the Liberty files are
``views/thermal_droop_sensor_slow.lib``, ``_typical.lib`` and ``_fast.lib``.
The pin and arc figures were also read back by the timer in the hand-off
check (``runs/2026-12-24-handoff.rst``).

.. list-table::
   :header-rows: 1

   * - item
     - specification
     - views
     - read from
     - agrees
   * - outline
     - 24 x 24 um black box
     - ``SIZE 24.000 BY 24.000``, ``CLASS BLOCK``; ``area : 576``
     - LEF; each Liberty file
     - yes
   * - pins
     - ``start`` in; 10-bit temperature and voltage codes, ``done`` and
       ``alarm`` out; 50 MHz clock
     - ``clk``, ``start`` in; ``temp[9:0]``, ``volt[9:0]``, ``done``,
       ``alarm`` out; 24 signal pins with the same names and directions in
       the LEF, every Liberty file and the model
     - LEF, Liberty, ``models/thermal_droop_sensor.sv``
     - yes
   * - outputs after the clock
     - change 0.4 to 2.0 ns after the sensor's clock
     - ``clk`` to every output 2.000 ns (slow), 1.200 ns (typical),
       0.400 ns (fast), one value for every slew and load
     - ``cell_rise`` and ``cell_fall`` of each Liberty file
     - yes; the model has no delay, so its outputs change at the edge
   * - setup on ``start``
     - 1.5 ns
     - ``setup_rising`` 1.500 ns at every corner
     - each Liberty file
     - yes
   * - hold on ``start``
     - 0.5 ns
     - ``hold_rising`` 0.500 ns at every corner
     - each Liberty file
     - yes
   * - power
     - 0.3 mW
     - none: leakage 0 and no internal power
     - each Liberty file
     - no; the 0.3 mW stands in the top's sign-off limits as a per-instance
       figure, so a tool that takes power from the views sees 0
   * - supply
     - its own net at core voltage from two bumps, separate from the core
       grid
     - ``VDD_SENSOR`` (``USE POWER``) and ``VSS`` (``USE GROUND``) on five M8
       bars each; ``related_power_pin : VDD_SENSOR``; the corners' voltages
       0.63, 0.70 and 0.77 V
     - LEF, Liberty
     - yes for the net; the two bumps, at (273.888, 22) and (273.888, 62),
       are in the top's layout, not in the views
   * - position
     - centred, 30 um in from the engine edge, 4 um halo, no routing on M1
       to M7
     - not a view figure; M1 to M7 obstructed over the outline but for the
       M5 pin strip; the floorplan places the outline at (261.888, 30.0),
       centre x = 273.888 um on the die's centre line, halo x 257.888 to
       289.888 um, y 26 to 58 um
     - LEF; ``doc/floorplan.rst``
     - yes in the floorplan; the floorplan check of the release run
       (``runs/2026-12-24-release-1.0.rst``) found the centre at x =
       273.888 um, the outline 30 um above the south edge, the halo blocked
       with no cell in it and M1 to M7 obstructed over the sensor

Checks of the views
-------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - each Liberty view read by sta, ``report_lib_cell`` and a small
       netlist on ``sens_clk`` with ASAP7 registers at the same corner
     - setup and hold arcs on ``start`` and 22 clock-to-output arcs at 2.0,
       1.2 and 0.4 ns, no load or transition violation, hold on ``start``
       missed by 0.41 to 0.46 ns from a rising-edge register
   * - each Liberty view read by Yosys (``read_liberty -lib``)
     - the same ports and directions as the LEF
   * - the LEF with a small netlist in OpenROAD, placed at x = 12.000 um,
       routed on M2 to M7
     - all 24 pin centres on M5 tracks, every sensor net routed from the
       north, no violation, no wire inside the obstruction
   * - a macro grid of M9 straps over the placed sensor
     - 25 V8 vias to the M8 stripes on each of ``VDD_SENSOR`` and ``VSS``
   * - the model in a short testbench, in Verilator and in the simulator
     - start-up values, conversions of 6, 3, 1 and 0 cycles, ignored starts,
       held codes and the alarm as described above

No GDS exists, so DRC and LVS of the sensor itself are not run.
