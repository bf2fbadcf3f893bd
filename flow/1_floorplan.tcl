source flow/common.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_slow_libraries
read_verilog $netlist
link_design $top

set db [ord::get_db]
set block [ord::get_db_block]

# LINK COUNT
# The netlist's ports give LINKS, and the configuration header must agree with them.
set links [link_count]
set header [open $config_header]
regexp {LLR_LINKS\s+(\d+)} [read $header] -> header_links
close $header
if {$links != $header_links} {
    error "netlist has $links links, $config_header has $header_links"
}
set srams [sram_instances]
if {[llength $srams] != $links} {
    error "[llength $srams] SRAMs for $links links"
}

# AREA AFTER SCAN
# Flops count at the size of their scan twins, since the swap follows the floorplan.
proc area_after_scan {inst} {
    set master [$inst getMaster]
    foreach {flop twin} $::scan_swap {
        if {[string match ${flop}_* [$master getName]] && ![matches_any [$inst getName] $::scan_exclude]} {
            set master [[ord::get_db] findMaster [string map [list $flop $twin] [$master getName]]]
            break
        }
    }
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + [area_after_scan $inst]}]
    } else {
        set cell_area [expr {$cell_area + [area_after_scan $inst]}]
    }
}

# CORE SIZE
# Taps depend on the core, so the size is found in a few rounds. tapcell staggers the taps of
# neighbouring rows, so each row holds two end caps and one tap per two tap distances, and each SRAM
# adds two end caps to the rows that it cuts.
set tap [$db findMaster $tap_master]
set tap_area [expr {[microns [$tap getWidth]] * [microns [$tap getHeight]]}]
set row_height [microns [$tap getHeight]]
set sram_height [microns [[$db findMaster $macro_master] getHeight]]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
for {set round 0} {$round < 4} {incr round} {
    set width [expr {sqrt($core_area / $aspect_ratio)}]
    set rows [expr {$aspect_ratio * $width / $row_height}]
    set taps [expr {$rows * ($width / (2.0 * $tap_distance) + 2) + $links * 2 * $sram_height / $row_height}]
    set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization}]
}

# Bands share the height equally, in whole rows.
set bands [band_count]
set band_height [expr {ceil(sqrt($core_area * $aspect_ratio) / $bands / $row_height) * $row_height}]
set core_height [expr {$bands * $band_height}]
set core_width [snap [expr {$core_area / $core_height}] [lindex $macro_snap 0]]
# The outline froze with the RTL: a later netlist keeps it, and the estimate above is only reported.
if {[llength $frozen_core] == 2} {
    puts [format "core from the estimate %.3f x %.3f um, frozen %.3f x %.3f um" $core_width $core_height {*}$frozen_core]
    lassign $frozen_core core_width core_height
    set band_height [expr {$core_height / $bands}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $tracks_script

# SRAM ROWS
# Link n sits in band n/4 and takes column n%4 from the west. The channel on the west of each SRAM
# faces its pins and holds the link's replay and merge registers.
set sram_master [$db findMaster $macro_master]
set sram_width [microns [$sram_master getWidth]]
lassign $macro_halo halo_x halo_y
set column_pitch [expr {$macro_channel + $sram_width + $halo_x}]
set row_west [expr {$core_margin + $core_width * $macro_row_center - $links_per_band * $column_pitch / 2.0}]
foreach inst $srams {
    set link [link_of_instance [$inst getName]]
    lassign [band_range [expr {$link / $links_per_band}]] band_low band_high
    set column [expr {$link % $links_per_band}]
    set x [snap [expr {$row_west + $column * $column_pitch + $macro_channel}] [lindex $macro_snap 0]]
    set y [snap [expr {($band_low + $band_high - $sram_height) / 2.0}] [lindex $macro_snap 1]]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# PIN CHANNELS
# Each link's replay and merge registers are held to the channel on its SRAM's pin side.
set channel_members {}
foreach inst [instances_matching $channel_cells] {
    dict lappend channel_members [link_of_instance [$inst getName]] $inst
}
foreach inst $srams {
    set link [link_of_instance [$inst getName]]
    set box [$inst getBBox]
    set region [odb::dbRegion_create $block channel_$link]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {[$box xMin] - [dbu $macro_channel]}] [$box yMin] \
        [expr {[$box xMin] - [dbu $halo_x]}] [$box yMax]
    set group [odb::dbGroup_create $region channel_$link]
    if {![dict exists $channel_members $link]} {
        error "no cells of link $link match $channel_cells"
    }
    foreach member [dict get $channel_members $link] {
        $group addInst $member
    }
}

# TRACE STAGES
# Each stage is held to a strip along its edge, under the trace pins' x range.
set core [$block getCoreArea]
lassign [trace_pin_span] first_pin last_pin
set trace_west [expr {$first_pin - 2.0}]
set trace_east [expr {$last_pin + 2.0}]
foreach {edge patterns} $trace_stages {
    set members [instances_matching $patterns]
    if {[llength $members] == 0} {
        error "no trace stage cells match $patterns"
    }
    set area 0.0
    foreach inst $members {
        set area [expr {$area + [area_after_scan $inst]}]
    }
    set depth [expr {ceil($area / ($trace_east - $trace_west) / $trace_region_density / $row_height) * $row_height}]
    if {$edge eq "north"} {
        set low [expr {[microns [$core yMax]] - $depth}]
        set high [microns [$core yMax]]
    } else {
        set low [microns [$core yMin]]
        set high [expr {[microns [$core yMin]] + $depth}]
    }
    set region [odb::dbRegion_create $block trace_$edge]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [dbu $trace_west] [dbu $low] [dbu $trace_east] [dbu $high]
    set group [odb::dbGroup_create $region trace_$edge]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "trace %s: %d cells in %.1f x %.1f um" $edge [llength $members] [expr {$trace_east - $trace_west}] $depth]
}

# PORT REGISTERS
# A link's PHY registers stand along the west edge in the link's stripe, so that its buses run straight
# from their pins. A register counts as a port register when its D pin or its output is a few cells
# from a pin.
proc is_flop {inst} {
    return [string match DFF* [[$inst getMaster] getName]]
}

proc port_registers {bterm} {
    set found {}
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list [list [$bterm getNet] 0]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets entry]
        lassign $entry net depth
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {($forward && ![$iterm isInputSignal]) || (!$forward && ![$iterm isOutputSignal])} {
                continue
            }
            if {[is_flop $inst]} {
                lappend found $inst
            } elseif {$depth < $::port_register_depth && ![[$inst getMaster] isBlock]} {
                foreach next [$inst getITerms] {
                    set onward [expr {$forward ? [$next isOutputSignal] : [$next isInputSignal]}]
                    if {$onward && [$next getNet] ne "NULL"} {
                        lappend nets [list [$next getNet] [expr {$depth + 1}]]
                    }
                }
            }
        }
    }
    return $found
}

