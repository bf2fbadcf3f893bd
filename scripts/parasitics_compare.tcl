source flow/common.tcl
source flow/timing.tcl

# INPUTS
# A routed database, the SPEF extracted from it, and a folder for the tables. COMPARE_RC names a Tcl
# file of estimate settings that is sourced after the flow's own, to try other values. COMPARE_ESTIMATE
# is global_routing (the default) or placement, the estimate that the stages before global route use.
proc required_input {name} {
    set path [from_environment $name ""]
    if {$path eq ""} {
        error "$name is not set"
    }
    if {![file readable $path] || [file size $path] == 0} {
        error "$name $path is missing or empty"
    }
    return $path
}
set database [required_input COMPARE_DB]
set extracted_spef [required_input COMPARE_SPEF]
set out_dir [from_environment COMPARE_DIR build/parasitics]
set rc_changes [from_environment COMPARE_RC ""]
if {$rc_changes ne ""} {
    set rc_changes [required_input COMPARE_RC]
}
set worst_count [from_environment COMPARE_WORST 200]
set estimate_kind [from_environment COMPARE_ESTIMATE global_routing]
if {$estimate_kind ni {global_routing placement}} {
    error "COMPARE_ESTIMATE is $estimate_kind, not global_routing or placement"
}
file mkdir $out_dir
puts "database $database, extracted $extracted_spef, estimate settings [expr {$rc_changes eq {} ? {flow} : $rc_changes}]"

# SESSION
foreach {corner libs} $corners {
    foreach lib [set $libs] {
        read_liberty $lib
    }
}
read_db $database
foreach {mode sdc} $modes {
    set_mode $mode
}
use_layout_settings
if {$rc_changes ne ""} {
    source $rc_changes
}
set block [ord::get_db_block]

# ESTIMATE
# From the global routes that the database keeps, else from routes made again as the global route
# stage makes them.
set estimate_spef $out_dir/estimate.spef
file delete -force $estimate_spef
if {$estimate_kind eq "placement"} {
    estimate_parasitics -placement -spef_file $estimate_spef
} elseif {[catch {estimate_parasitics -global_routing -spef_file $estimate_spef} message]} {
    puts "no global routes in the database ($message), routing again"
    set_global_routing_layer_adjustment $signal_layers $groute_adjustment
    global_route -allow_congestion -congestion_iterations 100
    estimate_parasitics -global_routing -spef_file $estimate_spef
}
if {![file exists $estimate_spef]} {
    error "the estimate wrote no $estimate_spef"
}

# SCENES
# Each mode and corner is timed once on the estimate and once on the extraction.
read_spef -name estimate $estimate_spef
read_spef -name extracted $extracted_spef
set parasitics {estimate extracted}
foreach {mode sdc} $modes {
    foreach {corner libs} $corners {
        foreach source $parasitics {
            define_scene ${mode}_${corner}_$source -mode $mode -liberty [set $libs] -spef $source
        }
    }
}
read_tree_constraints

# NETS IN BOTH FILES
# Total capacitance (couplings counted to ground, as the timer does), its coupled part, and the sum of
# the resistors, in fF and ohm.
proc spef_nets {path} {
    set handle [open $path]
    fconfigure $handle -buffersize 1048576
    set names {}
    set nets {}
    set section ""
    set net ""
    set cap_scale 1.0
    set res_scale 1.0
    while {[gets $handle line] >= 0} {
        if {[string index $line 0] ne "*"} {
            if {$section eq "cap" && [llength $line] == 4} {
                set coupled [expr {$coupled + [lindex $line 3]}]
            } elseif {$section eq "res"} {
                set resistance [expr {$resistance + [lindex $line 3]}]
            }
            continue
        }
        set word [lindex $line 0]
        switch -- $word {
            *C_UNIT {
                set cap_scale [expr {[lindex $line 1] * [dict get {FF 1.0 PF 1000.0} [lindex $line 2]]}]
            }
            *R_UNIT {
                set res_scale [expr {[lindex $line 1] * [dict get {OHM 1.0 KOHM 1000.0} [lindex $line 2]]}]
            }
            *NAME_MAP {
                set section names
            }
            *PORTS - *POWER_NETS - *GROUND_NETS - *DEFINE - *PDEFINE {
                set section ""
            }
            *D_NET {
                set net [lindex $line 1]
                if {[dict exists $names $net]} {
                    set net [dict get $names $net]
                }
                set total [lindex $line 2]
                set coupled 0.0
                set resistance 0.0
                set section net
            }
            *CAP {
                set section cap
            }
            *RES {
                set section res
            }
            *END {
                if {$net eq ""} {
                    error "$path: *END without *D_NET"
                }
                dict set nets $net [list [expr {$total * $cap_scale}] [expr {$coupled * $cap_scale}] \
                    [expr {$resistance * $res_scale}]]
                set net ""
                set section ""
            }
            default {
                if {$section eq "names"} {
                    dict set names $word [lindex $line 1]
                } elseif {$section ne "net" && $section ne ""} {
                    set section ""
                }
            }
        }
    }
    close $handle
    if {[dict size $nets] == 0} {
        error "$path holds no net"
    }
    return $nets
}

