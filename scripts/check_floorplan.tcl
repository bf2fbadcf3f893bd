source flow/common.tcl
if {[info exists ::env(CHECK_SETTINGS)]} {
    source $::env(CHECK_SETTINGS)
}

set failures 0

proc result {item ok detail} {
    if {$ok} {
        puts "PASS $item $detail"
    } else {
        puts "FAIL $item $detail"
        incr ::failures
    }
}

proc first {items} {
    if {[llength $items] > 3} {
        return "[lrange $items 0 2] and [expr {[llength $items] - 3}] more"
    }
    return $items
}

proc layer_level {name} {
    return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

# UTILIZATION AT THE FLOORPLAN
# Cells after the scan swap, taps and macros over the core, before placement adds any buffer.
read_db $::env(CHECK_FLOORPLAN)
set block [ord::get_db_block]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used [expr {$area / $core_area}]
result utilization [expr {abs($used - $utilization) <= $utilization_tolerance}] \
    [format "%.4f against %.2f +- %.2f" $used $utilization $utilization_tolerance]
set aspect [expr {double([$core dy]) / [$core dx]}]
lassign $aspect_limits low high
result aspect [expr {$aspect >= $low && $aspect <= $high}] [format "height/width %.3f" $aspect]
ord::clear

# PLACED DESIGN
read_db $::env(CHECK_PLACED)
set db [ord::get_db]
set block [ord::get_db_block]
set die [$block getDieArea]
set links [link_count]

# MACROS
# Every SRAM stands R0 in its link's band and column, with its pins on the west edge and on M4 tracks,
# and with no row or cell inside its halo.
lassign $macro_halo halo_x halo_y
set srams [sram_instances]
set wrong_orient {}
set wrong_place {}
set pins_off {}
set crowded {}
set crowded_rows {}
set keepouts {}
set columns {}
set grid [$block findTrackGrid [[$db getTech] findLayer M4]]
set m4_tracks [$grid getGridY]
foreach inst $srams {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0" || ![$inst isFixed]} {
        lappend wrong_orient "$name [$inst getOrient] [$inst getPlacementStatus]"
    }
    set link [link_of_instance $name]
    lassign [band_range [expr {$link / $links_per_band}]] low high
    if {[microns [$box yMin]] < $low || [microns [$box yMax]] > $high} {
        lappend wrong_place "$name outside band [expr {$link / $links_per_band}]"
    }
    dict lappend columns [expr {$link / $links_per_band}] [list [expr {$link % $links_per_band}] [$box xMin] $name]

    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        set on_track [expr {[lsearch -exact -integer $m4_tracks [expr {([$pin yMin] + [$pin yMax]) / 2}]] >= 0}]
        if {[$pin xMin] != [$box xMin] || !$on_track} {
            lappend pins_off "$name/[[$iterm getMTerm] getName]"
        }
    }

    set keepout [list [expr {[$box xMin] - [dbu $halo_x]}] [expr {[$box yMin] - [dbu $halo_y]}] \
        [expr {[$box xMax] + [dbu $halo_x]}] [expr {[$box yMax] + [dbu $halo_y]}]]
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMax] > [lindex $keepout 0] && [$rbox xMin] < [lindex $keepout 2]
            && [$rbox yMax] > [lindex $keepout 1] && [$rbox yMin] < [lindex $keepout 3]} {
            lappend crowded_rows "$name row [$row getName]"
        }
    }
    lappend keepouts [list $name {*}$keepout]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout name x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            lappend crowded "$name cell [$inst getName]"
        }
    }
}
set crowded [concat $crowded $crowded_rows]
dict for {band entries} $columns {
    set order [lmap entry [lsort -integer -index 1 $entries] {lindex $entry 0}]
    if {$order ne [lsort -integer $order]} {
        lappend wrong_place "band $band columns west to east $order"
    }
}
result macro_count [expr {[llength $srams] == $links}] "[llength $srams] SRAMs for $links links"
result macro_orientation [expr {[llength $wrong_orient] == 0}] [first $wrong_orient]
result macro_place [expr {[llength $wrong_place] == 0}] [first $wrong_place]
result macro_pins_west [expr {[llength $pins_off] == 0}] [first $pins_off]
result keepout [expr {[llength $crowded] == 0 && [llength $srams] > 0}] [first $crowded]

