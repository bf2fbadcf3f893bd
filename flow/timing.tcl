# SESSIONS IN BOTH MODES AT TWO CORNERS
# Stages from the clock tree on time both modes, setup at SS and hold at SS and FF, as sign-off does.
# The shift mode brings the paths between the two trees, which clk_test reaches through both muxes.
set modes [list func $func_sdc shift $shift_sdc]
set corners {SS slow_libs FF fast_libs}
set scenes {}
foreach {mode sdc} $modes {
    foreach {corner libs} $corners {
        lappend scenes ${mode}_$corner
    }
}

proc open_scenes {name} {
    foreach {corner libs} $::corners {
        foreach lib [set ::$libs] {
            read_liberty $lib
        }
    }
    read_db $::build_dir/$name.odb
    foreach {mode sdc} $::modes {
        set_mode $mode
    }
    foreach {mode sdc} $::modes {
        foreach {corner libs} $::corners {
            define_scene ${mode}_$corner -mode $mode -liberty [set ::$libs]
        }
    }
    set_mode func
}

proc use_layout_settings {} {
    source $::rc_script
    dict for {layer values} $::layer_rc {
        set_layer_rc -layer $layer -resistance [lindex $values 0] -capacitance [lindex $values 1]
    }
    set_wire_rc -clock -layer $::clock_wire_layer
    set_dont_use $::dont_use_cells
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc read_mode_constraints {} {
    foreach {mode sdc} $::modes {
        read_sdc -mode $mode $sdc
    }
}

# Behind the tree the port budgets count from the mean clock arrival, so the constraints are read once
# the wires are known and the clocks propagate.
proc read_tree_constraints {} {
    set ::clock_tree_built 1
    foreach {mode sdc} $::modes {
        read_sdc -mode $mode $sdc
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode func
}

# The ports that the modes hold constant still need buffer trees, so design repair sees them free.
# Reading the constraints again holds them once more.
proc repair_design_free {} {
    foreach {mode sdc} $::modes {
        set_mode $mode
        unset_case_analysis [get_ports [dict keys $::held_ports]]
    }
    set_mode func
    repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin
    read_tree_constraints
}

# CLOCK NETWORK
# Nets from a root mux's output through the tree's buffers and inverters, with their count of
# inversions. Registers and macros end the walk, and clock gates too unless asked to pass them.
proc tree_nets {mux_name {through_gates 0}} {
    set block [ord::get_db_block]
    set root [[[$block findInst $mux_name] findITerm Y] getNet]
    set found [list $root 0]
    set queue [list [list $root 0]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue entry]
        lassign $entry net inversions
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            set gate [expr {$through_gates && [string match ICG* [$master getName]]
                && [[$iterm getMTerm] getName] eq "CLK"}]
            if {![$iterm isInputSignal] || !($gate || [regexp {^(BUF|INV|CKINV)} [$master getName]])} {
                continue
            }
            set output [[$iterm getInst] findITerm [expr {$gate ? "GCLK" : "Y"}]]
            if {[$output getNet] eq "NULL"} {
                continue
            }
            set next [expr {[string match BUF* [$master getName]] ? $inversions : $inversions + 1}]
            lappend found [$output getNet] $next
            lappend queue [list [$output getNet] $next]
        }
    }
    return $found
}

# Latency of a pin in a scene, SS by default, midway between its early and late arrival, so that the
# derates cancel. The pin's own properties would mix the corners.
proc pin_latency {pin {scene func_SS}} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

# Parasitics of the routed wires reach the timer through a SPEF file, which serves every scene.
proc extract_for_timing {spef} {
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $spef
    read_spef $spef
}

# Register and macro clock pins of a clock at SS.
proc clock_pin_latencies {clock} {
    set found {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        dict set found [get_full_name $pin] [pin_latency $pin]
    }
    return $found
}

proc is_block_pin {name} {
    return [expr {[get_property [get_cells -of_objects [get_pins $name]] ref_name] eq $::macro_master}]
}

# The nominal sinks are the registers that the skew schedule leaves alone.
proc nominal_latencies {clock scheduled} {
    set found {}
    dict for {name latency} [clock_pin_latencies $clock] {
        if {![dict exists $scheduled $name] && ![is_block_pin $name]} {
            dict set found $name $latency
        }
    }
    return $found
}