set estimated [spef_nets $estimate_spef]
set extracted [spef_nets $extracted_spef]
puts "nets: [dict size $estimated] in the estimate, [dict size $extracted] extracted"

# CLOCK TREE NETS
# Every net of the clock networks as the timer sees them, from the clock ports to the register pins.
set clock_nets {}
foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [string map {\\ ""} [$net getName]] 1
}

# ROUTED LENGTH BY LAYER
# Global route and drawn wire of every net, by layer, with its vias, as the router counts them.
set layer_names {M1 M2 M3 M4 M5 M6 M7}
set lengths_file $out_dir/wire_lengths.txt
set routed_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        lappend routed_nets $net
    }
}
report_wire_length -net $routed_nets -global_route -detailed_route -verbose -file $lengths_file
set handle [open $lengths_file]
gets $handle header
set columns [lrange $header 5 end]
set layer_columns [lmap layer $layer_names {expr {[lsearch -exact $columns ${layer}_wl] + 5}}]
if {[lindex $header 1] ne "net" || [lindex $header 4] ne "#vias" || -1 + 5 in $layer_columns} {
    error "$lengths_file: not the expected columns: $header"
}
set routes {}
while {[gets $handle line] >= 0} {
    set fields [split [string trim $line]]
    set router [string trimright [lindex $fields 0] :]
    set name [string map {\\ ""} [lindex $fields 1]]
    dict set routes $name $router [list [lindex $fields 4] {*}[lmap column $layer_columns {lindex $fields $column}]]
}
close $handle

# NETS MATCHED
set rows {}
set unmatched {}
set unestimated 0
set db_names {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [string map {\\ ""} [$net getName]]
    dict set db_names $name 1
    if {[$net getWire] eq "NULL"} {
        continue
    }
    set missing 0
    # The placement estimate writes no net whose pins all stand in one spot; those are counted apart.
    if {$estimate_kind eq "placement" && ![dict exists $estimated $name]} {
        incr unestimated
        continue
    }
    foreach {source nets} [list estimate $estimated extracted $extracted] {
        if {![dict exists $nets $name]} {
            lappend unmatched "$name has wires but no parasitics in the $source"
            incr missing
        }
    }
    foreach router {grt drt} {
        if {![dict exists $routes $name $router]} {
            lappend unmatched "$name has no $router length"
            incr missing
        }
    }
    if {$missing > 0} {
        continue
    }
    set drawn [dict get $routes $name drt]
    set main ""
    set longest -1
    foreach layer $layer_names length [lrange $drawn 1 end] {
        if {$length > $longest} {
            set main $layer
            set longest $length
        }
    }
    set class [expr {[dict exists $clock_nets $name] ? "clock" : "signal"}]
    lappend rows [list $name $class $main {*}[dict get $estimated $name] {*}[dict get $extracted $name] \
        {*}[dict get $routes $name grt] {*}$drawn]
}
dict for {name values} $extracted {
    if {![dict exists $db_names $name]} {
        lappend unmatched "$name of the extracted file is no net of the database"
    }
}
if {$unestimated > 0} {
    puts "$unestimated routed nets have no parasitics in the placement estimate and are left out"
}
if {[llength $unmatched] > 0} {
    puts [join [lrange $unmatched 0 19] \n]
    error "[llength $unmatched] nets do not match between $database and its parasitics"
}