# PINS
# Each group on its edge: links at their stripes, trace bits straight across, clk_link at mid-height.
set die_x0 [microns [$die xMin]]
set die_x1 [microns [$die xMax]]
set die_y0 [microns [$die yMin]]
set die_y1 [microns [$die yMax]]
set misplaced {}
set high_layer {}
set trace_x {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        lappend misplaced "$name unplaced"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2.0}]
    set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2.0}]
    if {[[$box getTechLayer] getRoutingLevel] > [layer_level M7]} {
        lappend high_layer "$name $layer"
    }
    set west [expr {[microns [$box xMin]] == $die_x0}]
    set east [expr {[microns [$box xMax]] == $die_x1}]
    set south [expr {[microns [$box yMin]] == $die_y0}]
    set north [expr {[microns [$box yMax]] == $die_y1}]
    if {[regexp {^(phy|fab)_[a-z_]+\[(\d+)\]$} $name -> side index]} {
        set link [expr {[string match *data* $name] ? $index / 64 : $index}]
        lassign [stripe_range $link] low high
        set edge [expr {$side eq "phy" ? $west : $east}]
        if {!$edge || $y < $low - 0.05 || $y > $high + 0.05} {
            lappend misplaced "$name at [format %.2f,%.2f $x $y]"
        }
    } elseif {[regexp {^trace_(in|out)_(.*)$} $name -> way bit]} {
        if {!($way eq "in" ? $north : $south)} {
            lappend misplaced "$name at [format %.2f,%.2f $x $y]"
        }
        dict lappend trace_x $bit $x
    } elseif {$name eq "clk_link"} {
        if {!$west || abs($y - ($die_y0 + $die_y1) / 2.0) > 2.0} {
            lappend misplaced "$name at [format %.2f,%.2f $x $y]"
        }
    } elseif {!$south} {
        lappend misplaced "$name at [format %.2f,%.2f $x $y]"
    }
}
dict for {bit xs} $trace_x {
    if {[llength $xs] != 2 || [lindex $xs 0] != [lindex $xs 1]} {
        lappend misplaced "trace bit $bit at x $xs"
    }
}
result pin_edges [expr {[llength $misplaced] == 0}] [first $misplaced]
result pin_layers [expr {[llength $high_layer] == 0}] [first $high_layer]

# TRACE STAGES
# Each stage's cells stand in their strip along the north or south edge.
set strayed {}
foreach {edge patterns} $trace_stages {
    set region [$block findRegion trace_$edge]
    if {$region eq "NULL"} {
        lappend strayed "no region trace_$edge"
        continue
    }
    set strip [lindex [$region getBoundaries] 0]
    set members [instances_matching $patterns]
    if {[llength $members] == 0} {
        lappend strayed "no cells match $patterns"
    }
    foreach inst $members {
        set box [$inst getBBox]
        if {[$box xMin] < [$strip xMin] || [$box xMax] > [$strip xMax] || [$box yMin] < [$strip yMin]
            || [$box yMax] > [$strip yMax]} {
            lappend strayed [$inst getName]
        }
    }
    set edge_y [expr {$edge eq "north" ? [[$block getCoreArea] yMax] : [[$block getCoreArea] yMin]}]
    if {$edge_y != ($edge eq "north" ? [$strip yMax] : [$strip yMin])} {
        lappend strayed "trace_$edge off the $edge edge"
    }
}
result trace_stages [expr {[llength $strayed] == 0}] [first $strayed]

# PIN CHANNELS
# Each link's replay and merge registers stand in the channel on its SRAM's pin side.
set outside_channel {}
set channel_of {}
foreach inst $srams {
    set box [$inst getBBox]
    dict set channel_of [link_of_instance [$inst getName]] [list [expr {[$box xMin] - [dbu $macro_channel]}] \
        [$box yMin] [$box xMin] [$box yMax]]
}
set members [instances_matching $channel_cells]
foreach inst $members {
    set link [link_of_instance [$inst getName]]
    set box [$inst getBBox]
    lassign [dict get $channel_of $link] x0 y0 x1 y1
    if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $y0 || [$box yMax] > $y1} {
        lappend outside_channel [$inst getName]
    }
}
result pin_channels [expr {[llength $members] > 0 && [llength $outside_channel] == 0}] \
    "[llength $members] registers, outside [first $outside_channel]"

# REGIONS
# Every cell of a placement region's groups lies inside the region.
set astray {}
foreach region [$block getRegions] {
    set boxes [$region getBoundaries]
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            set box [$inst getBBox]
            set inside 0
            foreach bound $boxes {
                if {[$box xMin] >= [$bound xMin] && [$box xMax] <= [$bound xMax] && [$box yMin] >= [$bound yMin]
                    && [$box yMax] <= [$bound yMax]} {
                    set inside 1
                }
            }
            if {!$inside} {
                lappend astray "[$inst getName] outside [$region getName]"
            }
        }
    }
}
result regions [expr {[llength $astray] == 0 && [llength [$block getRegions]] > 0}] \
    "[llength [$block getRegions]] regions [first $astray]"

