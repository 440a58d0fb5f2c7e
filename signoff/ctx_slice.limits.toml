# context slice partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 20000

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
macro_mw = { fakeregfile_64x64 = 1.5 }
workload = "test=workload"

# outline at RTL freeze: 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 15300

# release 1.2: spare cells for metal-only changes, at unchanged function.
# Power holds release 1.1's figure (38.5 mW); cell area allows about 2% of
# spare cells over release 1.1's 6,139 um2.
[[goal]]
figure = "power_mw"
max = 40.0

[[goal]]
figure = "cell_area_um2"
max = 6270

[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.005
