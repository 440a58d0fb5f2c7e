# Testbench runs in Verilator, from the repository's root:
#   make -f tb/bench.mk bench-verilator    every run that design.json lists
#   make -f tb/bench.mk bench-lanes16      the workload run with LANES = 16 in every slice
#   make -f tb/bench.mk bench-start-states the workload from random start values, seeds 2 to 10
#   make -f tb/bench.mk bench-run ARGS="+test=corner"

BENCH_DIR ?= build/bench
VERILATOR ?= verilator
PERIOD_NS ?= 0.8889

RTL_FILES ?= rtl/trembler_pkg.sv \
  $(filter-out rtl/trembler_pkg.sv rtl/thermal_droop_sensor_stub.sv,$(sort $(wildcard rtl/*.sv)))
MODEL_FILES := models/fakeregfile_64x64.sv models/fakeram_256x128.sv models/fakeram7_256x32.sv \
  models/ICGx1_ASAP7_75t_R.sv models/thermal_droop_sensor.sv
TB_FILES := tb/trembler_model.sv tb/bench_stimulus.sv tb/trembler_lb_tb.sv
BENCH_FILES = $(RTL_FILES) tb/sensor_stim_pkg.sv $(MODEL_FILES) $(TB_FILES)

# the sign-off build: assertions on (Verilator's default), random start values, and
# Verilator's random seed 1 at run time
VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps --top trembler_lb_tb \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -j 0
RUN_SEED ?= 1

# the runs are the plusargs entries of design.json
BENCH_RUNS = $(shell python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' | tr ' ' '~')

.PHONY: bench-verilator bench-lanes16 bench-run

$(BENCH_DIR)/verilator/sim: $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)
	rm -rf $(BENCH_DIR)/verilator
	$(VERILATOR) $(VERILATOR_FLAGS) -Mdir $(BENCH_DIR)/verilator -o sim $(BENCH_FILES) \
	  > $(BENCH_DIR)/verilator.log 2>&1 || (tail -20 $(BENCH_DIR)/verilator.log; exit 1)

# a run passes when its last line is BENCH PASS; the simulator's own closing report
# (lines that begin with "- ") comes after it and is left out
define run_bench
	@name=$$(echo "$(2)" | tr -d '+' | tr '~' ','); log=$(BENCH_DIR)/$(3)$$name.log; \
	start=$$(date +%s%N); \
	$(1) +verilator+seed+$(or $(4),$(RUN_SEED)) $$(echo "$(2)" | tr '~' ' ') +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	seconds=$$(awk "BEGIN { printf \"%.2f\", ($$(date +%s%N) - $$start) / 1e9 }"); \
	last=$$(grep -v '^- ' $$log | tail -n 1); \
	if [ "$$last" = "BENCH PASS" ]; then echo "PASS $$name ($$seconds s)"; \
	else echo "FAIL $$name ($$seconds s), see $$log"; grep -m 5 '^ERROR\|%Error' $$log; \
	echo "$$name" >> $(BENCH_DIR)/$(3)failed; fi; \
	grep '^FIGURE\|^NOTE.*unchecked\|^CASES' $$log || true
endef

bench-verilator: $(BENCH_DIR)/verilator/sim
	@rm -f $(BENCH_DIR)/failed
	$(foreach run,$(BENCH_RUNS),$(call run_bench,$(BENCH_DIR)/verilator/sim,$(run),)$(newline))
	@test ! -f $(BENCH_DIR)/failed

# the workload from random start values of every flop, one start per seed
START_SEEDS ?= 2 3 4 5 6 7 8 9 10
bench-start-states: $(BENCH_DIR)/verilator/sim
	@rm -f $(BENCH_DIR)/start-failed
	$(foreach seed,$(START_SEEDS),$(call run_bench,$(BENCH_DIR)/verilator/sim +verilator+rand+reset+2,+test=workload~+start=$(seed),start-,$(seed))$(newline))
	@test ! -f $(BENCH_DIR)/start-failed

bench-run: $(BENCH_DIR)/verilator/sim
	$(BENCH_DIR)/verilator/sim +verilator+seed+$(RUN_SEED) $(ARGS) +period_ns=$(PERIOD_NS)

# Verilator takes no defparam below the first level of hierarchy, so the value set in
# tb/lanes16.sv is written into a build copy of the slice as its default instead
LANES16 = $(shell sed -n 's/.*u_slice0\.LANES *= *\([0-9]*\).*/\1/p' tb/lanes16.sv)

$(BENCH_DIR)/lanes16/ctx_slice.sv: rtl/ctx_slice.sv tb/lanes16.sv
	mkdir -p $(BENCH_DIR)/lanes16
	sed 's/\(parameter int LANES *= *\)[0-9]*/\1$(LANES16)/' rtl/ctx_slice.sv > $@
	grep -q 'parameter int LANES *= *$(LANES16)\b' $@

$(BENCH_DIR)/lanes16/sim: $(BENCH_FILES) $(BENCH_DIR)/lanes16/ctx_slice.sv
	rm -rf $(BENCH_DIR)/lanes16/obj
	$(VERILATOR) $(VERILATOR_FLAGS) -Mdir $(BENCH_DIR)/lanes16/obj -o ../sim \
	  $(patsubst rtl/ctx_slice.sv,$(BENCH_DIR)/lanes16/ctx_slice.sv,$(BENCH_FILES)) \
	  > $(BENCH_DIR)/lanes16.log 2>&1 || (tail -20 $(BENCH_DIR)/lanes16.log; exit 1)

bench-lanes16: $(BENCH_DIR)/lanes16/sim
	@rm -f $(BENCH_DIR)/lanes16-failed
	$(call run_bench,$(BENCH_DIR)/lanes16/sim,+test=workload,lanes16-)
	@test ! -f $(BENCH_DIR)/lanes16-failed

define newline


endef
