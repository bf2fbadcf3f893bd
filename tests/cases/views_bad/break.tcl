# BROKEN VIEWS
# Copies of the SS Liberty without the setup arc of phy_rx_valid[3] and with the setup constraints of
# fab_tx_data[100] 5 ps lower, which is optimistic but within the tolerance, and of the LEF with the
# pin fab_rx_data[5] moved 1.728 um along its edge, written over the links in the bad views folder.
lassign $argv good bad

proc matching_brace {text open} {
    set depth 0
    for {set at $open} {$at < [string length $text]} {incr at} {
        switch -- [string index $text $at] {
            "\{" {incr depth}
            "\}" {
                incr depth -1
                if {$depth == 0} {
                    return $at
                }
            }
        }
    }
    error "no closing brace after $open"
}

proc replace_file {path text} {
    file delete $path
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
}

# LIBERTY
set handle [open $good/sorella_llr_SS.lib]
set liberty [read $handle]
close $handle
set pin [string first {pin("phy_rx_valid[3]") } $liberty]
set arc [string first {timing_type : setup_rising;} $liberty $pin]
set group [string last {timing() } $liberty $arc]
if {$pin < 0 || $arc < 0 || $group < $pin || $arc > [matching_brace $liberty [string first "\{" $liberty $pin]]} {
    error "no setup arc on phy_rx_valid\[3\] in $good/sorella_llr_SS.lib"
}
set end [matching_brace $liberty [string first "\{" $liberty $group]]
set liberty [string replace $liberty $group $end ""]
puts "removed the setup arc of phy_rx_valid\[3\]: [expr {$end - $group + 1}] characters"

set pin [string first {pin("fab_tx_data[100]") } $liberty]
set arc [string first {timing_type : setup_rising;} $liberty $pin]
set group [string last {timing() } $liberty $arc]
set pin_end [matching_brace $liberty [string first "\{" $liberty $pin]]
if {$pin < 0 || $arc < 0 || $group < $pin || $arc > $pin_end} {
    error "no setup arc on fab_tx_data\[100\] in $good/sorella_llr_SS.lib"
}
set end [matching_brace $liberty [string first "\{" $liberty $group]]
set arc_text [string range $liberty $group $end]
set lowered ""
set at 0
foreach {whole} [regexp -all -inline -indices {values\([^)]*\)} $arc_text] {
    lassign $whole first last
    set table [string range $arc_text $first $last]
    regsub -all {\-?[0-9]+\.?[0-9]*} $table {[format %.2f [expr {\0 - 5.0}]]} table
    append lowered [string range $arc_text $at [expr {$first - 1}]] [subst -novariables -nobackslashes $table]
    set at [expr {$last + 1}]
}
append lowered [string range $arc_text $at end]
if {$at == 0} {
    error "no constraint table in the setup arc of fab_tx_data\[100\]"
}
set liberty [string replace $liberty $group $end $lowered]
replace_file $bad/sorella_llr_SS.lib $liberty
puts "lowered the setup constraints of fab_tx_data\[100\] by 5 ps"

# LEF
set handle [open $good/sorella_llr.lef]
set lef [read $handle]
close $handle
set pin [string first "PIN fab_rx_data\[5\]\n" $lef]
if {$pin < 0 || ![regexp -indices -start $pin {RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;} $lef rect]} {
    error "no pin fab_rx_data\[5\] with a RECT in $good/sorella_llr.lef"
}
regexp {RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} [string range $lef {*}$rect] -> x1 y1 x2 y2
set moved [format "RECT %.3f %.3f %.3f %.3f ;" $x1 [expr {$y1 + 1.728}] $x2 [expr {$y2 + 1.728}]]
replace_file $bad/sorella_llr.lef [string replace $lef {*}$rect $moved]
puts "moved fab_rx_data\[5\] from $y1 to [expr {$y1 + 1.728}] um"
