source flow/common.tcl

set failures 0

proc result {item ok detail} {
    if {$ok} {
        puts "PASS $item $detail"
    } else {
        puts "FAIL $item $detail"
        incr ::failures
    }
}

proc fail_now {item detail} {
    result $item 0 $detail
    puts "$::failures failed"
    exit 1
}

# The specification's clock tree targets, in ps.
set insertion_limit 380.0
set skew_limit 60.0
set offset_limit 80.0
set clocks {clk_link clk_ahb}

# SKEW SCHEDULE
# Tab-separated lines: sink pins (a pattern of instance/pin), offset in ps, path, reason. Lines that
# begin with # and a header line that begins with "pins" are skipped. Every other line must be whole.
set schedule_path $::env(CHECK_SCHEDULE)
if {![file exists $schedule_path]} {
    fail_now schedule "no skew schedule at $schedule_path"
}
set schedule {}
set handle [open $schedule_path]
set line_number 0
while {[gets $handle line] >= 0} {
    incr line_number
    if {[string trim $line] eq "" || [string match #* $line] || [string match pins\t* $line]} {
        continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 1]]
        || [string trim [lindex $fields 2]] eq "" || [string trim [lindex $fields 3]] eq ""} {
        fail_now schedule "line $line_number of $schedule_path is not pins, offset, path and reason: $line"
    }
    lappend schedule $fields
}
close $handle

# TIMING AT THE SLOW CORNER
read_slow_libraries
read_db $::env(CHECK_DB)
read_constraints
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
} else {
    estimate_parasitics -placement
}

# BUILT TREE
# From each clock port through the root mux and clock gates, the tree's buffers and inverters.
proc tree_cells {port} {
    set count 0
    set seen {}
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [string match *DFF* $master]
                || [string match SDF* $master]} {
                continue
            }
            if {[regexp {^(BUF|INV|CKINV)} $master]} {
                incr count
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $count
}

# SINK LATENCIES
# The latency of a sink is midway between its early and late arrival, so the derates cancel and the
# figure is the slow corner's own. Sinks are the rising-edge register and macro clock pins of the clock.
set scheduled {}
foreach entry $schedule {
    lassign $entry pattern offset path reason
    set pins [get_pins -quiet $pattern]
    result schedule_match [expr {[llength $pins] > 0}] "$pattern matches [llength $pins] pins"
    result offset_limit [expr {abs($offset) <= $offset_limit}] \
        [format "%s offset %+.0f ps, limit %.0f, path %s, reason %s" $pattern $offset $offset_limit $path $reason]
    foreach pin $pins {
        dict set scheduled [get_full_name $pin] $offset
    }
}

foreach clock $clocks {
    set buffers [tree_cells $clock]
    result tree_$clock [expr {$buffers > 0}] "$buffers buffers and inverters in the tree"
    if {$buffers == 0} {
        continue
    }
    set latency {}
    set late {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set early_arrival [get_property $pin arrival_min_rise]
        set late_arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $early_arrival] || ![string is double -strict $late_arrival]} {
            fail_now latency_$clock "no arrival at [get_full_name $pin]"
        }
        dict set latency [get_full_name $pin] [expr {($early_arrival + $late_arrival) / 2.0}]
        lappend late $late_arrival
    }
    if {[dict size $latency] == 0} {
        fail_now latency_$clock "no sinks found"
    }

    # Nominal sinks give the skew, and its midpoint is the nominal latency that offsets count from.
    set nominal {}
    dict for {pin value} $latency {
        if {![dict exists $scheduled $pin]} {
            lappend nominal [list $pin $value]
        }
    }
    set nominal [lsort -real -index 1 $nominal]
    lassign [lindex $nominal 0] early_pin lowest
    lassign [lindex $nominal end] late_pin highest
    set skew [expr {$highest - $lowest}]
    set middle [expr {($highest + $lowest) / 2.0}]
    set insertion [tcl::mathfunc::max {*}[dict values $latency]]
    result insertion_$clock [expr {$insertion <= $insertion_limit}] \
        [format "%.1f ps, limit %.0f (late arrival with derate %.1f ps)" $insertion $insertion_limit [tcl::mathfunc::max {*}$late]]
    result skew_$clock [expr {$skew <= $skew_limit}] \
        [format "%.1f ps over %d nominal sinks, limit %.0f (earliest %s %.1f, latest %s %.1f)" \
            $skew [llength $nominal] $skew_limit $early_pin $lowest $late_pin $highest]

    # A scheduled sink stands within half the skew limit of the nominal latency plus its offset, and
    # within the offset limit of the nominal latency.
    set missed {}
    set count 0
    set worst 0.0
    dict for {pin value} $latency {
        if {![dict exists $scheduled $pin]} {
            continue
        }
        incr count
        set offset [dict get $scheduled $pin]
        set measured [expr {$value - $middle}]
        set worst [expr {max($worst, abs($measured))}]
        set ok [expr {abs($measured - $offset) <= $skew_limit / 2.0 && abs($measured) <= $offset_limit}]
        puts [format "offset %s %+.1f ps for %+.0f%s" $pin $measured $offset [expr {$ok ? "" : ", missed"}]]
        if {!$ok} {
            lappend missed [format "%s %+.1f for %+.0f" $pin $measured $offset]
        }
    }
    result offsets_$clock [expr {[llength $missed] == 0}] \
        [string trim [format "%d scheduled sinks, largest measured offset %.1f ps %s" $count $worst [lrange $missed 0 2]]]
    puts [format "FIGURE clock_insertion_%s_ps %.1f" $clock $insertion]
    puts [format "FIGURE clock_skew_%s_ps %.1f" $clock $skew]
}

puts "$failures failed"
exit [expr {$failures > 0}]
