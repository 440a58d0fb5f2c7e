export PLATFORM = asap7
export DESIGN_NICKNAME = $(DESIGN_NAME)

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow/common

# libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIB_FILES) $(MACRO_SLOW_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIB_FILES) $(MACRO_FAST_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIB_FILES) $(MACRO_TYPICAL_LIB_FILES)
export ADDITIONAL_LIBS = $(MACRO_LIB_FILES) $(MACRO_SLOW_LIB_FILES)
export GDS_ALLOW_EMPTY = fake.*

# wire estimates: the platform's, with the clock on M5
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/parasitics.tcl

# synthesis is run outside the flow
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/$(DESIGN_NAME)/synth/$(DESIGN_NAME).v
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/$(DESIGN_NAME).sdc
export POST_SYNTH_TCL = $(FLOW_SCRIPTS)/check_constraints.tcl

# floorplan
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/post_floorplan.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/post_pdn.tcl

# pins
export IO_PLACER_H = M4
export IO_PLACER_V = M3 M5
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks -corner_avoidance 1.0
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pins_partition.tcl

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_SCRIPTS)/post_place.tcl

# spare pools for metal-only changes, before the detailed placement: sites
# on a grid of 4 um, outside blocks and memories with a halo of 4 um (which
# also covers the top's channels), chosen until every register lies within
# 24 um of one (doc/plan.rst, Spare cells)
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/spare_cells.tcl
export SPARE_REACH ?= 24
export SPARE_MACRO_HALO ?= 4
export SPARE_CANDIDATE_STEP ?= 4

# clock tree; the flow's own repair after the tree would keep the port
# budgets of the ideal clock, so post_cts.tcl reads the constraints again
# (from LEVEL_SDC_FILE, since SDC_FILE is gone by then) and repairs. The
# memories stay on the tree: the tree builder clocks them with the
# registers, where a memory hung on a register leaf after the tree was
# clocked up to 175 ps off their mean
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10

# the repair after global routing may take the hold cells too
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/hold_cells.tcl

# routing from M2 up to the level's top layer, repair on extracted wires,
# then plain fillers: decaps, put in after the wires, can break spacing to
# them. A router wire on M1 over a cell's pin can leave the cell's V0 narrower
# than the M1 above it (V0.M1.AUX.3, which stock blocks never break), so
# pins are reached from M2 only.
export DETAILED_ROUTE_ARGS = -bottom_routing_layer $(MIN_ROUTING_LAYER) -top_routing_layer $(MAX_ROUTING_LAYER) \
  -or_seed $(OR_SEED) -drc_report_iter_step 5 -verbose 1
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_route.tcl
export FILL_CELLS = $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# final report
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/post_final.tcl