# ROUTING LAYERS
# The settings' ranges and every global route guide of a signal net stay on M1 to M7.
set too_high {}
foreach range [list $signal_layers $clock_layers] {
    lassign [split $range -] low high
    if {[layer_level $low] < 1 || [layer_level $high] > [layer_level M7]} {
        lappend too_high "settings $range"
    }
}
set guides 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach guide [$net getGuides] {
        incr guides
        if {[[$guide getLayer] getRoutingLevel] > [layer_level M7]} {
            lappend too_high "[$net getName] [[$guide getLayer] getName]"
            break
        }
    }
}
if {$guides == 0} {
    lappend too_high "no route guides to check"
}
result routing_layers [expr {[llength $too_high] == 0}] "[first $too_high] ($guides guides)"

# SCAN CHAINS
# Each chain is traced from its scan_in pin through SI and QN to its scan_out pin.
set domain_of {}
foreach {clock formula} $scan_domains {
    foreach inst [domain_flops $clock] {
        dict set domain_of [$inst getName] $clock
    }
}
set plain {}
set scan_count 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        incr scan_count
    } elseif {[string match DFF* [[$inst getMaster] getName]] && ![matches_any [$inst getName] $scan_exclude]} {
        lappend plain [$inst getName]
    }
}
result scan_swap [expr {[llength $plain] == 0}] "$scan_count scan flops, plain flops [first $plain]"

set expected_chains 0
set expected_domains {}
foreach {clock formula} $scan_domains {
    set count [expr [string map [list LINKS $links] $formula]]
    incr expected_chains $count
    lappend expected_domains {*}[lrepeat $count $clock]
}
# The net after a pin, with the repeaters that repair put on it, gives the SI pins and ports it reaches.
proc reached {net} {
    set sinks {}
    set ports {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        lappend ports {*}[lmap bterm [$net getBTerms] {$bterm getName}]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend sinks $inst
            } elseif {[matches_any [[$inst getMaster] getName] $::repeater_masters]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return [list $sinks $ports]
}

set chain_faults {}
set in_chain {}
set chain 0
while {[set in_bterm [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
    set net [$in_bterm getNet]
    set flops {}
    set ended 0
    while {$net ne "NULL" && [llength $flops] <= $scan_count} {
        lassign [reached $net] next ports
        if {[lsearch -exact $ports "scan_out\[$chain\]"] >= 0} {
            set ended 1
            break
        }
        if {[llength $next] != 1} {
            lappend chain_faults "chain $chain reaches [llength $next] SI pins after [llength $flops] flops"
            break
        }
        set inst [lindex $next 0]
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
    }
    if {!$ended} {
        lappend chain_faults "chain $chain does not reach scan_out\[$chain\]"
    }
    set clocks [lsort -unique [lmap inst $flops {expr {[dict exists $domain_of [$inst getName]] ? [dict get $domain_of [$inst getName]] : "none"}}]]
    if {[llength $clocks] != 1 || $clocks ne [lindex $expected_domains $chain]} {
        lappend chain_faults "chain $chain clocks {$clocks}, expected [lindex $expected_domains $chain]"
    }
    if {[llength $flops] > $scan_max_flops} {
        lappend chain_faults "chain $chain holds [llength $flops] flops"
    }
    if {[llength $flops] > 0 && [matches_any [[lindex $flops end] getName] $sync_first_stage]} {
        lappend chain_faults "chain $chain ends on [[lindex $flops end] getName]"
    }
    foreach inst $flops {
        dict incr in_chain [$inst getName]
    }
    puts [format "chain %d %s %d flops" $chain $clocks [llength $flops]]
    incr chain
}
if {$chain != $expected_chains} {
    lappend chain_faults "$chain chains, expected $expected_chains"
}
set outside {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && (![dict exists $in_chain [$inst getName]] || [dict get $in_chain [$inst getName]] != 1)} {
        lappend outside [$inst getName]
    }
}
if {[llength $outside] > 0} {
    lappend chain_faults "[llength $outside] scan flops in no chain or in several, such as [lindex $outside 0]"
}
result scan_chains [expr {[llength $chain_faults] == 0}] [first $chain_faults]

puts "$failures failed"
exit [expr {$failures > 0}]
