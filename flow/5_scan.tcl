source flow/common.tcl
open_stage 4_taps

set db [ord::get_db]
set block [ord::get_db_block]
set enable [[$block findBTerm $scan_enable_port] getNet]

# SCAN FLOP SWAP
# The scan twin has the flop's pins plus SE and SI, so each flop is rebuilt under its own name with the
# same nets and group. SE joins the scan enable now, and SI stays open until the chains are stitched.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set twin ""
    foreach {flop scan} $scan_swap {
        if {[string match ${flop}_* $master_name]} {
            set twin [string map [list $flop $scan] $master_name]
        }
    }
    if {$twin eq ""} {
        continue
    }
    set name [$inst getName]
    if {[matches_any $name $scan_exclude]} {
        lappend kept $name
        continue
    }

    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable
    if {$group ne "NULL"} {
        $group addInst $scan_inst
    }
    incr swapped
}
global_connect

set report [open $build_dir/reports/5_scan.txt w]
puts $report "swapped $swapped"
puts $report "kept [llength $kept]"
foreach name $kept {
    puts $report "kept $name"
}
close $report
puts [exec cat $build_dir/reports/5_scan.txt]

save_stage 5_scan
