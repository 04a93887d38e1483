set start $::env(BUILD)/6_clock.odb
source flow/csm/setup.tcl
source flow/csm/port_registers.tcl
source flow/csm/repair_hold.tcl

set block [ord::get_db_block]

# CONSTRAINTS ON THE BUILT TREE
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]

# CLOCK ROOT SPACING
# The tree builder gives the root of every gated branch a double-spaced
# rule, and the descriptor table alone holds 96 such roots,
# in the densest tiles of the block. With CLOCK_NDR=trunk only the nets of
# the two ungated trees above their first branch keep the rule.
if {[info exists ::env(CLOCK_NDR)] && $::env(CLOCK_NDR) eq "trunk"} {
    set spaced 0
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] eq "NULL"} {
            continue
        }
        if {[regexp {^(clk_core|clk_reg)(_regs)?$|^clknet_[0-9_]+_clk_(core|reg)(_regs)?$} [$net getName]]} {
            incr spaced
            continue
        }
        $net setNonDefaultRule NULL
    }
    puts "ROUTE $spaced clock nets keep the double-spaced rule"
}

# GLOBAL ROUTE
# Signals use M2 to M7 above the cells' M1 pins, and the tree stays on M4
# to M7. M8 and M9 carry power only. The router stops when overflow remains,
# so detailed routing never starts on a congested guide.
set_routing_layers -signal M2-M7 -clock M4-M7
# The cells' pins crowd M2 and M3, where most detailed-route violations
# arise, so those layers keep more room for pin access.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.25
global_route -congestion_iterations 30 -congestion_report_file $build/reports/7_route_congestion.rpt -verbose

