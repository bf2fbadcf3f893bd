source flow/common.tcl
set job $::env(READBACK_JOB)
set views_dir [from_environment VIEWS_DIR $build_dir/views]
set readback_dir [from_environment READBACK_DIR $build_dir/readback]
set flat_dir [from_environment READBACK_FLAT $readback_dir]
set model_file [from_environment READBACK_MODEL ""]
set measure_only [from_environment READBACK_MEASURE 0]
file mkdir $readback_dir
if {![regexp {^(flat|top)_(\w+)$} $job -> side corner] || ![dict exists $view_corners $corner]} {
    error "READBACK_JOB is $job: flat_ or top_ with a corner of [dict keys $view_corners]"
}
set chip_sdc $views_dir/sorella_llr_func.sdc

# The model may read a port at most 2 ps faster than the flat netlist, so that the chip can spend its
# budgets whole. Either way, no port may differ by more than the tolerance in flow/settings.tcl.
set readback_optimism 2.0

# CHIP CONSTRAINTS AT ONE CORNER
# The chip SDC states its budgets against the block's clocks and the mean register arrival in a
# comment. As at the chip, each input delay is moved later by that arrival at this corner and each
# output delay earlier, so that the outside registers stand at the mean arrival.
proc chip_arrivals {sdc corner} {
    set found {}
    set handle [open $sdc]
    foreach line [split [read $handle] \n] {
        if {[regexp {^# arrival (\S+) (.*)$} $line -> clock corners]} {
            if {![dict exists $corners $corner]} {
                error "$sdc states no $corner arrival for $clock"
            }
            dict set found $clock [dict get $corners $corner]
        }
    }
    close $handle
    if {[dict size $found] == 0} {
        error "$sdc states no clock arrival"
    }
    return $found
}

proc shifted_delay {sign words} {
    set clock ""
    set delay_at -1
    set out {}
    for {set i 0} {$i < [llength $words]} {incr i} {
        set word [lindex $words $i]
        if {$word in {-clock -reference_pin}} {
            incr i
            if {$word eq "-clock"} {
                set clock [lindex $words $i]
            }
            lappend out $word [lindex $words $i]
        } elseif {[string match -* $word] && ![string is double -strict $word]} {
            lappend out $word
        } else {
            if {$delay_at < 0} {
                set delay_at [llength $out]
            }
            lappend out $word
        }
    }
    if {$clock eq "" || ![dict exists $::chip_arrival $clock]} {
        error "port delay without a clock whose arrival the chip SDC states: $words"
    }
    set delay [expr {[lindex $out $delay_at] + $sign * [dict get $::chip_arrival $clock]}]
    return [lreplace $out $delay_at $delay_at $delay]
}

proc read_chip_sdc {} {
    set ::chip_arrival [chip_arrivals $::chip_sdc $::corner]
    puts "chip SDC $::chip_sdc, arrivals at $::corner: $::chip_arrival"
    rename ::set_input_delay ::readback_input_delay
    rename ::set_output_delay ::readback_output_delay
    proc ::set_input_delay {args} {
        ::readback_input_delay {*}[shifted_delay 1 $args]
    }
    proc ::set_output_delay {args} {
        ::readback_output_delay {*}[shifted_delay -1 $args]
    }
    read_sdc $::chip_sdc
    rename ::set_input_delay ""
    rename ::set_output_delay ""
    rename ::readback_input_delay ::set_input_delay
    rename ::readback_output_delay ::set_output_delay
}

# PORT SLACKS
# The worst setup and hold slack of the paths that start at each input or end at each output, in ps.
# Clock ports are left out, and an unconstrained side is written as none.
proc slack_text {value} {
    if {$value eq "" || abs($value) > 1e6} {
        return none
    }
    return [format %.2f $value]
}

proc write_port_slacks {file} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set handle [open $file w]
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {$name in $clock_ports} {
            continue
        }
        puts $handle [join [list $name [get_property $port direction] \
            [slack_text [get_property $port slack_max]] [slack_text [get_property $port slack_min]]] \t]
    }
    close $handle
}

# Full paths of the ports named in READBACK_PATHS, for a look at a difference.
proc report_port_paths {} {
    foreach name [from_environment READBACK_PATHS ""] {
        set port [get_ports $name]
        set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        foreach delay {max min} {
            report_checks $side $port -path_delay $delay -format full_clock_expanded -digits 2
        }
    }
}

proc read_port_slacks {file} {
    set found {}
    set handle [open $file]
    foreach line [split [string trim [read $handle]] \n] {
        set fields [split $line \t]
        if {[llength $fields] != 4} {
            error "not a port slack line in $file: $line"
        }
        dict set found [lindex $fields 0] [lrange $fields 1 end]
    }
    close $handle
    return $found
}

