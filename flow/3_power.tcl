source flow/common.tcl
open_stage 2_pins

proc add_straps {grid layer values} {
    set options [list -grid $grid -layer $layer -width [dict get $values width] \
        -spacing [dict get $values spacing] -pitch [dict get $values pitch] -offset [dict get $values offset]]
    if {[dict exists $values starts_with]} {
        lappend options -starts_with [dict get $values starts_with]
    }
    add_pdn_stripe {*}$options
}

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6, and the mesh on M8 and M9 that carries the block's pins.
# M7 straps join M6 to M8 and take a small share of M7's signal tracks.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_straps core M5 $strap_m5
add_straps core M6 $strap_m6
add_straps core M7 $strap_m7
add_straps core M8 $strap_m8
add_straps core M9 $strap_m9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# SRAM GRID
# M5 straps cross each SRAM's M4 supply bars and join the M6 straps above.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_master -orient R0 \
    -halo [lrepeat 4 $macro_grid_halo]
add_straps sram M5 $macro_strap_m5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

save_stage 3_power
