source flow/common.tcl
source flow/timing.tcl
open_scenes 10_cts
use_layout_settings
estimate_parasitics -placement
read_tree_constraints

# GLOBAL ROUTE
# Overflow is reported rather than stopping the route, and a shortage of tracks stops the flow below.
set_global_routing_layer_adjustment $signal_layers $groute_adjustment
global_route -allow_congestion -verbose -congestion_iterations 100 \
    -congestion_report_file $build_dir/reports/11_congestion.rpt

# REPAIR ON GLOBAL ROUTES
# Changed nets are routed again incrementally. Hold is not repaired here: on global routes the clock
# tree's skew reads 52.7 ps where the routed tree has 35.0 ps, so repair here padded paths for skew
# that routing did not give (run r28). The routed stage repairs hold on extracted wires.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_free
repair_timing -setup -setup_margin $groute_setup_margin -skip_last_gasp
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/11_congestion_repaired.rpt
check_placement

estimate_parasitics -global_routing
report_stage 11_groute

# OVERFLOW
# Gcells whose usage is above their capacity on any signal layer, and the tracks by which they are:
# against the capacity left after the adjustment, and against all the layer's tracks. The second
# must be 0 before detailed routing.
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set tech [[ord::get_db] getTech]
lassign [split $signal_layers -] lowest highest
set layers {}
foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level >= [[$tech findLayer $lowest] getRoutingLevel] && $level <= [[$tech findLayer $highest] getRoutingLevel]} {
        lappend layers $layer
    }
}
set overflowed 0
set excess 0
set short 0
set short_tracks 0
foreach x [lsort -unique -integer [lmap value [$grid getGridX] {expr {int($value)}}]] {
    set column [$grid getXIdx $x]
    foreach y [lsort -unique -integer [lmap value [$grid getGridY] {expr {int($value)}}]] {
        set row [$grid getYIdx $y]
        set over 0
        set beyond 0
        foreach layer $layers {
            set usage [$grid getUsage $layer $column $row]
            set capacity [$grid getCapacity $layer $column $row]
            if {$usage > $capacity} {
                set over 1
                set excess [expr {$excess + $usage - $capacity}]
            }
            set tracks [expr {round($capacity / (1.0 - $groute_adjustment))}]
            if {$usage > $tracks} {
                set beyond 1
                set short_tracks [expr {$short_tracks + $usage - $tracks}]
            }
        }
        incr overflowed $over
        incr short $beyond
    }
}
set summary [open $build_dir/reports/11_groute_summary.txt a]
puts $summary [format "overflow_gcells %d excess_tracks %.0f" $overflowed $excess]
puts $summary [format "short_gcells %d short_tracks %.0f" $short $short_tracks]
close $summary
puts "overflow: $overflowed gcells over the adjusted capacity by $excess tracks, $short short of tracks by $short_tracks"

if {$short > 0} {
    write_db $build_dir/11_groute_overflow.odb
    error "global routes need more tracks than $short gcells have, so detailed routing would not close"
}
save_stage 11_groute
