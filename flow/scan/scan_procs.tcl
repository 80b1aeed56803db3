# ==============================================================================
# scan_procs.tcl : helpers shared by the scan steps
# ==============================================================================

proc scan_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq "required"} {
        error "scan: $name must be set"
    }
    return $default
}

# Walks back from a clock pin through buffers, inverters and clock gates to
# the port. Returns the port, or nothing for a clock made by logic, and
# whether the pin sees the inverted clock.
proc scan_clock_root {iterm} {
    set net [$iterm getNet]
    set inverted 0
    for {set depth 0} {$depth < 100} {incr depth} {
        if {$net eq "NULL"} {
            return [list "" $inverted]
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inverted]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list "" $inverted]
        }
        set inst [$driver getInst]
        switch -glob [[$inst getMaster] getName] {
            ICG*    { set net [[$inst findITerm CLK] getNet] }
            BUF*    -
            HB*     { set net [[$inst findITerm A] getNet] }
            INV*    -
            CKINV*  {
                set net [[$inst findITerm A] getNet]
                set inverted [expr {!$inverted}]
            }
            default { return [list "" $inverted] }
        }
    }
    return [list "" $inverted]
}

proc scan_inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Removes cells left without loads by a rewiring, and their input nets in turn.
proc scan_sweep_net {block net} {
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        return
    }
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    set inputs {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        scan_sweep_net $block $input
    }
}

# Follows an input port through the buffers placed on it to the net that
# feeds the logic.
proc scan_port_input_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
        return $net
    }
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            return $net
        }
        set inst [[lindex $loads 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return $net
        }
        set next [[$inst findITerm Y] getNet]
        if {$next eq "NULL"} {
            set next [odb::dbNet_create $block "[$inst getName]_y"]
            [$inst findITerm Y] connect $next
        }
        set net $next
    }
}

# Drives an output port from a chain's last flop. The tie that held the port
# low in the RTL is cut loose behind the port's buffers and swept away.
proc scan_connect_output {block name net buffer_master} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set port_net [$bterm getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block $name]
        $bterm connect $port_net
    }

    set driver [$port_net getFirstOutput]
    while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set input_net [[[$driver getInst] findITerm A] getNet]
        set upstream  [expr {$input_net eq "NULL" ? "NULL" : [$input_net getFirstOutput]}]
        if {$upstream eq "NULL" || ![string match BUF* [[[$upstream getInst] getMaster] getName]]
            || [llength [$input_net getITerms]] != 2} {
            break
        }
        set driver $upstream
    }

    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set input     [[$driver getInst] findITerm A]
        set input_net [$input getNet]
        set source    [expr {$input_net eq "NULL" ? "NULL" : [$input_net getFirstOutput]}]
        if {$source ne "NULL" && ![string match TIE* [[[$source getInst] getMaster] getName]]} {
            error "scan: $name is driven by logic, not by a tie"
        }
        $input disconnect
        $input connect $net
        scan_sweep_net $block $input_net
        return
    }

    if {$driver ne "NULL"} {
        set tie [$driver getInst]
        if {![string match TIE* [[$tie getMaster] getName]]} {
            error "scan: $name is driven by logic, not by a tie"
        }
        $driver disconnect
        set used 0
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set used 1
            }
        }
        if {!$used} {
            odb::dbInst_destroy $tie
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "[string map {[ _ ] {}} $name]_buffer"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
}
