source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_def $build_dir/8_place.def

# PICTURE
# Cells, macros, pins and the trace regions, without the supply nets.
set options {}
foreach option {{Nets/Power false} {Nets/Ground false} {Misc/Regions true}} {
    lappend options -display_option $option
}
save_image -width 1200 {*}$options $build_dir/reports/placed.png