set handle [open $out_dir/nets.tsv w]
puts $handle [join [list net class layer c_est_ff cc_est_ff r_est_ohm c_ext_ff cc_ext_ff r_ext_ohm grt_vias \
    {*}[lmap layer $layer_names {string cat grt_ $layer _um}] drt_vias {*}[lmap layer $layer_names {string cat drt_ $layer _um}]] \t]
foreach row $rows {
    puts $handle [join $row \t]
}
close $handle

# TABLES BY CLASS AND LAYER
proc statistics {values} {
    set count [llength $values]
    if {$count == 0} {
        return {0 0 0}
    }
    set mean [expr {[tcl::mathop::+ 0.0 {*}$values] / $count}]
    set square 0.0
    foreach value $values {
        set square [expr {$square + ($value - $mean) ** 2}]
    }
    return [list $count $mean [expr {sqrt($square / $count)}]]
}

set groups {}
foreach row $rows {
    lassign $row name class layer c_est cc_est r_est c_ext cc_ext r_ext
    foreach key [list "$class $layer" "$class all"] {
        dict lappend groups $key $row
    }
}
puts ""
puts "nets by class and main layer: C and R of the global route estimate over the extraction"
puts "ratios by net (mean, spread) and of the sums; coupled is the coupled share of the extracted capacitance"
puts [format "%-7s %-5s %6s %8s %8s %8s %8s %8s %8s %8s %6s" class layer nets C_mean C_spread C_sums R_mean R_spread R_sums coupled no_R]
foreach key [lsort [dict keys $groups]] {
    set c_ratios {}
    set r_ratios {}
    set sums {0.0 0.0 0.0 0.0 0.0}
    set no_resistance 0
    foreach row [dict get $groups $key] {
        lassign $row name class layer c_est cc_est r_est c_ext cc_ext r_ext
        if {$c_ext > 0} {
            lappend c_ratios [expr {$c_est / $c_ext}]
        }
        if {$r_ext > 0} {
            lappend r_ratios [expr {$r_est / $r_ext}]
            lset sums 2 [expr {[lindex $sums 2] + $r_est}]
            lset sums 3 [expr {[lindex $sums 3] + $r_ext}]
        } else {
            incr no_resistance
        }
        lset sums 0 [expr {[lindex $sums 0] + $c_est}]
        lset sums 1 [expr {[lindex $sums 1] + $c_ext}]
        lset sums 4 [expr {[lindex $sums 4] + $cc_ext}]
    }
    lassign [statistics $c_ratios] count c_mean c_spread
    lassign [statistics $r_ratios] r_count r_mean r_spread
    lassign $sums c_est_sum c_ext_sum r_est_sum r_ext_sum cc_ext_sum
    puts [format "%-7s %-5s %6d %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %6d" {*}$key [llength [dict get $groups $key]] \
        $c_mean $c_spread [expr {$c_est_sum / max($c_ext_sum, 1e-9)}] $r_mean $r_spread \
        [expr {$r_est_sum / max($r_ext_sum, 1e-9)}] [expr {$cc_ext_sum / max($c_ext_sum, 1e-9)}] $no_resistance]
}

# LAYER ASSIGNMENT
# Length on each layer in the global routes against the drawn wires, in mm, by class.
puts ""
puts "length by layer, global route against drawn wire, mm"
puts [format "%-7s %-6s %s" class router [join [lmap layer [concat $layer_names vias] {format %9s $layer}] ""]]
foreach class {clock signal} {
    foreach {router offset} {grt 9 drt 17} {
        set totals [lrepeat 8 0.0]
        foreach row $rows {
            if {[lindex $row 1] ne $class} {
                continue
            }
            set values [lrange $row $offset [expr {$offset + 7}]]
            set totals [lmap total $totals value [concat [lrange $values 1 end] [lindex $values 0]] {expr {$total + $value}}]
        }
        puts [format "%-7s %-6s %s" $class $router [join [concat [lmap total [lrange $totals 0 6] {format %9.1f [expr {$total / 1000.0}]}] \
            [format %9.0f [lindex $totals 7]]] ""]]
    }
}

