source flow/common.tcl
read_db $build_dir/9_groute.odb
set block [ord::get_db_block]

# SRAM TURNED
# The first SRAM is mirrored in place, so its pins face east.
set sram [lindex [sram_instances] 0]
set box [$sram getBBox]
set x [$box xMin]
set y [$box yMin]
$sram setPlacementStatus PLACED
$sram setOrient MY
$sram setLocation $x $y
$sram setPlacementStatus FIRM

# CELL IN A HALO
# A flop is moved to half a micron west of the last SRAM.
set box [[lindex [sram_instances] end] getBBox]
set cell [[[$block findBTerm {scan_in[1]}] getNet] get1stSignalInput]
[$cell getInst] setLocation [expr {[$box xMin] - [dbu 0.5]}] [expr {[$box yMin] + [dbu 10.0]}]

# TRACE FLOP OFF ITS EDGE
set flop [lindex [instances_matching {u_trace_pipe.first_valid*}] 0]
$flop setLocation [expr {[[$block getCoreArea] xMin] + [dbu 20.0]}] [expr {[[$block getCoreArea] yMin] + [dbu 100.0]}]

# PIN ON THE WRONG EDGE
set die_width [microns [[$block getDieArea] dx]]
place_pin -pin_name {phy_rx_data[5]} -layer M4 -location [list $die_width 100.0] -force_to_die_boundary

# BROKEN CHAIN
# The first flop of chain 3 loses its scan input.
[[[$block findBTerm {scan_in[3]}] getNet] get1stSignalInput] disconnect

write_db $build_dir/floorplan_bad.odb
