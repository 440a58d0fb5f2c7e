export DESIGN_NAME = border_store
include $(dir $(lastword $(MAKEFILE_LIST)))../common/settings.mk

# memories
MACRO_LIB_FILES = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef

# outline: 650 x 0.432 by 98 x 2.16 um
export DIE_AREA = 0 0 280.8 211.68
export CORE_AREA = 0 0 280.8 211.68

# eight bank columns along the north edge, in pairs facing a logic channel
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/border_macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54

# scan chains, stitched after global placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# each port's own buffer at its pin, before the repair after placement
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/port_buffers.tcl

# power and routing
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_partition.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
