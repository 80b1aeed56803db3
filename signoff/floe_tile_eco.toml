# ==============================================================================
# floe_tile_eco.toml : sign-off of the tile's release 1.4 metal revision
# ==============================================================================

include = "signoff/floe_tile.limits.toml"
design = "designs/floe_tile_eco.json"

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
# The revision is routed on the release 1.3 database, whose final DEF is the
# start of the frozen check. rerouted_in_plan is the count of nets that the
# revision's routing plan lists (the nets that flow/eco/tile.tcl touches, in the
# integration notes, section 8.4), and no more may be rerouted.
[vars]
eco = "build/floe_tile_eco"
rerouted_in_plan = "9"

[files]
synth = "$eco/synth.v"
def   = "$eco/final.def"
gds   = "$eco/final.gds"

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
# Frozen release 1.3 layout
# ------------------------------------------------------------------------------
# The change is made in M1 to M3 and their vias alone, on spare cells that
# the release 1.3 base layers already hold. Every layer above M3 up to the
# tile's top layer, M6, stays as it was.
[frozen]
start  = "build/floe_tile/final.def"
keep   = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6"]
reason = "metal-only change of function on the release 1.3 tile, routed in M1 to M3 on spare cells"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted_over_plan"
value = "nets_rerouted - $rerouted_in_plan"
max = 0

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
