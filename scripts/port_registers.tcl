# Report only, with no limit: the registers on each interface's port paths at one corner in func mode.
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
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer

# HOLD BUFFERS REMOVED
# With REPORT_UNBUFFERED set, the hold buffers are taken out first, so that each path's slack is the
# delay that it needs without them. The SPEF then no longer fits, and the placement estimate serves.
set unbuffered [from_environment REPORT_UNBUFFERED 0]
set spef [from_environment REPORT_SPEF ""]
if {$unbuffered} {
    set holds [get_cells -quiet $hold_buffer_pattern]
    puts "removing [llength $holds] hold buffers"
    if {[llength $holds] > 0} {
        remove_buffers $holds
    }
    set spef ""
}
if {$spef ne ""} {
    read_spef $spef
    set parasitics "extracted $spef"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
puts "corner $corner, parasitics $parasitics, database $::env(REPORT_DB), hold buffers removed $unbuffered"

# MEAN ARRIVAL
# As the port budgets count it: rising-edge registers, without macros and clock gates, midway between
# early and late arrival.
proc latency {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

proc is_gate {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $pin]} {
            return 1
        }
    }
    return 0
}

foreach clock {clk_link clk_ahb} {
    set total 0.0
    set count 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [is_gate $cell]} {
            continue
        }
        set value [latency $pin]
        if {$value ne ""} {
            set total [expr {$total + $value}]
            incr count
        }
    }
    set mean($clock) [expr {$total / $count}]
    puts [format "mean %s %.1f ps over %d registers" $clock $mean($clock) $count]
}

# PORT REGISTERS
# Each interface's input ports and the registers that capture from them, and its output ports and the
# registers that launch to them.
set groups {
    phy {phy_rx_* phy_tx_*}
    fabric {fab_* fab_*}
    trace {trace_in_* trace_out_*}
    barrier {bar_close {bar_ready bar_release bar_cycle[*]}}
    ahb {ahb_* ahb_*}
    scan {scan_in* scan_out*}
}
set registers {}
foreach {group patterns} $groups {
    lassign $patterns in_pattern out_pattern
    set inputs [get_ports -filter "direction == input" $in_pattern]
    set outputs [get_ports -filter "direction == output" $out_pattern]
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
        if {[string first / [get_full_name $pin]] < 0} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} {
            continue
        }
        dict set registers [get_full_name $cell] input $group
        dict lappend data_pins [get_full_name $cell] [get_full_name $pin]
    }
    foreach cell [get_fanin -to $outputs -startpoints_only -only_cells -flat] {
        if {[get_full_name $cell] eq "" || [get_property $cell is_macro] || [llength [get_pins -quiet -of_objects $cell -filter "is_clock == 1"]] == 0} {
            continue
        }
        dict set registers [get_full_name $cell] output $group
    }
}

proc clock_of {cell} {
    foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
        foreach clock {clk_link clk_ahb} {
            foreach found [get_property $pin clocks] {
                if {[get_name $found] eq $clock} {
                    return [list $pin $clock]
                }
            }
        }
    }
    return {}
}

proc worst_of {pins property} {
    set found ""
    foreach pin $pins {
        set slack [get_property [get_pins $pin] $property]
        if {[string is double -strict $slack] && ($found eq "" || $slack < $found)} {
            set found $slack
        }
    }
    return $found
}

proc output_pins {cell} {
    return [lmap pin [get_pins -of_objects [get_cells $cell] -filter "direction == output"] {get_full_name $pin}]
}

# SLACKS
# Three timings of the same layout: every path, for the hold of all that a port register launches;
# paths from ports only, for the input paths; paths to ports only, for the output paths.
dict for {name ends} $registers {
    dict set launched $name [worst_of [output_pins $name] slack_min]
}
set_false_path -from [all_registers -clock_pins]
dict for {name ends} $registers {
    if {[dict exists $ends input]} {
        dict set input_hold $name [worst_of [dict get $data_pins $name] slack_min]
        dict set input_setup $name [worst_of [dict get $data_pins $name] slack_max]
    }
}
unset_path_exceptions -from [all_registers -clock_pins]
set_false_path -to [all_registers -data_pins]
dict for {name ends} $registers {
    if {[dict exists $ends output]} {
        dict set output_hold $name [worst_of [output_pins $name] slack_min]
        dict set output_setup $name [worst_of [output_pins $name] slack_max]
    }
}

# TABLE
# One line a register and side, then a summary a group and side.
set table [open $::env(REPORT_TABLE) w]
puts $table [join {group side register clock offset_ps port_hold_ps port_setup_ps launched_hold_ps} \t]
proc figure {value} {
    return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}
dict for {name ends} $registers {
    lassign [clock_of [get_cells $name]] clock_pin clock
    if {$clock eq ""} {
        continue
    }
    set offset [expr {[latency $clock_pin] - $mean($clock)}]
    foreach side {input output} {
        if {![dict exists $ends $side]} {
            continue
        }
        set group [dict get $ends $side]
        set hold [dict get [set ${side}_hold] $name]
        set setup [dict get [set ${side}_setup] $name]
        set own [dict get $launched $name]
        puts $table [join [list $group $side $name $clock [figure $offset] [figure $hold] [figure $setup] [figure $own]] \t]
        dict lappend summary [list $group $side] [list $offset $hold $setup $own]
    }
}
close $table

proc low {values} {
    set values [lsearch -all -inline -not $values ""]
    return [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : ""}]
}
proc high {values} {
    set values [lsearch -all -inline -not $values ""]
    return [expr {[llength $values] ? [tcl::mathfunc::max {*}$values] : ""}]
}

puts [format "%-8s %-6s %6s %17s %8s %14s %9s %11s" group side regs "offset min..max" "hold min" "hold<0 (sum)" "setup min" "launched min"]
dict for {key rows} $summary {
    lassign $key group side
    set offsets [lmap row $rows {lindex $row 0}]
    set holds [lmap row $rows {lindex $row 1}]
    set setups [lmap row $rows {lindex $row 2}]
    set owns [lmap row $rows {lindex $row 3}]
    set short 0
    set need 0.0
    foreach hold $holds {
        if {$hold ne "" && $hold < 0} {
            incr short
            set need [expr {$need - $hold}]
        }
    }
    puts [format "%-8s %-6s %6d %8s..%-8s %8s %5d (%6.0f) %9s %11s" $group $side [llength $rows] \
        [figure [low $offsets]] [figure [high $offsets]] [figure [low $holds]] $short $need \
        [figure [low $setups]] [figure [low $owns]]]
    puts [format "FIGURE %s_%s_registers %d offset_min %s offset_max %s hold_min %s short %d need_ps %.0f setup_min %s launched_min %s" \
        $group $side [llength $rows] [figure [low $offsets]] [figure [high $offsets]] [figure [low $holds]] $short $need \
        [figure [low $setups]] [figure [low $owns]]]
}
