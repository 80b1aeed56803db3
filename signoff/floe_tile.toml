include = "signoff/floe_tile.limits.toml"
design = "designs/floe_tile.json"

[files]
synth = "build/floe_tile/synth.v"
def   = "build/floe_tile/final.def"
gds   = "build/floe_tile/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/floe_tile/func.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/floe_tile/capture.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/floe_tile/shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets, tile side of each boundary path
# ------------------------------------------------------------------------------
# Input delays are the launch side's share. Output delays are the period less
# the tile's launch share and the 30 ps setup uncertainty.

[[timing.port]]
name      = ["rx_valid", "rx_flit*", "tx_credit*"]
modes     = ["func", "capture", "shift"]
input_ns  = [0.0, 0.45]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = ["rx_credit*", "tx_valid", "tx_flit*"]
modes     = ["func", "capture", "shift"]
output_ns = [0.0, 0.45]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = ["rt_rsp_valid*", "rt_rsp_entry*", "cr_level*"]
modes     = ["func", "capture", "shift"]
input_ns  = [0.0, 0.45]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = ["rt_req_valid*", "rt_req_id*", "xb_out_valid", "xb_out_flit*",
             "cr_ret*", "cr_refund*", "ev_crc_error", "ev_hop_drop", "ev_route_miss*"]
modes     = ["func", "capture", "shift"]
output_ns = [0.0, 0.82]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = ["sa_req_valid*", "sa_req_port*", "sa_req_head*", "sa_req_tail*",
             "sa_req_more*", "sa_req_tail2*"]
modes     = ["func", "capture", "shift"]
output_ns = [0.0, 0.67]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = ["sa_gnt_valid", "sa_gnt_vc*", "rst_n", "scan_en", "test_mode"]
modes     = ["func", "capture", "shift"]
input_ns  = [0.0, 0.4]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = ["xb_in_valid", "xb_in_flit*"]
modes     = ["func", "capture", "shift"]
input_ns  = [0.0, 0.55]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = ["scan_in*"]
modes     = ["func", "capture", "shift"]
input_pct = [0, 60]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name       = ["scan_out*"]
modes      = ["func", "capture", "shift"]
output_pct = [0, 40]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 4

[[timing.port]]
name      = ["clk"]
modes     = ["func", "capture", "shift"]
driver    = "BUFx4_ASAP7_75t_R"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the layout flow after placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "every register of the tile is reset synchronously from the spine, so the tile has no reset bypass for test_mode to select; the port keeps the tile's test interface equal to the cluster's"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
[power]
mode = "func"
workload = "test=workload"

# Full load is the workload's measured window, in which every port sends a
# flit each cycle (bench_workload_window_start_ns and _end_ns). Over the whole
# run, warm-up and drain halved the cluster's figure.
from_ns = 4502.5
to_ns = 5502.5
