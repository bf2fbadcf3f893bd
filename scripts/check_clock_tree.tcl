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

# The specification's clock tree targets, in ps. Insertion delay and skew hold at SS.
set insertion_limit 380.0
set skew_limit 60.0
set offset_limit 80.0
set clocks {clk_link clk_ahb}

# SKEW SCHEDULE
# Tab-separated lines: sink pins (a pattern of instance/pin), offset in ps at SS and at FF, tolerance
# in ps, what the offset counts from (registers or mean), path and reason. Lines that begin with # and
# a header line that begins with "pins" are skipped. Every other line must be whole.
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
    set whole [expr {[llength $fields] == 7 && [lindex $fields 4] in {registers mean}}]
    foreach value [lrange $fields 1 3] {
        if {![string is double -strict $value]} {
            set whole 0
        }
    }
    if {!$whole || [lindex $fields 3] <= 0 || [string trim [lindex $fields 5]] eq "" || [string trim [lindex $fields 6]] eq ""} {
        fail_now schedule "line $line_number of $schedule_path is not pins, SS and FF offsets, tolerance, reference, path and reason: $line"
    }
    lappend schedule $fields
}
close $handle

# CORNERS
# Latency is measured with one corner loaded in each session, so that neither corner's delays reach
# the other's arrivals. Without CHECK_CORNER the script runs itself once for SS and once for FF and
# counts the failures of both. A session that does not end with its count fails.
if {![info exists ::env(CHECK_CORNER)]} {
    foreach corner {SS FF} {
        set ::env(CHECK_CORNER) $corner
        catch {exec [info nameofexecutable] -no_init -no_splash -threads $threads -exit [info script] 2>@1} output
        set counted 0
        foreach line [split $output \n] {
            if {[regexp {^(PASS|FAIL|FIGURE|offset) } $line]} {
                puts $line
            }
            if {[string match "FAIL *" $line]} {
                incr failures
            }
            if {[regexp {^[0-9]+ failed$} $line]} {
                set counted 1
            }
        }
        result session_$corner $counted "the $corner session [expr {$counted ? "ran to its end" : "stopped early"}]"
        if {!$counted} {
            puts [join [lrange [split $output \n] end-10 end] \n]
        }
    }
    puts "$failures failed"
    exit [expr {$failures > 0}]
}

# TIMING AT ONE CORNER
set corner $::env(CHECK_CORNER)
if {$corner eq "SS"} {
    read_slow_libraries
} elseif {$corner eq "FF"} {
    foreach lib $fast_libs {
        read_liberty $lib
    }
} else {
    fail_now corner "CHECK_CORNER is SS or FF, not $corner"
}
read_db $::env(CHECK_DB)
read_constraints
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
} else {
    set_wire_rc -clock -layer $clock_wire_layer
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
# figure is the corner's own. Sinks are the rising-edge register and macro clock pins of the clock.
proc latency {pin} {
    set early_arrival [get_property $pin arrival_min_rise]
    set late_arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $early_arrival] || ![string is double -strict $late_arrival]} {
        fail_now latency "no arrival at [get_full_name $pin]"
    }
    return [expr {($early_arrival + $late_arrival) / 2.0}]
}

# A scheduled sink's offset counts from the mean latency of the registers that its cell talks to:
# those that launch into its inputs and those that capture its outputs. Those paths are the ones that
# the offset is for, so the distance to the middle of the whole tree would misstate it by up to half
# the skew.
proc reference_latency {pin} {
    set cell [get_cells -of_objects $pin]
    set inputs [get_pins -of_objects $cell -filter "direction == input && is_clock == 0"]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set registers {}
    if {[llength $inputs] > 0} {
        set registers [get_fanin -to $inputs -startpoints_only -only_cells]
    }
    if {[llength $outputs] > 0} {
        set registers [concat $registers [get_fanout -from $outputs -endpoints_only -only_cells]]
    }
    set latencies {}
    foreach register $registers {
        if {[get_full_name $register] eq "" || [get_full_name $register] eq [get_full_name $cell]} {
            continue
        }
        foreach clock_pin [get_pins -quiet -of_objects $register -filter "is_clock == 1"] {
            lappend latencies [latency $clock_pin]
        }
    }
    if {[llength $latencies] == 0} {
        fail_now reference "no register talks to [get_full_name $pin]"
    }
    return [list [expr {[tcl::mathop::+ {*}$latencies] / double([llength $latencies])}] [llength $latencies]]
}

