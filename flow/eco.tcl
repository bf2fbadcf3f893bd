source flow/common.tcl
source flow/timing.tcl
open_scenes 12_route

# SLOW-CORNER HOLD TARGET
# Each mode is timed a second time at SS alone, with the hold uncertainty raised by eco_hold_target_ss,
# so that the repair pads the ends that would keep less hold slack than that at SS, and only those. The
# scenes are defined before the parasitics are read, which reach only the scenes that stand by then.
set target_modes {}
foreach {mode sdc} $modes {
    set_mode ${mode}_ss_target
    define_scene ${mode}_ss_target -mode ${mode}_ss_target -liberty $slow_libs
    lappend target_modes ${mode}_ss_target $sdc
}
set_mode func
use_layout_settings
read_spef $build_dir/12_route.spef
read_tree_constraints
foreach {mode sdc} $target_modes {
    set handle [open $sdc]
    set text [read $handle]
    close $handle
    if {![regexp -line {^set_clock_uncertainty -hold ([0-9.]+) \[all_clocks\]$} $text -> hold_uncertainty]} {
        error "$sdc sets no hold uncertainty on all clocks, which the slow-corner hold target raises"
    }
    read_sdc -mode $mode $sdc
    set_mode $mode
    set_propagated_clock [all_clocks]
    set_clock_uncertainty -hold [expr {$hold_uncertainty + $eco_hold_target_ss}] [all_clocks]
}
set_mode func
set target_scenes [lmap {mode sdc} $target_modes {set mode}]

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
foreach scene [concat $scenes $target_scenes] {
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
set marked [drop_marker_nets $build_dir/reports/12_route_drc.rpt]
puts "eco: $marked nets of router markers to route again"
incr rerouted $marked
global_route -end_incremental

# eco_drc.rpt always describes the routing that the ECO leaves: without a route of its own it is the
# detailed route's report.
set violations 0
if {$rerouted == 0} {
    file copy -force $build_dir/reports/12_route_drc.rpt $build_dir/reports/eco_drc.rpt
}
if {$rerouted > 0} {
    detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
        -output_drc $build_dir/reports/eco_drc.rpt -verbose 1
    set violations [detailed_route_num_drvs]
}
# MARKERS
# A marker left after the ECO's route costs its nets their wires and one more route, a few rounds at
# most.
for {set round 0} {$violations > 0 && $round < $eco_marker_rounds} {incr round} {
    global_route -start_incremental
    set marked [drop_marker_nets $build_dir/reports/eco_drc.rpt]
    global_route -end_incremental
    puts "eco: marker round [expr {$round + 1}], $marked nets routed again"
    if {$marked == 0} {
        break
    }
    detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
        -output_drc $build_dir/reports/eco_drc.rpt -verbose 1
    set violations [detailed_route_num_drvs]
}

# The database is saved ahead of extraction, which drops the router's patches.
save_stage eco
# eco.spef always holds the parasitics of the routing that the ECO leaves.
if {$setup_misses + $hold_misses + $rerouted > 0} {
    extract_for_timing $build_dir/eco.spef
    read_tree_constraints
} else {
    file copy -force $build_dir/12_route.spef $build_dir/eco.spef
}

report_stage eco
set summary [open $build_dir/reports/eco_summary.txt a]
puts $summary "scenes_missing_setup $setup_misses"
puts $summary "scenes_missing_hold $hold_misses"
puts $summary "taps_moved [llength $retuned]"
puts $summary "nets_rerouted $rerouted"
puts $summary "router_violations $violations"
close $summary
