# ============================================================================
# remove_port.tcl : drop output ports from a netlist for equivalence
# ============================================================================

lassign $argv source target module
set ports [lrange $argv 3 end]

set stream [open $source]
set text [read $stream]
close $stream

# Port list of the module header
if {![regexp -indices "module\\s+$module\\s*\\((\[^)\]*)\\)\\s*;" $text -> range]} {
    puts stderr "remove_port.tcl: module $module not found in $source"
    exit 1
}
set names {}
foreach name [split [string range $text {*}$range] ","] {
    lappend names [string trim $name]
}
foreach port $ports {
    set at [lsearch -exact $names $port]
    if {$at < 0} {
        puts stderr "remove_port.tcl: $module has no port $port"
        exit 1
    }
    set names [lreplace $names $at $at]
}
set text [string replace $text {*}$range [join $names ", "]]

# Each port becomes an inner net of the same width.
foreach port $ports {
    set declaration "^(\\s*)output((?:\\s+wire)?(?:\\s+\\\[\\d+:\\d+\\\])?)\\s+$port\\s*;"
    if {[regsub -line $declaration $text "\\1wire\\2 $port;" text] != 1} {
        puts stderr "remove_port.tcl: no single output declaration of $port in $module"
        exit 1
    }
}

set stream [open $target w]
puts -nonewline $stream $text
close $stream
