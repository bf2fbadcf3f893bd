# IR-DROP SPLIT BY LAYER
# Design analysis, not a sign-off check: it finds where the static drop of a supply net arises. The
# net is fed at the bump positions of signoff/sorella_llr.toml and loaded with each instance's power
# from a power run. The drop is solved once as drawn and then again with the layers made ideal from
# the top down; the difference between two solves is the share of the layers made ideal between them.
#
# Environment: IR_ODB (layout), IR_POWER (instance power table: instance, cell, ..., total_w),
# IR_MACRO_W (power added to each SRAM, in W), IR_SOURCES (file of "layer x y" lines in um), IR_NET (VDD or VSS), IR_LEVEL (0 to 6), IR_OUT
# (voltage file). The sheet and cut resistances are the kit's values that sign-off's IR check applies.
source flow/settings.tcl

set odb_file $::env(IR_ODB)
set net_name $::env(IR_NET)
set level $::env(IR_LEVEL)
set supply 0.7

# Ohms per square for wires and per cut for vias.
set resistance {
    V0 0.0 M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463
    V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3 Pad 0.401
}
# Layers made ideal at each level, added from the top down.
set ideal_levels {
    {}
    {M9 V8 M8}
    {V7 M7}
    {V6 M6}
    {V5 M5}
    {V4 M4 V3 M3 V2}
    {M2 V1}
}
set ideal {}
for {set i 1} {$i <= $level} {incr i} {
    lappend ideal {*}[lindex $ideal_levels $i]
}

read_db $odb_file
set block [ord::get_db_block]
proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
set tech [ord::get_db_tech]
dict for {layer ohms} $resistance {
    set value $ohms
    if {$layer in $ideal} {
        set value 1e-6
    }
    [$tech findLayer $layer] setResistance $value
}

foreach other [$block getNets] {
    if {[$other getSigType] eq "POWER"} {
        set_pdnsim_net_voltage -net [$other getName] -voltage $supply
    } elseif {[$other getSigType] eq "GROUND"} {
        set_pdnsim_net_voltage -net [$other getName] -voltage 0
    }
}

set table [open $::env(IR_POWER)]
gets $table
while {[gets $table line] >= 0} {
    set fields [split $line "\t"]
    set inst [$block findInst [lindex $fields 0]]
    if {$inst ne "NULL"} {
        set watts [lindex $fields end]
        # Each SRAM takes the locked limits' macro power on top of its model's.
        if {[[$inst getMaster] getName] eq $macro_master} {
            set watts [expr {$watts + $::env(IR_MACRO_W)}]
        }
        set_pdnsim_inst_power -inst [lindex $fields 0] -power $watts
    }
}
close $table

# FEED
# The solver feeds a net over its block pins, so the M9 pins become wires and each bump a pin box.
set net [$block findNet $net_name]
set wire [odb::dbSWire_create $net ROUTED]
foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $bpin
    }
}
set bterm [lindex [$net getBTerms] 0]
set bpin [odb::dbBPin_create $bterm]
set half [dbu 0.8]
set sources [open $::env(IR_SOURCES)]
while {[gets $sources line] >= 0} {
    lassign $line layer x y
    odb::dbBox_create $bpin [$tech findLayer $layer] \
        [expr {[dbu $x] - $half}] [expr {[dbu $y] - $half}] [expr {[dbu $x] + $half}] [expr {[dbu $y] + $half}]
}
close $sources
$bpin setPlacementStatus FIRM

analyze_power_grid -net $net_name -voltage_file $::env(IR_OUT)