# STANDALONE CONSTRAINTS
# Each chip SDC must state an arrival for each clock at this corner, and hold no sourced file, variable,
# clock arrival helper or pin inside the block.
proc standalone_failures {} {
    set failures {}
    foreach mode {func shift} {
        set sdc $::views_dir/${::top}_$mode.sdc
        chip_arrivals $sdc $::corner
        set handle [open $sdc]
        set number 0
        foreach line [split [read $handle] \n] {
            incr number
            if {![string match #* [string trimleft $line]]
                    && [regexp {^\s*source\M|\$|at_mean_arrival|-reference_pin} $line]} {
                lappend failures "FAIL [file tail $sdc] line $number does not stand alone: $line"
            }
        }
        close $handle
    }
    return $failures
}

# ONE-INSTANCE TOP
# The block's ports are tied to top ports of the same names, buses whole.
proc write_top {file} {
    set master [[ord::get_db] findMaster $::top]
    if {$master eq "NULL"} {
        error "the LEF has no macro $::top"
    }
    set buses {}
    set directions {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$mterm getName]
        set index ""
        regexp {^(.*)\[(\d+)\]$} $name -> name index
        dict set directions $name [string tolower [$mterm getIoType]]
        if {$index eq ""} {
            dict set buses $name {}
        } else {
            dict lappend buses $name $index
        }
    }
    set ports {}
    set connections {}
    dict for {name indices} $buses {
        set range ""
        if {$indices ne ""} {
            set width [llength $indices]
            set whole {}
            for {set bit 0} {$bit < $width} {incr bit} {
                lappend whole $bit
            }
            if {[lsort -integer $indices] ne $whole} {
                error "the LEF's bus $name is not whole: $width bits"
            }
            set range "\[[expr {$width - 1}]:0\] "
        }
        lappend ports "    [dict get $directions $name] $range$name"
        lappend connections "        .$name\($name\)"
    }
    set handle [open $file w]
    puts $handle "module ${::top}_chip ("
    puts $handle [join $ports ",\n"]
    puts $handle ");"
    puts $handle "    $::top u_block ("
    puts $handle [join $connections ",\n"]
    puts $handle "    );"
    puts $handle "endmodule"
    close $handle
}

# COMPARISON
# Model minus flat for each port, setup and hold. A positive difference is optimistic: the model gives
# the chip more slack than the block has. A port that one side times and the other doesn't fails, as
# does a difference beyond the tolerance either way or an optimistic one beyond the optimism limit.
# The exempt ports are printed only.
proc port_group {name} {
    regsub {\[\d+\]$} $name "" group
    return $group
}

proc compare {model flat tolerance optimism} {
    set failures {}
    set counts {compared 0 exempt 0 untimed 0}
    set worst {}
    foreach check {setup hold} {
        dict set worst $check optimistic {0 none}
        dict set worst $check pessimistic {0 none}
    }
    set groups {}
    dict for {name values} $flat {
        if {![dict exists $model $name]} {
            lappend failures "FAIL $name: not a port of the top"
            continue
        }
        lassign $values direction flat_setup flat_hold
        lassign [dict get $model $name] model_direction model_setup model_hold
        if {$name in $::readback_exempt} {
            puts "EXEMPT $name setup: model $model_setup ps, flat $flat_setup ps; hold: model $model_hold ps, flat $flat_hold ps"
            dict incr counts exempt
            continue
        }
        dict incr counts [expr {"$flat_setup$flat_hold$model_setup$model_hold" eq "nonenonenonenone" ? "untimed" : "compared"}]
        set group [port_group $name]
        dict set groups $group direction $direction
        set count [expr {[dict exists $groups $group ports] ? [dict get $groups $group ports] + 1 : 1}]
        dict set groups $group ports $count
        foreach check {setup hold} flat_slack [list $flat_setup $flat_hold] model_slack [list $model_setup $model_hold] {
            if {($flat_slack eq "none") != ($model_slack eq "none")} {
                lappend failures "FAIL $name $check: model $model_slack ps, flat $flat_slack ps"
                continue
            }
            if {$flat_slack eq "none"} {
                continue
            }
            set difference [expr {$model_slack - $flat_slack}]
            if {abs($difference) > $tolerance} {
                lappend failures [format "FAIL %s %s: model %.2f ps, flat %.2f ps, difference %+.2f ps beyond the tolerance" \
                    $name $check $model_slack $flat_slack $difference]
            } elseif {$difference > $optimism} {
                lappend failures [format "FAIL %s %s: model %.2f ps, flat %.2f ps, difference %+.2f ps optimistic" \
                    $name $check $model_slack $flat_slack $difference]
            }
            set side [expr {$difference > 0 ? "optimistic" : "pessimistic"}]
            if {abs($difference) > abs([lindex [dict get $worst $check $side] 0])} {
                dict set worst $check $side [list $difference $name]
            }
            foreach {key value} [list ${check}_model $model_slack ${check}_flat $flat_slack] {
                if {![dict exists $groups $group $key] || $value < [dict get $groups $group $key]} {
                    dict set groups $group $key $value
                }
            }
            if {![dict exists $groups $group ${check}_difference]
                    || abs($difference) > abs([dict get $groups $group ${check}_difference])} {
                dict set groups $group ${check}_difference $difference
            }
        }
    }
    dict for {name values} $model {
        if {![dict exists $flat $name]} {
            lappend failures "FAIL $name: a port of the top only"
        }
    }
    return [list $failures $worst $groups $counts]
}

