# CLOCKS
# The 1.40 GHz grade (release 1.3 on). The bounds below that one period sets derive from these two.
set link_period 714.2
set ahb_period 2000
create_clock -name clk_link -period $link_period [get_ports clk_link]
create_clock -name clk_ahb -period $ahb_period [get_ports clk_ahb]

set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# test_mode at 0 makes the root muxes pass clk_link and clk_ahb and puts the reset synchronizers in the path.
set_case_analysis 0 [get_ports test_mode]
# scan_en at 0 holds every chain in capture and leaves each clock gate to its functional enable.
set_case_analysis 0 [get_ports scan_en]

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
set link_outside [at_mean_arrival clk_link]
set ahb_outside [at_mean_arrival clk_ahb]

# PHY, west edge
set_input_delay {*}$link_outside -max 270 [get_ports phy_rx_*]
set_input_delay {*}$link_outside -min 0 [get_ports phy_rx_*]
set_output_delay {*}$link_outside -max 260 [get_ports phy_tx_*]
set_output_delay {*}$link_outside -min 0 [get_ports phy_tx_*]

# Fabric, east edge
set fabric_inputs [get_ports -filter "direction == input" fab_*]
set fabric_outputs [get_ports -filter "direction == output" fab_*]
set_input_delay {*}$link_outside -max 340 $fabric_inputs
set_input_delay {*}$link_outside -min 0 $fabric_inputs
set_output_delay {*}$link_outside -max 360 $fabric_outputs
set_output_delay {*}$link_outside -min 0 $fabric_outputs

# Trace bus, north in and south out
set_input_delay {*}$link_outside -max 300 [get_ports trace_in_*]
set_input_delay {*}$link_outside -min 0 [get_ports trace_in_*]
set_output_delay {*}$link_outside -max 300 [get_ports trace_out_*]
set_output_delay {*}$link_outside -min 0 [get_ports trace_out_*]

# Barrier, south edge
set barrier_outputs [get_ports {bar_ready bar_release bar_cycle[*]}]
set_input_delay {*}$link_outside -max 400 [get_ports bar_close]
set_input_delay {*}$link_outside -min 0 [get_ports bar_close]
set_output_delay {*}$link_outside -max 400 $barrier_outputs
set_output_delay {*}$link_outside -min 0 $barrier_outputs

# AHB, south edge
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$ahb_outside -max 900 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0 $ahb_inputs
set_output_delay {*}$ahb_outside -max 900 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0 $ahb_outputs

# Scan chains, south edge
# The chains are idle while scan_en is 0, and their ports take the budget of the barrier pins beside
# them. The last chain holds the clk_ahb flops and the others the clk_link flops.
set ahb_chain [expr {[llength [get_ports scan_in*]] - 1}]
set ahb_scan_in [get_ports "scan_in\[$ahb_chain\]"]
set ahb_scan_out [get_ports "scan_out\[$ahb_chain\]"]
set link_scan_in [delete_from_list [get_ports scan_in*] $ahb_scan_in]
set link_scan_out [delete_from_list [get_ports scan_out*] $ahb_scan_out]
set_input_delay {*}$link_outside -max 400 $link_scan_in
set_input_delay {*}$link_outside -min 0 $link_scan_in
set_output_delay {*}$link_outside -max 400 $link_scan_out
set_output_delay {*}$link_outside -min 0 $link_scan_out
set_input_delay {*}$ahb_outside -max 400 $ahb_scan_in
set_input_delay {*}$ahb_outside -min 0 $ahb_scan_in
set_output_delay {*}$ahb_outside -max 400 $ahb_scan_out
set_output_delay {*}$ahb_outside -min 0 $ahb_scan_out

# CROSSINGS
# Register requests cross from clk_ahb with their address and data held stable, and the request passes
# a two-flop synchronizer before clk_link reads the data. One clk_link period keeps the data ahead of it.
set_max_delay -ignore_clock_latency $link_period -from [get_clocks clk_ahb] -to [get_clocks clk_link]
# The synchronizers resample these paths, so they carry no hold requirement.
set_false_path -hold -from [get_clocks clk_ahb] -to [get_clocks clk_link]

# Acknowledges, read data and the link half's reset state cross back the same way, and clk_ahb reads
# the held data only behind its own two-flop synchronizer. One clk_ahb period keeps the data ahead of it.
set_max_delay -ignore_clock_latency $ahb_period -from [get_clocks clk_link] -to [get_clocks clk_ahb]
# The synchronizers resample these paths, so they carry no hold requirement.
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_ahb]

# RESETS
# The timer starts no path at an input without a delay, so each asynchronous input gets a zero delay on
# the clock of its synchronizers and the bound below.
set_input_delay 0 -clock clk_link [get_ports rst_link_n]
set_input_delay 0 -clock clk_ahb [get_ports rst_ahb_n]

# rst_link_n is asynchronous and enters two-flop synchronizers. One clk_link period bounds its wire.
set_max_delay -ignore_clock_latency $link_period -from [get_ports rst_link_n]
# The synchronizers resample the reset, so it carries no hold requirement.
set_false_path -hold -from [get_ports rst_link_n]

# rst_ahb_n is asynchronous and enters two-flop synchronizers. One clk_ahb period bounds its wire.
set_max_delay -ignore_clock_latency $ahb_period -from [get_ports rst_ahb_n]
# The synchronizers resample the reset, so it carries no hold requirement.
set_false_path -hold -from [get_ports rst_ahb_n]

