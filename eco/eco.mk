# metal-only changes on a level's routed base (eco/README.rst)

BUILD ?= build
ECO_DIR ?= $(BUILD)/eco
ECO_THREADS ?= 4
ECO_SIGNOFF_JOBS ?= 4
ECO_CHECKS ?= frozen,equiv,rtl,bench,slack,electrical,routing,drc,lvs

ECO_NAMES = revision_0x32 slice_cut_row
eco_level_revision_0x32 = trembler_lb
eco_level_slice_cut_row = ctx_slice

# what the checks read, copied and patched apart from the frozen sources
ECO_SOURCES = rtl tb models views constraints designs doc design.json
eco_descriptions = design.json $(wildcard designs/*.json)

# the RTL files of a description, in a form that passes through call
eco_json_files = python3 -c 'import json; import sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))'
# of the documents, only the specification counts
eco_source_files = $(filter-out doc/%,$(shell find $(ECO_SOURCES) -type f)) doc/interface.rst

# the routed base: the copies that make route-LEVEL leaves in final/, and
# the flow's last constraints. No rule here rebuilds them.
eco_base_odb = $(BUILD)/$(1)/final/$(1).odb
eco_base_sdc = $(BUILD)/$(1)/flow/results/asap7/$(1)/base/6_final.sdc

# the ECO's own flow variant: the router script writes 6_1_fill.odb there,
# and the flow's final report and GDS merge go on from it
eco_work = $(CURDIR)/$(ECO_DIR)/$(1)/flow
eco_results = $(ECO_DIR)/$(1)/flow/results/asap7/$(2)/eco
eco_flow_make = $(call flow_make,$(2)) WORK_HOME=$(call eco_work,$(1)) FLOW_VARIANT=eco

# routing layers of the edit: from M2, as the base, to the level's top layer
eco_top_layer_ctx_slice = M6
eco_top_layer_trembler_lb = M7

eco_design_json = $(ECO_DIR)/$(1)/src/$(if $(filter trembler_lb,$(2)),design.json,designs/$(2).json)

.PHONY: eco-trials $(addprefix eco-,$(ECO_NAMES)) $(addprefix signoff-eco-,$(ECO_NAMES)) \
  $(addprefix clean-eco-,$(ECO_NAMES))

# eco_rules(name, level)
define eco_rules

# patched copy of the sources
$(ECO_DIR)/$(1)/src/patched: $(wildcard eco/$(1)/*.patch) eco/relocate.py $$(eco_source_files)
	rm -rf $(ECO_DIR)/$(1)/src
	mkdir -p $(ECO_DIR)/$(1)/src
	cp -a $(ECO_SOURCES) $(ECO_DIR)/$(1)/src/
	for patch in $(wildcard eco/$(1)/*.patch); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_DIR)/$(1)/src < $$$$patch || exit 1; \
	done
	python3 eco/relocate.py $(ECO_DIR)/$(1)/src $(eco_descriptions)
	touch $$@

# synthesis of the patched level, with the project's own command
$(ECO_DIR)/$(1)/synth/$(2).v: $(ECO_DIR)/$(1)/src/patched $(SYNTH_SCRIPT) tools/tools.mk
	@mkdir -p $$(@D)
	@echo "synthesis of the patched $(2) into $$(@D)"
	@$$(call synth_command,$(2),$$(@D),$$$$($(eco_json_files) $(call eco_design_json,$(1),$(2))),$$(SYNTH_PARAMS_$(2))) \
	  > $$(@D)/$(2).log 2>&1 || { tail -20 $$(@D)/$(2).log; exit 1; }
	@cat $$(@D)/$(2).cells.rpt

# the metal-only edit on the routed base
$(call eco_results,$(1),$(2))/6_1_fill.odb: $(call eco_base_odb,$(2)) $(call eco_base_sdc,$(2)) \
  flow/eco/$(1).tcl flow/eco/eco_route.tcl
	rm -rf $(ECO_DIR)/$(1)/flow
	mkdir -p $$(@D) $(ECO_DIR)/$(1)/flow/logs/asap7/$(2)/eco
	cp $(call eco_base_sdc,$(2)) $$(@D)/6_1_fill.sdc
	cp $(call eco_base_sdc,$(2)) $$(@D)/6_final.sdc
	ECO_BASE=$(call eco_base_odb,$(2)) ECO_RESULT=$$@.new ECO_REPORT=$(ECO_DIR)/$(1)/eco.rpt \
	ECO_SEED=$(FLOW_SEED) ECO_BOTTOM_LAYER=M2 ECO_TOP_LAYER=$(eco_top_layer_$(2)) \
	  $(ROUTER) -no_init -no_splash -threads $(ECO_THREADS) -exit flow/eco/$(1).tcl \
	  > $(ECO_DIR)/$(1)/flow/logs/asap7/$(2)/eco/6_0_eco.log 2>&1 \
	  || { tail -30 $(ECO_DIR)/$(1)/flow/logs/asap7/$(2)/eco/6_0_eco.log; exit 1; }
	mv $$@.new $$@
	@cat $(ECO_DIR)/$(1)/eco.rpt

# final report, netlist, parasitics and GDS of the variant, as for the base
$(ECO_DIR)/$(1)/final/$(2).gds: $(call eco_results,$(1),$(2))/6_1_fill.odb
	$$(call eco_flow_make,$(1),$(2)) do-6_report do-gds
	mkdir -p $$(@D)
	cp $(call eco_results,$(1),$(2))/6_final.odb $$(@D)/$(2).odb
	cp $(call eco_results,$(1),$(2))/6_final.def $$(@D)/$(2).def
	cp $(call eco_results,$(1),$(2))/6_final.v $$(@D)/$(2).v
	cp $(call eco_results,$(1),$(2))/6_final.spef $$(@D)/$(2).spef
	cp $(call eco_results,$(1),$(2))/6_final.gds $$@

eco-$(1): $(ECO_DIR)/$(1)/synth/$(2).v $(ECO_DIR)/$(1)/final/$(2).gds

signoff-eco-$(1):
	$(SIGNOFF) run signoff/eco_$(1).toml -j $(ECO_SIGNOFF_JOBS) --only $(ECO_CHECKS) --out $(BUILD)/signoff/eco_$(1)

clean-eco-$(1):
	rm -rf $(ECO_DIR)/$(1) $(BUILD)/signoff/eco_$(1)
endef

$(foreach name,$(ECO_NAMES),$(eval $(call eco_rules,$(name),$(eco_level_$(name)))))


# flat timing of the top with the changed slice: the slice's sign-off
# outputs come from the ECO's run, the other levels' from the base's runs
ECO_FLAT_NAMES = slice_cut_row
ECO_BASE_RUNS ?= $(BUILD)/signoff
.PHONY: $(addprefix flat-timing-eco-,$(ECO_FLAT_NAMES))

define eco_flat_rules
flat-timing-eco-$(1):
	rm -rf $(ECO_DIR)/$(1)/runs
	mkdir -p $(ECO_DIR)/$(1)/runs
	for level in ctx_slice border_store trembler_lb; do \
	  if [ $$$$level = $(eco_level_$(1)) ]; then run=$(CURDIR)/$(BUILD)/signoff/eco_$(1); \
	  else run=$(abspath $(ECO_BASE_RUNS))/$$$$level; fi; \
	  ln -s $$$$run $(ECO_DIR)/$(1)/runs/$$$$level; \
	done
	$(MAKE) --no-print-directory -f Makefile flat-timing FLAT_TIMING_RUNS=$(ECO_DIR)/$(1)/runs \
	  flat_timing_dir=$(ECO_DIR)/$(1)/flat_timing
endef

$(foreach name,$(ECO_FLAT_NAMES),$(eval $(call eco_flat_rules,$(name))))


# both trials, one after the other: each sign-off of a level needs much of
# the memory, and the top's the most
.NOTPARALLEL: eco-trials
eco-trials: $(addprefix eco-,$(ECO_NAMES)) $(addprefix signoff-eco-,$(ECO_NAMES)) \
  $(addprefix flat-timing-eco-,$(ECO_FLAT_NAMES))
