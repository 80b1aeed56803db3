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
            set best_leaf $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no register leaf for [[$pin getInst] getName]"
    }

    # The SRAM's clock pin gets a buffer of its own beside the leaf buffer,
    # fed from the same net. On the leaf's own net its load slowed the edge
    # at the leaf's registers past the clock slew limit.
    set source [[$best_leaf findITerm A] getNet]
    set name   "clkbuf_sram_[string map {. _} [[$pin getInst] getName]]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [[$best_leaf getMaster] getName]] $name]
    $buffer setLocation {*}[$best_leaf getLocation]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_y]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $output
    $pin connect $output
    puts "cts: [[$pin getInst] getName] clocked beside [$best_leaf getName]"
}

# Port budgets now count from the tree's mean arrival, so the constraints
# are read again with the trees in place.
set clock_tree_built 1
read_constraints

# ------------------------------------------------------------------------------
# apb_pclk against clk
# ------------------------------------------------------------------------------
# In shift the tester drives apb_pclk and clk in phase, and the chains and
# the bridge's paths into the clk domain are timed as one clock. The small
# apb_pclk tree is late by the whole clk trunk otherwise, so buffers go in
# at its root until its mean arrival at the registers is within a buffer
# of clk's at the spine's registers.
proc mean_clock_arrival {clock} {
    set sum   0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {![string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        set sum [expr {$sum + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
        incr count
    }
    if {$count == 0} {
        error "cts: no scan register on $clock"
    }
    return [expr {$sum / $count}]
}

estimate_parasitics -placement
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set root_net     [[$block findBTerm apb_pclk] getNet]
lassign [[[lindex [$root_net getITerms] 0] getInst] getLocation] root_x root_y
for {set index 0} {$index < 40} {incr index} {
    set gap [expr {[mean_clock_arrival clk] - [mean_clock_arrival apb_pclk]}]
    puts [format "cts: apb_pclk %.1f ps ahead of clk with %d root buffers" $gap $index]
    if {$gap < 20.0} {
        break
    }
    set buffer [odb::dbInst_create $block $delay_master apb_pclk_delay_$index]
    $buffer setLocation $root_x $root_y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block apb_pclk_delay_${index}_y]
    $output setSigType CLOCK
    foreach iterm [$root_net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $output
        }
    }
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm Y] connect $output
    estimate_parasitics -placement
}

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
