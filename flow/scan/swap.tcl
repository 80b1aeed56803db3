# ==============================================================================
# swap.tcl : replace plain flops by scan flops
# ==============================================================================

source [file join [file dirname [info script]] scan_procs.tcl]

set block        [ord::get_db_block]
set db           [ord::get_db]
set enable_port  [scan_setting SCAN_ENABLE_PORT scan_en]
set skip_clocks  [scan_setting SCAN_EXCLUDE_CLOCKS jtag_tck]

# ------------------------------------------------------------------------------
# Scan enable and temporary scan input
# ------------------------------------------------------------------------------

set enable_net [scan_port_input_net $block $enable_port]

# Every scan input waits on one tie net until the chains are stitched after
# global placement, so the tie costs the placer no more than scan_en does.
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set tie_inst   [odb::dbInst_create $block $tie_master scan_si_tie]
set tie_net    [odb::dbNet_create $block scan_si_tie]
[$tie_inst findITerm L] connect $tie_net

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

set swapped 0
set kept    0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx[123]_ASAP7_75t_(R|L|SL)$} $master_name -> vt]} {
        continue
    }
    if {[lindex [scan_clock_root [$inst findITerm CLK]] 0] in $skip_clocks} {
        incr kept
        continue
    }

    set scan_master [$db findMaster SDFHx1_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "scan: SDFHx1_ASAP7_75t_$vt is not loaded"
    }

    set name       [$inst getName]
    set d_net      [[$inst findITerm D] getNet]
    set clk_net    [[$inst findITerm CLK] getNet]
    set qn_net     [[$inst findITerm QN] getNet]
    set placement  [$inst getPlacementStatus]
    set location   [$inst getLocation]
    set orient     [$inst getOrient]
    set dont_touch [$inst isDoNotTouch]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} [list D $d_net CLK $clk_net QN $qn_net SE $enable_net SI $tie_net] {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    if {$placement ne "NONE"} {
        $scan_inst setOrient $orient
        $scan_inst setLocation [lindex $location 0] [lindex $location 1]
        $scan_inst setPlacementStatus $placement
    }
    $scan_inst setDoNotTouch $dont_touch
    incr swapped
}

if {$swapped == 0} {
    error "scan: no flop was swapped"
}
puts "scan: $swapped flops swapped to SDFHx1, $kept left on [join $skip_clocks {, }]"
