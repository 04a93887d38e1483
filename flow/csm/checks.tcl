# Object queries fail on a name that matches nothing, so the constraints are
# read strictly here.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::sta::$command ::sta::${command}_unchecked
    proc ::sta::$command {args} [string map [list COMMAND $command] {
        set found [::sta::COMMAND_unchecked {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            error "COMMAND $args matches nothing"
        }
        return $found
    }]
    rename ::$command {}
    interp alias {} ::$command {} ::sta::$command
}

set start $::env(BUILD)/4_global_place.odb
source flow/csm/setup.tcl

set block [ord::get_db_block]
set failures {}
set report [open $build/reports/flow_checks.txt w]
proc result {name passed detail} {
    upvar report report failures failures
    puts $report [format "%-4s %-14s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} {
        lappend failures $name
    }
}

# ENDPOINTS
result func_sdc 1 "functional constraints read with every name matched"
set clean [check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -multiple_clock -loops]
result constrained $clean "check_setup in func mode"

# CONSTRAINTS
# The shift constraints are read into a mode of their own only to prove that
# every name in them matches. Their endpoints are not judged here, because
# OpenSTA passes no edge through a clock gate whose test enable is held at 1.
set shift_read [catch {read_sdc -mode shift constraints/shift.sdc} message]
result shift_sdc [expr {!$shift_read}] [expr {$shift_read ? $message : "constraints/shift.sdc read with every name matched"}]

# MACROS
set dbu [$block getDbUnitsPerMicron]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set problems {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend problems "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "$name leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend problems "$name is off the manufacturing grid"
    }
    foreach other $macros {
        set near [$other getBBox]
        set apart [expr {[$near xMin] >= [$box xMax] || [$near xMax] <= [$box xMin] || [$near yMin] >= [$box yMax] || [$near yMax] <= [$box yMin]}]
        if {$other ne $inst && !$apart && [string compare $name [$other getName]] < 0} {
            lappend problems "$name overlaps [$other getName]"
        }
    }
}
result macros [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join $problems "; "] : "[llength $macros] macros placed legally"}]

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
result supply_pins [expr {$unconnected == 0}] "$unconnected supply pins without a net"
# Cells are not yet on their rows, so the grid is checked as a floorplan:
# every shape joined to the M9 pins, and every supply pin on its net above.
foreach net {VDD VSS} {
    set connected [expr {![catch {check_power_grid -net $net -floorplanning} message] && $message == 1}]
    result grid_$net $connected "check_power_grid -net $net -floorplanning"
}

close $report
puts [exec cat $build/reports/flow_checks.txt]
if {[llength $failures]} {
    error "flow checks failed: $failures"
}
