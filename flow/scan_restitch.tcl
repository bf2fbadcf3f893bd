# SCAN CHAINS ALONG THE CLOCK LEAVES
# The chains were stitched by location before the tree existed, so most shift links joined flops of
# two different leaves and hold repair paid for the skew between them. Once the tree is built, each
# chain keeps its flops, its ports and its length, and is ordered leaf by leaf: flops of one leaf follow
# each other, and the leaves follow the location order, taking among the next few leaves one that is
# clocked no later than the leaf before it.

proc scan_is_repeater {inst} {
    return [matches_any [[$inst getMaster] getName] $::repeater_masters]
}

proc scan_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Loads reached from a net through repeaters: SI pins of scan flops and scan_out ports, each with the
# iterm or bterm on the first net that leads to it. Functional ports on the way are not loads.
proc scan_loads {net} {
    set found {}
    set queue {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend queue [list $iterm $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName] $bterm]
        }
    }
    while {[llength $queue] > 0} {
        set queue [lassign $queue entry]
        lassign $entry iterm first
        set inst [$iterm getInst]
        if {[is_scan_flop $inst]} {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst $first]
            }
            continue
        }
        if {![scan_is_repeater $inst] || [set next [scan_output_net $inst]] eq "NULL"} {
            continue
        }
        foreach bterm [$next getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName] $first]
            }
        }
        foreach load [$next getITerms] {
            if {[$load isInputSignal]} {
                lappend queue [list $load $first]
            }
        }
    }
    return $found
}

# The iterm or bterm that joins the last flop's path to scan_out: the port itself on the flop's net, or
# else the input of the repeater that drives the port.
proc scan_tail {net port} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return $bterm
        }
    }
    set bterm [[ord::get_db_block] findBTerm $port]
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    return $input
                }
            }
        }
    }
    error "no driver found for $port"
}

