source flow/common.tcl
source flow/timing.tcl
set job $::env(VIEW_JOB)
set views_dir $build_dir/views
file mkdir $views_dir

# CONSTRAINTS WITHOUT DRIVING CELLS
# A timing model would count the driving cell of the clock port into every arc, so the models are
# written from a copy of the constraints without it.
proc undriven_sdc {} {
    set source [open $::func_sdc]
    set copy [open $::views_dir/func_undriven.sdc w]
    foreach line [split [read $source] \n] {
        if {![regexp {^\s*set_driving_cell\M} $line]} {
            puts $copy $line
        }
    }
    close $source
    close $copy
    return $::views_dir/func_undriven.sdc
}

proc open_final {libs} {
    foreach lib $libs {
        read_liberty $lib
    }
    read_db $::build_dir/13_finish.odb
    use_layout_settings
    read_spef $::build_dir/final.spef
}

if {[dict exists $view_corners $job]} {
    # TIMING MODEL
    open_final [set ::[dict get $view_corners $job]]
    set ::clock_tree_built 1
    read_sdc [undriven_sdc]
    set_propagated_clock [all_clocks]
    write_timing_model -library_name sorella_llr_$job $views_dir/sorella_llr_$job.lib
} elseif {$job eq "layout"} {
    # ABSTRACT, NETLIST AND PARASITICS
    open_final $slow_libs
    write_abstract_lef -bloat_occupied_layers $views_dir/sorella_llr.lef
    write_verilog $views_dir/sorella_llr.v
    file copy -force $build_dir/final.spef $views_dir/sorella_llr.spef
} elseif {$job in {func shift}} {
    # CONSTRAINTS AS SIGNED OFF
    # Each mode's constraints are written with the clock arrivals of this layout resolved.
    open_final $slow_libs
    set ::clock_tree_built 1
    read_sdc constraints/$job.sdc
    set_propagated_clock [all_clocks]
    write_sdc $views_dir/sorella_llr_$job.sdc
} else {
    error "VIEW_JOB is $job: a corner of [dict keys $view_corners], layout, func or shift"
}
