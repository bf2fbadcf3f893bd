source flow/common.tcl

set stage $::env(CHECK_STAGE)
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $func_sdc}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set routed [expr {[info exists ::env(CHECK_ROUTED)] ? $::env(CHECK_ROUTED) : 0}]

proc item {name ok detail} {
    puts [format "ITEM %s %s %s" $name [expr {$ok ? "PASS" : "FAIL"}] $detail]
}

# TIMING SESSION
# Setup at SS and hold at SS and FF in func, on extracted wires once routed and on placement estimates
# before.
define_corners SS FF
foreach lib $slow_libs {
    read_liberty -corner SS $lib
}
foreach lib $fast_libs {
    read_liberty -corner FF $lib
}
read_db $build_dir/$stage.odb
source $rc_script
set block [ord::get_db_block]
if {$spef ne ""} {
    foreach corner {SS FF} {
        read_spef -corner $corner $spef
    }
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
} else {
    read_sdc $sdc
    estimate_parasitics -placement
}

# UNCONSTRAINED ENDPOINTS
# An input port that drives nothing is listed too. It has no path to constrain, and sign-off's
# structure check holds it to its own list of unread inputs.
with_output_to_variable report {check_setup -verbose -unconstrained_endpoints}
set unconstrained {}
set unread {}
foreach {-> name} [regexp -all -inline -line {^\s+(\S+)\s*$} $report] {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && [llength [[$bterm getNet] getITerms]] == 0} {
        lappend unread $name
    } else {
        lappend unconstrained $name
    }
}
item unconstrained [expr {[llength $unconstrained] == 0}] \
    "[llength $unconstrained] endpoints [lrange $unconstrained 0 9], [llength $unread] unread inputs left out"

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
