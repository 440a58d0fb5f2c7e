# flat timing of the top across its partitions' routed layouts

-include tools/flat_timing.mk

BUILD ?= build
STA ?= sta
FLAT_TIMING_TOOL ?= $(STA)
FLAT_TIMING_THREADS ?= 4
FLAT_TIMING_TOP ?= trembler_lb
FLAT_TIMING_PARTITIONS ?= ctx_slice border_store
FLAT_TIMING_CONFIG ?= signoff/$(FLAT_TIMING_TOP).toml
FLAT_TIMING_RUNS ?= $(BUILD)/signoff
FLAT_TIMING_MODES ?= func shift
FLAT_TIMING_CORNERS ?= slow fast
FLAT_SPEF_AGAIN ?= 0

flat_timing_dir = $(BUILD)/flat_timing
flat_timing_kit_corner = $(if $(filter fast,$(1)),FF,SS)
flat_timing_levels = $(FLAT_TIMING_PARTITIONS) $(FLAT_TIMING_TOP)

# inputs of one mode and corner: the mode's constraints come from the
# configuration, so every constraint file counts
flat_timing_inputs = scripts/flat_timing.tcl $(FLAT_TIMING_CONFIG) $(wildcard constraints/*.sdc) \
  views/thermal_droop_sensor_$(2).lib \
  $(foreach level,$(flat_timing_levels),$(FLAT_TIMING_RUNS)/$(level)/layout/final.v \
    $(FLAT_TIMING_RUNS)/$(level)/parasitics/$(call flat_timing_kit_corner,$(2)).spef)

.PHONY: flat-timing FORCE

# the report is kept whatever the run's result, and flat-timing judges its
# last line; a missing input reruns the script, which names it
define flat_timing_run
$(flat_timing_dir)/$(1)_$(2).rpt: $$(wildcard $$(call flat_timing_inputs,$(1),$(2))) \
  $$(if $$(filter-out $$(wildcard $$(call flat_timing_inputs,$(1),$(2))),$$(call flat_timing_inputs,$(1),$(2))),FORCE)
	@mkdir -p $$(@D)
	@FLAT_TOP=$(FLAT_TIMING_TOP) FLAT_PARTITIONS="$(FLAT_TIMING_PARTITIONS)" FLAT_CONFIG=$(FLAT_TIMING_CONFIG) \
	  FLAT_RUNS=$(FLAT_TIMING_RUNS) FLAT_WORK=$(flat_timing_dir) FLAT_MODE=$(1) FLAT_CORNER=$(2) \
	  FLAT_SPEF_AGAIN=$(FLAT_SPEF_AGAIN) FLAT_ARRIVALS=$(flat_timing_dir)/$(1)_$(2).arrivals \
	  $(FLAT_TIMING_TOOL) -no_init -no_splash -threads $(FLAT_TIMING_THREADS) -exit scripts/flat_timing.tcl \
	  > $$@.new 2>&1; \
	status=$$$$?; \
	if [ $$$$status -ne 0 ]; then echo "flat: exit status $$$$status" >> $$@.new; fi; \
	mv $$@.new $$@; \
	grep -E '^flat: \S+ \S+ \S+ setup ' $$@ | tail -n 1
endef

$(foreach mode,$(FLAT_TIMING_MODES),$(foreach corner,$(FLAT_TIMING_CORNERS), \
  $(eval $(call flat_timing_run,$(mode),$(corner)))))

flat_timing_reports = $(foreach mode,$(FLAT_TIMING_MODES),$(foreach corner,$(FLAT_TIMING_CORNERS), \
  $(flat_timing_dir)/$(mode)_$(corner).rpt))

# one run at a time, so the threads stay within FLAT_TIMING_THREADS
.NOTPARALLEL: flat-timing

flat-timing: $(flat_timing_reports)
	@for report in $^; do \
	  line=$$(grep -E '^flat: \S+ \S+ \S+ setup ' $$report | tail -n 1); \
	  status=$$(grep '^flat: exit status' $$report); \
	  if [ -z "$$line" ]; then line="flat: $$report has no summary line, FAIL"; fi; \
	  if [ -n "$$status" ]; then case "$$line" in *PASS*) line="$$line, $${status#flat: } FAIL";; esac; fi; \
	  echo "$$line"; \
	done > $(flat_timing_dir)/summary.txt
	@cat $(flat_timing_dir)/summary.txt
	@! grep -qv ' PASS in [0-9]* s$$' $(flat_timing_dir)/summary.txt

# the earliest arrivals at the partitions' inputs at FF, which make budget
# takes its minimum input delays from; PORT_ARRIVALS_RUN names the layouts.
# With PORT_ARRIVALS_KEEP=1 the rows of the runs already in the file stay,
# and make budget takes the earliest of all of them
PORT_ARRIVALS_RUN ?= $(FLAT_TIMING_RUNS)
PORT_ARRIVALS_KEEP ?= 0
port_arrivals_reports = $(foreach mode,$(FLAT_TIMING_MODES),$(flat_timing_dir)/$(mode)_fast.rpt)

.PHONY: update-port-arrivals
update-port-arrivals: $(port_arrivals_reports)
	@for report in $^; do \
	  test -s $${report%.rpt}.arrivals || { echo "no input arrivals from $$report"; exit 1; }; \
	done
	@if [ "$(PORT_ARRIVALS_KEEP)" = 1 ] && ! grep -q '^# run: ' constraints/port_arrivals.tsv; then \
	  echo "constraints/port_arrivals.tsv names no run to keep"; exit 1; \
	fi
	{ echo "# earliest data arrival at each partition input (ns) from the mean clock arrival at its"; \
	  echo "# instance's registers, flat timing at FF; written by make update-port-arrivals, from the runs:"; \
	  if [ "$(PORT_ARRIVALS_KEEP)" = 1 ]; then grep '^# run: ' constraints/port_arrivals.tsv; fi; \
	  echo "# run: $(PORT_ARRIVALS_RUN)"; \
	  echo "# mode corner instance partition port earliest pin launching registers"; \
	  if [ "$(PORT_ARRIVALS_KEEP)" = 1 ]; then grep -v '^#' constraints/port_arrivals.tsv; fi; \
	  cat $(port_arrivals_reports:.rpt=.arrivals); } > constraints/port_arrivals.tsv.new
	mv constraints/port_arrivals.tsv.new constraints/port_arrivals.tsv
