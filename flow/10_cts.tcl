source flow/common.tcl
source flow/timing.tcl
source flow/scan_restitch.tcl
open_scenes 8_place
use_layout_settings
read_mode_constraints

set db [ord::get_db]
set block [ord::get_db_block]

# CLOCK CELLS
# The RTL instantiates the root muxes and clock gates in RVT. The tree builder balances every branch
# against the slowest, and the gated branches behind ICGx1 in RVT set the insertion delay of the whole
# tree, so these cells take the tree's own flavour and the gates a drive of two before it is built.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $clock_cell_swaps $master]} {
        $inst swapMaster [$db findMaster [dict get $clock_cell_swaps $master]]
    }
}

# ROOT MUXES
# Each clock's root mux moves to the centre of its registers, so that the tree grows from there and
# the port's wire is buffered on its way in.
foreach {clock mux_name} $root_muxes {
    set flops [domain_flops $clock]
    set x 0
    set y 0
    foreach flop $flops {
        lassign [center_of $flop] flop_x flop_y
        incr x $flop_x
        incr y $flop_y
    }
    set mux [$block findInst $mux_name]
    $mux setLocation [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]
    $mux setPlacementStatus PLACED
    puts [format "root mux %s at %.1f %.1f for %d registers" $mux_name [microns [expr {$x / [llength $flops]}]] \
        [microns [expr {$y / [llength $flops]}]] [llength $flops]]
}
detailed_placement

# PORT BUFFERS
# Every switching port meets one buffer, which sign-off asks for. Clock ports keep their single mux.
buffer_ports -inputs -buffer_cell $input_port_buffer
buffer_ports -outputs
detailed_placement

# EARLY SINKS
# SRAM clock pins that the skew schedule runs early are taken off the clock before the tree is built,
# and hung on the finished tree through taps of their own. The tree builder would otherwise balance them
# with the registers.
set early {}
set schedule [scheduled_entries]
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    foreach iterm [$inst getITerms] {
        set pin $name/[[$iterm getMTerm] getName]
        if {[dict exists $schedule $pin] && [lindex [dict get $schedule $pin] 3] eq "registers"
            && [lindex [dict get $schedule $pin] 0] < 0} {
            dict set early $pin [list $iterm [lindex [dict get $schedule $pin] 0]]
            $iterm disconnect
        }
    }
}
set wanted 0
dict for {pin entry} $schedule {
    if {[lindex $entry 3] eq "registers" && [lindex $entry 0] < 0} {
        incr wanted
    }
}
if {[dict size $early] != $wanted} {
    error "found [dict size $early] of the $wanted early SRAM pins in the skew schedule"
}

# TREE
# The root muxes stay single cells, so that clk_test reaches each tree through one mux. The port
# registers' offsets are asked of the tree builder as pin latencies, which it builds as skew. It builds
# a group short of its latency at SS by a share that differs from group to group, so the stage builds
# the tree again with each group's latency corrected by what the last tree missed.
proc build_clock_tree {} {
    clock_tree_synthesis -root_buf $::clock_root_buffer -buf_list $::clock_buffers -balance_levels
}
set hook [from_environment CTS_HOOK ""]
if {$hook ne ""} {
    source $hook
}
set_dont_touch [get_cells [dict values $root_muxes]]
set asked {}
foreach {pattern offset_ss offset_ff tolerance reference} [concat {*}[read_skew_schedule]] {
    if {$reference eq "mean"} {
        dict set asked $pattern $offset_ss
    }
}

# A group's mean is taken over tap_samples of its registers spread over it, and the next tree is asked
# for what that mean missed. A tree passes when each group's mean is within 5 ps of its offset and
# every one of its registers within the group's tolerance. The tree can build a group's latency on
# some branches and half of it on others: the 1.40 GHz trial's stage (run r43) ended with the PHY
# registers of links 5 to 9 at -51 to -57 ps and those of links 0 to 3 at -25 ps, while the sampled
# mean of its last tree read -48.5 ps. If the last tree is not the best, the best one's latencies are
# asked again.
proc built_offsets {asked} {
    forget_clock_mean
    set mean [clock_mean func_SS]
    set worst 0.0
    set built {}
    foreach {pattern offset_ss offset_ff tolerance reference} [concat {*}[read_skew_schedule]] {
        if {$reference ne "mean"} {
            continue
        }
        set pins [get_pins $pattern]
        set offsets [lmap pin $pins {expr {[pin_latency $pin] - $mean}}]
        set step [expr {max(1, [llength $pins] / $::tap_samples)}]
        set samples {}
        for {set index 0} {$index < [llength $offsets]} {incr index $step} {
            lappend samples [lindex $offsets $index]
        }
        set group_mean [mean_of $samples]
        set low [tcl::mathfunc::min {*}$offsets]
        set high [tcl::mathfunc::max {*}$offsets]
        puts [format "tree: %s asked %+.1f, built %+.1f (%+.1f to %+.1f) for %+.1f at SS" $pattern \
            [dict get $asked $pattern] $group_mean $low $high $offset_ss]
        set error [expr {max(abs($group_mean - $offset_ss) / ($::tap_aim * $::cts_latency_tolerance),
            abs($low - $offset_ss) / $tolerance, abs($high - $offset_ss) / $tolerance)}]
        set worst [expr {max($worst, $error)}]
        dict set built $pattern $group_mean
    }
    return [list $worst $built]
}

