source flow/common.tcl

# One corner a session, so that no corner's latency leaks into the other's.
set corner [from_environment REPORT_CORNER SS]
if {$corner eq "SS"} {
    set libs $slow_libs
} elseif {$corner eq "FF"} {
    set libs $fast_libs
} else {
    error "REPORT_CORNER is SS or FF, not $corner"
}
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(REPORT_DB)
read_constraints
set_propagated_clock [all_clocks]
if {[from_environment REPORT_SPEF ""] ne ""} {
    read_spef $::env(REPORT_SPEF)
    set parasitics "extracted $::env(REPORT_SPEF)"
} elseif {[from_environment REPORT_GLOBAL_ROUTE 0]} {
    # Global routes again, as the global route stage makes them, for a database saved after that stage.
    set_wire_rc -clock -layer $clock_wire_layer
    set_global_routing_layer_adjustment $signal_layers $groute_adjustment
    global_route -allow_congestion
    estimate_parasitics -global_routing
    set parasitics "global routes"
} else {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
puts "corner $corner, parasitics $parasitics, database $::env(REPORT_DB)"

proc latency {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
    return [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
}

proc worst {pins property} {
    set found 1e9
    foreach pin $pins {
        set slack [get_property $pin $property]
        if {[string is double -strict $slack]} {
            set found [expr {min($found, $slack)}]
        }
    }
    return $found
}

proc path_slack {from to delay} {
    set ends [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1]
    if {[llength $ends] == 0} {
        return 1e9
    }
    return [get_property [lindex $ends 0] slack]
}

proc clock_pins {cells} {
    set pins {}
    foreach cell $cells {
        foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"] {
            lappend pins $pin
        }
    }
    return $pins
}

# NOMINAL LATENCY
# Midway between the earliest and the latest register that the schedule leaves alone, as the tree
# stage counts it.
set sram_cells [get_cells -filter "ref_name == $macro_master" *]
set sram_clock_pins [get_pins -of_objects $sram_cells -filter "name == clk"]
set scheduled {}
foreach pin $sram_clock_pins {
    dict set scheduled [get_full_name $pin] 1
}
set nominal {}
foreach pin [all_registers -clock clk_link -rise_clock clk_link -edge_triggered -clock_pins] {
    if {![dict exists $scheduled [get_full_name $pin]]} {
        lappend nominal [latency $pin]
    }
}
set middle [expr {([tcl::mathfunc::min {*}$nominal] + [tcl::mathfunc::max {*}$nominal]) / 2.0}]
puts [format "nominal %d sinks, %.1f to %.1f ps, middle %.1f ps" [llength $nominal] \
    [tcl::mathfunc::min {*}$nominal] [tcl::mathfunc::max {*}$nominal] $middle]

# PER SRAM
# The local reference is the mean latency of the registers that the SRAM talks to: those that launch
# into its inputs and those that capture its read data.
set columns {hold_buffers in_setup in_hold read_setup read_hold loop_setup loop_hold}
set worst_row {}
puts "sram corner clk_ps vs_middle_ps launch_ps capture_ps vs_local_ps hold_buffers in_setup in_hold read_setup read_hold loop_setup loop_hold"
set by_name {}
foreach sram $sram_cells {
    dict set by_name [get_full_name $sram] $sram
}
foreach cell [lsort -dictionary [dict keys $by_name]] {
    set sram [dict get $by_name $cell]
    set clock_pin [get_pins -of_objects $sram -filter "name == clk"]
    set inputs [get_pins -of_objects $sram -filter "direction == input && name != clk"]
    set outputs [get_pins -of_objects $sram -filter "direction == output"]
    set launch [get_fanin -to $inputs -startpoints_only -only_cells]
    set capture [get_fanout -from $outputs -endpoints_only -only_cells]
    set launch_pins [clock_pins $launch]
    set capture_pins [clock_pins $capture]
    set launch_latency [mean [lmap pin $launch_pins {latency $pin}]]
    set capture_latency [mean [lmap pin $capture_pins {latency $pin}]]
    set local [mean [lmap pin [concat $launch_pins $capture_pins] {latency $pin}]]
    set arrival [latency $clock_pin]
    set hold_buffers 0
    foreach fanin [get_fanin -to $inputs -only_cells] {
        if {[string match $hold_buffer_pattern [get_full_name $fanin]]} {
            incr hold_buffers
        }
    }

    # Replay address register: the pointer loop ends there.
    set address {}
    foreach register $launch {
        if {[string match *address_q* [get_full_name $register]]} {
            lappend address $register
        }
    }
    set address_d [get_pins -of_objects $address -filter "name == D"]
    set row [list $hold_buffers [worst $inputs slack_max] [worst $inputs slack_min] \
        [path_slack $outputs $capture max] [path_slack $outputs $capture min] \
        [worst $address_d slack_max] [worst $address_d slack_min]]
    puts [format "%s %s %.1f %+.1f %.1f %.1f %+.1f %d %.1f %.1f %.1f %.1f %.1f %.1f" $cell $corner $arrival \
        [expr {$arrival - $middle}] $launch_latency $capture_latency [expr {$arrival - $local}] {*}$row]
    foreach name $columns value $row {
        if {$name eq "hold_buffers"} {
            dict incr worst_row $name $value
        } elseif {![dict exists $worst_row $name] || $value < [dict get $worst_row $name]} {
            dict set worst_row $name $value
        }
    }
}
puts -nonewline "all $corner hold_buffers [dict get $worst_row hold_buffers], worst slack ps:"
foreach name [lrange $columns 1 end] {
    puts -nonewline [format " %s %.1f" $name [dict get $worst_row $name]]
}
puts ""
