set start $::env(BUILD)/7_repair.odb
source flow/csm/setup.tcl

# TIMING ECO ON THE ROUTED DATABASE
# The routed block is timed on its extracted wires, and the setup and hold
# misses that remain are repaired by threshold swaps alone: the LVT, RVT and
# SLVT masters of a cell differ only in their implant layers, so a swap
# leaves every pin, wire and via where it was and needs no routing.
# Inserted buffers would need a detailed route, which does not stay
# incremental on this block.
# Each round repairs hold at FF, then setup at SS, each swap checked against
# the other corner; the stage runs at most ECO_ROUNDS rounds and stops once
# both corners are met or a round changes nothing.
set block [ord::get_db_block]
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 8}]
set sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]
# Slack to reach, in ps: the spread seen between the flow's extraction and
# sign-off's on this block is a few picoseconds.
set hold_target 3.0
set setup_target 3.0
# A swap must leave this much slack at the other corner on the cell's paths.
set guard 10.0
# Swaps move no wire, so the repair stage's extraction stands for the whole
# stage. Extracting here would also drop the router's patches from the
# database that this stage writes.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set spef $build/7_repair.spef
foreach scene {slow fast} {
    read_spef -corner $scene $spef
}
read_sdc $sdc

proc figures {} {
    return [list [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow] \
        [sta::worst_slack -min -scene fast] [sta::total_negative_slack -min -scene fast]]
}

# Threshold flavours from slowest to fastest.
set ::flavors {R L SL}
proc flavor_step {master step} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavor]} {
        return ""
    }
    set index [expr {[lsearch $::flavors $flavor] + $step}]
    if {$index < 0 || $index >= [llength $::flavors]} {
        return ""
    }
    set name $stem[lindex $::flavors $index]
    if {[[ord::get_db] findMaster $name] eq "NULL"} {
        return ""
    }
    return $name
}

# The cells that drive a path's data pins, the endpoint's own cell left out.
# A path's points begin at the launching register's clock pin, so the
# clock network is not among them.
proc path_cells {path_end} {
    set cells {}
    set names {}
    set end_cell [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]]
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {$name eq $end_cell || $name in $names} {
            continue
        }
        lappend names $name
        lappend cells $cell
    }
    return $cells
}

# The worst slack of paths through a cell's outputs at a corner.
proc cell_slack {cell kind scene} {
    set worst 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        foreach path_end [find_timing_paths -through $pin -path_delay $kind -scenes $scene -group_path_count 1] {
            set worst [expr {min($worst, [get_property $path_end slack])}]
        }
    }
    return $worst
}

proc swap {cell master} {
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
}

# A swap drops the parasitics of the cell's nets from the timer, so the
# extracted wires are read again after every batch of swaps.
proc reload_parasitics {} {
    global spef
    foreach scene {slow fast} {
        read_spef -corner $scene $spef
    }
}

# One batch over the endpoints that miss a target: kind min slows cells down
# for hold at FF, kind max speeds them up for setup at SS. Each endpoint gets
# at most one swap a batch, on the cell nearest to it whose paths keep the
# guard at the other corner. A path end lives only until the next timing
# query, so every figure is taken from it at once.
proc repair_batch {kind target guard} {
    if {$kind eq "min"} {
        set scene fast
        set other_kind max
        set other_scene slow
        set step -1
    } else {
        set scene slow
        set other_kind min
        set other_scene fast
        set step 1
    }
    set endpoints {}
    foreach path_end [find_timing_paths -path_delay $kind -scenes $scene -group_path_count 2000 \
            -endpoint_path_count 1 -slack_max $target -sort_by_slack] {
        lappend endpoints [get_property $path_end endpoint]
    }
    set chosen {}
    foreach endpoint $endpoints {
        set now [find_timing_paths -to $endpoint -path_delay $kind -scenes $scene -group_path_count 1]
        if {![llength $now]} {
            continue
        }
        set cells [path_cells [lindex $now 0]]
        foreach cell [lreverse $cells] {
            set name [get_full_name $cell]
            if {[dict exists $chosen $name]} {
                break
            }
            set master [get_property $cell ref_name]
            # Clock gates and registers keep their masters for setup, since
            # their clock pins load the tree. For hold, a scan flop that
            # launches a path straight into the next flop's scan input may
            # take the slower flavour: its clock pin loads the tree with
            # 0.52 fF at RVT against 0.54 fF at LVT.
            if {[regexp {^(DFF|ICG|DHL|DLL|ASYNC)} $master]
                    || ($kind eq "max" && [string match SDF* $master])} {
                continue
            }
            set other [flavor_step $master $step]
            if {$other eq "" || [cell_slack $cell $other_kind $other_scene] < $guard} {
                continue
            }
            dict set chosen $name [list $cell $master $other]
            break
        }
    }
    if {![dict size $chosen]} {
        return 0
    }
    set other_before [sta::worst_slack -$other_kind -scene $other_scene]
    dict for {name entry} $chosen {
        lassign $entry cell master other
        swap $cell $other
    }
    reload_parasitics
    # The batch stands only if the other corner kept its worst slack, or
    # stayed met.
    set other_after [sta::worst_slack -$other_kind -scene $other_scene]
    if {$other_after < min($other_before, 0.0)} {
        dict for {name entry} $chosen {
            lassign $entry cell master other
            swap $cell $master
        }
        reload_parasitics
        puts "ECO batch of [dict size $chosen] $kind swaps undone: other corner fell from $other_before to $other_after"
        return 0
    }
    dict for {name entry} $chosen {
        lassign $entry cell master other
        lappend ::swapped [list $name $master $other]
    }
    return [dict size $chosen]
}