proc ask_latencies {asked} {
    foreach mode {func shift} {
        set_mode $mode
        dict for {pattern latency} $asked {
            set_clock_latency $latency [get_pins $pattern]
        }
    }
    set_mode func
}

set best_error 1e9
for {set round 0} {$round < $cts_latency_rounds} {incr round} {
    ask_latencies $asked
    build_clock_tree
    estimate_parasitics -placement
    lassign [built_offsets $asked] error built
    set last_round $round
    puts [format "tree %d: worst group error %.2f of its allowance" $round $error]
    if {$error < $best_error} {
        set best_error $error
        set best_asked $asked
        set best_round $round
    }
    if {$error <= 1.0} {
        break
    }
    foreach {pattern offset_ss offset_ff tolerance reference} [concat {*}[read_skew_schedule]] {
        if {$reference eq "mean"} {
            dict set asked $pattern [expr {[dict get $asked $pattern] + $offset_ss - [dict get $built $pattern]}]
        }
    }
}
if {$error > 1.0 && $best_round != $last_round} {
    ask_latencies $best_asked
    build_clock_tree
    estimate_parasitics -placement
    lassign [built_offsets $best_asked] error built
    puts [format "tree %d again: worst group error %.2f of its allowance" $best_round $error]
}
report_cts -out_file $build_dir/reports/10_cts.txt

# Clock nets that the builder left without a buffer get one, since sign-off wants a tree on every clock.
foreach {clock mux_name} $root_muxes {
    if {[llength [tree_nets $mux_name]] <= 2} {
        set root [[[$block findInst $mux_name] findITerm Y] getNet]
        insert_buffer -net [$root getName] -buffer_cell $clock_root_buffer -buffer_name ${clock}_tree
        puts "$clock had no tree buffer"
    }
}

read_tree_constraints
estimate_parasitics -placement

# SCAN ORDER
# The chains are ordered along the tree's leaves before any repair, so that hold repair meets few shift
# links between leaves.
restitch_scan_chains $build_dir/reports/10_restitch.txt $build_dir/scan_chains.txt
estimate_parasitics -placement

# EARLY TAPS
# Each early pin gets its own buffer, fed from the tree net whose arrival plus the buffer's delay
# comes nearest the nominal latency plus the scheduled offset. Nets behind clock gates or with the
# clock inverted are left out. The taps are measured after legalisation and moved in a few rounds.
set tap_master [$db findMaster $tap_buffer]
set nominal [dict values [nominal_latencies clk_link $schedule]]
set middle [expr {([tcl::mathfunc::min {*}$nominal] + [tcl::mathfunc::max {*}$nominal]) / 2.0}]
set index 0
dict for {pin entry} $early {
    lassign $entry iterm offset
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set target [expr {$middle + $offset}]
    set feed [pick_tap [tap_candidates] $x $y [expr {$target - $tap_delay}]]
    set buffer [odb::dbInst_create $block $tap_master early_tap_$index]
    set tap_net [odb::dbNet_create $block early_clock_$index]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $tap_net
    $iterm connect $tap_net
    $buffer setLocation [expr {$x - [$tap_master getWidth] - [dbu 1.0]}] [expr {$y - [$tap_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    incr index
}
global_connect
detailed_placement
set_dont_touch [get_cells early_tap_*]

# Taps are tuned before repair, so that repair sees the SRAM clocks where they will stay.
for {set round 0} {$round < $tap_rounds} {incr round} {
    estimate_parasitics -placement
    if {[llength [tune_taps 1e9 $tap_aim]] == 0} {
        break
    }
    detailed_placement
}

# SETUP
# Sign-off's checks hold in both modes at the slow and the fast corner together, and repair keeps the
# tree as built.
estimate_parasitics -placement
repair_design_free
repair_timing -setup -setup_margin $cts_setup_margin -skip_last_gasp

# TAP ROUNDS
# Setup repair resizes the tree's neighbours, so the taps are measured again.
for {set round 0} {$round < $tap_rounds} {incr round} {
    estimate_parasitics -placement
    if {[llength [tune_taps 1e9 $tap_aim]] == 0} {
        break
    }
    detailed_placement
}

# HOLD
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -skip_last_gasp
detailed_placement
check_placement

estimate_parasitics -placement
report_offsets
report_stage 10_cts
save_stage 10_cts
