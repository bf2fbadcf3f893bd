lassign $argv source target
set names [lrange $argv 2 end]

set file [open $source]
set text [read $file]
close $file

# PORT LIST
# The header of the first module runs from its opening parenthesis to the first ");".
if {![regexp -indices {\mmodule\s+[A-Za-z_][A-Za-z0-9_$]*\s*\(} $text found]} {
    error "no module header in $source"
}
set open_at [lindex $found 1]
set close_at [string first ");" $text $open_at]
set kept {}
set dropped {}
foreach port [split [string range $text [expr {$open_at + 1}] [expr {$close_at - 1}]] ,] {
    set port [string trim $port]
    if {$port in $names} {
        lappend dropped $port
    } else {
        lappend kept $port
    }
}
foreach name $names {
    if {$name ni $dropped} {
        error "no port $name in the header of $source"
    }
}
set text [string replace $text [expr {$open_at + 1}] [expr {$close_at - 1}] [join $kept ",\n    "]]

# DECLARATIONS
# Each dropped output stays as a wire, so the cells that drive it are kept.
foreach name $names {
    set pattern "(?n)^(\\s*)output(\\s+\\\[\[^\\\]\]*\\\])?\\s+[string map {$ \\$} $name]\\s*;"
    if {[regsub $pattern $text "\\1wire\\2 $name;" text] != 1} {
        error "no output declaration of $name in $source"
    }
}

set file [open $target w]
puts -nonewline $file $text
close $file
