set start $::env(BUILD)/7_global_route.odb
source flow/csm/setup.tcl

set block [ord::get_db_block]

# CONSTRAINTS ON THE BUILT TREE
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]

# DETAILED ROUTE
# The guides of the global stage are stored in its database. Each
# iteration's violations are kept, to show where the router spends its time.
detailed_route -output_drc $build/reports/7_route_drc.rpt -drc_report_iter_step 1 \
    -droute_end_iter 64 -verbose 1
set antennas [check_antennas]
set violations 0
set drc [open $build/reports/7_route_drc.rpt]
while {[gets $drc line] >= 0} {
    if {[string match "violation type:*" $line]} {
        incr violations
    }
}
close $drc
if {$violations > 0} {
    write_db $build/7_route_failed.odb
    error "detailed route left $violations violations"
}
write_db $build/7_route.odb
write_def $build/7_route.def

# TIMING ON EXTRACTED WIRES
# Extraction drops the router's patches, so it follows the database write.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_route.spef
foreach scene {slow fast} {
    read_spef -corner $scene $build/7_route.spef
}
read_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]

# REPORTS
set report_file $build/reports/7_route.txt
set report [open $report_file w]
foreach scene {slow fast} {
    puts $report [format "setup_slack_%s_ps %.1f" $scene [sta::worst_slack -max -scene $scene]]
    puts $report [format "setup_tns_%s_ps %.1f" $scene [sta::total_negative_slack -max -scene $scene]]
    puts $report [format "hold_slack_%s_ps %.1f" $scene [sta::worst_slack -min -scene $scene]]
    puts $report [format "hold_tns_%s_ps %.1f" $scene [sta::total_negative_slack -min -scene $scene]]
}
puts $report "antenna_violations $antennas"
puts $report "drc_violations $violations"
puts $report "instances [llength [$block getInsts]]"
# The routed database's guides are what an incremental route of the ECO
# stage starts from.
set guided 0
foreach net [$block getNets] {
    if {[llength [$net getGuides]] > 0} {
        incr guided
    }
}
puts $report "nets_with_guides $guided of [llength [$block getNets]]"
set slvt 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
puts $report "placed_cells $cells"
puts $report [format "share_SLVT_pct %.1f" [expr {100.0 * $slvt / $cells}]]
close $report

report_checks -path_delay max -group_path_count 20 -scenes slow -format end >> $report_file
report_checks -path_delay min -group_path_count 20 -scenes fast -format end >> $report_file
report_checks -path_delay max -group_path_count 20 -scenes slow -fields {slew capacitance fanout} > $build/reports/7_route_paths.txt