set ::swapped {}
set history {}
set figures [figures]
lappend history [list 0 {*}$figures 0 0]
puts [format "ECO round 0: setup %.1f ps (TNS %.1f) at SS, hold %.1f ps (TNS %.1f) at FF" {*}$figures]
for {set round 1} {$round <= $rounds} {incr round} {
    lassign $figures setup setup_tns hold hold_tns
    if {$setup >= $setup_target && $hold >= $hold_target} {
        break
    }
    set hold_swaps [repair_batch min $hold_target $guard]
    set setup_swaps [repair_batch max $setup_target $guard]
    set figures [figures]
    lappend history [list $round {*}$figures $hold_swaps $setup_swaps]
    puts [format "ECO round $round: setup %.1f ps (TNS %.1f) at SS, hold %.1f ps (TNS %.1f) at FF" {*}$figures]
    if {$hold_swaps + $setup_swaps == 0} {
        break
    }
}

# PORT REGISTER CLOCK PATHS
# The tree stage balances the port registers on the placement's wire
# estimate, so a clock gate that ends up driving a long routed wire can
# leave its port register late by more than the sign-off's 5% of the
# period. The gate and the buffers between it and such a register take the
# next faster flavour, which keeps every pin and wire like any other swap.
# The swaps stand only if both corners keep their targets or their slack.
source flow/csm/port_registers.tcl
set port_target [expr {[info exists ::env(PORT_SKEW_TARGET)] ? $::env(PORT_SKEW_TARGET) : 38.0}]

proc clock_path_cells {pin} {
    set cells {}
    set net [get_nets -of_objects $pin]
    while {[llength $cells] < 4} {
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            break
        }
        set cell [get_cells -of_objects $driver]
        lappend cells $cell
        if {[string match ICG* [get_property $cell ref_name]]} {
            break
        }
        set input [get_pins -of_objects $cell -filter "direction == input"]
        if {[llength $input] != 1} {
            break
        }
        set net [get_nets -of_objects $input]
    }
    return $cells
}

set port_clocks [port_clock_pins]
set port_swaps {}
for {set step 0} {$step < 2} {incr step} {
    lassign [::clock_arrival::measure clk_core] name latencies means
    set mean [dict get $means slow]
    set chosen {}
    dict for {pin corners} $latencies {
        set pin_name [sta::get_full_name $pin]
        if {![dict exists $port_clocks $pin_name]} {
            continue
        }
        set late [expr {([dict get $corners slow] - $mean) * 1e12}]
        if {$late <= $port_target} {
            continue
        }
        puts [format "ECO port register %s is %.1f ps late at SS" $pin_name $late]
        foreach cell [clock_path_cells $pin] {
            set cell_name [get_full_name $cell]
            set master [get_property $cell ref_name]
            set other [flavor_step $master 1]
            if {$other ne "" && ![dict exists $chosen $cell_name]} {
                dict set chosen $cell_name [list $cell $master $other]
            }
        }
    }
    if {![dict size $chosen]} {
        break
    }
    set before_swaps [figures]
    dict for {cell_name entry} $chosen {
        lassign $entry cell master other
        swap $cell $other
    }
    reload_parasitics
    lassign $before_swaps setup_before - hold_before -
    lassign [figures] setup_after - hold_after -
    if {$setup_after < min($setup_before, $setup_target) || $hold_after < min($hold_before, $hold_target)} {
        dict for {cell_name entry} $chosen {
            lassign $entry cell master other
            swap $cell $master
        }
        reload_parasitics
        puts "ECO port clock swaps undone: setup $setup_after, hold $hold_after"
        break
    }
    dict for {cell_name entry} $chosen {
        lassign $entry cell master other
        lappend ::swapped [list $cell_name $master $other]
        lappend port_swaps $cell_name
    }
}
set port_lines [port_skew_lines $port_clocks [expr {0.05 * $::CORE_PERIOD}]]
foreach line $port_lines {
    puts "ECO $line"
}

write_db $build/7_eco.odb

# REPORTS
set report [open $build/reports/7_eco.txt w]
puts $report "# round setup_ss_ps setup_tns_ss_ps hold_ff_ps hold_tns_ff_ps hold_swaps setup_swaps"
foreach row $history {
    lassign $row round setup setup_tns hold hold_tns hold_swaps setup_swaps
    puts $report [format "round %d %.1f %.1f %.1f %.1f %d %d" $round $setup $setup_tns $hold $hold_tns $hold_swaps $setup_swaps]
}
puts $report "instances [llength [$block getInsts]]"
puts $report "port_clock_swaps [llength $port_swaps]"
foreach line $port_lines {
    puts $report $line
}
puts $report "cells_swapped [llength [lsort -unique [lmap entry $::swapped { lindex $entry 0 }]]]"
foreach entry $::swapped {
    puts $report "swap [join $entry { }]"
}
close $report
report_checks -path_delay max -group_path_count 10 -scenes slow -format end >> $build/reports/7_eco.txt
report_checks -path_delay min -group_path_count 10 -scenes fast -format end >> $build/reports/7_eco.txt
