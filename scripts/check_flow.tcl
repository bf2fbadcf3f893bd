source flow/common.tcl
source flow/timing.tcl

set stage $::env(CHECK_STAGE)
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $func_sdc}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set routed [expr {[info exists ::env(CHECK_ROUTED)] ? $::env(CHECK_ROUTED) : 0}]

proc item {name ok detail} {
    puts [format "ITEM %s %s %s" $name [expr {$ok ? "PASS" : "FAIL"}] $detail]
}

# TIMING SESSION
# Setup at SS and hold at SS and FF, on extracted wires once routed and on placement estimates before.
open_corners $stage
use_layout_settings
set block [ord::get_db_block]
if {$spef ne ""} {
    read_corner_spef $spef
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
} else {
    read_sdc $sdc
    estimate_parasitics -placement
}

# UNCONSTRAINED ENDPOINTS
with_output_to_variable report {check_setup -verbose -unconstrained_endpoints}
set unconstrained [regexp -all -line {^\s+\S} $report]
item unconstrained [expr {$unconstrained == 0}] "$unconstrained endpoints"

# SLACK
# Slack comes in the libraries' time unit, ps on this kit.
set setup [worst_slack -max -corner SS]
item setup-slack [expr {$setup >= 0}] [format "SS %.1f ps" $setup]
if {$spef ne ""} {
    set hold_ss [worst_slack -min -corner SS]
    set hold_ff [worst_slack -min -corner FF]
    set worst_hold [expr {min($hold_ss, $hold_ff)}]
    item hold-slack [expr {$worst_hold >= 0}] [format "SS %.1f ps FF %.1f ps" $hold_ss $hold_ff]
}

# MACROS
# Every SRAM placed and fixed inside the core, in R0, on the manufacturing grid, and clear of the others.
set core [$block getCoreArea]
set grid [dbu 0.001]
set bad_macros {}
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
        && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
    set overlap 0
    foreach other $boxes {
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
            && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            set overlap 1
        }
    }
    lappend boxes $box
    if {!$inside || !$fixed || !$on_grid || $overlap || [$inst getOrient] ne "R0"} {
        lappend bad_macros [$inst getName]
    }
}
item macros [expr {[llength $boxes] > 0 && [llength $bad_macros] == 0}] "[llength $boxes] macros, illegal: $bad_macros"

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr unconnected
        }
    }
}
item supplies [expr {$unconnected == 0}] "$unconnected supply pins off their net"
foreach net {VDD VSS} {
    set ok [expr {![catch {check_power_grid -net $net} message]}]
    item grid-$net $ok [expr {$ok ? "connected" : $message}]
}

# ROUTING
if {$routed} {
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$pins > 1 && [$net getWire] eq "NULL"} {
            incr unrouted
        }
    }
    item unrouted [expr {$unrouted == 0}] "$unrouted nets"
}
