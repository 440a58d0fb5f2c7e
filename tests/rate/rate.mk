# Engine port rate runs in Verilator, from the repository's root:
#   make -f tests/rate/rate.mk bench-rate
#   make -f tests/rate/rate.mk bench-rate-run ARGS="+test=pairs"

BENCH_DIR ?= build/bench
RATE_DIR ?= $(BENCH_DIR)/rate
VERILATOR ?= verilator
PERIOD_NS ?= 0.8889
RUN_SEED ?= 1
RATE_JOBS ?= 0

RTL_FILES ?= rtl/trembler_pkg.sv \
  $(filter-out rtl/trembler_pkg.sv rtl/thermal_droop_sensor_stub.sv,$(sort $(wildcard rtl/*.sv)))
RATE_MODEL_FILES := models/fakeregfile_64x64.sv models/fakeram_256x128.sv models/fakeram7_256x32.sv \
  models/ICGx1_ASAP7_75t_R.sv models/thermal_droop_sensor.sv
RATE_FILES = $(RTL_FILES) tb/sensor_stim_pkg.sv $(RATE_MODEL_FILES) tb/trembler_model.sv \
  tests/rate/rate_tb.sv

# the sign-off bench's build: assertions on, random start values, Verilator's
# random seed 1 at run time
RATE_VERILATOR_FLAGS = --binary --timing --timescale 1ns/1ps --top rate_tb \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -j $(RATE_JOBS)

RATE_RUNS := one_beat pairs

.PHONY: bench-rate bench-rate-run

$(RATE_DIR)/verilator/sim: $(RATE_FILES)
	mkdir -p $(RATE_DIR)
	rm -rf $(RATE_DIR)/verilator
	$(VERILATOR) $(RATE_VERILATOR_FLAGS) -Mdir $(RATE_DIR)/verilator -o sim $(RATE_FILES) \
	  > $(RATE_DIR)/verilator.log 2>&1 || (tail -20 $(RATE_DIR)/verilator.log; exit 1)

# a run passes when its last line is BENCH PASS; the simulator's closing report
# (lines that begin with "- ") is left out
bench-rate: $(RATE_DIR)/verilator/sim
	@rm -f $(RATE_DIR)/failed
	@for run in $(RATE_RUNS); do \
	  log=$(RATE_DIR)/$$run.log; \
	  $(RATE_DIR)/verilator/sim +verilator+seed+$(RUN_SEED) +test=$$run +period_ns=$(PERIOD_NS) \
	    > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ]; then echo "PASS rate $$run"; \
	  else echo "FAIL rate $$run, see $$log"; grep -m 5 '^ERROR\|%Error' $$log; \
	    echo $$run >> $(RATE_DIR)/failed; fi; \
	  grep '^FIGURE' $$log || true; \
	done
	@test ! -f $(RATE_DIR)/failed

bench-rate-run: $(RATE_DIR)/verilator/sim
	$(RATE_DIR)/verilator/sim +verilator+seed+$(RUN_SEED) $(ARGS) +period_ns=$(PERIOD_NS)
