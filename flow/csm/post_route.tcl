set start $::env(BUILD)/7_route.odb
source flow/csm/setup.tcl
source flow/csm/repair_hold.tcl

set block [ord::get_db_block]
set sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]
set spef_in [expr {[info exists ::env(REPAIR_SPEF)] ? $::env(REPAIR_SPEF) : "$build/7_route.spef"}]
set out [expr {[info exists ::env(REPAIR_OUT)] ? $::env(REPAIR_OUT) : $build}]

# CONSTRAINTS ON THE EXTRACTED WIRES
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
foreach scene {slow fast} {
    read_spef -corner $scene $spef_in
}
read_sdc $sdc

# ELECTRICAL MISSES
# Slew and load are judged with the test case analysis lifted, as
# at the global route, because scan_en and test_mode switch in shift mode.
proc electrical {} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    set counts [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    read_sdc $::sdc
    return $counts
}
set before [electrical]
set timing_before [list [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene fast]]
puts "REPAIR before: slew [lindex $before 0], capacitance [lindex $before 1]"

set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# HOLD MISSES
# A hold miss from a register straight into a scan input or a data pin has
# no cell that the ECO stage may swap, so it gets hold cells here, on the
# extracted wires, with setup held at zero. The target is the ECO stage's.
set hold_margin [expr {[info exists ::env(HOLD_MARGIN_ROUTED)] ? $::env(HOLD_MARGIN_ROUTED) : 3.0}]
set hold_short [expr {[sta::worst_slack -min -scene fast] < $hold_margin \
    || [sta::worst_slack -min -scene slow] < $hold_margin}]
puts "REPAIR hold before: [format %.1f [sta::worst_slack -min -scene fast]] ps at FF"

# LATE PORT REGISTERS
# The tree stage balances port registers on the placement's wire estimate.
# A register that it moved below a one-drive clock gate can find the gate
# driving a long routed wire, and then lies far beyond the mean arrival.
# That gate is sized up, with only its nets routed again; the ECO stage's
# threshold swaps take what is left. A late register that the tree stage
# gave a sibling buffer of its own (port_clock_*) can lie far from it, and
# the buffer then drives a long wire alone. The register goes back to the
# buffer's input net, and the buffer is removed.
source flow/csm/port_registers.tcl
set port_target [expr {[info exists ::env(PORT_SKEW_TARGET)] ? $::env(PORT_SKEW_TARGET) : 38.0}]
set port_clocks [port_clock_pins]
lassign [::clock_arrival::measure clk_core] clock_name latencies means
set mean [dict get $means slow]
set late_gates {}
set bypassed {}
set moved {}
set raised_moves 0
set ::port_midway_buffers 0
dict for {pin corners} $latencies {
    set pin_name [sta::get_full_name $pin]
    if {![dict exists $port_clocks $pin_name]} {
        continue
    }
    set late [expr {([dict get $corners slow] - $mean) * 1e12}]
    if {$late <= $port_target} {
        continue
    }
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 1 && [string match port_clock_* [get_full_name [get_cells -of_objects $driver]]]
            && [llength [get_pins -of_objects $net -filter "direction == input"]] == 1} {
        set buffer [get_full_name [get_cells -of_objects $driver]]
        dict set bypassed $buffer [sta::sta_to_db_pin $pin]
        lappend moved $pin_name
        puts [format "REPAIR port register %s is %.1f ps late at SS, buffer %s removed" $pin_name $late $buffer]

        # A one-drive clock gate that fed the buffer takes the register's
        # long wire as well, and its edge there is too slow, so it is sized
        # up as a late register's gate is.
        set source [get_pins -of_objects [get_nets -of_objects [get_pins $buffer/A]] -filter "direction == output"]
        if {[llength $source] == 1} {
            set gate [get_cells -of_objects $source]
            if {[regexp {^ICGx1_ASAP7_75t_(.*)$} [get_property $gate ref_name] -> flavor]} {
                dict set late_gates [get_full_name $gate] ICGx2_ASAP7_75t_$flavor
                puts [format "REPAIR gate %s takes the wire of %s" [get_full_name $gate] $pin_name]
            }
        }
        continue
    }
    for {set level 0} {$level < 4} {incr level} {
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            break
        }
        set cell [get_cells -of_objects $driver]
        if {[regexp {^ICGx1_ASAP7_75t_(.*)$} [get_property $cell ref_name] -> flavor]} {
            dict set late_gates [get_full_name $cell] ICGx2_ASAP7_75t_$flavor
            puts [format "REPAIR port register %s is %.1f ps late at SS, gate %s" $pin_name $late [get_full_name $cell]]
            break
        }
        set input [get_pins -of_objects $cell -filter "direction == input"]
        if {[llength $input] != 1} {
            break
        }
        set net [get_nets -of_objects $input]
    }
}