# PER LAYER VALUES
# Least squares fits of each net's total capacitance and resistance to its length on each layer and
# its via count: the extraction against the drawn wires gives the layers' values in the extraction,
# the estimate against the global routes the values that it uses, and the extraction against the
# global routes the values with which an estimate from these routes would come nearest the extraction.
proc solve {matrix vector} {
    set size [llength $vector]
    for {set column 0} {$column < $size} {incr column} {
        set pivot $column
        for {set row [expr {$column + 1}]} {$row < $size} {incr row} {
            if {abs([lindex $matrix $row $column]) > abs([lindex $matrix $pivot $column])} {
                set pivot $row
            }
        }
        if {abs([lindex $matrix $pivot $column]) < 1e-12} {
            error "the fit is singular in column $column"
        }
        set swap [lindex $matrix $column]
        lset matrix $column [lindex $matrix $pivot]
        lset matrix $pivot $swap
        set swap [lindex $vector $column]
        lset vector $column [lindex $vector $pivot]
        lset vector $pivot $swap
        for {set row 0} {$row < $size} {incr row} {
            if {$row == $column} {
                continue
            }
            set factor [expr {[lindex $matrix $row $column] / [lindex $matrix $column $column]}]
            if {$factor == 0} {
                continue
            }
            for {set index $column} {$index < $size} {incr index} {
                lset matrix $row $index [expr {[lindex $matrix $row $index] - $factor * [lindex $matrix $column $index]}]
            }
            lset vector $row [expr {[lindex $vector $row] - $factor * [lindex $vector $column]}]
        }
    }
    set solution {}
    for {set index 0} {$index < $size} {incr index} {
        lappend solution [expr {[lindex $vector $index] / [lindex $matrix $index $index]}]
    }
    return $solution
}

# Columns are the layers with at least 100 um over the nets, and the vias.
proc fit_values {rows value_index offset} {
    set sums [lrepeat 8 0.0]
    foreach row $rows {
        set values [lrange $row $offset [expr {$offset + 7}]]
        set sums [lmap sum $sums value [concat [lrange $values 1 end] [lindex $values 0]] {expr {$sum + $value}}]
    }
    set used {}
    foreach index {0 1 2 3 4 5 6 7} {
        if {[lindex $sums $index] >= 100} {
            lappend used $index
        }
    }
    set size [llength $used]
    set matrix [lrepeat $size [lrepeat $size 0.0]]
    set vector [lrepeat $size 0.0]
    foreach row $rows {
        set values [lrange $row $offset [expr {$offset + 7}]]
        set values [concat [lrange $values 1 end] [lindex $values 0]]
        set x [lmap index $used {lindex $values $index}]
        set y [lindex $row $value_index]
        for {set i 0} {$i < $size} {incr i} {
            set xi [lindex $x $i]
            if {$xi == 0} {
                continue
            }
            lset vector $i [expr {[lindex $vector $i] + $xi * $y}]
            for {set j 0} {$j < $size} {incr j} {
                lset matrix $i $j [expr {[lindex $matrix $i $j] + $xi * [lindex $x $j]}]
            }
        }
    }
    set found [lrepeat 8 ""]
    foreach index $used value [solve $matrix $vector] {
        lset found $index $value
    }
    return $found
}

puts ""
puts "per layer values from least squares over all routed nets: C in fF/um, R in ohm/um, vias in fF and ohm each"
puts [format "%-30s %s" fit [join [lmap layer [concat $layer_names via] {format %9s $layer}] ""]]
foreach {label value_index offset} {
    "C extraction on drawn" 6 17  "C estimate on global" 3 9  "C extraction on global" 6 9
    "R extraction on drawn" 8 17  "R estimate on global" 5 9  "R extraction on global" 8 9
} {
    foreach class {all clock} {
        set subset [expr {$class eq "all" ? $rows : [lmap row $rows {if {[lindex $row 1] ne "clock"} continue; set row}]}]
        set values [fit_values $subset $value_index $offset]
        set cells {}
        foreach value $values {
            if {$value eq ""} {
                lappend cells [format %9s -]
            } else {
                lappend cells [format %9.4f $value]
            }
        }
        puts [format "%-30s %s" "$label, $class" [join $cells ""]]
    }
}

