source flow/common.tcl
open_stage 5_scan
read_constraints

# PIN CHANNELS
# Global placement fills each SRAM's pin channel only partly, to leave room for the hold buffers of
# its inputs. The blockages go again afterwards, since end caps and taps stand under them.
set channels {}
set halo_x [lindex $macro_halo 0]
foreach inst [sram_instances] {
    set box [$inst getBBox]
    set x [microns [$box xMin]]
    set region [list [expr {$x - $macro_channel}] [microns [$box yMin]] [expr {$x - $halo_x}] [microns [$box yMax]]]
    lappend channels [create_blockage -region $region -max_density $channel_density]
}

# GLOBAL PLACEMENT
# Scan inputs are still open here, so the chains can follow the placement afterwards.
global_placement -timing_driven -density $place_density
foreach blockage $channels {
    odb::dbBlockage_destroy $blockage
}

save_stage 6_global
