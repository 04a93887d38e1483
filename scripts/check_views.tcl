lassign $argv folder period
if {$argc != 2} {
    error "usage: tclsh check_views.tcl FOLDER CLK_CORE_PERIOD_PS"
}
set corners {SS TT FF}
set failures 0

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

proc contents {name} {
    set file [open $::folder/$name]
    set text [read $file]
    close $file
    return $text
}

# FILES
set present {}
foreach name [concat {csm.gds csm.lef csm.v pins.rst} \
                  [lmap corner $corners { string cat csm_$corner.spef }] \
                  [lmap corner $corners { string cat csm_$corner.lib }] \
                  {csm_func.sdc csm_shift.sdc}] {
    if {![file exists $folder/$name]} {
        fail "missing $name"
    } elseif {[file size $folder/$name] == 0} {
        fail "empty $name"
    } else {
        lappend present $name
        puts [format "%-16s %12d bytes" $name [file size $folder/$name]]
    }
}

# ABSTRACT, NETLIST, PARASITICS AND PINS
if {"csm.lef" in $present} {
    set text [contents csm.lef]
    foreach pattern {{MACRO csm} {PIN VDD} {PIN VSS} {PIN clk_core}} {
        if {[string first $pattern $text] < 0} {
            fail "csm.lef has no '$pattern'"
        }
    }
}
if {"csm.v" in $present} {
    set text [contents csm.v]
    if {![regexp {module csm \(} $text]} {
        fail "csm.v has no module csm"
    }
    if {[regexp {FILLER|TAPCELL} $text]} {
        fail "csm.v still holds fillers or taps"
    }
}
foreach corner $corners {
    if {"csm_$corner.spef" in $present} {
        set file [open $folder/csm_$corner.spef]
        set head [read $file 200]
        close $file
        if {[string first {*DESIGN "csm"} $head] < 0} {
            fail "csm_$corner.spef is not the parasitics of csm"
        }
    }
}
if {"pins.rst" in $present && [string first "``clk_core``" [contents pins.rst]] < 0} {
    fail "pins.rst has no clk_core row"
}

# CONSTRAINTS
# The views must give the clock ports no driving cell, and must run without
# the sign-off's procedures.
foreach mode {func shift} {
    if {"csm_$mode.sdc" ni $present} {
        continue
    }
    set text [contents csm_$mode.sdc]
    if {![regexp {create_clock -name clk_core -period ([0-9.]+)} $text -> written]} {
        fail "csm_$mode.sdc creates no clk_core"
    } elseif {$mode eq "func" && $written != $period} {
        fail "csm_func.sdc gives clk_core $written ps, not $period ps"
    }
    if {[regexp -line {^set_driving_cell .*\{clk_(core|reg)\}} $text line]} {
        fail "csm_$mode.sdc drives a clock port: $line"
    }
    if {[regexp -line {^(source |.*(mean_clock_arrival|at_mean_arrival|clock_arrival::)).*$} $text line]} {
        fail "csm_$mode.sdc still calls the sign-off's procedures: $line"
    }
    if {![regexp {set_input_delay [0-9.]+ -clock} $text]} {
        fail "csm_$mode.sdc has no input delays"
    }
}

# LIBERTY
# Arcs are gathered by port (bus bits together), related pin and type, from
# the delay and constraint tables. Delays are read at the 4 fF load of the
# constraints, between the table's neighbouring indices.
proc at_load {index values load} {
    for {set i 1} {$i < [llength $index]} {incr i} {
        if {[lindex $index $i] >= $load || $i == [llength $index] - 1} {
            set x0 [lindex $index [expr {$i - 1}]]
            set x1 [lindex $index $i]
            set y0 [lindex $values [expr {$i - 1}]]
            set y1 [lindex $values $i]
            return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
        }
    }
    return [lindex $values 0]
}

set arcs {}
foreach corner $corners {
    if {"csm_$corner.lib" ni $present} {
        continue
    }
    set text [contents csm_$corner.lib]
    if {[string first {cell ("csm")} $text] < 0} {
        fail "csm_$corner.lib has no cell csm"
        continue
    }
    set port ""
    set table ""
    set index {}
    foreach line [split $text \n] {
        if {[regexp {^\s*pin\("([^"\[]+)(\[[0-9]+\])?"\)} $line -> port]} {
            set related ""
            set type ""
        } elseif {[regexp {related_pin : "([^"]+)"} $line -> related]} {
        } elseif {[regexp {timing_type : (\w+)} $line -> type]} {
        } elseif {[regexp {^\s*(\w+)\((template_[0-9]+|scalar)\)} $line -> table]} {
        } elseif {[regexp {index_1\("([^"]+)"\)} $line -> index]} {
            set index [split [string map {" " ""} $index] ,]
        } elseif {[regexp {values\("([^"]+)"\)} $line -> values] && ![string match *transition $table]} {
            set values [split [string map {" " ""} $values] ,]
            set value [expr {[llength $values] > 1 ? [at_load $index $values 4.0] : [lindex $values 0]}]
            set key [list $corner $port $related $type]
            if {[dict exists $arcs $key]} {
                lassign [dict get $arcs $key] low high
                set value [list [expr {min($low, $value)}] [expr {max($high, $value)}]]
            } else {
                set value [list $value $value]
            }
            dict set arcs $key $value
        }
    }
}

# Every arc group the models hold, and a few that each must hold.
foreach corner $corners {
    if {"csm_$corner.lib" ni $present} {
        continue
    }
    foreach expected {
        {clk_core {} min_clock_tree_path}
        {clk_core {} max_clock_tree_path}
        {clk_reg {} max_clock_tree_path}
        {dsi0_data clk_core setup_rising}
        {dsi1_data clk_core hold_rising}
        {pcs_data clk_core rising_edge}
        {reg_rdata clk_reg rising_edge}
    } {
        if {![dict exists $arcs [list $corner {*}$expected]]} {
            fail "csm_$corner.lib has no [lindex $expected 2] arc to [lindex $expected 0]"
        }
    }
}

puts ""
puts [format "%-18s %-9s %-20s %15s %15s %15s" port related type {*}[lmap corner $corners { string cat "$corner min/max" }]]
set rows [lsort -unique [lmap key [dict keys $arcs] { lrange $key 1 end }]]
foreach row [lsort -index 0 [lsort -index 1 [lsort -index 2 $rows]]] {
    set line [format "%-18s %-9s %-20s" {*}$row]
    foreach corner $corners {
        set key [list $corner {*}$row]
        if {![dict exists $arcs $key]} {
            append line [format " %15s" -]
            continue
        }
        append line [format " %15s" [join [lmap value [dict get $arcs $key] { format %.1f $value }] /]]
    }
    puts $line
}

# The fast corner's clock-to-output must be the shortest and the slow
# corner's the longest, or a session read the wrong cells.
set order {}
foreach corner $corners {
    if {"csm_$corner.lib" in $present && [dict exists $arcs [list $corner pcs_data clk_core rising_edge]]} {
        lappend order [lindex [dict get $arcs [list $corner pcs_data clk_core rising_edge]] 1]
    }
}
if {[llength $order] == 3 && !([lindex $order 2] < [lindex $order 1] && [lindex $order 1] < [lindex $order 0])} {
    fail "clock to pcs_data is not shortest at FF and longest at SS: $order"
}

puts ""
if {$failures} {
    puts "views: $failures failures"
    exit 1
}
puts "views: PASS"
