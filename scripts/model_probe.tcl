# One full adder whose CON output is loaded, as in the block's adders, timed flat, flat without its CON
# to SN arc, and through the timing model that the timer writes of it.
source flow/common.tcl
set case tests/cases/model_probe
set out [from_environment PROBE_DIR build/checks/model_probe]
file mkdir $out
set side $::env(PROBE_SIDE)

proc port_setup_slacks {} {
    set slacks {}
    foreach port {a b ci} {
        lappend slacks [format %.2f [get_property [get_ports $port] slack_max]]
    }
    return $slacks
}

foreach lib [lsearch -all -inline -regexp $slow_libs {(SIMPLE|INVBUF|SEQ)_RVT}] {
    read_liberty $lib
}
if {$side eq "flat"} {
    read_verilog $case/probe.v
    link_design probe
    read_sdc $case/probe.sdc
    puts "flat a b ci setup slack ps: [port_setup_slacks]"
    set_disable_timing -from CON -to SN [get_cells u_adder]
    puts "flat without CON to SN: [port_setup_slacks]"
    unset_disable_timing -from CON -to SN [get_cells u_adder]
    write_timing_model -library_name probe $out/probe.lib
} else {
    read_liberty $out/probe.lib
    read_verilog $case/probe_top.v
    link_design probe_top
    read_sdc $case/probe.sdc
    puts "model a b ci setup slack ps: [port_setup_slacks]"
}