# EARLY TAPS
# A pin that the skew schedule runs early has a buffer of its own, fed from a tree net of clk_link.
# Nets behind clock gates or with the clock inverted are left out.
proc center_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc tap_candidates {} {
    set found {}
    foreach {net inversions} [tree_nets [dict get $::root_muxes clk_link]] {
        if {$inversions % 2 == 0} {
            lappend found $net
        }
    }
    return $found
}

proc pin_name {iterm} {
    return [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

# The candidate net whose pin nearest to a point arrives closest to the wanted time, where each micron
# to that pin counts as tap_wire_cost ps. The pin's arrival stands for that of a new load there.
proc pick_tap {candidates x y wanted} {
    set best ""
    set best_cost 1e9
    foreach net $candidates {
        set nearest ""
        set distance 1e9
        foreach iterm [$net getITerms] {
            lassign [center_of [$iterm getInst]] pin_x pin_y
            set here [microns [expr {abs($pin_x - $x) + abs($pin_y - $y)}]]
            if {$here < $distance} {
                set nearest $iterm
                set distance $here
            }
        }
        if {$distance > $::tap_reach} {
            continue
        }
        set arrival [pin_latency [get_pins [pin_name $nearest]]]
        set cost [expr {abs($arrival - $wanted) + $::tap_wire_cost * $distance}]
        if {$cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        error "no tree net within $::tap_reach um of [microns $x] [microns $y]"
    }
    return $best
}

# OFFSETS
# An SRAM's offset counts from the mean latency of the registers that its cell talks to: those that
# launch into its inputs and those that capture its outputs. Hold into the SRAM and the read path see
# that difference, not the distance to the middle of the whole tree. A port register's offset counts
# from the mean latency of its clock's registers, from which the port budgets count too.
proc reference_pins {sink} {
    if {[info exists ::reference_cache($sink)]} {
        return $::reference_cache($sink)
    }
    set cell [get_cells -of_objects [get_pins $sink]]
    set inputs [get_pins -of_objects $cell -filter "direction == input && is_clock == 0"]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set registers [concat [get_fanin -to $inputs -startpoints_only -only_cells] \
        [get_fanout -from $outputs -endpoints_only -only_cells]]
    set found {}
    foreach register $registers {
        if {[get_full_name $register] eq "" || [get_full_name $register] eq [get_full_name $cell]} {
            continue
        }
        foreach pin [get_pins -quiet -of_objects $register -filter "is_clock == 1"] {
            lappend found [get_full_name $pin]
        }
    }
    set found [lsort -unique $found]
    if {[llength $found] == 0} {
        error "no register talks to $sink"
    }
    set ::reference_cache($sink) $found
    return $found
}

# Mean latency of the rising-edge registers of clk_link in a scene, without macros and clock gates, as
# the port budgets count it. Registers on one clock net differ by their wires only, so each net is
# measured at one register and counts once for each. The figure is kept until forget_clock_mean.
proc clock_mean {scene} {
    if {[info exists ::clock_mean_cache($scene)]} {
        return $::clock_mean_cache($scene)
    }
    set nets {}
    foreach pin [all_registers -rise_clock clk_link -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
            continue
        }
        set net [get_full_name [get_nets -of_objects $pin]]
        if {[dict exists $nets $net]} {
            dict set nets $net [list [lindex [dict get $nets $net] 0] [expr {[lindex [dict get $nets $net] 1] + 1}]]
        } else {
            dict set nets $net [list $pin 1]
        }
    }
    set total 0.0
    set count 0
    dict for {net entry} $nets {
        lassign $entry pin registers
        set total [expr {$total + $registers * [pin_latency $pin $scene]}]
        incr count $registers
    }
    set ::clock_mean_cache($scene) [expr {$total / $count}]
    return $::clock_mean_cache($scene)
}

proc forget_clock_mean {} {
    array unset ::clock_mean_cache
}

proc offset_at {sink scene} {
    set latency [pin_latency [get_pins $sink] $scene]
    if {[lindex [dict get [scheduled_entries] $sink] 3] eq "mean"} {
        return [expr {$latency - [clock_mean $scene]}]
    }
    set total 0.0
    set references [reference_pins $sink]
    foreach pin $references {
        set total [expr {$total + [pin_latency [get_pins $pin] $scene]}]
    }
    return [expr {$latency - $total / [llength $references]}]
}

proc mean_of {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc mean_latency {sinks scene} {
    return [mean_of [lmap sink $sinks {pin_latency [get_pins $sink] $scene}]]
}

# TAP TUNING
# Each early tap is fed from the tree net, and built from the master, whose arrival comes nearest the
# scheduled offsets at SS and at FF together. Tap delays are measured for every master in place, and a
# new feed's arrival is its nearest pin's plus tap_wire_cost for each micron to it. Each micron from
# the tap to the feed's nearest other pin also loads the feed and delays every register below it, so it
# adds tap_load_cost ps to the choice's cost. Taps already within the threshold, or the share of their
# tolerance, of both offsets stay. Without resize a tap keeps its master. Returns the nets whose loads
# or pins changed.
proc tap_sink {buffer} {
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            return [pin_name $iterm]
        }
    }
    error "[$buffer getName] drives no pin"
}

proc tune_taps {threshold {share 1.0} {resize 1}} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set schedule [scheduled_entries]
    set scenes {func_SS func_FF}
    set changed {}
    set candidates {}
    foreach net [tap_candidates] {
        if {![string match early_clock_* [$net getName]]} {
            lappend candidates $net
        }
    }
    foreach buffer [$block getInsts] {
        if {![string match early_tap_* [$buffer getName]]} {
            continue
        }
        set name [$buffer getName]
        set sink [tap_sink $buffer]
        lassign [dict get $schedule $sink] offset_ss offset_ff tolerance
        set wanted [dict create func_SS $offset_ss func_FF $offset_ff]
        set limit [expr {min($threshold, $share * $tolerance)}]
        set error 0.0
        set report {}
        foreach scene $scenes {
            set measured [offset_at $sink $scene]
            dict set reference $scene [expr {[pin_latency [get_pins $sink] $scene] - $measured}]
            set error [expr {max($error, abs($measured - [dict get $wanted $scene]))}]
            lappend report [format "%s %+.1f for %+.1f" $scene $measured [dict get $wanted $scene]]
        }
        puts [format "tap %s %s %s %s, error %.1f ps" $name [[$buffer getMaster] getName] $sink [join $report ", "] $error]
        if {$error <= $limit} {
            continue
        }

        # Delay of each master in place, from its input to the sink.
        unset_dont_touch [get_cells $name]
        set original [$buffer getMaster]
        set delays {}
        # Without resizing, only the threshold flavours of the present master are tried: they share
        # its layout and pins, so the tap's wires stay as routed.
        if {$resize} {
            set masters $::tap_masters
        } else {
            regsub {_ASAP7_75t_(R|L|SL)$} [$original getName] {} base
            set masters [lmap flavour {R L SL} {string cat $base _ASAP7_75t_ $flavour}]
        }
        foreach master_name $masters {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "no tap master $master_name"
            }
            $buffer swapMaster $master
            foreach scene $scenes {
                dict set delays $master_name $scene [expr {[pin_latency [get_pins $sink] $scene] \
                    - [pin_latency [get_pins $name/A] $scene]}]
            }
        }
        $buffer swapMaster $original

        set input [$buffer findITerm A]
        lassign [center_of $buffer] x y
        set best_cost 1e9
        foreach net $candidates {
            set nearest ""
            set distance 1e9
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] || [$iterm getInst] eq $buffer} {
                    continue
                }
                lassign [center_of [$iterm getInst]] pin_x pin_y
                set here [microns [expr {abs($pin_x - $x) + abs($pin_y - $y)}]]
                if {$here < $distance} {
                    set nearest $iterm
                    set distance $here
                }
            }
            if {$distance > $::tap_reach} {
                continue
            }
            # The present feed's arrival is measured at the tap itself.
            set wire $distance
            if {$net eq [$input getNet]} {
                set nearest $input
                set wire 0.0
            }
            set arrival {}
            foreach scene $scenes {
                dict set arrival $scene [expr {[pin_latency [get_pins [pin_name $nearest]] $scene] \
                    + $::tap_wire_cost * $wire}]
            }
            dict for {master_name delay} $delays {
                set miss 0.0
                foreach scene $scenes {
                    set predicted [expr {[dict get $arrival $scene] + [dict get $delay $scene] \
                        - [dict get $reference $scene]}]
                    set miss [expr {max($miss, abs($predicted - [dict get $wanted $scene]))}]
                }
                set cost [expr {$miss + $::tap_load_cost * $distance}]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best [list $net $master_name $miss]
                }
            }
        }
        lassign $best net master_name miss
        puts [format "tap %s fed from %s as %s, expected error %.1f ps" $name [$net getName] $master_name $miss]
        if {$net ne [$input getNet]} {
            lappend changed [$input getNet] $net
            $input disconnect
            $input connect $net
        }
        if {$master_name ne [$original getName]} {
            $buffer swapMaster [$db findMaster $master_name]
            if {$resize} {
                lappend changed [$input getNet] [[$buffer findITerm Y] getNet]
            }
        }
        set_dont_touch [get_cells $name]
    }
    return [lsort -unique $changed]
}