# Each chain from scan_in[i] to scan_out[i]: its flops, the net into its first SI, and its tail.
proc trace_scan_chains {} {
    set block [ord::get_db_block]
    set chains {}
    for {set index 0} {[set in_bterm [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {
        set port "scan_out\[$index\]"
        set loads [scan_loads [$in_bterm getNet]]
        if {[llength $loads] != 1 || [lindex $loads 0 0] ne "flop"} {
            error "scan_in\[$index\] reaches [llength $loads] loads"
        }
        set inst [lindex $loads 0 1]
        set head [[$inst findITerm SI] getNet]
        set flops {}
        while {1} {
            lappend flops $inst
            if {[llength $flops] > $::scan_max_flops} {
                error "chain $index runs past $::scan_max_flops flops"
            }
            set net [[$inst findITerm QN] getNet]
            set loads [scan_loads $net]
            if {[llength $loads] != 1} {
                error "chain $index reaches [llength $loads] loads after [$inst getName]"
            }
            lassign [lindex $loads 0] kind next
            if {$kind eq "port"} {
                if {$next ne $port} {
                    error "chain $index ends at $next"
                }
                break
            }
            set inst $next
        }
        lappend chains [dict create flops $flops head $head tail [scan_tail $net $port]]
    }
    return $chains
}

# Clock arrival at a flop's clock pin in the shift mode at the fast corner, where shift hold is judged.
proc scan_clock_arrival {inst} {
    set pin [get_pins [pin_name [$inst findITerm CLK]]]
    with_output_to_variable text {report_arrival -scene shift_FF -digits 3 $pin}
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [$inst getName]"
    }
    return [expr {($early + $late) / 2.0}]
}

proc scan_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc scan_point {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc scan_port_point {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    return [list [microns [$box xCenter]] [microns [$box yCenter]]]
}

proc scan_length {start flops end} {
    set length 0.0
    set previous $start
    foreach inst $flops {
        set point [scan_point $inst]
        set length [expr {$length + [scan_distance $previous $point]}]
        set previous $point
    }
    return [expr {$length + [scan_distance $previous $end]}]
}

# ORDER OF ONE CHAIN
# Leaves in the order of their flops' mean position in the location order. From the current leaf the
# next is picked among the next few unvisited ones by distance, plus a cost for each picosecond by
# which it is clocked later than the current one. A leaf passed over that often is taken next.
proc scan_leaf_order {flops start arrival_of} {
    set leaves {}
    set position 0
    foreach inst $flops {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        dict lappend leaves $leaf $inst
        dict lappend positions $leaf $position
        incr position
    }
    # A leaf's flops that lie far apart in the location order, such as on the way up and on the way
    # down, make separate groups.
    set groups {}
    set queue {}
    dict for {leaf members} $leaves {
        set run {}
        set sum 0
        foreach inst $members position [dict get $positions $leaf] {
            if {[llength $run] > 0 && $position - $last > $::scan_group_gap} {
                set group [llength $queue]
                dict set groups $group [list $leaf $run]
                lappend queue [list $group [expr {double($sum) / [llength $run]}]]
                set run {}
                set sum 0
            }
            lappend run $inst
            incr sum $position
            set last $position
        }
        set group [llength $queue]
        dict set groups $group [list $leaf $run]
        lappend queue [list $group [expr {double($sum) / [llength $run]}]]
    }
    set queue [lmap entry [lsort -real -index 1 $queue] {lindex $entry 0}]

    set order {}
    set point $start
    set arrival {}
    set passed {}
    while {[llength $queue] > 0} {
        set best ""
        set front [lindex $queue 0]
        if {[dict exists $passed $front] && [dict get $passed $front] >= $::scan_leaf_window} {
            set best $front
        } else {
            set best_cost inf
            foreach group [lrange $queue 0 [expr {$::scan_leaf_window - 1}]] {
                lassign [dict get $groups $group] leaf members
                set leaf_arrival [dict get $arrival_of $leaf]
                set nearest inf
                foreach inst $members {
                    set nearest [expr {min($nearest, [scan_distance $point [scan_point $inst]])}]
                }
                set late 0.0
                if {$arrival ne ""} {
                    set late [expr {max(0.0, $leaf_arrival - $arrival - $::scan_leaf_tolerance)}]
                }
                set cost [expr {$nearest + $::scan_late_cost * $late}]
                if {$cost < $best_cost} {
                    set best $group
                    set best_cost $cost
                }
            }
        }
        foreach group [lrange $queue 0 [expr {$::scan_leaf_window - 1}]] {
            if {$group ne $best} {
                dict incr passed $group
            }
        }
        set queue [lsearch -all -inline -not -exact $queue $best]

        # Flops of one group by nearest neighbour
        lassign [dict get $groups $best] leaf members
        while {[llength $members] > 0} {
            set nearest inf
            set pick 0
            set index 0
            foreach inst $members {
                set distance [scan_distance $point [scan_point $inst]]
                if {$distance < $nearest} {
                    set nearest $distance
                    set pick $index
                }
                incr index
            }
            set inst [lindex $members $pick]
            set members [lreplace $members $pick $pick]
            lappend order $inst
            set point [scan_point $inst]
        }
        set arrival [dict get $arrival_of $leaf]
    }

    # A chain must not end on a synchronizer's first stage, whose input changes with the other clock.
    set last [expr {[llength $order] - 1}]
    set index $last
    while {$index > 0 && [matches_any [[lindex $order $index] getName] $::sync_first_stage]} {
        incr index -1
    }
    if {$index != $last} {
        set moved [lindex $order $index]
        set order [concat [lreplace $order $index $index] [list $moved]]
    }
    return $order
}

# REPEATERS LEFT WITHOUT LOADS
proc scan_drop_unloaded {nets} {
    set gone {}
    set dropped 0
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {[dict exists $gone $net]} {
            continue
        }
        set loaded [expr {[$net getBTermCount] > 0}]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set loaded 1
            } elseif {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$loaded || $driver eq "" || ![scan_is_repeater $driver] || [$driver isDoNotTouch]} {
            continue
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        dict set gone $net 1
        odb::dbNet_destroy $net
        incr dropped
    }
    return $dropped
}

proc restitch_scan_chains {report_file listing_file} {
    set block [ord::get_db_block]
    set chains [trace_scan_chains]

    # Domain of each chain, from the clock ports through the tree
    set domain_of {}
    foreach {clock formula} $::scan_domains {
        foreach inst [domain_flops $clock] {
            dict set domain_of [$inst getName] $clock
        }
    }

    # Arrival of each leaf, from its first flop
    set arrival_of {}
    foreach chain $chains {
        foreach inst [dict get $chain flops] {
            set leaf [[[$inst findITerm CLK] getNet] getName]
            if {![dict exists $arrival_of $leaf]} {
                dict set arrival_of $leaf [scan_clock_arrival $inst]
            }
        }
    }

    set report [open $report_file w]
    set values [lsort -real [dict values $arrival_of]]
    puts $report [format "leaves %d arrival_ps min %.1f median %.1f max %.1f" [llength $values] [lindex $values 0] \
        [lindex $values [expr {[llength $values] / 2}]] [lindex $values end]]
    set listing [open $listing_file w]
    set total_before 0.0
    set total_after 0.0
    set unloaded {}
    set index 0
    foreach chain $chains {
        set flops [dict get $chain flops]
        set start [scan_port_point "scan_in\[$index\]"]
        set end [scan_port_point "scan_out\[$index\]"]
        set order [scan_leaf_order $flops $start $arrival_of]
        if {[llength $order] != [llength $flops] || [llength [lsort -unique $order]] != [llength $flops]} {
            error "chain $index lost flops in the new order"
        }

        # Rewire: the first SI on the chain's input net, each SI on the QN net of the flop before, and
        # the path to scan_out on the last flop's QN net.
        foreach inst $flops {
            set iterm [$inst findITerm SI]
            if {[$iterm getNet] ne [dict get $chain head]} {
                lappend unloaded [$iterm getNet]
            }
            $iterm disconnect
        }
        set tail [dict get $chain tail]
        lappend unloaded [$tail getNet]
        $tail disconnect
        set net [dict get $chain head]
        foreach inst $order {
            [$inst findITerm SI] connect $net
            set output [$inst findITerm QN]
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create $block "scan_chain_${index}_[$inst getId]"]
            }
            set net [$output getNet]
        }
        $tail connect $net

        # Figures
        set before [scan_length $start $flops $end]
        set after [scan_length $start $order $end]
        set total_before [expr {$total_before + $before}]
        set total_after [expr {$total_after + $after}]
        set crossings 0
        set later 0
        set previous ""
        foreach inst $order {
            set leaf [[[$inst findITerm CLK] getNet] getName]
            if {$previous ne "" && $leaf ne $previous} {
                incr crossings
                if {[dict get $arrival_of $leaf] > [dict get $arrival_of $previous]} {
                    incr later
                }
            }
            set previous $leaf
        }
        set clock [dict get $domain_of [[lindex $order 0] getName]]
        foreach inst $order {
            if {[dict get $domain_of [$inst getName]] ne $clock} {
                error "chain $index mixes $clock and [dict get $domain_of [$inst getName]]"
            }
            puts $listing "$index $clock [$inst getName]"
        }
        puts $report [format "chain %d %s flops %d leaf_changes %d to_later_leaf %d length_um %.0f was %.0f" \
            $index $clock [llength $order] $crossings $later $after $before]
        incr index
    }
    puts $report "repeaters removed [scan_drop_unloaded $unloaded]"
    puts $report [format "total length_um %.0f was %.0f" $total_after $total_before]
    close $listing
    close $report
    puts [exec cat $report_file]
}
