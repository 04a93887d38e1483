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
            # Registers and clock gates keep their masters: their clock pins
            # load the tree.
            if {[regexp {^(SDF|DFF|ICG|DHL|DLL|ASYNC)} $master]} {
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

write_db $build/7_eco.odb

# REPORTS
set report [open $build/reports/7_eco.txt w]
puts $report "# round setup_ss_ps setup_tns_ss_ps hold_ff_ps hold_tns_ff_ps hold_swaps setup_swaps"
foreach row $history {
    lassign $row round setup setup_tns hold hold_tns hold_swaps setup_swaps
    puts $report [format "round %d %.1f %.1f %.1f %.1f %d %d" $round $setup $setup_tns $hold $hold_tns $hold_swaps $setup_swaps]
}
puts $report "instances [llength [$block getInsts]]"
puts $report "cells_swapped [llength [lsort -unique [lmap entry $::swapped { lindex $entry 0 }]]]"
foreach entry $::swapped {
    puts $report "swap [join $entry { }]"
}
close $report
report_checks -path_delay max -group_path_count 10 -scenes slow -format end >> $build/reports/7_eco.txt
report_checks -path_delay min -group_path_count 10 -scenes fast -format end >> $build/reports/7_eco.txt
