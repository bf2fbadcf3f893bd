source flow/common.tcl
open_stage 6_global

set block [ord::get_db_block]
set links [link_count]

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CLOCK DOMAINS
set domain_of {}
set all_flops {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        lappend all_flops $inst
    }
}
foreach {clock formula} $scan_domains {
    foreach inst [domain_flops $clock] {
        if {[dict exists $domain_of [$inst getName]]} {
            error "[$inst getName] is clocked by [dict get $domain_of [$inst getName]] and $clock"
        }
        dict set domain_of [$inst getName] $clock
    }
}
foreach inst $all_flops {
    if {![dict exists $domain_of [$inst getName]]} {
        error "[$inst getName] is on no functional clock"
    }
}

# CHAINS BY LOCATION
# A domain's flops are cut into strips of equal count from west to east. Each chain climbs the west
# half of its strip and comes back down the east half, so it starts and ends near the south edge,
# where the scan pins are.
proc order_strip {flops} {
    set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[center $inst]}]]
    set half [expr {[llength $by_x] / 2}]
    set west [lsort -integer -increasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    return [lmap entry [concat $west $east] {lindex $entry 0}]
}

# A chain must not end on a synchronizer's first stage, whose input changes with the other clock.
proc safe_end {chain} {
    set last [expr {[llength $chain] - 1}]
    set index $last
    while {$index > 0 && [matches_any [[lindex $chain $index] getName] $::sync_first_stage]} {
        incr index -1
    }
    if {$index == $last} {
        return $chain
    }
    set moved [lindex $chain $index]
    return [concat [lreplace $chain $index $index] [list $moved]]
}

proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc output_net {inst name} {
    set iterm [$inst findITerm QN]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create [ord::get_db_block] $name]
    }
    return [$iterm getNet]
}

# The RTL ties scan_out low, and the tie cell goes once the chain drives the port.
proc drive_output {port net} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    if {$old eq "NULL" || [$old getBTermCount] > 0} {
        return
    }
    foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
            $iterm disconnect
            set loaded 0
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    set loaded 1
                }
            }
            if {!$loaded} {
                odb::dbInst_destroy $inst
            }
        }
    }
    odb::dbNet_destroy $old
}

set chain_index 0
set net_count 0
set report [open $build_dir/reports/7_stitch.txt w]
set listing [open $build_dir/scan_chains.txt w]
foreach {clock formula} $scan_domains {
    set flops {}
    dict for {name domain} $domain_of {
        if {$domain eq $clock} {
            lappend flops [$block findInst $name]
        }
    }
    set count [expr [string map [list LINKS $links] $formula]]
    set flops [lmap entry [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[center $inst]}]] {lindex $entry 0}]
    for {set strip 0} {$strip < $count} {incr strip} {
        set first [expr {$strip * [llength $flops] / $count}]
        set last [expr {($strip + 1) * [llength $flops] / $count - 1}]
        set chain [safe_end [order_strip [lrange $flops $first $last]]]
        if {[llength $chain] > $scan_max_flops} {
            error "chain $chain_index has [llength $chain] flops"
        }

        set in_bterm [$block findBTerm "scan_in\[$chain_index\]"]
        set net [$in_bterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$chain_index\]"]
            $in_bterm connect $net
        }
        set length 0
        set previous [list [microns [[$in_bterm getBBox] xCenter]] [microns [[$in_bterm getBBox] yCenter]]]
        foreach inst $chain {
            connect_pin $inst SI $net
            set net [output_net $inst "scan_chain_${chain_index}_[incr net_count]"]
            lassign [center $inst] x y
            set length [expr {$length + abs([microns $x] - [lindex $previous 0]) + abs([microns $y] - [lindex $previous 1])}]
            set previous [list [microns $x] [microns $y]]
            puts $listing "$chain_index $clock [$inst getName]"
        }
        drive_output "scan_out\[$chain_index\]" $net
        puts $report [format "chain %d %s flops %d length_um %.0f" $chain_index $clock [llength $chain] $length]
        incr chain_index
    }
}
close $listing
close $report
if {[$block findBTerm "scan_in\[$chain_index\]"] ne "NULL"} {
    error "scan_in\[$chain_index\] and above are left without a chain"
}
puts [exec cat $build_dir/reports/7_stitch.txt]

save_stage 7_stitch
