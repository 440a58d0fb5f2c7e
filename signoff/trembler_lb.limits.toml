# Trembler-LB top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 14000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

[timing]
max_delay_ns = 2.889

# core clock, 1.125 GHz in function, 100 MHz in scan shift
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# sensor clock, 50 MHz in function, 100 MHz in scan shift
[[timing.clock]]
name = ["sens_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["sens_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.025]

# engine ports: the engines abut
[[timing.port]]
name = ["eng*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# filter port: its pipeline sits beyond the engines
[[timing.port]]
name = ["flt_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[power]
macro_mw = { thermal_droop_sensor = 0.3 }
workload = "test=workload"

[[goal]]
figure = "bench_engine_latency_cycles"
max = 11

[[goal]]
figure = "bench_filter_latency_cycles"
max = 9

[[goal]]
figure = "bench_superblock_cycles"
max = 32

[[goal]]
figure = "bench_engine_stream_cycles"
max = 64

[[goal]]
figure = "bench_engine_odd_start_cycles"
max = 64

[[goal]]
figure = "bench_alarm_latency_cycles"
max = 6

# outline at RTL freeze: every partition at 52% starting utilization,
# the sensor at the die's centre, 2.5:1
[[goal]]
figure = "die_area_um2"
max = 126000

# release 1.2: spare cells for metal-only changes, at unchanged function.
# Power counts every partition copy and holds release 1.1's figure (226 mW);
# cell area allows about 3% of spare cells over release 1.1's 4,231 um2.
[[goal]]
figure = "power_mw"
max = 235.0

[[goal]]
figure = "cell_area_um2"
max = 4350

[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.005
