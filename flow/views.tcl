source flow/common.tcl
source flow/timing.tcl
set job $::env(VIEW_JOB)
set layout_dir [from_environment VIEWS_FROM $build_dir]
set views_dir [from_environment VIEWS_DIR $build_dir/views]
set work_dir $build_dir/views_work
file mkdir $views_dir $work_dir

proc open_final {libs} {
    foreach lib $libs {
        read_liberty $lib
    }
    read_db $::layout_dir/final.odb
    use_layout_settings
    read_spef $::layout_dir/final.spef
}

# CONSTRAINTS WITHOUT DRIVING CELLS
# A timing model would count the driving cell of the clock port into every arc, so the models are
# written from a copy of the constraints without it.
proc undriven_sdc {} {
    set source [open $::func_sdc]
    set copy [open $::work_dir/func_undriven.sdc w]
    foreach line [split [read $source] \n] {
        if {![regexp {^\s*set_driving_cell\M} $line]} {
            puts $copy $line
        }
    }
    close $source
    close $copy
    return $::work_dir/func_undriven.sdc
}

# CHIP CONSTRAINTS
# The mode's constraints with every variable resolved, so that the file stands alone. The port budgets
# stay against the block's clocks, and the mean register arrival that they count from is stated in
# comments for each corner.
proc port_list {ports} {
    set names [lsort -dictionary [lmap port $ports {get_full_name $port}]]
    set buses {}
    foreach name $names {
        if {[regexp {^(.*)\[\d+\]$} $name -> base]} {
            dict incr buses $base
        }
    }
    set words {}
    foreach name $names {
        if {[regexp {^(.*)\[\d+\]$} $name -> base]
                && [dict get $buses $base] == [llength [get_ports -quiet "$base\[*\]"]]} {
            if {"$base\[*\]" ni $words} {
                lappend words "$base\[*\]"
            }
        } else {
            lappend words $name
        }
    }
    return "\[get_ports {[join $words " "]}\]"
}

proc is_port_list {value} {
    if {[llength $value] == 0} {
        return 0
    }
    foreach item $value {
        if {![string match *_p_Port $item]} {
            return 0
        }
    }
    return 1
}

proc resolve_line {line outside} {
    foreach {name words} $outside {
        set line [string map [list "{*}\$$name" $words] $line]
    }
    while {[regexp {\$(\w+)} $line -> name]} {
        set value [set ::$name]
        set text [expr {[is_port_list $value] ? [port_list $value] : $value}]
        set line [string map [list "\$$name" $text] $line]
    }
    return $line
}

proc arrival_lines {mode} {
    set lines {}
    set clocks {}
    foreach corner [dict keys $::view_corners] {
        set handle [open $::work_dir/arrival_${mode}_$corner.txt]
        foreach {clock arrival} [read $handle] {
            dict set clocks $clock $corner $arrival
        }
        close $handle
    }
    dict for {clock corners} $clocks {
        set words [list "# arrival $clock"]
        dict for {corner arrival} $corners {
            lappend words $corner [format %.1f $arrival]
        }
        lappend lines [join $words " "]
    }
    return $lines
}

proc write_chip_sdc {mode source_sdc} {
    set handle [open $source_sdc]
    set text [string map [list \\\n " "] [read $handle]]
    close $handle
    set outside {}
    set out [open $::views_dir/sorella_llr_$mode.sdc w]
    puts $out "# Written by flow/views.tcl from the $mode constraints, with their variables resolved."
    foreach line [split $text \n] {
        if {[regexp {^\s*source\s} $line]} {
            puts $out "# The budgets below count from the mean clock arrival at the block's registers, which the chip"
            puts $out "# must give its own registers on these paths. Arrival after the edge at the block's clock pin,"
            puts $out "# with the port environment above, in ps by corner, from $::layout_dir/final.odb:"
            foreach arrival [arrival_lines $mode] {
                puts $out $arrival
            }
        } elseif {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]} $line -> name clock]} {
            dict set outside $name [list -clock $clock]
        } elseif {[regexp {^\s*set\s} $line]} {
            uplevel #0 $line
        } else {
            puts $out [resolve_line $line $outside]
        }
    }
    puts $out ""
    puts $out "# CLOCK TREE"
    puts $out "# The block's trees are built, and the timing models hold their latency."
    puts $out "set_propagated_clock \[all_clocks\]"
    close $out
}

if {[dict exists $view_corners $job]} {
    # TIMING MODEL
    open_final [set ::[dict get $view_corners $job]]
    set ::clock_tree_built 1
    read_sdc [undriven_sdc]
    set_propagated_clock [all_clocks]
    # The timer's model leaves out a full adder's arc from CON to SN and reads a long input wire as its
    # capacitance alone, so flow/model_margins.py writes the view from this copy with the measured
    # margin of each port that the model reads fast.
    write_timing_model -library_name sorella_llr_$job $work_dir/sorella_llr_${job}_timer.lib
} elseif {[regexp {^arrival_(func|shift)_(\w+)$} $job -> mode corner] && [dict exists $view_corners $corner]} {
    # MEAN CLOCK ARRIVAL
    # One corner a session, with the mode's constraints as signed off, driving cells included.
    open_final [set ::[dict get $view_corners $corner]]
    set ::clock_tree_built 1
    read_sdc [expr {$mode eq "func" ? $func_sdc : $shift_sdc}]
    set_propagated_clock [all_clocks]
    set handle [open $work_dir/arrival_${mode}_$corner.txt w]
    foreach clock [all_clocks] {
        set arrival [mean_clock_arrival [get_name $clock]]
        if {$arrival <= 0.0} {
            error "no clock arrival for [get_name $clock] in $mode at $corner"
        }
        puts $handle [format "%s %.3f" [get_name $clock] $arrival]
    }
    close $handle
} elseif {$job eq "layout"} {
    # ABSTRACT, NETLIST, PARASITICS AND GDS
    open_final $slow_libs
    write_abstract_lef -bloat_occupied_layers $views_dir/sorella_llr.lef
    file copy -force $layout_dir/final.v $views_dir/sorella_llr.v
    file copy -force $layout_dir/final.spef $views_dir/sorella_llr.spef
    file copy -force $layout_dir/final.gds $views_dir/sorella_llr.gds
} elseif {$job in {func shift}} {
    # CHIP CONSTRAINTS
    foreach lib $slow_libs {
        read_liberty $lib
    }
    read_db $layout_dir/final.odb
    write_chip_sdc $job [expr {$job eq "func" ? $func_sdc : $shift_sdc}]
} else {
    error "VIEW_JOB is $job: a corner of [dict keys $view_corners], arrival_MODE_CORNER, layout, func or shift"
}