proc group_table {groups file} {
    set handle [open $file w]
    puts $handle [join {group direction ports setup_model_ps setup_flat_ps setup_difference_ps
        hold_model_ps hold_flat_ps hold_difference_ps} \t]
    foreach group [lsort [dict keys $groups]] {
        set row [list $group [dict get $groups $group direction] [dict get $groups $group ports]]
        foreach key {setup_model setup_flat setup_difference hold_model hold_flat hold_difference} {
            lappend row [expr {[dict exists $groups $group $key] ? [format %.2f [dict get $groups $group $key]] : "none"}]
        }
        puts $handle [join $row \t]
    }
    close $handle
    puts [exec cat $file]
}

set start [clock milliseconds]
set libs [set ::[dict get $view_corners $corner]]
if {$side eq "flat"} {
    # FLAT ROUTED NETLIST
    read_lef $tech_lef
    foreach lef [concat $cell_lefs [list $macro_lef]] {
        read_lef $lef
    }
    foreach lib $libs {
        read_liberty $lib
    }
    read_verilog $views_dir/$top.v
    link_design $top
    read_spef $views_dir/$top.spef
    read_chip_sdc
    write_port_slacks $readback_dir/flat_$corner.tsv
    report_port_paths
} else {
    # TOP WITH THE BLOCK'S VIEWS
    # The kit's cells serve only the driving cells of the constraints.
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_lef $views_dir/$top.lef
    foreach lib $libs {
        read_liberty $lib
    }
    if {$model_file eq ""} {
        set model_file $views_dir/${top}_$corner.lib
    }
    read_liberty $model_file
    write_top $readback_dir/${top}_chip.v
    read_verilog $readback_dir/${top}_chip.v
    link_design ${top}_chip
    read_chip_sdc
    write_port_slacks $readback_dir/top_$corner.tsv
    report_port_paths

    set flat_file $flat_dir/flat_$corner.tsv
    if {![file exists $flat_file]} {
        error "no flat port slacks in $flat_file: run the flat side first"
    }
    if {$measure_only} {
        # The timer's own model is measured for its margins (flow/model_margins.py), not judged.
        set handle [open $readback_dir/exempt.txt w]
        puts $handle [join $readback_exempt \n]
        close $handle
        puts [format "readback %s: measured %s, %.1f s" $job $model_file [expr {([clock milliseconds] - $start) / 1000.0}]]
        exit 0
    }
    lassign [compare [read_port_slacks $readback_dir/top_$corner.tsv] [read_port_slacks $flat_file] \
        $readback_tolerance $readback_optimism] failures worst groups counts
    set failures [concat [standalone_failures] $failures]
    group_table $groups $readback_dir/compare_$corner.tsv
    foreach line [lrange $failures 0 49] {
        puts $line
    }
    if {[llength $failures] > 50} {
        puts "FAIL [expr {[llength $failures] - 50}] more ports beyond the limits"
    }
    set worst_words {}
    foreach check {setup hold} {
        foreach direction {optimistic pessimistic} {
            lassign [dict get $worst $check $direction] difference port
            lappend worst_words [format "%s %s %+.2f ps (%s)" $check $direction $difference $port]
        }
    }
    puts [format "model %s: %d ports compared, %d exempt, %d untimed on both sides, worst %s, limits %.1f ps optimistic and %.1f ps either way, %s" \
        $corner {*}[dict values $counts] [join $worst_words ", "] $readback_optimism $readback_tolerance \
        [expr {[llength $failures] ? "FAIL" : "PASS"}]]
}
puts [format "readback %s: %.1f s" $job [expr {([clock milliseconds] - $start) / 1000.0}]]
if {$side eq "top" && [llength $failures]} {
    exit 1
}
