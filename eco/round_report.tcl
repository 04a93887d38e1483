lassign $argv round start before_func before_shift after_func after_shift edits touch

proc read_figures {path} {
    set figures {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
            error "$path: unparsed line '$line'"
        }
        dict set figures {*}$line
    }
    close $file
    if {![dict size $figures]} {
        error "$path holds no figures"
    }
    return $figures
}

set before [dict merge [read_figures $before_func] [read_figures $before_shift]]
set after [dict merge [read_figures $after_func] [read_figures $after_shift]]

puts "ECO $round at clk_core 909 ps, from $start"
puts ""
puts "# TIMING ON EXTRACTED WIRES (ps)"
puts [format "%-28s %8s %8s" figure before after]
dict for {name value} $before {
    if {![dict exists $after $name]} {
        error "$name is missing after the round"
    }
    puts [format "%-28s %8.1f %8.1f" $name $value [dict get $after $name]]
}

# The edits' summary lines come before the per-instance list.
puts ""
puts "# EDITS"
set file [open $edits]
set summary 0
while {[gets $file line] >= 0} {
    if {[regexp {^(added|removed|resized|swapped|moved|nets_rerouted|drc_violations|antenna_violations) \d+$} $line]} {
        puts $line
        incr summary
    }
}
close $file
if {$summary != 8} {
    error "$edits: $summary of 8 summary lines"
}

puts ""
puts "# TOUCHED INSTANCES AND SLVT SHARE"
set file [open $touch]
puts -nonewline [read $file]
close $file
