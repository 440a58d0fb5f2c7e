SHELL = /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

BUILD ?= build
LEVELS = ctx_slice border_store trembler_lb
SIGNOFF_JOBS ?= 4
PARTITIONS = ctx_slice border_store

include tools/tools.mk
-include flow/flow.mk
include tools/equiv.mk
-include tests/scan/scan.mk
-include scripts/flat_timing.mk
-include scripts/handoff.mk
-include scripts/spare_pools.mk
-include scripts/clock_arrivals.mk
-include eco/eco.mk

.PHONY: all synth budget early lock ci ci-signoff model bench FORCE \
  $(addprefix synth-,$(LEVELS)) $(addprefix early-,$(LEVELS))

all: synth


# sources of each level: the design description's list, else all of rtl/
design_json_ctx_slice = designs/ctx_slice.json
design_json_border_store = designs/border_store.json
design_json_trembler_lb = design.json

json_files = python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))'
rtl_files = $(if $(wildcard $(design_json_$(1))),$(shell $(json_files) $(design_json_$(1))),$(sort $(wildcard rtl/*.sv)))

synth_inputs = $(call rtl_files,$(1)) constraints/$(1).sdc $(wildcard constraints/$(1)_budget.sdc) \
  $(SYNTH_SCRIPT) tools/tools.mk $(filter-out $(KIT_LIB)/%,$(MACRO_LIBS_$(1))) /opt/signoff/sdc.tcl

# a stage is redone when the content of its inputs changes: each stamp holds
# a hash of the input files and the settings, and is rewritten only when
# that hash changes
define stamp_recipe
	@mkdir -p $(@D)
	@{ echo "$(2)"; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef


# synthesis
define level_rules
$(BUILD)/$(1)/synth/inputs.sha: FORCE
	$$(call stamp_recipe,$$(call synth_inputs,$(1)),$$(call synth_words,$(1),,,$$(SYNTH_PARAMS_$(1))))

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth/inputs.sha
	@echo "synthesis of $(1) into $$(@D)"
	@$$(call synth_command,$(1),$$(@D),$$(call rtl_files,$(1)),$$(SYNTH_PARAMS_$(1))) > $$(@D)/$(1).log 2>&1 \
	  || { tail -20 $$(@D)/$(1).log; exit 1; }
	@cat $$(@D)/$(1).cells.rpt

synth-$(1): $(BUILD)/$(1)/synth/$(1).v

EARLY_INPUT_$(1) ?= $(BUILD)/$(1)/synth/$(1).v

early-$(1): $$(EARLY_INPUT_$(1))
	$(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_JOBS) --early $$(EARLY_INPUT_$(1)) --out $(BUILD)/signoff_early_$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

synth: $(addprefix synth-,$(LEVELS))

early: $(addprefix early-,$(LEVELS))


# partition budgets, derived from the top's netlist and, for the input
# minima, from the arrivals that make update-port-arrivals measured on a
# routed top; the committed ones in constraints/ must cover them
$(BUILD)/budget/inputs.sha: FORCE
	$(call stamp_recipe,$(BUILD)/trembler_lb/synth/trembler_lb.v constraints/trembler_lb.sdc \
	  $(foreach partition,$(PARTITIONS),constraints/$(partition)_budget.sdc) constraints/port_arrivals.tsv \
	  scripts/budget.tcl,$(STA))

$(BUILD)/budget/budget.log: $(BUILD)/budget/inputs.sha $(BUILD)/trembler_lb/synth/trembler_lb.v
	$(budget_command) > $@.new 2>&1 || { grep '^budget:' $@.new; exit 1; }
	@mv $@.new $@

budget: $(BUILD)/budget/budget.log
	@grep '^budget:' $<


# sign-off
lock:
	$(SIGNOFF) lock

ci-signoff:
	$(SIGNOFF) run signoff/trembler_lb.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci

# SIGNOFF_RECORD=--record writes each level's figures to runs/signoff.csv,
# after a change that moves them
define signoff_level
signoff-$(1):
	$(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call signoff_level,$(level))))

# whole sign-off: every level to GDS, the command on each level, then the
# project's own checks. The partitions are laid out side by side and signed
# off while the top is laid out; the top's run follows theirs, since its
# levels check reads their reports. Every step runs even where another one
# failed, so that all misses are seen: a failed step is written to a list,
# and the run fails at the end if the list is not empty.
SIGNOFF_PARALLEL ?= 4
SIGNOFF_PARTITION_JOBS ?= 6
SIGNOFF_TOP_JOBS ?= 14
signoff_failed = $(BUILD)/signoff_failed
signoff_step = $(MAKE) --no-print-directory $(1) || echo $(1) >> $(signoff_failed)

.PHONY: $(addprefix whole-,route-ctx_slice route-border_store route-trembler_lb \
  signoff-ctx_slice signoff-border_store signoff-trembler_lb checks)
$(foreach partition,$(PARTITIONS),$(eval whole-route-$(partition): ; \
  @$$(call signoff_step,route-$(partition) abstract-$(partition))))
$(foreach partition,$(PARTITIONS),$(eval whole-signoff-$(partition): whole-route-$(partition) ; \
  @$$(call signoff_step,signoff-$(partition) SIGNOFF_JOBS=$(SIGNOFF_PARTITION_JOBS))))
whole-route-trembler_lb: $(addprefix whole-route-,$(PARTITIONS))
	@$(call signoff_step,route-trembler_lb)
whole-signoff-trembler_lb: whole-route-trembler_lb $(addprefix whole-signoff-,$(PARTITIONS))
	@$(call signoff_step,signoff-trembler_lb SIGNOFF_JOBS=$(SIGNOFF_TOP_JOBS))
whole-checks: whole-route-trembler_lb
	@for step in $(addprefix scan-,$(LEVELS)) $(addprefix check-floorplan-,$(LEVELS)) $(addprefix check-routed-,$(LEVELS)) equiv-final-ctx_slice spare-pools check-bump-sources handoff; do \
	  $(call signoff_step,$$step); \
	done
whole-flat-timing: whole-signoff-trembler_lb
	@$(call signoff_step,flat-timing)
	@$(call signoff_step,clock-arrivals)

# sign-off reads the bump feed points from a committed copy of what the
# top's flow writes; the copy must match the layout
bump_sources = $(BUILD)/trembler_lb/power/sources.toml
.PHONY: check-bump-sources update-bump-sources
check-bump-sources: $(bump_sources)
	@if diff -q <(grep -v '^#' $<) <(grep -v '^#' signoff/trembler_lb.sources.toml) > /dev/null; then \
	  echo "PASS bump sources: signoff/trembler_lb.sources.toml matches the layout"; \
	else echo "FAIL bump sources: signoff/trembler_lb.sources.toml differs from $<; make update-bump-sources"; exit 1; fi
update-bump-sources: $(bump_sources)
	{ echo "# generated by flow/common/bump_sources.tcl from the top's bump plan (make route-trembler_lb); copied by make update-bump-sources"; \
	  cat $<; } > signoff/trembler_lb.sources.toml

signoff:
	@rm -f $(signoff_failed)
	@$(MAKE) --no-print-directory -j $(SIGNOFF_PARALLEL) whole-signoff-trembler_lb whole-checks whole-flat-timing
	@if [ -s $(signoff_failed) ]; then echo "make signoff: failed: $$(tr '\n' ' ' < $(signoff_failed))"; exit 1; fi
	@echo "make signoff: every step passed"

.PHONY: signoff $(addprefix signoff-,$(LEVELS))

# the flow's include may add its own checks to CI_TARGETS
CI_TARGETS += ci-signoff early bench-rate bench-sensor
ci: $(CI_TARGETS)


# protocol models and testbench
-include model/model.mk
ifeq ($(wildcard model/model.mk),)
model:
	@echo "model/model.mk is missing, so the models can't run" >&2; exit 1
endif

-include tb/bench.mk
-include tests/rate/rate.mk
-include tests/sensor/sensor.mk
-include tools/simulate.mk
# every bench run in Verilator and in the simulator, both ends of LANES,
# random start states, the engine port's rate runs, the sensor handshake
# runs and the four-state check
.PHONY: bench
bench: bench-verilator bench-lanes16 bench-start-states bench-rate bench-sensor simulator-bench simulator-lanes16 xcheck
