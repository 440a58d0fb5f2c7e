FLOW_HOME ?= /opt/orfs/flow
FLOW_LEVELS = ctx_slice border_store trembler_lb
FLOW_PARTITIONS = ctx_slice border_store
FLOW_THREADS ?= 4
FLOW_SEED ?= 1125

# the flow's own executable comes from tools/, the picture from OpenROAD
-include $(dir $(lastword $(MAKEFILE_LIST)))../tools/flow_tool.mk
OPENROAD_EXE ?= $(shell command -v openroad)
PICTURE_EXE ?= $(shell command -v openroad)

# the platform bars the scan flip-flops, which the scan swap needs
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG*

flow_work = $(CURDIR)/build/$(1)/flow
flow_results = $(call flow_work,$(1))/results/asap7/$(1)/base
flow_stamps = build/$(1)/stamps
flow_netlist = $(or $(FLOW_NETLIST_$(1)),$(CURDIR)/build/$(1)/synth/$(1).v)
flow_sdc = $(or $(FLOW_SDC_$(1)),$(CURDIR)/constraints/$(1).sdc)

# the synthesized netlist stands in for the flow's own synthesis; the
# flow's stages run one at a time, since some of its results have no rule
flow_make = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(call flow_work,$(1)) FLOW_VARIANT=base \
  NUM_CORES=$(FLOW_THREADS) OR_SEED=$(FLOW_SEED) \
  OPENROAD_EXE=$(OPENROAD_EXE) 'DONT_USE_CELLS=$(FLOW_DONT_USE)' $(FLOW_TOOL_SETTINGS) \
  SYNTH_NETLIST_FILES=$(call flow_netlist,$(1)) SDC_FILE=$(call flow_sdc,$(1)) \
  LEVEL_SDC_FILE=$(call flow_sdc,$(1)) \
  -o $(call flow_results,$(1))/1_2_yosys.v -o $(call flow_results,$(1))/1_2_yosys.sdc


# content stamps
# A stage reruns when the content of its inputs changes, never for their
# dates: its stamp holds a hash of its scripts, the level's settings, the
# words of its command and the stamp of the stage before, and is rewritten
# only when that hash changes. Results depend on their stamp and on the
# result before, both in build/, so a fresh checkout reruns nothing.
flow_tool_version = $(eval flow_tool_version := $(shell $(OPENROAD_EXE) -version 2>/dev/null | tail -1))$(flow_tool_version)
flow_words = $(FLOW_SEED) $(FLOW_DONT_USE) $(FLOW_TOOL_SETTINGS) $(flow_tool_version)
flow_settings = flow/$(1)/config.mk flow/common/settings.mk

flow_hooks_floorplan = revision_ties check_constraints timing_checks post_floorplan scan_swap macro_rules \
  slice_macros border_macros top_macros tapcell pdn_partition pdn_top post_pdn post_pdn_top \
  check_supplies bumps bump_sources sensor_supply parasitics
flow_hooks_place = pins_partition pins_top scan_chains scan_stitch port_buffers spare_cells post_place parasitics
flow_hooks_cts = memory_clocks post_cts early_clock scan_order hold_cells parasitics
flow_hooks_grt = hold_cells parasitics
flow_hooks_route = post_route parasitics
flow_hooks_final = post_final parasitics
flow_hooks_gds =
flow_stages = floorplan place cts grt route final gds
flow_hook_files = $(addprefix flow/common/,$(addsuffix .tcl,$(flow_hooks_$(1))))

