source flow/common.tcl
source flow/timing.tcl
open_scenes eco_2
use_layout_settings
read_spef $build_dir/eco_2.spef
read_tree_constraints

# POWER RECOVERY BY THRESHOLD
# Cells that repair took to LVT or SLVT for paths that were short of time on the estimates keep that
# threshold after routing, though many of those paths now have time to spare. At the same size an SLVT
# cell switches with 1.5 to 5 times the internal energy of its RVT twin, and an LVT cell with 1.2 to 2
# times (typical Liberty); a register's clock pin alone draws 57% more in SLVT. On the workload each SLVT
# register drew 3.1 uW against 1.1 uW for an RVT one, and SLVT gates 0.66 uW against 0.23 (run r33). Each
# flavour of a cell has the same layout and pins, so a swap keeps every wire and the extracted
# parasitics. Cells are taken one at a time, from the most setup slack down: each goes to RVT, or from
# SLVT to LVT where RVT leaves a path through it under the floor, and otherwise stays. Taking every cell
# of 120 ps slack to RVT at once took setup to -298 ps, since a path holds twenty of them.
set block [ord::get_db_block]
set db [ord::get_db]

proc flavour_of {master_name} {
    if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name -> stem flavour]} {
        return [list $stem $flavour]
    }
    return {}
}

# Clock network cells, the early taps and what is held untouched stay as they are.
set clock_cells {}
foreach {clock mux_name} $root_muxes {
    dict set clock_cells $mux_name 1
}
# Each mode has clock nets of its own: the test clock's tree is a clock only in shift mode.
foreach {mode sdc} $modes {
    set_mode $mode
    foreach net [sta::find_all_clk_nets] {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set clock_cells [string map {\\ ""} [[$iterm getInst] getName]] 1
            }
        }
    }
}
set_mode func

# The worst setup slack of the paths through a cell: at a gate's outputs, which every path through it
# passes, and at every pin of a register, whose paths start or end there.
proc cell_slack {inst_name {master ""}} {
    set worst 1e30
    set pins [get_pins -of_objects [get_cells $inst_name]]
    if {$master ne "" && ![string match *DFF* $master] && ![string match SDF* $master]} {
        set pins [get_pins -of_objects [get_cells $inst_name] -filter "direction == output"]
    }
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc setup_worst {} {
    set worst 1e30
    foreach scene $::scenes {
        set worst [expr {min($worst, [worst_slack -max -corner $scene])}]
    }
    return $worst
}

proc hold_worst {} {
    set worst 1e30
    foreach scene $::scenes {
        set worst [expr {min($worst, [worst_slack -min -corner $scene])}]
    }
    return $worst
}

proc electrical_misses {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# The cells on the nets of the slew and capacitance misses, as the timer reports them.
proc electrical_drivers {} {
    set report $::build_dir/reports/recover_electrical.txt
    report_check_types -max_slew -max_capacitance -violators > $report
    set handle [open $report]
    set names {}
    while {[gets $handle line] >= 0} {
        if {![regexp {^(\S+)\s+.*\(VIOLATED\)} $line -> pin_name]} {
            continue
        }
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} {
            continue
        }
        foreach net_pin [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
            dict set names [get_full_name [get_property $net_pin instance]] 1
        }
    }
    close $handle
    return [dict keys $names]
}

set start_scene {}
foreach scene $scenes {
    dict set start_scene setup $scene [worst_slack -max -corner $scene]
    dict set start_scene hold $scene [worst_slack -min -corner $scene]
}
set start_setup [setup_worst]
set start_hold [hold_worst]
set start_electrical [electrical_misses]
set floor $recover_setup_floor
puts [format "recover: start setup %.1f ps, hold %.1f ps, %d slew and capacitance misses; floor %.1f ps" \
    $start_setup $start_hold $start_electrical $floor]

# REFERENCE REGISTERS
# The port budgets count from the clock arrival of the register nearest the mean, which the constraints
# pick at every reading. A register's swap changes the load of its clock net and so the arrival of every
# register on that net. The registers on the clock nets whose arrival lies within the band of the mean
# at SS and at FF therefore keep their flavour, and with them the arrival that the ports count from.
set reference_nets {}
set net_pins {}
foreach pin [all_registers -rise_clock clk_link -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
        continue
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    if {![dict exists $net_pins $net]} {
        dict set net_pins $net $pin
    }
}
set means [dict create func_SS [clock_mean func_SS] func_FF [clock_mean func_FF]]
dict for {net pin} $net_pins {
    set gap 0.0
    dict for {scene mean} $means {
        set gap [expr {max($gap, abs([pin_latency $pin $scene] - $mean))}]
    }
    if {$gap <= $recover_reference_band} {
        dict set reference_nets $net 1
    }
}
set reference_cells {}
foreach net [dict keys $reference_nets] {
    foreach pin [get_pins -of_objects [get_nets $net]] {
        dict set reference_cells [get_full_name [get_property $pin instance]] 1
    }
}
puts [format "recover: %d clock nets within %.1f ps of the mean at SS and FF hold %d cells that stay" \
    [dict size $reference_nets] $recover_reference_band [dict size $reference_cells]]

# CANDIDATES
# LVT and SLVT cells outside the clock network, with their setup slack, most first.
set candidates {}
foreach inst [$block getInsts] {
    set cell [$inst getName]
    set name [string map {\\ ""} $cell]
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isDoNotTouch] || [dict exists $clock_cells $name]
            || [dict exists $reference_cells $name]} {
        continue
    }
    set parts [flavour_of [$master getName]]
    if {$parts eq "" || [lindex $parts 1] eq "R" || [string match FILLER* [$master getName]]
            || [string match TAP* [$master getName]]} {
        continue
    }
    set targets {}
    foreach flavour [dict get {SL {R L} L {R}} [lindex $parts 1]] {
        set twin [$db findMaster [lindex $parts 0]$flavour]
        if {$twin ne "NULL"} {
            lappend targets [$twin getName]
        }
    }
    # A cell with no timed path through it reads no slack, and stays.
    set slack [cell_slack $cell [$master getName]]
    if {[llength $targets] > 0 && $slack >= $floor && $slack < 1e29} {
        lappend candidates [list $slack $name $cell [$master getName] $targets]
    }
}
set candidates [lsort -real -decreasing -index 0 $candidates]
puts "recover: [llength $candidates] candidates"

