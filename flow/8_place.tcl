source flow/common.tcl
open_stage 7_stitch
read_constraints

# DESIGN RULES
# The ports that func.sdc holds constant still need buffer trees, so repair sees them free.
set held [get_ports [dict keys $held_ports]]
unset_case_analysis $held
estimate_parasitics -placement
repair_design
dict for {port value} $held_ports {
    set_case_analysis $value [get_ports $port]
}
detailed_placement

# SETUP WITH IDEAL CLOCKS
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 8_place 1
