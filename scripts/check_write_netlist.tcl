source flow/settings.tcl

# NETLIST FROM A DATABASE
# The checks that simulate read the database's connectivity as Verilog. Physical cells without
# signal pins (taps, fill, decaps) are left out.
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(CHECK_DB)
write_verilog $::env(CHECK_NETLIST)