# ONE AT A TIME
set changed {}
set recovered [dict create RVT 0 LVT 0]
foreach entry $candidates {
    lassign $entry slack name cell old targets
    foreach new $targets {
        replace_cell [get_cells $cell] [get_lib_cells */$new]
        if {[cell_slack $cell $old] >= $floor} {
            dict set changed $name [list $cell $old $new]
            dict incr recovered [expr {[string match *_R $new] ? "RVT" : "LVT"}]
            break
        }
        replace_cell [get_cells $cell] [get_lib_cells */$old]
    }
}
puts [format "recover: %d cells to RVT and %d to LVT, setup %.1f ps, %d slew and capacitance misses" \
    [dict get $recovered RVT] [dict get $recovered LVT] [setup_worst] [electrical_misses]]

# The constraints are read again, so that the ports count from the register that is now nearest the
# mean, as sign-off reads them.
forget_clock_mean
read_tree_constraints

# CHECKS
# A swap also changes the load on the cells that drive it, and so the slews along a path that it stands
# beside, and a register's swap the load on its clock net, which moves the clock of the registers beside
# it by a few ps. Changed cells on paths still under a scene's setup or hold floor, those on the nets of
# such paths and those that drive the other inputs of their cells, changed registers on the clock nets
# of those paths' registers, and changed cells on the nets of new slew and capacitance misses go back,
# a few times over.
proc clock_siblings {pin} {
    set names {}
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || $inst eq ""} {
        return {}
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "CLOCK"
                && ![dict exists $::clock_nets [$net getName]]} {
            continue
        }
        foreach other [$net getITerms] {
            dict set names [string map {\\ ""} [[$other getInst] getName]] 1
        }
    }
    return [dict keys $names]
}
set clock_nets {}
foreach {mode sdc} $modes {
    set_mode $mode
    foreach net [sta::find_all_clk_nets] {
        dict set clock_nets [$net getName] 1
    }
}
set_mode func