set port_members {}
foreach bterm [$block getBTerms] {
    if {[regexp {^([a-z]+)_[a-z_]+\[(\d+)\]$} [$bterm getName] -> side index]
        && [dict exists $port_register_edges $side]} {
        set link [expr {[string match *data* [$bterm getName]] ? $index / 64 : $index}]
        foreach inst [port_registers $bterm] {
            if {[$inst getGroup] eq "NULL"} {
                dict set port_members ${side}_$link [$inst getName] $inst
            }
        }
    }
}
dict for {name members} $port_members {
    regexp {^([a-z]+)_(\d+)$} $name -> side link
    lassign [stripe_range $link] low high
    set area 0.0
    dict for {member inst} $members {
        set area [expr {$area + [area_after_scan $inst]}]
    }
    set depth [expr {ceil($area / ($high - $low) / $port_region_density / [lindex $macro_snap 0]) * [lindex $macro_snap 0]}]
    if {[dict get $port_register_edges $side] eq "west"} {
        set west [microns [$core xMin]]
        set east [expr {$west + $depth}]
    } else {
        set east [microns [$core xMax]]
        set west [expr {$east - $depth}]
    }
    set region [odb::dbRegion_create $block ports_$name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [dbu $west] [dbu $low] [dbu $east] [dbu $high]
    set group [odb::dbGroup_create $region ports_$name]
    dict for {member inst} $members {
        $group addInst $inst
    }
    puts [format "ports %s: %d registers in %.1f x %.1f um" $name [dict size $members] $depth [expr {$high - $low}]]
}

# REPORT
set report [open $build_dir/reports/1_floorplan.txt w]
puts $report "links $links"
puts $report "bands $bands"
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "core_um %.3f %.3f" $core_width $core_height]
puts $report [format "aspect %.3f" [expr {$core_height / $core_width}]]
puts $report [format "cell_area_after_scan_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "estimated_taps %d" [expr {round($taps)}]]
puts $report [format "estimated_utilization %.4f" [expr {($cell_area + $macro_area + $taps * $tap_area) / ($core_width * $core_height)}]]
close $report
puts [exec cat $build_dir/reports/1_floorplan.txt]

save_stage 1_floorplan
