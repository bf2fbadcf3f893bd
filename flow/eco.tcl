source flow/common.tcl
source flow/timing.tcl
if {![info exists eco_from]} {
    set eco_from 12_route
    set eco_stage eco
}
open_scenes $eco_from

# Hold is repaired only where it fails. Release 1.2 also padded the ends under a hold target at SS, for
# slack goals that the 1.40 GHz grade does not set (207 hold buffers in run r38).
use_layout_settings
read_spef $build_dir/$eco_from.spef
read_tree_constraints

set block [ord::get_db_block]

# CHANGED NETS
# Nets whose pins changed, and the nets of cells that moved, lose their wires and are routed again
# from incremental global routes. A change of threshold flavour keeps the cell's layout and pins, so
# its wires stay.
proc footprint {inst} {
    regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} name
    return [list [$inst getLocation] [$inst getOrient] $name]
}

proc net_pins {net} {
    set pins [lmap bterm [$net getBTerms] {$bterm getName}]
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}

proc drop_wire {net} {
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        return 1
    }
    return 0
}

# Signal nets named in a router marker of a report.
proc marker_nets {report} {
    set names {}
    if {![file exists $report]} {
        return {}
    }
    set handle [open $report]
    while {[gets $handle line] >= 0} {
        if {[regexp {srcs:(.*)} $line -> sources]} {
            foreach source $sources {
                if {[regexp {^net:(.+)$} $source -> name]} {
                    lappend names $name
                }
            }
        }
    }
    close $handle
    return [lsort -unique $names]
}

proc drop_marker_nets {report} {
    set dropped 0
    foreach name [marker_nets $report] {
        incr dropped [drop_wire [[ord::get_db_block] findNet $name]]
    }
    return $dropped
}

# TAPS
# Early taps that routing has moved too far from their offsets are fed anew.
global_route -start_incremental
set retuned [move_taps $eco_tap_tolerance]
foreach net $retuned {
    drop_wire $net
}

set setup_misses 0
set hold_misses 0
foreach scene $scenes {
    if {[worst_slack -max -corner $scene] < $eco_setup_margin} {
        incr setup_misses
    }
    if {[worst_slack -min -corner $scene] < $eco_hold_margin} {
        incr hold_misses
    }
}

# REPAIR ON THE ROUTED DATABASE
set rerouted [llength $retuned]
if {$setup_misses + $hold_misses > 0} {
    set cells_before {}
    foreach inst [$block getInsts] {
        dict set cells_before [$inst getName] [footprint $inst]
    }
    set nets_before {}
    foreach net [$block getNets] {
        dict set nets_before [$net getName] [net_pins $net]
    }

    if {$setup_misses > 0} {
        repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
    }
    if {$hold_misses > 0} {
        repair_timing -hold -hold_margin $eco_hold_margin -skip_last_gasp
    }
    detailed_placement

    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [footprint $inst]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            incr rerouted [drop_wire [$iterm getNet]]
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
            incr rerouted [drop_wire $net]
        }
    }
    puts "eco: $rerouted nets to route again"
}
# The nets of any marker that detailed routing left are routed again too.
set marked [drop_marker_nets $build_dir/reports/${eco_from}_drc.rpt]
puts "eco: $marked nets of router markers to route again"
incr rerouted $marked
global_route -end_incremental

# UNWIRED NETS
# Repair and the incremental session remove the wires of nets that they touch, also where a change is
# taken back and the net keeps its pins (17 nets in run r49's second round, which routed nothing and
# left them open). Every signal net of two pins or more without wires is routed.
set unwired 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"
            && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unwired
    }
}
puts "eco: $unwired nets without wires"
set rerouted [expr {max($rerouted, $unwired)}]

# The stage's DRC report always describes the routing that it leaves: without a route of its own it is
# the report of the stage before.
set violations 0
if {$rerouted == 0} {
    file copy -force $build_dir/reports/${eco_from}_drc.rpt $build_dir/reports/${eco_stage}_drc.rpt
}
if {$rerouted > 0} {
    detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
        -output_drc $build_dir/reports/${eco_stage}_drc.rpt -verbose 1
    set violations [detailed_route_num_drvs]
}
# MARKERS
# A marker left after the ECO's route costs its nets their wires and one more route, a few rounds at
# most.
for {set round 0} {$violations > 0 && $round < $eco_marker_rounds} {incr round} {
    global_route -start_incremental
    set marked [drop_marker_nets $build_dir/reports/${eco_stage}_drc.rpt]
    global_route -end_incremental
    puts "eco: marker round [expr {$round + 1}], $marked nets routed again"
    if {$marked == 0} {
        break
    }
    detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
        -output_drc $build_dir/reports/${eco_stage}_drc.rpt -verbose 1
    set violations [detailed_route_num_drvs]
}

# The database is saved ahead of extraction, which drops the router's patches.
save_stage $eco_stage
# The stage's SPEF always holds the parasitics of the routing that it leaves.
if {$setup_misses + $hold_misses + $rerouted > 0} {
    extract_for_timing $build_dir/$eco_stage.spef
    read_tree_constraints
} else {
    file copy -force $build_dir/$eco_from.spef $build_dir/$eco_stage.spef
}

report_stage $eco_stage
set summary [open $build_dir/reports/${eco_stage}_summary.txt a]
puts $summary "scenes_missing_setup $setup_misses"
puts $summary "scenes_missing_hold $hold_misses"
puts $summary "taps_moved [llength $retuned]"
puts $summary "nets_rerouted $rerouted"
puts $summary "router_violations $violations"
close $summary
