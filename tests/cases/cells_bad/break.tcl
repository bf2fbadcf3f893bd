source flow/settings.tcl
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(BREAK_IN)
set db [ord::get_db]
set block [ord::get_db_block]

# THRESHOLD MIX
# Every standard cell with an SLVT twin takes it, but those that the flow marks as not to be touched.
set swapped 0
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        continue
    }
    set name [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} twin] && [set master [$db findMaster $twin]] ne "NULL"} {
        $inst swapMaster $master
        incr swapped
    }
}

# HOLD BUFFERS
# Unplaced delay cells named as hold repair names them, at a tenth of the cell area.
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
}
set delay [$db findMaster HB4xp67_ASAP7_75t_R]
set added 0
set added_area 0.0
while {$added_area < 0.1 * $area} {
    odb::dbInst_create $block $delay "hold[expr {90000000 + $added}]"
    set added_area [expr {$added_area + [$delay getWidth] * [$delay getHeight]}]
    incr added
}
puts "swapped $swapped cells to SLVT and added $added hold cells"
write_db $::env(BREAK_OUT)
