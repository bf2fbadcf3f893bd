# CLOCKS
# clk_test reaches both trees through the root muxes, and clk_link and clk_ahb are stopped there.
create_clock -name clk_test -period 5000 [get_ports clk_test]

set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# test_mode at 1 makes the root muxes pass clk_test and lets the resets bypass their synchronizers.
set_case_analysis 1 [get_ports test_mode]
# scan_en at 1 shifts every chain and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The replay SRAM's Liberty is characterized at the typical corner only, so its own delays get 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set test_outside [at_mean_arrival clk_test]

# Scan chains, south edge
# The tester gets a fifth of the shift period on each side of the chains.
set_input_delay {*}$test_outside -max 1000 [get_ports scan_in*]
set_input_delay {*}$test_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$test_outside -max 1000 [get_ports scan_out*]
set_output_delay {*}$test_outside -min 0 [get_ports scan_out*]

# Functional ports
# The tester holds the functional inputs, resets included, while the chains shift, and reads no functional
# output. They get the scan pins' budget on clk_test, so that every path of this mode stays timed.
set held_inputs [get_ports -filter "direction == input" {rst_* phy_* fab_* trace_* bar_* ahb_*}]
set held_outputs [get_ports -filter "direction == output" {phy_* fab_* trace_* bar_* ahb_*}]
set_input_delay {*}$test_outside -max 1000 $held_inputs
set_input_delay {*}$test_outside -min 0 $held_inputs
set_output_delay {*}$test_outside -max 1000 $held_outputs
set_output_delay {*}$test_outside -min 0 $held_outputs
