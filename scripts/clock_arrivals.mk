# clock arrival at the memory and macro clock pins of every level against
# its flip-flops, from a build's sign-off runs

BUILD ?= build
STA ?= sta
CLOCK_ARRIVAL_RUNS ?= $(BUILD)/signoff
CLOCK_ARRIVAL_DIR ?= $(BUILD)/clock_arrivals
CLOCK_ARRIVAL_LEVELS ?= ctx_slice border_store trembler_lb
CLOCK_ARRIVAL_MODE ?= func
CLOCK_ARRIVAL_CORNERS ?= SS FF
CLOCK_ARRIVAL_THREADS ?= 2

clock_arrival_inputs = scripts/clock_arrivals.py scripts/clock_arrivals.tcl signoff/$(1).toml \
  $(CLOCK_ARRIVAL_RUNS)/$(1)/layout/final.v \
  $(foreach corner,$(CLOCK_ARRIVAL_CORNERS),$(CLOCK_ARRIVAL_RUNS)/$(1)/parasitics/$(corner).spef \
    $(CLOCK_ARRIVAL_RUNS)/$(1)/timing/$(CLOCK_ARRIVAL_MODE)/$(corner)/sta.tsv)

.PHONY: clock-arrivals FORCE

# a missing input reruns the script, which names it; so does a report
# made from other runs, a mode or the corners
define clock_arrival_level
$(CLOCK_ARRIVAL_DIR)/$(1).settings: FORCE
	@mkdir -p $$(@D)
	@echo "$(abspath $(CLOCK_ARRIVAL_RUNS)) $(CLOCK_ARRIVAL_MODE) $(CLOCK_ARRIVAL_CORNERS)" > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(CLOCK_ARRIVAL_DIR)/$(1).rpt: $(CLOCK_ARRIVAL_DIR)/$(1).settings $$(wildcard $$(call clock_arrival_inputs,$(1))) \
  $$(if $$(filter-out $$(wildcard $$(call clock_arrival_inputs,$(1))),$$(call clock_arrival_inputs,$(1))),FORCE)
	python3 scripts/clock_arrivals.py --level $(1) --runs $(CLOCK_ARRIVAL_RUNS) --mode $(CLOCK_ARRIVAL_MODE) \
	  --corners $(CLOCK_ARRIVAL_CORNERS) --sta $(STA) --threads $(CLOCK_ARRIVAL_THREADS) --out $$@
endef

$(foreach level,$(CLOCK_ARRIVAL_LEVELS),$(eval $(call clock_arrival_level,$(level))))

# one session at a time, so the threads stay within CLOCK_ARRIVAL_THREADS
clock-arrivals:
	@for level in $(CLOCK_ARRIVAL_LEVELS); do \
	  $(MAKE) --no-print-directory -j1 $(CLOCK_ARRIVAL_DIR)/$$level.rpt || exit 1; \
	done
	@grep -h '^clock-arrivals:' $(foreach level,$(CLOCK_ARRIVAL_LEVELS),$(CLOCK_ARRIVAL_DIR)/$(level).rpt) \
	  > $(CLOCK_ARRIVAL_DIR)/summary.txt
	@cat $(CLOCK_ARRIVAL_DIR)/summary.txt
