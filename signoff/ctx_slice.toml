include = "signoff/ctx_slice.limits.toml"
design = "designs/ctx_slice.json"

[files]
synth = "build/ctx_slice/synth/ctx_slice.v"
def = "build/ctx_slice/final/ctx_slice.def"
gds = "build/ctx_slice/final/ctx_slice.gds"

# modes: the level's constraints, then the mode's case analysis
[[mode]]
name = "func"
sdc = ["constraints/ctx_slice.sdc", "constraints/mode_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ctx_slice.sdc", "constraints/mode_shift.sdc"]
vars = { core_period = "10000" }

# register files, with models of the kit's pin names
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# port budgets from the top, as constraints/ctx_slice_budget.sdc gives them;
# input minima from the earliest arrivals in constraints/port_arrivals.tsv
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.21

[[timing.port]]
name = ["core_rst_n"]
input_ns = [0.000, 0.180]

[[timing.port]]
name = ["eng_rbeat_chroma", "eng_rbeat_corner", "eng_rbeat_ctx", "eng_rbeat_last", "eng_rbeat_luma"]
output_ns = [0.000, 0.075]

[[timing.port]]
name = ["eng_rbeat_ready"]
input_ns = [0.000, 0.175]

[[timing.port]]
name = ["eng_rbeat_valid"]
output_ns = [0.000, 0.190]

[[timing.port]]
name = ["eng_rreq_beats", "eng_rreq_filter", "eng_rreq_left_luma"]
input_ns = [-0.025, 0.165]

[[timing.port]]
name = ["eng_rreq_corner_filter", "eng_rreq_left_cb", "eng_rreq_left_cr"]
input_ns = [-0.015, 0.165]

[[timing.port]]
name = ["eng_rreq_credit"]
output_ns = [0.000, 0.275]

[[timing.port]]
name = ["eng_rreq_edge"]
input_ns = [-0.030, 0.165]

[[timing.port]]
name = ["eng_rreq_start"]
input_ns = [-0.035, 0.165]

[[timing.port]]
name = ["eng_rreq_strength"]
input_ns = [-0.020, 0.165]

[[timing.port]]
name = ["eng_rreq_valid"]
input_ns = [0.000, 0.230]

[[timing.port]]
name = ["eng_wbeat_addr"]
input_ns = [-0.015, 0.165]

[[timing.port]]
name = ["eng_wbeat_chroma", "eng_wbeat_luma"]
input_ns = [-0.020, 0.165]

[[timing.port]]
name = ["eng_wbeat_credit"]
output_ns = [0.000, 0.240]

[[timing.port]]
name = ["eng_wbeat_ctx"]
input_ns = [-0.025, 0.165]

[[timing.port]]
name = ["eng_wbeat_valid"]
input_ns = [0.000, 0.235]

[[timing.port]]
name = ["scan_in"]
input_ns = [0.000, 0.375]

[[timing.port]]
name = ["scan_out"]
output_ns = [0.000, 0.375]

[[timing.port]]
name = ["seq_frame_start"]
input_ns = [0.000, 0.225]

[[timing.port]]
name = ["seq_row_beats"]
input_ns = [0.000, 0.195]

[[timing.port]]
name = ["seq_row_done"]
output_ns = [0.000, 0.300]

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


