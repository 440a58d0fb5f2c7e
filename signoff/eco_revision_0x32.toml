include = ["signoff/trembler_lb.limits.toml", "signoff/trembler_lb.sources.toml"]

# the top is large: every tool gets three times its time-out
patience = 3
design = "build/eco/revision_0x32/src/design.json"

# the patched sources' synthesis and the ECO's layout (make eco-revision_0x32)
[files]
synth = "build/eco/revision_0x32/synth/trembler_lb.v"
def = "build/eco/revision_0x32/final/trembler_lb.def"
gds = "build/eco/revision_0x32/final/trembler_lb.gds"

# modes: the level's constraints, then the mode's case analysis
[[mode]]
name = "func"
sdc = ["constraints/trembler_lb.sdc", "constraints/mode_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trembler_lb.sdc", "constraints/mode_shift.sdc"]
vars = { core_period = "10000", sens_period = "10000" }

# port budgets beside the specification's: scan ports at 0.3 of the
# functional core period (2.5 ns while shifting), the alarm pin at half of it
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 0.2667]
output_ns = [0.0, 0.2667]

[[timing.port]]
name = ["sens_alarm"]
output_ns = [0.0, 0.4445]

# the engine and filter budgets hold while shifting too
[[timing.port]]
name = ["eng*"]
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["flt_*"]
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# hardened partitions
[[macro]]
name = "ctx_slice"
lef = "build/ctx_slice/abstract/ctx_slice.lef"
gds = "build/ctx_slice/final/ctx_slice.gds"
lib = { slow = "build/ctx_slice/abstract/ctx_slice_slow.lib", typical = "build/ctx_slice/abstract/ctx_slice_typical.lib", fast = "build/ctx_slice/abstract/ctx_slice_fast.lib" }

[[macro]]
name = "border_store"
lef = "build/border_store/abstract/border_store.lef"
gds = "build/border_store/final/border_store.gds"
lib = { slow = "build/border_store/abstract/border_store_slow.lib", typical = "build/border_store/abstract/border_store_typical.lib", fast = "build/border_store/abstract/border_store_fast.lib" }

# memories inside the partitions, with models of the kit's pin names
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# the sensor, a black box with views of the project's own
[[macro]]
name = "thermal_droop_sensor"
lef = "views/thermal_droop_sensor.lef"
lib = { slow = "views/thermal_droop_sensor_slow.lib", typical = "views/thermal_droop_sensor_typical.lib", fast = "views/thermal_droop_sensor_fast.lib" }
model = ["models/thermal_droop_sensor.sv"]

# crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "sens_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously and release through reset_sync in their own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "sens_rst_n"]
modes = ["shift"]
reason = "the tester holds both resets inactive while shifting, and the reset synchronisers stay out of the chains"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "test controls, held for a whole functional or test session"

[[crossing]]
scheme = "synchroniser"
from = ["reg_req"]
reason = "four-phase register request from a host on its own clock"

[[crossing]]
scheme = "qualified"
from = ["reg_write", "reg_addr", "reg_wdata"]
reason = "bundled data, held by the host from before reg_req rises until it sees reg_ack"

[[crossing]]
scheme = "synchroniser"
from = ["u_sensor_interface.request_q*"]
reason = "sensor request level, core_clk to sens_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_sensor_interface.result_q*"]
reason = "sensor result level, sens_clk to core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_sensor_interface.u_request_sync.stage2_q*"]
reason = "the request level as the sensor side sees it, echoed back to core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_sensor_interface.temp_code_q*", "u_sensor_interface.volt_code_q*"]
reason = "codes held on the sensor side from an edge before the result level rises until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_sensor/alarm"]
reason = "the sensor's alarm, a level on sens_clk"

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are swapped in and stitched by the flow after the floorplan"



[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "the register port ignores the byte address bits 1:0"

[[allow]]
what = "unread_input"
names = ["reg_wdata"]
reason = "writes take only the fields of the register map (FRAME 10:0 and 16, CONTROL 1:0, SENSOR 3); the other data bits are ignored"

# metal-only change on the routed base: the cells, fill, ports, pins and
# outline stay, and so does the bump mesh on M8 and M9 with its vias. M1 is
# not held, although the router draws no M1 wire: a via onto a cell's pin
# has its bottom shape on M1, and the check counts each new one there.
[frozen]
start = "build/trembler_lb/final/trembler_lb.def"
keep = ["base_layers", "ports", "pins", "outline"]
layers = ["V7", "M8", "V8", "M9"]

# the logic comparison leaves out a tie whose output is open, so each bit
# that moves counts as one tie added and one removed (2 each for 0x32);
# base_layers holds every cell in its place
[[goal]]
figure = "cells_added"
max = 2

[[goal]]
figure = "cells_removed"
max = 2

[[goal]]
figure = "cells_moved"
max = 0

# the two bits that change, and no other net
[[goal]]
figure = "nets_rerouted"
max = 2

