lassign $argv out_dir libraries sources sdc_file

set_thread_count 8

# LIBRARIES
read_liberty $libraries

# Flops map to DFFHQNx1 alone, because the flow swaps each one for its scan twin SDFHx1. Scan flops, the
# other flops and latches stay out, and the fractional drives are barred as in the platform.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ* DFFASRHQN* DHL* DLL*}

# SOURCES
read_rtl -top sorella_llr -include rtl $sources

# REGISTERS
# Every register of the RTL keeps its own flop, in its own polarity, so that register-by-register checks
# against the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file

# The port budgets count from the mean clock arrival at the registers once the tree is built. Zero
# latency gives synthesis the same reference, where it would otherwise take port delays from the clock
# source and charge the whole tree to every output.
set_clock_latency 0 [all_clocks]

# CLOCK CELLS
# The root muxes are placed by hand in their wrappers and must reach layout as written. Instantiated
# clock gates stay without this.
set_dont_touch [get_cells {*.u_mux *.u_select_inv}]

# BUILD
synthesize -stages $out_dir/stages

write_netlist $out_dir/sorella_llr.v
write_reference -findings $out_dir/reference.findings $out_dir/reference.v

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 10 > $out_dir/paths.txt
report_estimate -path_count 4 > $out_dir/estimate.txt

# Cell classes for the run record
set counts [dict create flops 0 clock_gates 0 macros 0 buffers 0 inverters 0 logic 0]
set area 0.0
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    set area [expr {$area + [get_property $cell area]}]
    if {[string match DFF* $name]} {
        dict incr counts flops
    } elseif {[string match ICG* $name]} {
        dict incr counts clock_gates
    } elseif {[get_property $cell is_macro]} {
        dict incr counts macros
    } elseif {[get_property $cell is_buffer]} {
        dict incr counts buffers
    } elseif {[get_property $cell is_inverter]} {
        dict incr counts inverters
    } else {
        dict incr counts logic
    }
}

set summary [open $out_dir/cell_summary.txt w]
puts $summary "cells [llength [get_cells *]]"
dict for {class count} $counts {
    puts $summary "$class $count"
}
puts $summary [format "area_um2 %.1f" $area]
puts $summary [format "worst_slack_ps %.1f" [worst_slack -max]]
close $summary
