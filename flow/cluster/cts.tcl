# ==============================================================================
# cts.tcl : clock trees, setup and hold repair
# ==============================================================================

source flow/common.tcl
load_stage 3_place

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------
# The tree builder would put the SRAMs on the tiles' macro tree and clock
# them well ahead of the spine's flops. Their clock pins are taken off
# before the tree is built and joined to the nearest register leaf after.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
        continue
    }
    set pin [$inst findITerm clk]
    lappend sram_clocks [list $pin [$pin getNet]]
    $pin disconnect
}

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------
# clk runs on its own trunk to the tile columns, and the tree builder makes
# the register trees below its taps and the small apb_pclk and jtag_tck
# trees at the west end. RVT buffers, with wires estimated on M5, which the
# trees are routed on and above.
source flow/cluster/clock_trunk.tcl

set tree_nets [lmap net $register_nets {$net getName}]
foreach port {apb_pclk jtag_tck} {
    lappend tree_nets [[[$block findBTerm $port] getNet] getName]
}
clock_tree_synthesis \
    -clk_nets $tree_nets \
    -root_buf BUFx12f_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
    -sink_clustering_enable \
    {*}[tool_options clock_tree_synthesis]

foreach item $sram_clocks {
    lassign $item pin
    lassign [[$pin getInst] getLocation] sram_x sram_y
    set best ""
    set best_distance 1e18
    foreach leaf [$block getInsts] {
        if {![string match clkbuf_* [$leaf getName]]} {
            continue
        }
        set net [[$leaf findITerm Y] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set has_register 0
        foreach load [$net getITerms] {
            if {[string match SDF* [[[$load getInst] getMaster] getName]]} {
                set has_register 1
                break
            }
        }
        if {!$has_register} {
            continue
        }
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no register leaf for [[$pin getInst] getName]"
    }
    $pin connect $best
    puts "cts: [[$pin getInst] getName] clocked from [$best getName]"
}

# Port budgets now count from the tree's mean arrival, so the constraints
# are read again with the trees in place.
set clock_tree_built 1
read_constraints

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
# 10 ps of hold margin covers the difference between the tile's view and
# the tile timed flat in the cluster.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 {*}[tool_options repair_timing]
repair_timing -hold -hold_margin 10

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $build/reports/4_cts_skew.txt
save_stage 4_cts
