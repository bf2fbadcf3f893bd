source flow/common.tcl

set failures 0

proc result {item ok detail} {
    if {$ok} {
        puts "PASS $item $detail"
    } else {
        puts "FAIL $item $detail"
        incr ::failures
    }
}

# The specification's limits, in percent.
set hold_limit 7.0
set slvt_limit 28.0
# The release goal for hold buffers, in percent of cell area (releases 1.2 and 1.3; the sign-off
# configuration states it beside its own goals). From release 1.3 a missed goal fails the check.
set hold_goal 2.0

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# STANDARD CELLS
# Macros, taps, fill and decaps are left out of the counts and areas.
set cells 0
set area 0.0
set slvt 0
set slvt_area 0.0
set hold 0
set hold_area 0.0
set other_delay_cells 0
set hold_pattern "^$::env(CHECK_HOLD_PREFIX)\[0-9\]+$"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
        || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    set cell_area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[string match *_SL $name]} {
        incr slvt
        set slvt_area [expr {$slvt_area + $cell_area}]
    }
    if {[regexp $hold_pattern [$inst getName]]} {
        incr hold
        set hold_area [expr {$hold_area + $cell_area}]
    } elseif {[string match HB* $name]} {
        incr other_delay_cells
    }
}
if {$cells == 0} {
    result cells 0 "no standard cells in $::env(CHECK_DB)"
    puts "$failures failed"
    exit 1
}

# HOLD BUFFERS
# Hold repair names each buffer or delay cell that it inserts with its prefix and a number.
set hold_pct [expr {100.0 * $hold_area / $area}]
result hold_buffers [expr {$hold_pct < $hold_limit}] \
    [format "%.2f%% of cell area, limit under %.0f%% (%d cells named %s<number>, %.1f of %.1f um2; %d other delay cells)" \
        $hold_pct $hold_limit $hold $::env(CHECK_HOLD_PREFIX) $hold_area $area $other_delay_cells]
result hold_buffer_goal [expr {$hold_pct <= $hold_goal}] \
    [format "%.2f%% of cell area, goal at most %.1f%%" $hold_pct $hold_goal]

# THRESHOLD MIX
set slvt_pct [expr {100.0 * $slvt / $cells}]
result slvt [expr {$slvt_pct <= $slvt_limit}] \
    [format "%.2f%% of cells, limit %.0f%% (%d of %d; %.2f%% of cell area)" \
        $slvt_pct $slvt_limit $slvt $cells [expr {100.0 * $slvt_area / $area}]]

puts [format "FIGURE hold_buffer_area_pct %.2f" $hold_pct]
puts [format "FIGURE slvt_cells_pct %.2f" $slvt_pct]
puts "$failures failed"
exit [expr {$failures > 0}]
