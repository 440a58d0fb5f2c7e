# Sensor handshake runs in Verilator, from the repository's root:
#   make -f tests/sensor/sensor.mk bench-sensor
#   make -f tests/sensor/sensor.mk bench-sensor-run ARGS="+late_sync=1 +seed=7"

BENCH_DIR ?= build/bench
SENSOR_DIR ?= $(BENCH_DIR)/sensor
VERILATOR ?= verilator
PERIOD_NS ?= 0.8889
RUN_SEED ?= 1
SENSOR_SEED ?= 1
SENSOR_JOBS ?= 4
SENSOR_TIMEOUT ?= 300

RTL_FILES ?= rtl/trembler_pkg.sv \
  $(filter-out rtl/trembler_pkg.sv rtl/thermal_droop_sensor_stub.sv,$(sort $(wildcard rtl/*.sv)))
SENSOR_MODEL_FILES := models/fakeregfile_64x64.sv models/fakeram_256x128.sv models/fakeram7_256x32.sv \
  models/ICGx1_ASAP7_75t_R.sv models/thermal_droop_sensor.sv

# the synchronizer model stands in for rtl/sync_2ff.sv in this build only
SENSOR_FILES = $(filter-out rtl/sync_2ff.sv,$(RTL_FILES)) tests/sensor/sync_2ff_late.sv \
  tb/sensor_stim_pkg.sv $(SENSOR_MODEL_FILES) tests/sensor/sensor_tb.sv

SENSOR_VERILATOR_FLAGS = --binary --timing --timescale 1ns/1ps --top sensor_tb \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -j $(SENSOR_JOBS)

# late: every synchronizer takes a change one edge late at random; prompt: never
SENSOR_RUNS := late prompt
SENSOR_ARGS_late := +late_sync=1 +seed=$(SENSOR_SEED)
SENSOR_ARGS_prompt := +late_sync=0 +seed=$(SENSOR_SEED)

.PHONY: bench-sensor bench-sensor-run

$(SENSOR_DIR)/verilator/sim: $(SENSOR_FILES)
	mkdir -p $(SENSOR_DIR)
	rm -rf $(SENSOR_DIR)/verilator
	$(VERILATOR) $(SENSOR_VERILATOR_FLAGS) -Mdir $(SENSOR_DIR)/verilator -o sim $(SENSOR_FILES) \
	  > $(SENSOR_DIR)/verilator.log 2>&1 || (tail -20 $(SENSOR_DIR)/verilator.log; exit 1)

# a run passes when its last line is BENCH PASS; the simulator's closing report
# (lines that begin with "- ") is left out, and a run that outlasts the
# timeout fails
bench-sensor: $(SENSOR_DIR)/verilator/sim
	@rm -f $(SENSOR_DIR)/failed
	@for run in $(SENSOR_RUNS); do \
	  log=$(SENSOR_DIR)/$$run.log; \
	  case $$run in late) args="$(SENSOR_ARGS_late)";; *) args="$(SENSOR_ARGS_prompt)";; esac; \
	  start=$$(date +%s%N); \
	  timeout $(SENSOR_TIMEOUT) $(SENSOR_DIR)/verilator/sim +verilator+seed+$(RUN_SEED) $$args \
	    +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(awk "BEGIN { printf \"%.1f\", ($$(date +%s%N) - $$start) / 1e9 }"); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ]; then echo "PASS sensor $$run ($$seconds s)"; \
	  else echo "FAIL sensor $$run ($$seconds s), see $$log"; grep -m 5 '^ERROR\|%Error' $$log; \
	    echo $$run >> $(SENSOR_DIR)/failed; fi; \
	  grep '^FIGURE' $$log || true; \
	done
	@test ! -f $(SENSOR_DIR)/failed

bench-sensor-run: $(SENSOR_DIR)/verilator/sim
	$(SENSOR_DIR)/verilator/sim +verilator+seed+$(RUN_SEED) $(ARGS) +period_ns=$(PERIOD_NS)