# On a routed database a tap changes its feed or its threshold flavour, never its size, since a new
# size would need legalising.
proc move_taps {tolerance} {
    return [tune_taps $tolerance 1.0 0]
}

# SKEW SCHEDULE
# Each line names sink pins, the offset in ps at SS and at FF, the tolerance in ps at both corners,
# what the offset counts from (registers for the registers that the sink's cell talks to, mean for the
# mean latency of its clock's registers), the path and the reason.
proc read_skew_schedule {} {
    set entries {}
    set handle [open $::skew_schedule]
    while {[gets $handle line] >= 0} {
        if {[string trim $line] eq "" || [string match #* $line] || [string match pins\t* $line]} {
            continue
        }
        set fields [split $line \t]
        if {[llength $fields] != 7 || [lindex $fields 4] ni {registers mean}} {
            error "not a skew schedule line: $line"
        }
        foreach value [lrange $fields 1 3] {
            if {![string is double -strict $value]} {
                error "not a skew schedule line: $line"
            }
        }
        lappend entries [lrange $fields 0 4]
    }
    close $handle
    return $entries
}

# Pins and their offsets at SS, which the tree stage and the reports count from.
proc scheduled_pins {} {
    set found {}
    dict for {pin entry} [scheduled_entries] {
        dict set found $pin [lindex $entry 0]
    }
    return $found
}

# Pins with their offsets at SS and FF, their tolerance, what the offset counts from and the line's
# pattern. The table is read once a session.
proc scheduled_entries {} {
    if {[info exists ::scheduled_cache]} {
        return $::scheduled_cache
    }
    set found {}
    foreach entry [read_skew_schedule] {
        lassign $entry pattern offset_ss offset_ff tolerance reference
        set pins [get_pins -quiet $pattern]
        if {[llength $pins] == 0} {
            error "the skew schedule's $pattern matches no pin"
        }
        foreach pin $pins {
            dict set found [get_full_name $pin] [list $offset_ss $offset_ff $tolerance $reference $pattern]
        }
    }
    set ::scheduled_cache $found
    return $found
}

# Each schedule line's pins against their offsets at SS and FF, as the tuning counts them.
proc report_offsets {} {
    forget_clock_mean
    set rows {}
    dict for {pin entry} [scheduled_entries] {
        lassign $entry offset_ss offset_ff tolerance reference pattern
        foreach scene {func_SS func_FF} wanted [list $offset_ss $offset_ff] {
            dict lappend rows [list $pattern $scene $wanted $tolerance] [expr {[offset_at $pin $scene] - $wanted}]
        }
    }
    dict for {key errors} $rows {
        lassign $key pattern scene wanted tolerance
        set worst [tcl::mathfunc::max {*}[lmap error $errors {expr {abs($error)}}]]
        puts [format "offset %s %s %d pins for %+.1f, error %+.1f to %+.1f ps, tolerance %.1f%s" $pattern $scene \
            [llength $errors] $wanted [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors] $tolerance \
            [expr {$worst > $tolerance ? ", missed" : ""}]]
    }
}

# REPORTS
# Setup and hold in each scene, the clocks against the specification's tree targets, the threshold
# mix and the hold buffers' share of cell area, as key and value lines.
proc report_stage {name} {
    set summary [open $::build_dir/reports/${name}_summary.txt w]
    set paths $::build_dir/reports/${name}_timing.txt
    report_units > $paths
    foreach scene $::scenes {
        puts $summary [format "setup_wns_%s_ps %.1f" $scene [worst_slack -max -corner $scene]]
        puts $summary [format "setup_tns_%s_ps %.1f" $scene [total_negative_slack -max -corner $scene]]
        puts $summary [format "hold_wns_%s_ps %.1f" $scene [worst_slack -min -corner $scene]]
        puts $summary [format "hold_tns_%s_ps %.1f" $scene [total_negative_slack -min -corner $scene]]
        set handle [open $paths a]
        puts $handle "SCENE $scene"
        close $handle
        report_checks -corner $scene -path_delay max -group_path_count $::report_paths -endpoint_path_count 1 \
            -sort_by_slack -format end >> $paths
        report_checks -corner $scene -path_delay min -group_path_count $::report_paths -endpoint_path_count 1 \
            -sort_by_slack -format end >> $paths
        report_checks -corner $scene -path_delay max -group_path_count 2 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1 >> $paths
        report_checks -corner $scene -path_delay min -group_path_count 2 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1 >> $paths
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $paths
    puts $summary [format "max_slew_violations %d" [sta::max_slew_violation_count]]
    puts $summary [format "max_capacitance_violations %d" [sta::max_capacitance_violation_count]]

    # Clock tree at SS: the latest sink is the insertion delay, and the nominal sinks give the skew.
    set scheduled [scheduled_pins]
    foreach {clock mux} $::root_muxes {
        set all [clock_pin_latencies $clock]
        set latencies [dict values [nominal_latencies $clock $scheduled]]
        set nominal_low [tcl::mathfunc::min {*}$latencies]
        set nominal_high [tcl::mathfunc::max {*}$latencies]
        set middle [expr {($nominal_low + $nominal_high) / 2.0}]
        set buffers 0
        foreach {net inversions} [tree_nets $mux 1] {
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && [regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
                incr buffers
            }
        }
        puts $summary [format "clock_%s_sinks %d tree_buffers %d" $clock [llength $latencies] $buffers]
        puts $summary [format "clock_%s_insertion_ps %.1f" $clock [tcl::mathfunc::max {*}[dict values $all]]]
        puts $summary [format "clock_%s_skew_ps %.1f" $clock [expr {$nominal_high - $nominal_low}]]
        set spread {}
        dict for {pin entry} [scheduled_entries] {
            if {[dict exists $all $pin]} {
                dict lappend spread [list [lindex $entry 4] [lindex $entry 0]] [expr {[dict get $all $pin] - $middle}]
            }
        }
        dict for {key values} $spread {
            lassign $key pattern offset
            puts $summary [format "clock_%s_offset %s %d pins %.1f to %.1f from the middle for %.1f" $clock $pattern \
                [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $offset]
        }
    }

    # The specification allows at most 28% SLVT cells and hold buffers under 7% of cell area.
    set flavours {R 0 L 0 SL 0}
    set cells 0
    set cell_area 0.0
    set hold_area 0.0
    set hold_count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
            dict incr flavours $flavour
            incr cells
        }
        if {[string match $::hold_buffer_pattern [$inst getName]]} {
            set hold_area [expr {$hold_area + $area}]
            incr hold_count
        }
    }
    dict for {flavour count} $flavours {
        puts $summary [format "cells_%svt %d share %.3f" $flavour $count [expr {double($count) / $cells}]]
    }
    puts $summary [format "cell_area_um2 %.1f" $cell_area]
    puts $summary [format "hold_buffers %d area_um2 %.1f share %.4f" $hold_count $hold_area [expr {$hold_area / $cell_area}]]
    close $summary
    puts [exec cat $::build_dir/reports/${name}_summary.txt]
}
