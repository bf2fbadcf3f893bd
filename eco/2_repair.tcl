source flow/common.tcl
source flow/timing.tcl
source eco/settings.tcl
source eco/touched.tcl
open_scenes 1_patch
use_layout_settings
read_spef $build_dir/1_patch.spef
read_tree_constraints
source $build_dir/patch.tcl

set block [ord::get_db_block]
global_route -start_incremental

set summary [open $build_dir/reports/eco_touched.txt w]
set misses [report_touched $summary before]

# REPAIR ON THE TOUCHED PATHS
# Every routed cell and net outside the patch is held, so repair can only size the new cells and
# buffer their nets and the nets that were routed again.
set added 0
set rerouted 0
if {$misses > 0} {
    set new_names [lmap entry $patch_cells {lindex $entry 0}]
    set touched_nets {}
    foreach name $new_names {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched_nets [$net getName] 1
            }
        }
    }
    set handle [open $build_dir/rerouted_nets.txt]
    foreach name [split [string trim [read $handle]] "\n"] {
        if {[$block findNet $name] ne "NULL"} {
            dict set touched_nets $name 1
        }
    }
    close $handle
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    set nets_before {}
    foreach net [$block getNets] {
        dict set nets_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
    }
    set_dont_touch [get_cells *]
    unset_dont_touch [get_cells $new_names]
    set_dont_touch [get_nets *]
    unset_dont_touch [get_nets [dict keys $touched_nets]]
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    repair_timing -setup -setup_margin $eco_touched_setup_margin -skip_last_gasp
    repair_timing -hold -hold_margin $eco_touched_hold_margin -skip_last_gasp
    unset_dont_touch [get_cells *]
    unset_dont_touch [get_nets *]

    set statuses {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]} {
            dict set statuses $name [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        } else {
            incr added
        }
    }
    detailed_placement
    dict for {name status} $statuses {
        [$block findInst $name] setPlacementStatus $status
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {![dict exists $nets_before $name]
                || [dict get $nets_before $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getId}]]} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr rerouted
        }
    }
}

# MARKERS
# The nets of any marker that the patch's route left are routed again too.
set marked 0
set report [open $build_dir/reports/1_patch_drc.rpt]
foreach {all name} [regexp -all -inline {net:(\S+)} [read $report]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr marked
    }
}
close $report
incr rerouted $marked
global_route -end_incremental

# eco_drc.rpt describes the routing that the ECO leaves: without a route of its own it is the patch's.
set violations 0
if {$rerouted == 0} {
    file copy -force $build_dir/reports/1_patch_drc.rpt $build_dir/reports/eco_drc.rpt
} else {
    detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
        -output_drc $build_dir/reports/eco_drc.rpt -verbose 1
    set violations [detailed_route_num_drvs]
}
puts $summary "touched_misses $misses"
puts $summary "marker_nets $marked"
puts $summary "cells_added $added"
puts $summary "nets_rerouted $rerouted"
puts $summary "router_violations $violations"

# The database is saved ahead of extraction, which drops the router's patches.
save_stage eco
if {$rerouted > 0} {
    extract_for_timing $build_dir/eco.spef
    read_tree_constraints
    report_touched $summary after
} else {
    file copy -force $build_dir/1_patch.spef $build_dir/eco.spef
}
close $summary
report_stage eco
puts [exec cat $build_dir/reports/eco_touched.txt]
