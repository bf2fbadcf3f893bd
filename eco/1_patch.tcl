source flow/common.tcl
source flow/timing.tcl
source eco/settings.tcl
source eco/touched.tcl
open_scenes start
use_layout_settings
source $build_dir/patch.tcl

set block [ord::get_db_block]
global_route -start_incremental
remove_fillers

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name in the routed database"
    }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "no net $name in the routed database"
    }
    return $net
}

set start_places {}
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# NEW CELLS AND NETS
foreach name $patch_nets {
    odb::dbNet_create $block $name
}
set new_cells {}
foreach entry $patch_cells {
    lassign $entry name master_name
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    lappend new_cells [odb::dbInst_create $block $master $name]
}
foreach entry $patch_pins {
    lassign $entry inst_name pin net_name
    set iterm [[find_inst $inst_name] findITerm $pin]
    $iterm connect [find_net $net_name]
}

# CHANGED REGISTERS
# Each point leaves its old net, whose wire is dropped, for the net of its new cone. A routed net that
# now feeds a new cell loses its wire too.
set dirty_nets {}
foreach entry $patch_points {
    lassign $entry inst_name pin old_name kind source_name
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {[[$iterm getNet] getName] ne [[find_net $old_name] getName]} {
        error "$inst_name/$pin is on [[$iterm getNet] getName], not on $old_name"
    }
    $iterm disconnect
    $iterm connect [find_net $source_name]
    dict set dirty_nets $old_name 1
    dict set dirty_nets $source_name 1
}
foreach entry $patch_pins {
    dict set dirty_nets [lindex $entry 2] 1
}

# DEAD GATES
# Gates that fed only the old cones go, and with them the nets that nothing drives or reads any more.
set removed 0
foreach name $patch_dead {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set dirty_nets [$net getName] 1
        }
    }
    odb::dbInst_destroy $inst
    incr removed
}
set nets_removed 0
foreach name [dict keys $dirty_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset dirty_nets $name
        incr nets_removed
    }
}
global_connect

# PLACEMENT
# Each new cell starts at the mean of the routed pins on its nets, and the legalizer moves it into the
# nearest free sites while every routed cell stays LOCKED where it is.
foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {[lsearch -exact $new_cells $other_inst] >= 0} {
                continue
            }
            lassign [$other_inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count == 0} {
        error "[$inst getName] touches no routed cell"
    }
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] < 0} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name]} {
        $inst setPlacementStatus [lindex [dict get $start_places $name] 2]
    }
}
check_placement

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name]
            && [lrange [dict get $start_places $name] 0 1] ne [list [$inst getLocation] [$inst getOrient]]} {
        puts "moved: $name"
        incr moved
    }
}
if {$moved > 0} {
    error "$moved routed cells moved in legalization"
}

# The nets that lose their wires, for the judging here and in the repair stage.
set handle [open $build_dir/rerouted_nets.txt w]
puts $handle [join [lsort [dict keys $dirty_nets]] "\n"]
close $handle

# JUDGED AT PLACEMENT
# The paths through the patch with placement estimates, ahead of any routing.
read_tree_constraints
estimate_parasitics -placement
set judged [open $build_dir/reports/1_patch_judged.txt w]
report_touched $judged placed

# WIRES
# The wires of every net whose pins changed go, and the router takes them up again from incremental
# global routes.
set dropped 0
foreach name [dict keys $dirty_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr dropped
    }
}
global_route -end_incremental

# JUDGED AT GLOBAL ROUTE
estimate_parasitics -global_routing
report_touched $judged groute
close $judged

# The release was routed before any constraints were read, and so is the patch, although the judging
# above has read them.
detailed_route -no_timing -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $build_dir/reports/1_patch_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]

# The database is saved ahead of extraction, which drops the router's patches.
save_stage 1_patch
extract_for_timing $build_dir/1_patch.spef
read_tree_constraints
report_stage 1_patch

set summary [open $build_dir/reports/1_patch_summary.txt a]
puts $summary "cells_added [llength $new_cells]"
puts $summary "cells_removed $removed"
puts $summary "nets_removed $nets_removed"
puts $summary "nets_rerouted $dropped"
puts $summary "cells_moved $moved"
puts $summary "router_violations $violations"
close $summary
