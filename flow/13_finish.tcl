source flow/common.tcl
source flow/timing.tcl
open_scenes recover
use_layout_settings

# FILLER
# Every row gap is filled, and the taps stay.
filler_placement $filler_masters
global_connect
check_placement

# FINAL DATABASE
# The DEF is written before extraction, which drops the router's patches.
write_def $build_dir/final.def
write_db $build_dir/final.odb
write_verilog $build_dir/final.v

# PARASITICS AND TIMING
extract_for_timing $build_dir/final.spef
read_tree_constraints
report_stage 13_finish

save_stage 13_finish
