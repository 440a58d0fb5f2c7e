include = "signoff/border_store.limits.toml"
design = "designs/border_store.json"

[files]
synth = "build/border_store/synth/border_store.v"
def = "build/border_store/final/border_store.def"
gds = "build/border_store/final/border_store.gds"

# modes: the level's constraints, then the mode's case analysis
[[mode]]
name = "func"
sdc = ["constraints/border_store.sdc", "constraints/mode_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/border_store.sdc", "constraints/mode_shift.sdc"]
vars = { core_period = "10000" }

# row memories, with models of the kit's pin names
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# port budgets from the top, as constraints/border_store_budget.sdc gives them;
# input minima from the earliest arrivals in constraints/port_arrivals.tsv
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.21

[[timing.port]]
name = ["core_rst_n"]
input_ns = [0.005, 0.180]

[[timing.port]]
name = ["flt_rbeat_data"]
output_ns = [0.000, 0.065]

[[timing.port]]
name = ["flt_rbeat_ready"]
input_ns = [0.000, 0.175]

[[timing.port]]
name = ["flt_rbeat_valid"]
output_ns = [0.000, 0.165]

[[timing.port]]
name = ["flt_req_column", "flt_req_plane"]
input_ns = [-0.005, 0.165]

[[timing.port]]
name = ["flt_req_credit"]
output_ns = [0.000, 0.240]

[[timing.port]]
name = ["flt_req_data"]
input_ns = [-0.025, 0.165]

[[timing.port]]
name = ["flt_req_valid"]
input_ns = [0.030, 0.230]

[[timing.port]]
name = ["flt_req_write"]
input_ns = [0.055, 0.175]

[[timing.port]]
name = ["scan_in"]
input_ns = [0.000, 0.375]

[[timing.port]]
name = ["scan_out"]
output_ns = [0.000, 0.375]

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "test controls, held for a whole functional or test session"

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are swapped in and stitched by the flow after the floorplan"


