# TOUCHED PATHS
# Every path through a new cell, into a changed register or through a net that is routed again, in
# each scene: the worst setup and hold slack at those pins. A rerouted net's driver stands for all
# its loads, among them the ports that a register of the new cones also drives.
proc touched_pins {} {
    set pins {}
    set handle [open $::build_dir/rerouted_nets.txt]
    foreach name [split [string trim [read $handle]] "\n"] {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend pins [get_ports [$bterm getName]]
        }
    }
    close $handle
    foreach entry $::patch_cells {
        foreach iterm [[[ord::get_db_block] findInst [lindex $entry 0]] getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    foreach entry $::patch_points {
        lappend pins [get_pins [lindex $entry 0]/[lindex $entry 1]]
    }
    return $pins
}

proc touched_slack {scene} {
    set setup inf
    set hold inf
    foreach pin [touched_pins] {
        with_output_to_variable text {report_slack -scene $scene -digits 3 $pin}
        foreach {all low high} [regexp -all -inline {([-0-9.]+):([-0-9.]+)} $text] {
            set hold [expr {min($hold, $low)}]
            set setup [expr {min($setup, $high)}]
        }
    }
    return [list $setup $hold]
}

proc report_touched {handle label} {
    set misses 0
    foreach scene $::scenes {
        lassign [touched_slack $scene] setup hold
        puts $handle [format "touched_setup_%s_%s_ps %.1f" $label $scene $setup]
        puts $handle [format "touched_hold_%s_%s_ps %.1f" $label $scene $hold]
        if {$setup < $::eco_touched_setup_margin || $hold < $::eco_touched_hold_margin} {
            incr misses
        }
    }
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    puts $handle "electrical_violations_$label $electrical"
    return [expr {$misses + $electrical}]
}
