# border store partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 19000

[limits]
ir_drop_pct = 1

[routing]
top_layer = "M6"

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

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.025]

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram7_256x32 = 1.0 }
workload = "test=workload"

# outline at RTL freeze: 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 34500

# release 1.2: spare cells for metal-only changes, at unchanged function.
# Power holds release 1.1's figure (62.9 mW); cell area allows about 2% of
# spare cells over release 1.1's 3,019 um2.
[[goal]]
figure = "power_mw"
max = 65.0

[[goal]]
figure = "cell_area_um2"
max = 3080

[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.005
