source flow/common.tcl
open_stage 8_place
read_constraints

# TIMING AT SS, FUNC
# Ideal clocks, placement parasitics, and the derates and uncertainty of func.sdc.
estimate_parasitics -placement
set timing $build_dir/reports/9_timing.txt
report_units > $timing
report_tns -digits 1 >> $timing
report_wns -digits 1 >> $timing
report_worst_slack -max -digits 1 >> $timing
report_worst_slack -min -digits 1 >> $timing
report_checks -path_delay max -group_path_count $report_paths -endpoint_path_count 1 -sort_by_slack -format end \
    >> $timing
report_checks -path_delay max -group_path_count 3 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 >> $timing

set summary [open $build_dir/reports/9_summary.txt w]
puts $summary [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [worst_slack -min]]

# THRESHOLD MIX
# The specification allows at most 28% SLVT cells.
set flavours {R 0 L 0 SL 0}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]
        && ![string match TAPCELL* [[$inst getMaster] getName]]} {
        dict incr flavours $flavour
        incr cells
    }
}
dict for {flavour count} $flavours {
    puts $summary [format "cells_%svt %d share %.3f" $flavour $count [expr {double($count) / $cells}]]
}

# GLOBAL ROUTE
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -allow_congestion -verbose -congestion_report_file $build_dir/reports/9_congestion.rpt

# BAND CROSSINGS
# East-west demand across each SRAM of a band is read in the gcell column through the SRAM's centre,
# summed over the band's height on every horizontal signal layer, and over the SRAM itself on M6 alone.
# Capacities are those after the layer adjustment. Overflow counts the gcells of the band's SRAM row,
# channels included, whose usage is above their capacity on any signal layer.
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set tech [[ord::get_db] getTech]
lassign [split $signal_layers -] lowest highest
set signal_layer_list {}
set horizontal {}
foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level >= [[$tech findLayer $lowest] getRoutingLevel] && $level <= [[$tech findLayer $highest] getRoutingLevel]} {
        lappend signal_layer_list $layer
        if {[$layer getDirection] eq "HORIZONTAL"} {
            lappend horizontal $layer
        }
    }
}
set rows [lsort -unique -integer [lmap y [$grid getGridY] {expr {int($y)}}]]
set columns [lsort -unique -integer [lmap x [$grid getGridX] {expr {int($x)}}]]

proc crossing {x low high layers} {
    set grid [[ord::get_db_block] getGCellGrid]
    set column [$grid getXIdx $x]
    set capacity 0
    set usage 0
    foreach y $::rows {
        if {$y < $low || $y >= $high} {
            continue
        }
        set row [$grid getYIdx $y]
        foreach layer $layers {
            set capacity [expr {$capacity + [$grid getCapacity $layer $column $row]}]
            set usage [expr {$usage + [$grid getUsage $layer $column $row]}]
        }
    }
    return [list $usage $capacity]
}

set bands $build_dir/reports/9_bands.txt
set out [open $bands w]
puts $out [format "%-5s %-5s %8s %8s %8s %6s %8s %8s %6s" band link x_um demand capacity ratio m6_over m6_cap ratio]
foreach inst [lsort -command {apply {{a b} {expr {[link_of_instance [$a getName]] - [link_of_instance [$b getName]]}}}} [sram_instances]] {
    set link [link_of_instance [$inst getName]]
    set band [expr {$link / $links_per_band}]
    lassign [band_range $band] low high
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    lassign [crossing $x [dbu $low] [dbu $high] $horizontal] demand capacity
    lassign [crossing $x [$box yMin] [$box yMax] [list [$tech findLayer M6]]] over over_capacity
    puts $out [format "%-5d %-5d %8.1f %8.0f %8.0f %6.2f %8.0f %8.0f %6.2f" $band $link [microns $x] $demand $capacity \
        [expr {double($demand) / $capacity}] $over $over_capacity [expr {double($over) / $over_capacity}]]

    dict lappend band_box $band [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overflow_in {west south east north} {
    set grid [[ord::get_db_block] getGCellGrid]
    set cells 0
    set overflowed 0
    set excess 0
    foreach x $::columns {
        if {$x < $west || $x >= $east} {
            continue
        }
        set column [$grid getXIdx $x]
        foreach y $::rows {
            if {$y < $south || $y >= $north} {
                continue
            }
            set row [$grid getYIdx $y]
            incr cells
            set over 0
            foreach layer $::signal_layer_list {
                set extra [expr {[$grid getUsage $layer $column $row] - [$grid getCapacity $layer $column $row]}]
                if {$extra > 0} {
                    set over 1
                    set excess [expr {$excess + $extra}]
                }
            }
            incr overflowed $over
        }
    }
    return [list $cells $overflowed $excess]
}

puts $out ""
puts $out [format "%-5s %10s %10s %10s" band gcells overflowed excess]
dict for {band boxes} $band_box {
    set west [expr {[tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 0}]] - [dbu $macro_channel]}]
    set east [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 2}]]
    set south [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 1}]]
    set north [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 3}]]
    lassign [overflow_in $west $south $east $north] cells overflowed excess
    puts $out [format "%-5d %10d %10d %10.0f" $band $cells $overflowed $excess]
    puts $summary [format "band_%d_overflow_gcells %d excess_tracks %.0f" $band $overflowed $excess]
}
set die [$block getDieArea]
lassign [overflow_in [$die xMin] [$die yMin] [$die xMax] [$die yMax]] cells overflowed excess
puts $out [format "%-5s %10d %10d %10.0f" all $cells $overflowed $excess]
puts $summary [format "overflow_gcells %d excess_tracks %.0f" $overflowed $excess]

# PIN CHANNELS
# Cell area in each SRAM's pin channel over the channel's rows, to show the room left for hold buffers.
lassign $macro_halo halo_x halo_y
set channel_of {}
foreach inst [sram_instances] {
    set box [$inst getBBox]
    dict set channel_of [$inst getName] [list [expr {[$box xMin] - [dbu $macro_channel]}] [$box yMin] \
        [expr {[$box xMin] - [dbu $halo_x]}] [$box yMax]]
    dict set channel_area [$inst getName] 0.0
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict for {name channel} $channel_of {
        lassign $channel x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            dict set channel_area $name [expr {[dict get $channel_area $name] + [microns [$box dx]] * [microns [$box dy]]}]
        }
    }
}
puts $out ""
puts $out [format "%-5s %12s %10s" link cell_um2 density]
dict for {name channel} $channel_of {
    lassign $channel x0 y0 x1 y1
    set density [expr {[dict get $channel_area $name] / ([microns [expr {$x1 - $x0}]] * [microns [expr {$y1 - $y0}]])}]
    puts $out [format "%-5d %12.1f %10.2f" [link_of_instance $name] [dict get $channel_area $name] $density]
}

close $out
close $summary
puts [exec cat $bands]
puts [exec cat $build_dir/reports/9_summary.txt]

save_stage 9_groute
