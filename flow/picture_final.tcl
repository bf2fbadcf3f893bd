source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_def $build_dir/final.def

# PICTURE
# Cells, macros, pins and signal routing, without the supply nets and fill.
set options {}
foreach option {{Nets/Power false} {Nets/Ground false} {Misc/Regions false}} {
    lappend options -display_option $option
}
save_image -width 1200 {*}$options $build_dir/reports/final.png