# SLOW CLOCK EDGES
# A tree net that also runs to a distant branch can leave the registers near
# its driver with a slow clock edge on the routed wires, which the tree
# stage's wire estimate does not show. Those registers get a buffer of their
# own at their centroid, so that their edge no longer waits on the long wire.
# The limit is judged at SS, whose edges are slower than the sign-off's TT.
set clock_slew_target [expr {[info exists ::env(CLOCK_SLEW_TARGET)] ? $::env(CLOCK_SLEW_TARGET) : 50.0}]
set slow_clock_nets {}
foreach pin [get_pins -hierarchical */CLK] {
    if {![string match *DF* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $clock_slew_target} {
        dict lappend slow_clock_nets [get_full_name [get_nets -of_objects $pin]] $pin
        puts [format "REPAIR clock pin %s has a %.1f ps edge at SS" [get_full_name $pin] $slew]
    }
}

set touched_nets {}
set added {}
set clock_buffers 0
set resized {}
set drc_violations 0
if {[tcl::mathop::+ {*}$before] > 0 || $hold_short || [dict size $late_gates] > 0
    || [dict size $bypassed] > 0 || [dict size $slow_clock_nets] > 0} {
    # ROUTING SETTINGS OF THE GLOBAL STAGE
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2 0.5
    set_global_routing_layer_adjustment M3 0.4
    set_global_routing_layer_adjustment M4-M7 0.25

    # REPAIR
    # The resizer works on the extracted wires. Only its new and resized
    # cells are legalized, and only their nets lose their wires and are
    # routed again; every other cell and wire stays where it was.
    # Fanout is left to the global stage's limit, since holding it here as
    # well adds hundreds of buffers whose nets the detailed route must visit.
    global_route -start_incremental
    dict for {buffer_name clock_pin} $bypassed {
        set buffer [$block findInst $buffer_name]
        set source [[$buffer findITerm A] getNet]
        set own [[$buffer findITerm Y] getNet]
        $clock_pin disconnect
        $clock_pin connect $source
        if {[$own getWire] ne "NULL"} {
            odb::dbWire_destroy [$own getWire]
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $own
        dict set touched_nets [$source getName] $source
        set hold_short 1
    }
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin 10 -cap_margin 10
    read_sdc $sdc
    dict for {gate master} $late_gates {
        replace_cell [get_cells $gate] [lindex [get_lib_cells */$master] 0]
    }

    # The new clock buffers delay their registers' edges, so hold is
    # repaired whenever they were added.
    set micron [$block getDbUnitsPerMicron]
    dict for {net_name pins} $slow_clock_nets {
        set x 0.0
        set y 0.0
        foreach pin $pins {
            lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] pin_x pin_y
            set x [expr {$x + double($pin_x) / $micron / [llength $pins]}]
            set y [expr {$y + double($pin_y) / $micron / [llength $pins]}]
        }
        set name clock_edge_[incr clock_buffers]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $net_name] -load_pins $pins \
            -location [list $x $y] -buffer_name $name -net_name ${name}_net
        set hold_short 1
    }
    if {$hold_short} {
        repair_hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 1
    }

    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name]} {
            lappend added $inst
        } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
            lappend resized $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    foreach inst [concat $added $resized] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched_nets [$net getName] $net
            }
        }
    }
    # The router can end the session on a pin without an access point on a
    # net that was not touched (DRT-1231). The make rule then runs the stage
    # again with that pin in REPAIR_UNROUTE_PINS, and its net is routed anew.
    if {[info exists ::env(REPAIR_UNROUTE_PINS)]} {
        foreach pin_path [regexp -all -inline {\S+} $::env(REPAIR_UNROUTE_PINS)] {
            set split [string last / $pin_path]
            set inst_name [string range $pin_path 0 [expr {$split - 1}]]
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {\\ {}} $inst_name]]
            }
            if {$inst eq "NULL"} {
                error "REPAIR_UNROUTE_PINS names $pin_path, which the database does not hold"
            }
            set net [[$inst findITerm [string range $pin_path [expr {$split + 1}] end]] getNet]
            puts "REPAIR unroutes [$net getName] for $pin_path"
            dict set touched_nets [$net getName] $net
        }
    }
    dict for {name net} $touched_nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file $out/reports/7_repair_congestion.rpt

    # DETAILED ROUTE OF THE TOUCHED NETS
    detailed_route -output_drc $out/reports/7_repair_drc.rpt -droute_end_iter 64 -verbose 1
    set drc [open $out/reports/7_repair_drc.rpt]
    while {[gets $drc line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr drc_violations
        }
    }
    close $drc
    if {$drc_violations > 0} {
        write_db $out/7_repair_failed.odb
        error "the post-route repair left $drc_violations routing violations"
    }
}

write_db $out/7_repair.odb