# CLOCK ARRIVALS
# Every register and SRAM clock pin at SS and FF on both parasitics, and the wire of its leaf net from
# the driving buffer's output to the pin.
proc driver_pin {pin} {
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] != 1} {
        error "no single driver of the net at [get_full_name $pin]"
    }
    return $drivers
}

set clock_rows {}
set scheduled [scheduled_pins]
foreach {clock mux_name} $root_muxes {
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        set driver [driver_pin $pin]
        set row [list $clock $name [expr {[dict exists $scheduled $name] || [is_block_pin $name]}]]
        foreach corner {SS FF} {
            foreach source $parasitics {
                set scene func_${corner}_$source
                set arrival [pin_latency $pin $scene]
                lappend row $arrival [expr {$arrival - [pin_latency $driver $scene]}]
            }
        }
        lappend clock_rows $row
    }
}
set handle [open $out_dir/clock_pins.tsv w]
puts $handle "clock\tpin\tscheduled\tss_est\tss_est_leaf\tss_ext\tss_ext_leaf\tff_est\tff_est_leaf\tff_ext\tff_ext_leaf"
foreach row $clock_rows {
    puts $handle [join $row \t]
}
close $handle

puts ""
puts "clock pins: arrival on the extraction less on the estimate, ps (leaf wire part), and nominal skew"
puts [format "%-9s %-6s %6s %16s %16s %16s %16s %9s %9s" clock corner pins "mean change" "spread" "leaf mean" "leaf spread" skew_est skew_ext]
foreach {clock mux_name} $root_muxes {
    foreach {corner column} {SS 3 FF 7} {
        set changes {}
        set leaf_changes {}
        set nominal_est {}
        set nominal_ext {}
        foreach row $clock_rows {
            if {[lindex $row 0] ne $clock} {
                continue
            }
            lassign [lrange $row $column [expr {$column + 3}]] est est_leaf ext ext_leaf
            lappend changes [expr {$ext - $est}]
            lappend leaf_changes [expr {$ext_leaf - $est_leaf}]
            if {![lindex $row 2]} {
                lappend nominal_est $est
                lappend nominal_ext $ext
            }
        }
        lassign [statistics $changes] count mean spread
        lassign [statistics $leaf_changes] - leaf_mean leaf_spread
        puts [format "%-9s %-6s %6d %16.2f %16.2f %16.2f %16.2f %9.1f %9.1f" $clock $corner $count $mean $spread \
            $leaf_mean $leaf_spread [expr {[tcl::mathfunc::max {*}$nominal_est] - [tcl::mathfunc::min {*}$nominal_est]}] \
            [expr {[tcl::mathfunc::max {*}$nominal_ext] - [tcl::mathfunc::min {*}$nominal_ext]}]]
    }
}

# HOLD AT FF AND SS
# The worst hold endpoints of either parasitics in each mode and corner, timed on both. The slack's change is
# split into the launching clock pin's arrival, the data path from there, and the capturing clock
# pin's arrival. A port counts its input delay as launch, and an output has no capturing pin.
proc pin_or_port {name} {
    set found [get_pins -quiet $name]
    if {[llength $found] == 0} {
        set found [get_ports -quiet $name]
    }
    if {[llength $found] != 1} {
        error "no pin or port $name"
    }
    return $found
}

# The launch is the arrival at the path's first pin: the launching register's clock pin, or a port with
# its input delay. The capture is the capturing register's clock pin.
proc path_figures {endpoint scene} {
    set ends [find_timing_paths -to $endpoint -path_delay min -scene $scene -group_path_count 1]
    if {[llength $ends] == 0} {
        error "no hold path to [get_full_name $endpoint] in $scene"
    }
    set end [lindex $ends 0]
    set first [lindex [get_property $end points] 0]
    set launch [get_property $first arrival]
    set capture 0.0
    set clock_pin [get_property $end endpoint_clock_pin]
    if {$clock_pin ne "" && $clock_pin ne "NULL"} {
        set capture [pin_latency $clock_pin $scene]
    }
    set arrival [get_property $end arrival]
    set required [get_property $end required]
    return [list [get_full_name [get_property $end startpoint]] [get_property $end slack] $launch \
        [expr {$arrival - $launch}] $capture [expr {$required - $capture}]]
}

