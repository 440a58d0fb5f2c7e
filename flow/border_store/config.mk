export DESIGN_NAME = border_store
include $(dir $(lastword $(MAKEFILE_LIST)))../common/settings.mk

# memories
MACRO_LIB_FILES = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef

# outline: 396 x 0.432 by 88 x 2.16 um
export DIE_AREA = 0 0 171.072 190.08
export CORE_AREA = 0 0 171.072 190.08

# memories in six columns from the north edge, facing across three channels
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/border_macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54

# spare pools: the registers sit in the three channels between the memory
# columns, where a reach of 24 um took 25 pools and 59 um2, nearly all the
# level's room for spares; 32 um takes 13
export SPARE_REACH = 32

# scan chains, stitched after global placement and put in the order of the
# clock tree once it is built
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_ORDER_TCL = $(FLOW_SCRIPTS)/scan_order.tcl

# each port's own buffer at its pin, before the repair after placement
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/port_buffers.tcl

# power and routing
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_partition.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# clock tree: the memories take their write data from the entry mux of the
# request queue, about 70 ps at FF against their hold time of 50 ps, so
# they are clocked 50 ps ahead of the registers (the tree builds the pin
# latency as skew and removes it). Clocked with the registers, every write
# data bit needed a hold buffer.
export CTS_ARGS = -buf_list {$(CTS_BUF_LIST)} $(CTS_LATENCY_AS_SKEW)
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/memory_clocks.tcl
export MEMORY_CLOCK_LATENCY = -50

# hold repair pads only the ends under the margin; by default it also pads
# ends that already meet it, some 650 buffers more after global routing
export HOLD_REPAIR_ARGS = $(HOLD_MISSED_ONLY)

# each input port's own buffer becomes a hold cell where the paths behind it
# miss hold by less than the cell gives: the data of the filter request
# station have minima below 0 (constraints/border_store_budget.sdc),
# since the top clocks those registers early; 5 ps past the margin, as the
# repair after global routing pads again the ends that meet it narrowly
export PORT_HOLD_SLACK = 15
export PORT_HOLD_SETUP = 100

# the repair after placement takes setup alone (ideal clocks)
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl

# the routed repair aims 10 ps past hold: sign-off read the request
# queue's flt_req_data paths 3 ps under the flow's extraction (+3.98 ps
# against the flow's +7.0 ps)
export ROUTED_HOLD_MARGIN = 10
