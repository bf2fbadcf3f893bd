source flow/settings.tcl
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(BREAK_IN)
set db [ord::get_db]
set block [ord::get_db_block]

# LATE SINK
# The first scan flop on a tree leaf gets eight buffers between its clock pin and the leaf net.
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    set leaf [$clock_pin getNet]
    set driver [$leaf getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
    }
}
lassign [$inst getLocation] x y
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set net $leaf
$clock_pin disconnect
for {set index 0} {$index < 8} {incr index} {
    set cell [odb::dbInst_create $block $buffer "clock_break_$index"]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block "clock_break_net_$index"]
    $net setSigType CLOCK
    [$cell findITerm Y] connect $net
}
$clock_pin connect $net
puts "delayed the clock of [$inst getName]"
write_db $::env(BREAK_OUT)
