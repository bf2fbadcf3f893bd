source flow/common.tcl
open_stage 1_floorplan

set block [ord::get_db_block]
set die_width [microns [[$block getDieArea] dx]]
set die_height [microns [[$block getDieArea] dy]]

# FROZEN PINS
# A released block keeps its pins, so every signal pin stands where the pin table puts it. The placer
# below serves only a block without a table.
if {$pin_table ne ""} {
    set tech [[ord::get_db] getTech]
    set handle [open $pin_table]
    set placed 0
    while {[gets $handle line] >= 0} {
        if {[string match #* $line] || [string match pin\t* $line]} {
            continue
        }
        lassign [split $line \t] name layer x_min y_min x_max y_max
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "the pin table names $name, which the netlist does not have"
        }
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] $x_min $y_min $x_max $y_max
        $bpin setPlacementStatus PLACED
        incr placed
    }
    close $handle
    set signals 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {$placed != $signals} {
        error "the pin table places $placed of the $signals signal pins"
    }
    puts "$placed pins from $pin_table"
} else {
    # CLOCK
    place_pin -pin_name clk_link -layer $clock_pin_layer -location [list 0 [expr {$die_height / 2.0}]] \
        -force_to_die_boundary

    # TRACE BUS
    # Bit i enters on the north edge and leaves on the south edge at the same x.
    foreach edge {north south} y [list $die_height 0] {
        set bit 0
        foreach port [trace_ports $edge] {
            place_pin -pin_name $port -layer $trace_pin_layer -location [list [trace_pin_x $bit] $y] \
                -force_to_die_boundary
            incr bit
        }
    }

    # LINKS
    # PHY pins on the west and fabric pins on the east, each link at its stripe's height.
    for {set link 0} {$link < [link_count]} {incr link} {
        lassign [stripe_range $link] low high
        set phy [list "phy_tx_valid\[$link\]" "phy_rx_valid\[$link\]"]
        set fabric [list "fab_tx_valid\[$link\]" "fab_tx_ready\[$link\]" "fab_rx_valid\[$link\]" "fab_rx_ready\[$link\]"]
        for {set bit [expr {64 * $link}]} {$bit < 64 * ($link + 1)} {incr bit} {
            lappend phy "phy_tx_data\[$bit\]" "phy_rx_data\[$bit\]"
            lappend fabric "fab_tx_data\[$bit\]" "fab_rx_data\[$bit\]"
        }
        set_io_pin_constraint -pin_names $phy -region [format "left:%.3f-%.3f" $low $high]
        set_io_pin_constraint -pin_names $fabric -region [format "right:%.3f-%.3f" $low $high]
    }

    # SOUTH EDGE
    # Register bus, barrier, the other clocks, resets, test and scan pins, clear of the trace range.
    set south {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[regexp {^(ahb_|bar_|scan_|rst_|test_mode$|clk_ahb$|clk_test$)} $name]} {
            lappend south $name
        }
    }
    set_io_pin_constraint -pin_names $south -region bottom:*
    lassign [trace_pin_span] first_pin last_pin
    set trace_range [format "%.3f-%.3f" [expr {$first_pin - 1.0}] [expr {$last_pin + 1.0}]]
    place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
        -corner_avoidance $pin_corner_avoidance -exclude bottom:$trace_range -exclude top:*
}

save_stage 2_pins
