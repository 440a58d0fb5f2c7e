export DESIGN_NAME = trembler_lb
include $(dir $(lastword $(MAKEFILE_LIST)))../common/settings.mk

# partitions from their routed views, and the sensor; PARTITION_BUILD can
# point at a frozen copy of the partitions' abstract/ and final/ folders
PARTITION_BUILD ?= $(PROJECT_ROOT)/build
PARTITIONS = ctx_slice border_store
PARTITION_VIEWS = $(foreach partition,$(PARTITIONS),$(PARTITION_BUILD)/$(partition)/abstract/$(partition))
SENSOR_VIEW = $(PROJECT_ROOT)/views/thermal_droop_sensor

# the partitions' LEFs carry a window under each pin (pin_windows.tcl)
export ADDITIONAL_LEFS = $(addsuffix .lef,$(PARTITION_VIEWS)) $(SENSOR_VIEW).lef
MACRO_SLOW_LIB_FILES = $(addsuffix _slow.lib,$(PARTITION_VIEWS) $(SENSOR_VIEW))
MACRO_FAST_LIB_FILES = $(addsuffix _fast.lib,$(PARTITION_VIEWS) $(SENSOR_VIEW))
MACRO_TYPICAL_LIB_FILES = $(addsuffix _typical.lib,$(PARTITION_VIEWS) $(SENSOR_VIEW))

# outline: 1268 x 0.432 by 101 x 2.16 um, 2.5:1 (doc/floorplan.rst)
export DIE_AREA = 0 0 547.776 218.16
export CORE_AREA = 0 0 547.776 218.16

# station band; slices 0, 2 and 1 west of the sensor column, slice 3 and
# the border store east of it, the sensor at the die's centre
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_macros.tcl
export BAND_HEIGHT = 28.08
export SLICE_CHANNEL = 6.48
export SLICES_WEST = 0 2 1
export SLICES_EAST = 3
export SENSOR_GAP = 3.008
export CHANNEL_MAX = 12
export SENSOR_LIFT = 30
export SENSOR_HALO = 4
export MACRO_ROWS_HALO_X = 3.1
export MACRO_ROWS_HALO_Y = 1.08

# the top's spare pools also hold a flop of its reset registers' kind and
# one of its synchronisers' first stages
export SPARE_EXTRA_MIX = dffr DFFASRHQNx1_ASAP7_75t_R 1 dff DFFHQNx1_ASAP7_75t_R 1

# the revision code's tie cells keep their names and single loads
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/revision_ties.tcl
export REVISION_INSTANCE = u_register_port.u_revision

# pins
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pins_top.tcl

# the top's own scan chains, scan_in and scan_out 40 to 48, in the order
# of the clock tree once it is built
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/top_scan_stitch.tcl
export SCAN_ORDER_TCL = $(FLOW_SCRIPTS)/scan_order.tcl

# clock tree, with room for the hold buffers of the port registers. The
# gates of the registers that capture the engine and filter inputs are
# clocked early, the earliest register 30 ps before the mean at SS; sign-off
# holds it within 44.4 ps, and the routed layout lands up to 8 ps further
# out than the estimate after the tree. Each port's buffer is then sized to
# a hold cell for the rest, to 24 ps rather than the 10 ps margin, because
# the repair on global routes pads again the ends that meet the margin
# narrowly (runs/2026-12-25-top-port-hold.rst)
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/top_cts.tcl
export EARLY_CLOCK_TCL = $(FLOW_SCRIPTS)/early_clock.tcl
export EARLY_CLOCK_GATES = g_engine*.u_wbeat_station.u_data_gate.u_icg g_engine*.u_rreq_station.u_data_gate.u_icg \
  u_flt_req_station.u_data_gate.u_icg
export EARLY_CLOCK_OFFSET = 30
# a tap whose driver lies farther from the gate (um, along x and y) is also
# tried with a repeater half way, and beyond twice that with two, a third
# and two thirds of the way; release 1.1's engine 0 write station was
# clocked without one from a tap 60 um away, within the slew limit
export EARLY_CLOCK_REACH = 40
export EARLY_CLOCK_REPEATERS = $(foreach vt,L R,$(foreach size,4 8 12f,BUFx$(size)_ASAP7_75t_$(vt)))
export EARLY_CLOCK_BUFFERS = $(foreach vt,L R,$(foreach size,2 4 8 12f,BUFx$(size)_ASAP7_75t_$(vt)))
# delay cells for a gate whose nearest taps lie either side of its target,
# in series behind the buffer and beside the gate
export EARLY_CLOCK_DELAYS = $(foreach vt,L R,BUFx2_ASAP7_75t_$(vt) $(foreach size,1 2 3 4,HB$(size)xp67_ASAP7_75t_$(vt)))
export PORT_HOLD_SLACK = 24
export PORT_HOLD_SETUP = 100

# the top's repairs aim 20 ps past setup: the early registers take the mean
# arrival, and the output budgets with it, 11 ps earlier at SS, and the
# chains of slices 0 and 2 reach scan_out across the band
export SETUP_SLACK_MARGIN = 20

# hold: the port budgets count from the mean arrival that the constraints
# found after the tree, and the routed tree's mean lies up to 11 ps earlier
# at FF, so a port path that the flow had at +12.5 ps missed by 0.2 ps in
# the release 1.1 candidate run. The repairs take the engine and filter
# inputs' minimum delay 10 ps earlier than the constraints (post_cts.tcl),
# so their paths get 20 ps; every other end keeps the 10 ps margin, since a
# margin of 20 ps on every end took 2,165 hold buffers, 706 of them on
# scan links, and 4,339 um2 of cells. The repairs pad only the ends under
# the margin, up to it.
export HOLD_SLACK_MARGIN = 10
export PORT_HOLD_EXTRA = 10
export HOLD_REPAIR_ARGS = $(HOLD_MISSED_ONLY)

# power: a mesh on M8 and M9 from the bump plan, VDD_SENSOR from two bumps
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_top.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/post_pdn_top.tcl
export BUMP_SOURCES_FILE = $(PROJECT_ROOT)/build/trembler_lb/power/sources.toml

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# layout, with the partitions' own; the sensor is a black box with no GDS
export ADDITIONAL_GDS = $(foreach partition,$(PARTITIONS),$(PARTITION_BUILD)/$(partition)/final/$(partition).gds)
export GDS_ALLOW_EMPTY = (fake.*|thermal_droop_sensor)