proc paths_under {floors side} {
    set names {}
    dict for {scene floor} $floors {
        set slack [worst_slack -[expr {$side eq "setup" ? "max" : "min"}] -corner $scene]
        if {$slack >= $floor} {
            continue
        }
        foreach path [find_timing_paths -corner $scene -path_delay [expr {$side eq "setup" ? "max" : "min"}] \
                -slack_max $floor -group_path_count 2000 -endpoint_path_count 1] {
            set points [get_property $path points]
            foreach point $points {
                set pin [get_property $point pin]
                if {[$pin is_top_level_port]} {
                    continue
                }
                set inst [get_property $pin instance]
                dict set names [get_full_name $inst] 1
                # The loads beside the path and the drivers of its cells' other inputs set its slews,
                # since a pin takes the worst slew of the arcs into it, and so the delays and the setup
                # time at its end.
                if {[get_property $pin direction] eq "output"} {
                    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
                        dict set names [get_full_name [get_property $load instance]] 1
                    }
                } else {
                    foreach input [get_pins -quiet -of_objects $inst -filter "direction == input"] {
                        foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] \
                                -filter "direction == output"] {
                            dict set names [get_full_name [get_property $driver instance]] 1
                        }
                    }
                }
            }
            foreach point [list [lindex $points 0] [lindex $points end]] {
                set pin [get_property $point pin]
                if {[$pin is_top_level_port]} {
                    continue
                }
                foreach name [clock_siblings $pin] {
                    dict set names $name 1
                }
            }
        }
    }
    return [dict keys $names]
}

# Each scene keeps its own setup and hold floors, or its slack before recovery where that was less.
set floors {setup {} hold {}}
foreach {side settings} [list setup $recover_scene_floors hold $recover_hold_floors] {
    dict for {scene scene_floor} $settings {
        if {$scene ni $scenes} {
            error "the $side floors name $scene, which is no scene"
        }
        dict set floors $side $scene [expr {min($scene_floor, [dict get $start_scene $side $scene])}]
    }
    foreach scene $scenes {
        if {![dict exists $floors $side $scene]} {
            error "the $side floors have none for $scene"
        }
    }
}
proc scenes_under {floors} {
    set under 0
    dict for {side side_floors} $floors {
        dict for {scene floor} $side_floors {
            if {[worst_slack -[expr {$side eq "setup" ? "max" : "min"}] -corner $scene]
                    < $floor - $::recover_tolerance} {
                incr under
            }
        }
    }
    return $under
}
for {set pass 0} {$pass < $recover_passes} {incr pass} {
    if {[scenes_under $floors] == 0 && [electrical_misses] <= $start_electrical} {
        break
    }
    set back {}
    foreach side {setup hold} {
        foreach name [paths_under [dict get $floors $side] $side] {
            if {[dict exists $changed $name]} {
                lappend back $name
            }
        }
    }
    if {[electrical_misses] > $start_electrical} {
        foreach name [electrical_drivers] {
            if {[dict exists $changed $name]} {
                lappend back $name
            }
        }
    }
    if {[llength $back] == 0} {
        break
    }
    foreach name [lsort -unique $back] {
        lassign [dict get $changed $name] cell old new
        replace_cell [get_cells $cell] [get_lib_cells */$old]
        dict incr recovered [expr {[string match *_R $new] ? "RVT" : "LVT"}] -1
        dict unset changed $name
    }
    puts [format "recover: check %d, %d cells back, setup %.1f ps, hold %.1f ps, %d slew and capacitance misses" \
        $pass [llength [lsort -unique $back]] [setup_worst] [hold_worst] [electrical_misses]]
}

set end_setup [setup_worst]
set end_hold [hold_worst]
dict for {side side_floors} $floors {
    dict for {scene scene_floor} $side_floors {
        set slack [worst_slack -[expr {$side eq "setup" ? "max" : "min"}] -corner $scene]
        puts [format "recover: %s %s %.1f -> %.1f ps, floor %.1f ps" $scene $side \
            [dict get $start_scene $side $scene] $slack $scene_floor]
        if {$slack < $scene_floor - $recover_tolerance} {
            report_checks -corner $scene -path_delay [expr {$side eq "setup" ? "max" : "min"}] \
                -format full_clock_expanded
            error [format "%s at %s is %.1f ps after recovery, under its floor %.1f ps" $side $scene $slack \
                $scene_floor]
        }
    }
}
if {[electrical_misses] > $start_electrical} {
    error "recovery added slew or capacitance misses"
}
report_stage recover
set summary [open $build_dir/reports/recover_summary.txt a]
puts $summary "cells_to_rvt [dict get $recovered RVT]"
puts $summary "cells_to_lvt [dict get $recovered LVT]"
close $summary
puts [format "recover: %d cells to RVT and %d to LVT, setup %.1f -> %.1f ps, hold %.1f -> %.1f ps" \
    [dict get $recovered RVT] [dict get $recovered LVT] $start_setup $end_setup $start_hold $end_hold]
save_stage recover