set scheduled {}
foreach entry $schedule {
    lassign $entry pattern offset_ss offset_ff tolerance reference path reason
    set pins [get_pins -quiet $pattern]
    set wanted [expr {$corner eq "SS" ? $offset_ss : $offset_ff}]
    if {$corner eq "SS"} {
        result schedule_match [expr {[llength $pins] > 0}] "$pattern matches [llength $pins] pins"
        set widest [expr {max(abs($offset_ss), abs($offset_ff)) + $tolerance}]
        result offset_limit [expr {$widest <= $offset_limit}] \
            [format "%s offsets %+.0f ps at SS and %+.0f at FF, tolerance %.0f, limit %.0f, path %s, reason %s" \
                $pattern $offset_ss $offset_ff $tolerance $offset_limit $path $reason]
    }
    foreach pin $pins {
        dict set scheduled [get_full_name $pin] [list $wanted $tolerance $reference]
        dict set entry_of [get_full_name $pin] $pattern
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
        dict set latency [get_full_name $pin] [latency $pin]
        lappend late [get_property $pin arrival_max_rise]
    }
    if {[dict size $latency] == 0} {
        fail_now latency_$clock "no sinks found"
    }

    # The port budgets' mean: rising-edge registers without macros and clock gates.
    set mean_sinks {}
    dict for {pin value} $latency {
        set cell [get_cells -of_objects [get_pins $pin]]
        if {![get_property $cell is_macro] && ![string match ICG* [get_property $cell ref_name]]} {
            lappend mean_sinks $value
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$mean_sinks] / double([llength $mean_sinks])}]

    # Nominal sinks give the skew, and its midpoint is the nominal latency.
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
    # Insertion delay is the latest arrival with the late derate of the 5% OCV, as the targets state it.
    set insertion [tcl::mathfunc::max {*}$late]
    set insertion_nominal [tcl::mathfunc::max {*}[dict values $latency]]
    if {$corner eq "SS"} {
        result insertion_$clock [expr {$insertion <= $insertion_limit}] \
            [format "%.1f ps late arrival with derate, limit %.0f (%.1f ps midway between early and late)" \
                $insertion $insertion_limit $insertion_nominal]
        result skew_$clock [expr {$skew <= $skew_limit}] \
            [format "%.1f ps over %d nominal sinks, limit %.0f (earliest %s %.1f, latest %s %.1f)" \
                $skew [llength $nominal] $skew_limit $early_pin $lowest $late_pin $highest]
    }

    # A scheduled sink stands within its tolerance of its offset at this corner, counted from its own
    # registers or from the mean as its line says, and within the offset limit counted both that way and
    # from the tree's middle, since the specification's nominal latency can be read either way.
    set missed {}
    set spread {}
    set count 0
    set worst 0.0
    dict for {pin value} $latency {
        if {![dict exists $scheduled $pin]} {
            continue
        }
        incr count
        lassign [dict get $scheduled $pin] offset tolerance reference_kind
        if {$reference_kind eq "mean"} {
            set reference $mean
            set registers [llength $mean_sinks]
        } else {
            lassign [reference_latency [get_pins $pin]] reference registers
        }
        set measured [expr {$value - $reference}]
        set from_middle [expr {$value - $middle}]
        set error [expr {$measured - $offset}]
        set worst [expr {max($worst, abs($error))}]
        set ok [expr {abs($error) <= $tolerance && abs($measured) <= $offset_limit \
            && abs($from_middle) <= $offset_limit}]
        # Port registers are many, so they are listed one line a schedule line unless one misses.
        if {$reference_kind ne "mean" || !$ok} {
            puts [format "offset %s %s %+.1f ps for %+.0f, tolerance %.0f, against %d registers at %.1f; %+.1f from the tree middle%s" \
                $corner $pin $measured $offset $tolerance $registers $reference $from_middle [expr {$ok ? "" : ", missed"}]]
        }
        dict lappend spread [dict get $entry_of $pin] [list $measured $from_middle]
        if {!$ok} {
            lappend missed [format "%s %+.1f for %+.0f" $pin $measured $offset]
        }
    }
    dict for {pattern values} $spread {
        set measured [lmap value $values {lindex $value 0}]
        set from_middle [lmap value $values {lindex $value 1}]
        puts [format "offset %s %s %d pins %+.1f to %+.1f ps; %+.1f to %+.1f from the tree middle" $corner $pattern \
            [llength $values] [tcl::mathfunc::min {*}$measured] [tcl::mathfunc::max {*}$measured] \
            [tcl::mathfunc::min {*}$from_middle] [tcl::mathfunc::max {*}$from_middle]]
    }
    result offsets_${clock}_$corner [expr {[llength $missed] == 0}] \
        [string trim [format "%d scheduled sinks at %s, largest error %.1f ps %s" $count $corner $worst [lrange $missed 0 2]]]
    set suffix [expr {$corner eq "SS" ? "" : "_[string tolower $corner]"}]
    puts [format "FIGURE clock_insertion_%s%s_ps %.1f" $clock $suffix $insertion]
    puts [format "FIGURE clock_insertion_nominal_%s%s_ps %.1f" $clock $suffix $insertion_nominal]
    puts [format "FIGURE clock_skew_%s%s_ps %.1f" $clock $suffix $skew]
}

puts "$failures failed"
exit [expr {$failures > 0}]
