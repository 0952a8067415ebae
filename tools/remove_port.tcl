# ============================================================================
# remove_port.tcl - takes an output port off a netlist copy
# ============================================================================
# Run as: tclsh tools/remove_port.tcl TOP PORT SOURCE TARGET

lassign $argv top port source target

set channel [open $source]
set text    [read $channel]
close $channel

# Port list of the top module
if {![regexp -indices "module\\s+$top\\s*\\(\[^;\]*\\);" $text header]} {
    puts stderr "remove_port: no module $top in $source"
    exit 1
}
lassign $header first last
set ports [string range $text $first $last]
set found [regsub "\\s*,\\s*$port\\M" $ports "" ports]
if {!$found} {
    set found [regsub "\\(\\s*$port\\s*,\\s*" $ports "(" ports]
}
if {$found != 1} {
    puts stderr "remove_port: $port is not in the port list of $top"
    exit 1
}
set text [string replace $text $first $last $ports]

# Its declaration becomes a wire, so that its drivers stay connected
set declaration "(\\n\\s*)output(\\s+\\\[\[^\\\]\]*\\\])?\\s+$port\\s*;"
if {[regsub $declaration $text "\\1wire\\2 $port;" text] != 1} {
    puts stderr "remove_port: no single output declaration of $port in $source"
    exit 1
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
