source flow/common.tcl
source flow/timing.tcl
source flow/scan_restitch.tcl
open_scenes 8_place
use_layout_settings
read_mode_constraints

set db [ord::get_db]
set block [ord::get_db_block]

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
# Pins that the skew schedule runs early are taken off the clock before the tree is built, and hung
# on the finished tree afterwards. The tree builder would otherwise balance them with the registers.
set early {}
set schedule [scheduled_pins]
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    foreach iterm [$inst getITerms] {
        set pin $name/[[$iterm getMTerm] getName]
        if {[dict exists $schedule $pin] && [dict get $schedule $pin] < 0} {
            dict set early $pin [list $iterm [dict get $schedule $pin]]
            $iterm disconnect
        }
    }
}
set wanted 0
dict for {pin offset} $schedule {
    if {$offset < 0} {
        incr wanted
    }
}
if {[dict size $early] != $wanted} {
    error "found [dict size $early] of the $wanted early pins in the skew schedule"
}

# TREE
# The root muxes stay single cells, so that clk_test reaches each tree through one mux.
set_dont_touch [get_cells [dict values $root_muxes]]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -balance_levels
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
foreach {pin entry} [scheduled_entries] {
    puts [format "offset %s SS %+.1f for %+.1f, FF %+.1f for %+.1f, tolerance %.1f" $pin \
        [offset_at $pin func_SS] [lindex $entry 0] [offset_at $pin func_FF] [lindex $entry 1] [lindex $entry 2]]
}
report_stage 10_cts
save_stage 10_cts
