# Report only, with no limit: hold buffers of a layout sorted by the path that each one delays.
source flow/common.tcl

read_db $::env(HOLD_DB)
set block [ord::get_db_block]
set hold_pattern "^$::env(HOLD_PREFIX)\[0-9\]+$"

proc is_hold {inst} {
    return [regexp $::hold_pattern [$inst getName]]
}

proc is_repeater {inst} {
    return [matches_any [[$inst getMaster] getName] $::repeater_masters]
}

proc area_of {inst} {
    set master [$inst getMaster]
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc single_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc single_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# ENDS OF A NET
# Hold buffers and the other buffers and inverters are passed in both directions, so that a path ends at
# a register, a macro, a gate or a port. Ends are {port NAME} or {pin INSTANCE PIN}.
proc driver_of {net} {
    for {set step 0} {$net ne "NULL" && $step < 1000} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set found {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set found $iterm
                break
            }
        }
        if {$found eq ""} {
            return {}
        }
        set inst [$found getInst]
        if {![is_repeater $inst]} {
            return [list pin $inst [[$found getMTerm] getName]]
        }
        set net [single_input $inst]
    }
    return {}
}

proc sinks_of {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {$net eq "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                lappend queue [single_output $inst]
            } else {
                lappend found [list pin $inst [[$iterm getMTerm] getName]]
            }
        }
    }
    return $found
}

# CLASSES
# A sink's class, given the path's driver, in this order of precedence.
set classes {
    scan_shift "scan shift, chain flop QN to SI"
    sram_input "SRAM inputs"
    trace_bus "trace bus"
    port "port paths"
    functional "functional register to register"
}

proc end_name {end} {
    return [expr {[lindex $end 0] eq "port" ? [lindex $end 1] : [[lindex $end 1] getName]}]
}

proc sink_class {driver sink} {
    lassign $driver driver_kind driver_inst driver_pin
    lassign $sink sink_kind sink_inst sink_pin
    if {$driver_kind eq "pin" && $sink_kind eq "pin" && [is_scan_flop $driver_inst] && $driver_pin eq "QN"
        && [is_scan_flop $sink_inst] && $sink_pin eq "SI"} {
        return scan_shift
    }
    if {$sink_kind eq "pin" && [[$sink_inst getMaster] getName] eq $::macro_master} {
        return sram_input
    }
    foreach end [list $driver $sink] {
        if {[string match {*u_trace_pipe*} [end_name $end]]
            || ([lindex $end 0] eq "port" && [string match trace_* [lindex $end 1]])} {
            return trace_bus
        }
    }
    if {$driver_kind eq "port" || $sink_kind eq "port"} {
        return port
    }
    return functional
}

set order [dict keys $classes]
foreach class [concat $order unresolved] {
    dict set count $class 0
    dict set area $class 0.0
}
set mixed 0
set members {}
set hold_total 0
set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + [area_of $inst]}]
    if {![is_hold $inst]} {
        continue
    }
    incr hold_total
    set hold_area [expr {$hold_area + [area_of $inst]}]

    set driver [driver_of [single_input $inst]]
    set sinks [sinks_of [single_output $inst]]
    if {$driver eq "" || [llength $sinks] == 0} {
        set class unresolved
        puts "unresolved [$inst getName]: [llength $driver] driver fields, [llength $sinks] sinks"
    } else {
        set seen [lsort -unique [lmap sink $sinks {sink_class $driver $sink}]]
        set class [lindex [lsort -command {apply {{a b} {
            expr {[lsearch $::order $a] - [lsearch $::order $b]}}}} $seen] 0]
        if {[llength $seen] > 1} {
            incr mixed
        }
    }
    dict incr count $class
    lappend members [list [$inst getName] $class]
    dict set area $class [expr {[dict get $area $class] + [area_of $inst]}]
}

# TABLE
puts "hold buffers of $::env(HOLD_DB), named $::env(HOLD_PREFIX)<number>"
puts [format "%-12s %-36s %8s %10s %8s %8s" class path buffers area_um2 "% hold" "% cells"]
foreach class [concat $order unresolved] {
    set label [expr {$class eq "unresolved" ? "no driver or no sink" : [dict get $classes $class]}]
    puts [format "%-12s %-36s %8d %10.1f %8.1f %8.2f" $class $label [dict get $count $class] [dict get $area $class] \
        [expr {$hold_area > 0 ? 100.0 * [dict get $area $class] / $hold_area : 0.0}] \
        [expr {100.0 * [dict get $area $class] / $cell_area}]]
}
puts [format "%-12s %-36s %8d %10.1f %8.1f %8.2f" total "" $hold_total $hold_area 100.0 \
    [expr {100.0 * $hold_area / $cell_area}]]
puts "$mixed buffers delay sinks of more than one class and count in the first class listed"
foreach class [concat $order unresolved] {
    puts "FIGURE hold_class_$class [dict get $count $class]"
}

# With HOLD_TABLE set, each buffer and its class, for the power by class.
if {[from_environment HOLD_TABLE ""] ne ""} {
    set handle [open $::env(HOLD_TABLE) w]
    puts $handle "instance\tclass"
    foreach member $members {
        puts $handle [join $member \t]
    }
    close $handle
}
exit [expr {[dict get $count unresolved] > 0}]
