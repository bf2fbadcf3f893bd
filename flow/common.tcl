source flow/settings.tcl
set_thread_count $threads
file mkdir $build_dir $build_dir/reports
set stage_start [clock milliseconds]

proc read_slow_libraries {} {
    foreach lib $::slow_libs {
        read_liberty $lib
    }
}

proc open_stage {name} {
    read_slow_libraries
    read_db $::build_dir/$name.odb
}

# Run time and peak memory of the stage, from the process's own status.
proc save_stage {name {def 0}} {
    write_db $::build_dir/$name.odb
    if {$def} {
        write_def $::build_dir/$name.def
    }
    set status [open /proc/self/status]
    regexp {VmHWM:\s+(\d+)} [read $status] -> peak_kb
    close $status
    set seconds [expr {([clock milliseconds] - $::stage_start) / 1000.0}]
    set run [open $::build_dir/reports/$name.run w]
    puts $run [format "%s seconds %.1f peak_mb %.0f" $name $seconds [expr {$peak_kb / 1024.0}]]
    close $run
}

proc read_constraints {} {
    read_sdc $::func_sdc
    source $::rc_script
    set_dont_use $::dont_use_cells
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value step} {
    return [expr {round(round($value / $step) * $step * 1000.0) / 1000.0}]
}

# LINK GEOMETRY
# Every stage and the floorplan check derive bands and stripes from the core and the link count, so
# they agree by construction.
proc link_count {} {
    set count 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match {phy_tx_valid*} [$bterm getName]]} {
            incr count
        }
    }
    return $count
}

proc band_count {} {
    return [expr {int(ceil(double([link_count]) / $::links_per_band))}]
}

proc band_range {band} {
    set core [[ord::get_db_block] getCoreArea]
    set top [microns [$core yMax]]
    set height [expr {[microns [$core dy]] / [band_count]}]
    return [list [expr {$top - ($band + 1) * $height}] [expr {$top - $band * $height}]]
}

# The links of a band share its height equally, so a last band with fewer links has taller stripes.
proc stripe_range {link} {
    set band [expr {$link / $::links_per_band}]
    lassign [band_range $band] low high
    set members [expr {min($::links_per_band, [link_count] - $band * $::links_per_band)}]
    set height [expr {($high - $low) / $members}]
    set slot [expr {$link % $::links_per_band}]
    return [list [expr {$high - ($slot + 1) * $height}] [expr {$high - $slot * $height}]]
}

proc link_of_instance {name} {
    if {![regexp {\[(\d+)\\?\]} $name -> link]} {
        error "no link index in $name"
    }
    return $link
}

proc sram_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::macro_master} {
            lappend found $inst
        }
    }
    return $found
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc instances_matching {patterns} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[matches_any [$inst getName] $patterns]} {
            lappend found $inst
        }
    }
    return $found
}

# Trace pins share one x range on the north and south edges: valid first, then the data bits in order.
proc trace_ports {edge} {
    if {![info exists ::trace_width]} {
        set ::trace_width 0
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match {trace_in_data*} [$bterm getName]]} {
                incr ::trace_width
            }
        }
    }
    set prefix [expr {$edge eq "north" ? "trace_in" : "trace_out"}]
    set names [list ${prefix}_valid]
    for {set bit 0} {$bit < $::trace_width} {incr bit} {
        lappend names "${prefix}_data\[$bit\]"
    }
    return $names
}

proc trace_pin_x {bit} {
    set die [[ord::get_db_block] getDieArea]
    set count [llength [trace_ports north]]
    set first [expr {[microns [$die dx]] * $::trace_pin_center - ($count - 1) * $::trace_pin_pitch / 2.0}]
    return [snap [expr {$first + $bit * $::trace_pin_pitch}] $::trace_pin_pitch]
}

proc trace_pin_span {} {
    return [list [trace_pin_x 0] [trace_pin_x [expr {[llength [trace_ports north]] - 1}]]]
}

proc is_scan_flop {inst} {
    return [matches_any [[$inst getMaster] getName] $::scan_masters]
}

# CLOCK DOMAINS
# From each functional clock port, through the root mux, buffers, inverters and clock gates, to the
# clock pins of the scan flops.
proc domain_flops {port} {
    set block [ord::get_db_block]
    set flops {}
    set seen {}
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_scan_flop $inst]} {
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    lappend flops $inst
                }
            } elseif {![[$inst getMaster] isBlock] && ![string match DFF* [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $flops
}