# MIDDLE BAND
# The funnel and slot logic between the two reorder rows is the wire-bound
# region, so its routing use is reported apart from the whole block's.
set north_row {}
set south_row {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
        continue
    }
    if {[string match u_rob0/* [$inst getName]]} {
        lappend north_row [$inst getBBox]
    } else {
        lappend south_row [$inst getBBox]
    }
}
set band_x0 [tcl::mathfunc::min {*}[lmap box [concat $north_row $south_row] { $box xMin }]]
set band_x1 [tcl::mathfunc::max {*}[lmap box [concat $north_row $south_row] { $box xMax }]]
set band_y0 [tcl::mathfunc::max {*}[lmap box $south_row { $box yMax }]]
set band_y1 [tcl::mathfunc::min {*}[lmap box $north_row { $box yMin }]]

# Guide use of a region is the guides' wire length on M2 to M7 over the
# tracks that the region holds, a figure to compare regions by rather than
# the router's own capacity.
proc guide_use {file x0 y0 x1 y1} {
    set tech [[ord::get_db] getTech]
    set gcell 1e9
    set demand 0.0
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[llength $line] != 5} {
            continue
        }
        lassign $line left bottom right top layer
        if {$layer eq "M1"} {
            continue
        }
        set gcell [expr {min($gcell, $right - $left, $top - $bottom)}]
        set width [expr {min($right, $x1) - max($left, $x0)}]
        set height [expr {min($top, $y1) - max($bottom, $y0)}]
        if {$width > 0 && $height > 0} {
            set demand [expr {$demand + double($width) * $height * [[$tech findLayer $layer] getPitch]}]
        }
    }
    close $channel
    set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
    if {$demand == 0.0} {
        error "no guides in the region of $file"
    }
    return [expr {100.0 * $demand / $gcell / $area / 6}]
}

write_guides $build/7_route.guide
set core [$block getCoreArea]
set global_use [guide_use $build/7_route.guide [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set band_use [guide_use $build/7_route.guide $band_x0 $band_y0 $band_x1 $band_y1]
puts [format "ROUTE guide use %.1f%% of the block, %.1f%% of the middle band" $global_use $band_use]

# REPAIR ON GLOBAL ROUTES
# Wire parasitics of the guides replace the placement estimate. Only real
# misses of setup are repaired here, because detailed routes have come out
# faster than their guides on this kit.
estimate_parasitics -global_routing
set before [list [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow] \
    [sta::worst_slack -min -scene fast]]
# Slew and load are repaired with the test case analysis lifted, since it
# hides the scan_en and test_mode nets, and with 20% of margin for the step
# from guides to routed wires. The guides' estimate misses the resistance of
# long nets with many loads, so fanout is held to 24 and wires to 60 um, in
# the flow only.
unset_case_analysis [get_ports {scan_en test_mode}]
set_max_fanout 24 [current_design]
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 60
read_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]
repair_timing -setup -setup_margin 0 -repair_tns 100
# Routed wires can take more hold slack than the guides show on long SRAM
# address nets, so hold is repaired with HOLD_MARGIN_GLOBAL to spare.
repair_hold -hold_margin $::env(HOLD_MARGIN_GLOBAL) -max_buffer_percent 50
global_route -start_incremental
detailed_placement -max_displacement {60 60}
global_route -end_incremental -congestion_report_file $build/reports/7_route_congestion_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing

# The hold buffers, their legalization and the incremental route cost setup,
# so setup is repaired once more on the new routes. The hold buffers also
# load their drivers' nets, so slew is repaired first.
set after_hold [sta::worst_slack -max -scene slow]
unset_case_analysis [get_ports {scan_en test_mode}]
set_max_fanout 24 [current_design]
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 60
read_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]
repair_timing -setup -setup_margin 0 -repair_tns 100
global_route -start_incremental
detailed_placement -max_displacement {60 60}
global_route -end_incremental -congestion_report_file $build/reports/7_route_congestion_repair2.rpt
check_placement -verbose
estimate_parasitics -global_routing

# The second setup repair and its incremental route cost hold again, so
# hold is repaired once more on the final guides, with setup held at its
# margin.
set before_last_hold [sta::worst_slack -min -scene fast]
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -fields {slew capacitance fanout}
repair_hold -hold_margin $::env(HOLD_MARGIN_LAST) -setup_margin 0 -max_buffer_percent 50
global_route -start_incremental
detailed_placement -max_displacement {60 60}
global_route -end_incremental -congestion_report_file $build/reports/7_route_congestion_repair3.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_checks -path_delay min -scenes fast -group_path_count 5 -format end

# ANTENNAS
# The kit's technology LEF states no antenna rules; the repair runs all the
# same and the check is reported.
repair_antennas -iterations 5 -ratio_margin 30
set antennas_global [check_antennas]

# REPORT OF THE GLOBAL STAGE
set report [open $build/reports/7_global_route.txt w]
puts $report [format "global_setup_slack_slow_ps %.1f" [lindex $before 0]]
puts $report [format "global_setup_tns_slow_ps %.1f" [lindex $before 1]]
puts $report [format "global_hold_slack_fast_ps %.1f" [lindex $before 2]]
puts $report [format "after_hold_repair_setup_slack_slow_ps %.1f" $after_hold]
puts $report [format "before_last_hold_repair_hold_slack_fast_ps %.1f" $before_last_hold]
foreach scene {slow fast} {
    puts $report [format "repaired_setup_slack_%s_ps %.1f" $scene [sta::worst_slack -max -scene $scene]]
    puts $report [format "repaired_hold_slack_%s_ps %.1f" $scene [sta::worst_slack -min -scene $scene]]
}
puts $report [format "guide_use_pct %.1f" $global_use]
puts $report [format "guide_use_middle_band_pct %.1f" $band_use]
puts $report "antenna_violations_global $antennas_global"
unset_case_analysis [get_ports {scan_en test_mode}]
puts $report "slew_violations [sta::max_slew_violation_count]"
puts $report "capacitance_violations [sta::max_capacitance_violation_count]"
read_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]
puts $report "instances [llength [$block getInsts]]"
# Port-register skew on the guides' parasitics, to judge the tree before
# detailed routing. Routed wires move it further than the tree stage shows.
foreach line [port_skew_lines [port_clock_pins] 40.0] {
    puts $report $line
}
close $report

# The final guides, after the repairs' incremental routes, are kept beside
# the database for the routed-database ECO.
write_guides $build/7_global_route_final.guide
write_db $build/7_global_route.odb