# EXTRACTION
# Extraction drops the router's patches, so it follows the database write.
if {[dict size $touched_nets] > 0} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/7_repair.spef
    foreach scene {slow fast} {
        read_spef -corner $scene $out/7_repair.spef
    }
    read_sdc $sdc

    # LATE PORT REGISTERS ON THE NEW WIRES
    # A register taken off its sibling buffer still hangs on the long wire
    # that the buffer drove. Read on the new extraction, one that is still
    # later than the target moves one more level up the tree, at most twice,
    # through a BUFx4 halfway along the wire, which keeps its clock edge
    # within the slew limit. Its nets are routed again.
    for {set pass 0} {$pass < 2 && [llength $moved] > 0} {incr pass} {
        lassign [::clock_arrival::measure clk_core] clock_name latencies means
        set mean [dict get $means slow]
        set raised {}
        dict for {pin corners} $latencies {
            set pin_name [sta::get_full_name $pin]
            if {$pin_name ni $moved} {
                continue
            }
            set late [expr {([dict get $corners slow] - $mean) * 1e12}]
            set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            if {$late <= $port_target || [llength $driver] != 1} {
                continue
            }
            set cell [get_cells -of_objects $driver]
            set input [get_pins -of_objects $cell -filter "direction == input"]
            if {![string match BUF* [get_property $cell ref_name]] || [llength $input] != 1
                    || [string match port_midway_* [get_full_name $cell]]} {
                continue
            }
            set db_pin [sta::sta_to_db_pin $pin]
            lappend raised [list $db_pin [$db_pin getNet] [[sta::sta_to_db_pin $input] getNet] $pin_name]
            puts [format "REPAIR port register %s is %.1f ps late at SS on the new wires, moved above %s" \
                $pin_name $late [get_full_name $cell]]
        }
        if {![llength $raised]} {
            break
        }
        global_route -start_incremental
        set midway {}
        set micron [$block getDbUnitsPerMicron]
        foreach move $raised {
            lassign $move db_pin old new pin_name
            $db_pin disconnect
            $db_pin connect $new
            set driver_location {}
            foreach iterm [$new getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver_location [[$iterm getInst] getLocation]
                }
            }
            lassign $driver_location driver_x driver_y
            lassign [[$db_pin getInst] getLocation] register_x register_y
            set name port_midway_[incr ::port_midway_buffers]
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$new getName]] \
                -load_pins [get_pins $pin_name] \
                -location [list [expr {($driver_x + $register_x) / 2.0 / $micron}] [expr {($driver_y + $register_y) / 2.0 / $micron}]] \
                -buffer_name $name -net_name ${name}_net
            set own [$db_pin getNet]
            foreach iterm [$own getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend midway [[$iterm getInst] getName]
                }
            }
            foreach net [list $old $new $own] {
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
                dict set touched_nets [$net getName] $net
            }
        }
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getName] ni $midway && [$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        check_placement -verbose
        foreach name $midway {
            foreach iterm [[$block findInst $name] getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
        }
        global_route -end_incremental
        detailed_route -output_drc $out/reports/7_repair_drc.rpt -droute_end_iter 64 -verbose 1
        set drc [open $out/reports/7_repair_drc.rpt]
        while {[gets $drc line] >= 0} {
            if {[string match "violation type:*" $line]} {
                incr drc_violations
            }
        }
        close $drc
        if {$drc_violations > 0} {
            write_db $out/7_repair_failed.odb
            error "the post-route repair left $drc_violations routing violations"
        }
        write_db $out/7_repair.odb
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $out/7_repair.spef
        foreach scene {slow fast} {
            read_spef -corner $scene $out/7_repair.spef
        }
        read_sdc $sdc
        incr raised_moves [llength $raised]
    }
} else {
    file copy -force $spef_in $out/7_repair.spef
}
set after [electrical]

# REPORT
set report [open $out/reports/7_repair.txt w]
puts $report "slew_violations [lindex $before 0] [lindex $after 0]"
puts $report "capacitance_violations [lindex $before 1] [lindex $after 1]"
puts $report "cells_added [llength $added]"
puts $report "cells_resized [llength $resized]"
puts $report "port_gates_sized [dict size $late_gates]"
puts $report "port_buffers_removed [dict size $bypassed]"
puts $report "port_registers_raised $raised_moves"
puts $report "clock_buffers_added $clock_buffers"
puts $report "nets_rerouted [dict size $touched_nets]"
puts $report "drc_violations $drc_violations"
puts $report [format "setup_slack_slow_ps %.1f %.1f" [lindex $timing_before 0] [sta::worst_slack -max -scene slow]]
puts $report [format "hold_slack_fast_ps %.1f %.1f" [lindex $timing_before 1] [sta::worst_slack -min -scene fast]]
puts $report "instances [llength [$block getInsts]]"
close $report
