source flow/common.tcl
source flow/timing.tcl
open_scenes 11_groute
use_layout_settings

# DETAILED ROUTE
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $build_dir/reports/12_route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]

# A second pass from the routed state clears the few markers that the first can leave.
if {$violations > 0} {
    detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
        -output_drc $build_dir/reports/12_route_drc.rpt -verbose 1
    set violations [detailed_route_num_drvs]
}

# ANTENNAS
# The technology LEF has no antenna rules and the kit no diode, so a violation here means that the
# rules have changed under the flow.
set antennas [check_antennas -report_file $build_dir/reports/12_antenna.rpt]
if {$antennas > 0} {
    error "$antennas antenna violations, and the kit has no diode to repair them"
}

# The database is saved ahead of extraction, which drops the router's patches.
save_stage 12_route

# TIMING ON EXTRACTED WIRES
extract_for_timing $build_dir/12_route.spef
read_tree_constraints
report_stage 12_route
set summary [open $build_dir/reports/12_route_summary.txt a]
puts $summary "router_violations $violations"
puts $summary "antenna_violations $antennas"
close $summary