set hold_rows {}
foreach {mode sdc} $modes {
    foreach corner {FF SS} {
        set endpoints {}
        foreach source $parasitics {
            foreach end [find_timing_paths -path_delay min -scene ${mode}_${corner}_$source -group_path_count $worst_count \
                    -endpoint_path_count 1 -sort_by_slack] {
                dict set endpoints [get_full_name [get_property $end endpoint]] 1
            }
        }
        foreach endpoint [dict keys $endpoints] {
            set row [list ${mode}_$corner $endpoint]
            foreach source $parasitics {
                lappend row {*}[path_figures [pin_or_port $endpoint] ${mode}_${corner}_$source]
            }
            lappend hold_rows $row
        }
    }
}
set hold_rows [lsort -real -index 9 $hold_rows]
set handle [open $out_dir/hold.tsv w]
puts $handle "scene\tendpoint\test_start\test_slack\test_launch\test_data\test_capture\test_check\text_start\text_slack\text_launch\text_data\text_capture\text_check"
foreach row $hold_rows {
    puts $handle [join $row \t]
}
close $handle

puts ""
puts "hold, worst $worst_count endpoints of each parasitics by scene, and the 20 worst of them on the extraction:"
puts "extraction less estimate, mean over the endpoints, ps"
puts [format "%-9s %-7s %6s %10s %10s %9s %9s %9s %9s %9s" scene ends count worst_est worst_ext slack launch data capture check]
foreach scene {func_FF shift_FF func_SS shift_SS} {
    set scene_rows [lmap row $hold_rows {if {[lindex $row 0] ne $scene} continue; set row}]
    foreach {label subset} [list all $scene_rows worst20 [lrange $scene_rows 0 19]] {
        set changes {slack {} launch {} data {} capture {} check {}}
        set worst_est 1e9
        set worst_ext 1e9
        foreach row $subset {
            lassign [lrange $row 3 7] est_slack est_launch est_data est_capture est_check
            lassign [lrange $row 9 13] ext_slack ext_launch ext_data ext_capture ext_check
            set worst_est [expr {min($worst_est, $est_slack)}]
            set worst_ext [expr {min($worst_ext, $ext_slack)}]
            foreach name {slack launch data capture check} {
                dict lappend changes $name [expr {[set ext_$name] - [set est_$name]}]
            }
        }
        set means {}
        foreach name {slack launch data capture check} {
            lassign [statistics [dict get $changes $name]] count mean spread
            lappend means [format "%+.2f" $mean]
        }
        puts [format "%-9s %-7s %6d %10.1f %10.1f %9s %9s %9s %9s %9s" $scene $label $count $worst_est $worst_ext {*}$means]
    }
}
puts ""
puts "worst five on the extraction, estimate -> extraction"
foreach row [lrange $hold_rows 0 4] {
    lassign $row mode endpoint est_start est_slack est_launch est_data est_capture est_check \
        ext_start ext_slack ext_launch ext_data ext_capture ext_check
    puts [format "%s %s from %s: slack %.1f -> %.1f, launch %.1f -> %.1f, data %.1f -> %.1f, capture %.1f -> %.1f, check %.1f -> %.1f" \
        $mode $endpoint $ext_start $est_slack $ext_slack $est_launch $ext_launch $est_data $ext_data $est_capture $ext_capture \
        $est_check $ext_check]
}

# PATHS
# The three worst hold paths on the extraction, in full on both parasitics.
set paths $out_dir/hold_paths.txt
report_units > $paths
foreach row [lrange $hold_rows 0 2] {
    lassign $row mode endpoint
    foreach source $parasitics {
        set handle [open $paths a]
        puts $handle "PARASITICS $source SCENE ${mode}_$source"
        close $handle
        report_checks -to [pin_or_port $endpoint] -path_delay min -scene ${mode}_$source -format full_clock_expanded \
            -fields {slew cap fanout net} -digits 2 >> $paths
    }
}
puts "tables in $out_dir: nets.tsv, wire_lengths.txt, clock_pins.tsv, hold.tsv, hold_paths.txt"
