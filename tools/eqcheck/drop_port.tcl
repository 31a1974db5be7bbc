lassign $argv top port
set text [read stdin]

set header_pattern "module\\s+\\\\?${top}\\s*\\((\[^;\]*)\\)\\s*;"
if {![regexp -indices $header_pattern $text whole ports]} {
    puts stderr "drop_port: no module $top"
    exit 1
}
set kept {}
set dropped 0
foreach name [split [string range $text {*}$ports] ","] {
    if {[string trim $name] eq $port} {
        incr dropped
    } else {
        lappend kept [string trim $name]
    }
}
if {$dropped != 1} {
    puts stderr "drop_port: $port is not a port of $top"
    exit 1
}
set header "module $top ([join $kept ",\n    "]);"
set text [string replace $text {*}$whole $header]

set declaration "\\moutput(\\s+wire)?(\\s*\\\[\[^\]\]*\\\])?\\s+${port}\\s*;"
if {[regsub -all $declaration $text "wire\\2 ${port};" text] != 1} {
    puts stderr "drop_port: no single output declaration of $port"
    exit 1
}
puts -nonewline $text
