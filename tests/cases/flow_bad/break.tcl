source flow/common.tcl
open_stage 8_place
set block [ord::get_db_block]

# one SRAM mirrored
set sram [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] *u_sram] 0]
set sram [$block findInst $sram]
$sram setPlacementStatus PLACED
$sram setOrient MX
$sram setPlacementStatus FIRM

# one cell's supply pin taken off VDD
foreach inst [$block getInsts] {
    if {[string match *u_barrier* [$inst getName]] && ![[$inst getMaster] isBlock]} {
        [$inst findITerm VDD] disconnect
        break
    }
}

write_db $::env(BAD_DB)
