# ==============================================================================
# floe_cluster_eco.toml : sign-off of the cluster's release 1.4 metal revision
# ==============================================================================

include = ["signoff/floe_cluster.limits.toml", "signoff/floe_cluster_bumps.toml"]

# The longest check of the first release run on this layout was drc, 18
# minutes for 156 windows; the longest tool sessions (the constraint and
# clock checks) took 16. With the covered tile abstract the routing rules
# check takes about 10 minutes. Without patience the routing rules check
# had stopped at 30 minutes (cluster run 4), so twice that leaves a margin
# of over three to one.
patience = 2
design = "designs/floe_cluster_eco.json"

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
# The revision is routed on the release 1.3 database, whose final DEF is the
# start of the frozen check, and holds the tile's revision. rerouted_in_plan
# is the count of nets that the revision's routing plan lists at the top
# (the nets that flow/eco/cluster.tcl touches, in the integration notes, section
# 8.4), and no more may be rerouted.
[vars]
eco = "build/floe_cluster_eco"
tile_eco = "build/floe_tile_eco"
tile_signoff = "build/signoff/floe_tile_eco"
rerouted_in_plan = "10"

[files]
synth = "$eco/synth.v"
def = "$eco/final.def"
gds = "$eco/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# The tile's own sign-off runs under the revision's name
[[macro]]
name = "floe_tile"
lef = "$tile_eco/views/floe_tile.lef"
gds = "$tile_eco/final.gds"
lib = { slow = "$tile_eco/views/floe_tile_ss.lib", typical = "$tile_eco/views/floe_tile_tt.lib", fast = "$tile_eco/views/floe_tile_ff.lib" }
report = "$tile_signoff/report.json"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc = ["constraints/floe_cluster/func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/floe_cluster/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/floe_cluster/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/floe_cluster/mbist.sdc"]

# ------------------------------------------------------------------------------
# Ports the limits leave out
# ------------------------------------------------------------------------------
[[timing.port]]
name = ["scan_*"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["rst_n"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the layout flow after placement"

[[allow]]
what = "latch"
names = ["u_lockup_c*"]
reason = "scan lockup latches at every tile boundary and clock-domain change of a chain"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func", "mbist"]
reason = "each reset pin enters its own domain through a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_presetn"]
modes = ["capture", "shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives the resets from the pins"

[[crossing]]
scheme = "other"
from = ["jtag_trst_n"]
reason = "IEEE 1149.1 reset of the unscanned TAP registers, which clears them without TCK"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.access_req*", "u_registers.access_ack*", "u_registers.core_ready*",
        "u_tap.mbist_run*", "u_mbist.bist_req*", "u_mbist.done*"]
reason = "APB request and acknowledge, clk-domain reset state, BIST run request and BIST status levels"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.access_write*", "u_apb_bridge.access_addr*", "u_apb_bridge.access_wdata*",
        "u_registers.access_rdata*", "u_mbist.fail*"]
reason = "held while the request, the acknowledge or BIST done is high, and read once that level has passed its synchronizer"

[[crossing]]
scheme = "static"
from = ["u_tap.test_mode*"]
reason = "set through the TAP before scan starts and held through the whole test"

# ------------------------------------------------------------------------------
# Frozen release 1.3 layout
# ------------------------------------------------------------------------------
# The change is made in M1 to M3 and their vias alone, on spare cells that
# the release 1.3 base layers already hold. Every layer above M3 up to the
# grid's M9 stays as it was.
[frozen]
start  = "build/floe_cluster/final.def"
keep   = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "metal-only change of function on the release 1.3 cluster, routed in M1 to M3 on spare cells"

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
# Bump feed points are in signoff/floe_cluster_bumps.toml, written from the
# floorplan's M9 straps.
[power]
mode = "func"
workload = "test=workload"

# Full load is the workload's measured window, in which every port sends a
# flit each cycle (bench_workload_window_start_ns and _end_ns). Over the whole
# run, warm-up and drain halved the cluster's figure.
from_ns = 4502.5
to_ns = 5502.5

# Full-load power of the specification's power plan (Floe-SW relay cluster
# specification, section 10), on which the grid and the IR budget were sized
[[goal]]
figure = "power_mw"
max = 90

[[rebuilt]]
committed = "signoff/floe_cluster_bumps.toml"
built = "build/floe_cluster/bumps.toml"
