# ==============================================================================
# report.tcl : spare cells of a database, with their pins and nets
# ==============================================================================
# Writes one line a spare instance, pin and tie net, for the floorplan and
# scan targets script and for the hand-off's spare list. With
# SPARE_ACCESS=1 the router's pin access analysis runs first, and each pin
# line counts its access points.
#
# Settings: SPARE_DB, SPARE_OUT, SPARE_ACCESS

read_db $env(SPARE_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set access [expr {[info exists env(SPARE_ACCESS)] && $env(SPARE_ACCESS)}]
# The router finds access points only for pins on a net, so in this session
# each open spare pin gets a probe net of its own. Nothing is written back.
set probes 0
set touch [dict create]
foreach inst [$block getInsts] {
    dict set touch [$inst getName] [$inst isDoNotTouch]
}
if {$access} {
    foreach inst [$block getInsts] {
        if {![string match spare_g* [$inst getName]]} {
            continue
        }
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                $iterm connect [odb::dbNet_create $block spare_probe_$probes]
                incr probes
            }
        }
    }
    pin_access
}

# Port that a clock net comes from, through buffers and inverters
proc clock_source {net} {
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return -
        }
        set next NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set next [$iterm getNet]
            }
        }
        set net $next
    }
    return -
}

set stream [open $env(SPARE_OUT) w]
puts $stream "# spares of $env(SPARE_DB), access points [expr {$access ? {counted} : {not counted}}]"
puts $stream "# inst NAME CELL X_UM Y_UM WIDTH_UM HEIGHT_UM STATUS DONT_TOUCH"
puts $stream "# pin INST PIN DIRECTION NET CLOCK_SOURCE ACCESS_POINTS"
puts $stream "# net NAME DONT_TOUCH"
set count 0
set nets {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![string match spare_g* [$inst getName]]} {
        continue
    }
    incr count
    set master [$inst getMaster]
    set box [$inst getBBox]
    puts $stream [format "inst %s %s %.3f %.3f %.3f %.3f %s %d" [$inst getName] [$master getName] \
                      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                      [expr {double([$box dx]) / $dbu}] [expr {double([$box dy]) / $dbu}] \
                      [$inst getPlacementStatus] [dict get $touch [$inst getName]]]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match spare_probe_* [$net getName]]} {
            set net NULL
        }
        set name   [expr {$net eq "NULL" ? "-" : [$net getName]}]
        set source [expr {$net eq "NULL" ? "-" : [clock_source $net]}]
        set points [expr {$access ? [llength [$iterm getPrefAccessPoints]] : "-"}]
        puts $stream "pin [$inst getName] [$mterm getName] [$mterm getIoType] $name $source $points"
        if {$net ne "NULL" && [string match spare_g* $name]} {
            dict set nets $name [$net isDoNotTouch]
        }
    }
}
dict for {name flag} $nets {
    puts $stream "net $name $flag"
}
close $stream
if {$count == 0} {
    puts "spare report: no spare cells in $env(SPARE_DB)"
}
puts "spare report: $count spare cells, [dict size $nets] tie nets, $probes open pins probed -> $env(SPARE_OUT)"