# the scripts of a level: those that its settings name, and those that these
# source; a stage hashes those of its own, and a script of the level that
# no stage lists counts for every stage
flow_named_in = $(filter $(wildcard flow/common/*.tcl),$(addprefix flow/common/,$(sort \
  $(shell cat $(1) | grep -o '[a-z_]*\.tcl'))))
flow_level_files = flow/$(1)/config.mk flow/common/settings.mk
flow_level_scripts = $(call flow_named_in,$(call flow_level_files,$(1)) \
  $(call flow_named_in,$(call flow_level_files,$(1)) $(call flow_named_in,$(call flow_level_files,$(1)))))
flow_stage_scripts = $(filter $(call flow_hook_files,$(2)),$(flow_scripts_$(1))) \
  $(filter-out $(foreach stage,$(flow_stages),$(call flow_hook_files,$(stage))),$(flow_scripts_$(1)))

# the routed picture, small enough for the run records
flow_route_picture = PICTURE_ROUTES=1 PICTURE_PIXELS=560

# ORFS steps of each stage, after the netlist
flow_steps_floorplan = do-1_synth do-floorplan
flow_steps_place = do-place do-3_6_place_repair_timing
flow_steps_cts = do-cts
flow_steps_grt = do-5_1_grt
flow_steps_route = do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
flow_steps_final = do-finish
flow_steps_gds = do-gds

# the tree starts from the timing repair after placement, where ORFS would
# take its copy of the detailed placement
flow_before_cts = cp $(call flow_results,$(1))/3_6_place_repair_timing.odb $(call flow_results,$(1))/3_place.odb

flow_after_floorplan = netlist
flow_after_place = floorplan
flow_after_cts = place
flow_after_grt = cts
flow_after_route = grt
flow_after_final = route
flow_after_gds = final

flow_result_floorplan = 2_floorplan.odb
flow_result_place = 3_6_place_repair_timing.odb
flow_result_cts = 4_cts.odb
flow_result_grt = 5_1_grt.odb
flow_result_route = 5_route.odb
flow_result_final = 6_final.odb
flow_result_gds = 6_final.gds
flow_result_netlist = 1_2_yosys.v

# flow_stage(level, stage)
define flow_stage
$(call flow_stamps,$(1))/$(2).sha: $(call flow_stamps,$(1))/$(flow_after_$(2)).sha FORCE
	$$(call stamp_recipe,$$< $(call flow_settings,$(1)) $(call flow_stage_scripts,$(1),$(2)),$(2) $(flow_steps_$(2)) $$(flow_words))

$(call flow_results,$(1))/$(flow_result_$(2)): $(call flow_stamps,$(1))/$(2).sha \
  $(call flow_results,$(1))/$(flow_result_$(flow_after_$(2)))
	$(call flow_before_$(2),$(1))
	$(call flow_make,$(1)) $(flow_steps_$(2))
endef

define flow_level
$(call flow_stamps,$(1))/netlist.sha: $(or $(FLOW_NETLIST_$(1)),build/$(1)/synth/$(1).v) FORCE
	$$(call stamp_recipe,$(or $(FLOW_NETLIST_$(1)),build/$(1)/synth/$(1).v) $(or $(FLOW_SDC_$(1)),constraints/$(1).sdc) \
	  $(wildcard constraints/$(1)_budget.sdc) /opt/signoff/sdc.tcl,netlist)

$(call flow_results,$(1))/1_2_yosys.v: $(call flow_stamps,$(1))/netlist.sha
	rm -rf $(call flow_work,$(1))
	mkdir -p $(call flow_results,$(1))
	cp $(call flow_sdc,$(1)) $(call flow_results,$(1))/1_2_yosys.sdc
	cp $(call flow_netlist,$(1)) $$@

$(foreach stage,$(flow_stages),$(eval $(call flow_stage,$(1),$(stage))))

$(call flow_results,$(1))/3_6_place_repair_timing.def: $(call flow_results,$(1))/3_6_place_repair_timing.odb ;

build/$(1)/place/$(1).png: $(call flow_results,$(1))/3_6_place_repair_timing.odb $(call flow_stamps,$(1))/place-picture.sha
	mkdir -p $$(@D)
	PICTURE_STEM=$(call flow_results,$(1))/3_6_place_repair_timing PICTURE_SPARES=1 \
	PICTURE_FILE=$(CURDIR)/$$@ QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_EXE) -gui -no_init -no_splash -exit flow/common/picture.tcl

$(call flow_stamps,$(1))/place-picture.sha: $(call flow_stamps,$(1))/place.sha FORCE
	$$(call stamp_recipe,$$< flow/common/picture.tcl flow/common/picture_spares.tcl,picture)

# the placed netlist, for the equivalence check, and the chain order
build/$(1)/place/$(1).v: $(call flow_results,$(1))/3_6_place_repair_timing.odb $(call flow_stamps,$(1))/place-netlist.sha
	mkdir -p $$(@D)
	NETLIST_STEM=$(call flow_results,$(1))/3_6_place_repair_timing NETLIST_FILE=$(CURDIR)/$$@ \
	  $(OPENROAD_EXE) -no_init -no_splash -exit flow/common/write_netlist.tcl > $$(@D)/$(1)_netlist.log 2>&1

$(call flow_stamps,$(1))/place-netlist.sha: $(call flow_stamps,$(1))/place.sha FORCE
	$$(call stamp_recipe,$$< flow/common/write_netlist.tcl,netlist)

build/$(1)/place/$(1).chains: $(call flow_results,$(1))/3_6_place_repair_timing.odb
	mkdir -p $$(@D)
	cp $(call flow_results,$(1))/$(1).chains $$@

# the chain order of the routed layout, as the tree stage left it
build/$(1)/final/$(1).chains: $(call flow_results,$(1))/6_final.gds
	mkdir -p $$(@D)
	cp $(call flow_results,$(1))/4_cts.chains $$@

# the global route's demand and overflow, for the run records; the router
# writes its overflow report only when overflow is left
build/$(1)/grt/$(1)_congestion.png: $(call flow_results,$(1))/5_1_grt.odb scripts/congestion_picture.py
	mkdir -p $$(@D)
	python3 scripts/congestion_picture.py $(call flow_results,$(1))/route.guide \
	  $(call flow_results,$(1))/3_6_place_repair_timing.def $(call flow_results,$(1))/layout.lefs $$@ \
	  $$(addprefix --report ,$$(shell find $(call flow_work,$(1))/reports -name congestion_post_recover_power.rpt \
	    -newer $(call flow_results,$(1))/4_cts.odb))

# the routed layout for sign-off and the top, and its picture
build/$(1)/final/$(1).gds: $(call flow_results,$(1))/6_final.gds
	mkdir -p $$(@D)
	cp $(call flow_results,$(1))/6_final.odb build/$(1)/final/$(1).odb
	cp $(call flow_results,$(1))/6_final.def build/$(1)/final/$(1).def
	cp $(call flow_results,$(1))/6_final.v build/$(1)/final/$(1).v
	cp $$< $$@

build/$(1)/final/$(1).png: $(call flow_results,$(1))/6_final.odb $(call flow_stamps,$(1))/route-picture.sha
	mkdir -p $$(@D)
	PICTURE_STEM=$(call flow_results,$(1))/6_final $(flow_route_picture) \
	PICTURE_FILE=$(CURDIR)/$$@ QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_EXE) -gui -no_init -no_splash -exit flow/common/picture.tcl

$(call flow_stamps,$(1))/route-picture.sha: $(call flow_stamps,$(1))/final.sha FORCE
	$$(call stamp_recipe,$$< flow/common/picture.tcl,picture $(flow_route_picture))

# timing views of the routed level, each corner in a session of its own from
# the constraints without their driving cells, which would count the clock
# port's driver into every arc; the LEF with a window under each pin
build/$(1)/abstract/$(1).lef: $(call flow_results,$(1))/6_final.odb $(call flow_stamps,$(1))/abstract.sha
	rm -rf $$(@D)
	mkdir -p $$(@D)/constraints
	cp $(call flow_sdc,$(1)) $$(@D)/constraints/$(1).sdc
	grep -v set_driving_cell constraints/$(1)_budget.sdc > $$(@D)/constraints/$(1)_budget.sdc
	for corner in slow typical fast; do \
	  ABSTRACT_STEM=$(call flow_results,$(1))/6_final \
	  ABSTRACT_CORNER=$$$$corner ABSTRACT_DESIGN=$(1) ABSTRACT_DIR=$(CURDIR)/$$(@D) \
	  ABSTRACT_SDC=$(CURDIR)/$$(@D)/constraints/$(1).sdc \
	  ABSTRACT_RCX=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	    $(OPENROAD_EXE) -no_init -no_splash -exit flow/common/abstract.tcl \
	    > $$(@D)/$(1)_$$$$corner.log 2>&1 || { tail $$(@D)/$(1)_$$$$corner.log; exit 1; }; \
	done
	tclsh flow/common/pin_windows.tcl $$@ $$@.windows
	mv $$@.windows $$@

$(call flow_stamps,$(1))/abstract.sha: $(call flow_stamps,$(1))/final.sha FORCE
	$$(call stamp_recipe,$$< flow/common/abstract.tcl flow/common/pin_windows.tcl $(or $(FLOW_SDC_$(1)),constraints/$(1).sdc) \
	  $(wildcard constraints/$(1)_budget.sdc),abstract slow typical fast)

.PHONY: floorplan-$(1) place-$(1) cts-$(1) grt-$(1) congestion-$(1) route-$(1) abstract-$(1) clean-flow-$(1)
floorplan-$(1): $(call flow_results,$(1))/2_floorplan.odb
place-$(1): build/$(1)/place/$(1).png build/$(1)/place/$(1).chains
cts-$(1): $(call flow_results,$(1))/4_cts.odb
grt-$(1): $(call flow_results,$(1))/5_1_grt.odb
congestion-$(1): build/$(1)/grt/$(1)_congestion.png
route-$(1): build/$(1)/final/$(1).gds build/$(1)/final/$(1).png build/$(1)/final/$(1).chains
abstract-$(1): build/$(1)/abstract/$(1).lef
clean-flow-$(1):
	rm -rf $(call flow_work,$(1)) $(call flow_stamps,$(1)) build/$(1)/place build/$(1)/grt build/$(1)/final \
	  build/$(1)/abstract

.PHONY: check-floorplan-$(1) check-routed-$(1)
check-floorplan-$(1): $(call flow_results,$(1))/3_6_place_repair_timing.def
	python3 scripts/check_floorplan.py $(1)

# no signal wire below the level's lowest routing layer in the routed DEF
check-routed-$(1): build/$(1)/final/$(1).gds
	python3 scripts/check_routed_layers.py $(1)
endef

$(foreach level,$(FLOW_LEVELS),$(eval flow_scripts_$(level) := $(call flow_level_scripts,$(level))))
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))

# the top places its partitions from their routed views
$(call flow_results,trembler_lb)/1_2_yosys.v: \
  $(foreach partition,$(FLOW_PARTITIONS),build/$(partition)/abstract/$(partition).lef)

# CI places the main partition, checks its floorplan, and gives the placed
# DEF to sign-off's early run
EARLY_INPUT_ctx_slice = $(call flow_results,ctx_slice)/3_6_place_repair_timing.def
.PHONY: ci-flow
ci-flow: place-ctx_slice check-floorplan-ctx_slice
CI_TARGETS += ci-flow
