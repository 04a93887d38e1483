set start $::env(BUILD)/7_route.odb
source flow/csm/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FILL
# Every row is filled so that the wells run unbroken to the taps, which stay
# in place.
filler_placement -prefix FILLER_ {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose
global_connect

# FINAL CHECKS
set antennas [check_antennas]
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
if {$unrouted > 0} {
    error "$unrouted signal nets have no wires"
}

set fillers 0
set taps 0
foreach inst [$block getInsts] {
    switch -glob [[$inst getMaster] getName] {
        FILLER* { incr fillers }
        TAPCELL* { incr taps }
    }
}

# DATABASE, DEF AND NETLIST
write_db $build/8_final.odb
write_def $build/8_final.def
write_verilog $build/8_final.v

# TIMING ON EXTRACTED WIRES
# Each corner reads the extracted wires on its own, because one shared read
# left the fast corner's hold a few picoseconds off.
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/8_final.spef
foreach scene {slow fast} {
    read_spef -corner $scene $build/8_final.spef
}

# REPORTS
set report_file $build/reports/8_final.txt
set report [open $report_file w]
foreach scene {slow fast} {
    puts $report [format "setup_slack_%s_ps %.1f" $scene [sta::worst_slack -max -scene $scene]]
    puts $report [format "setup_tns_%s_ps %.1f" $scene [sta::total_negative_slack -max -scene $scene]]
    puts $report [format "hold_slack_%s_ps %.1f" $scene [sta::worst_slack -min -scene $scene]]
    puts $report [format "hold_tns_%s_ps %.1f" $scene [sta::total_negative_slack -min -scene $scene]]
}
puts $report "antenna_violations $antennas"
puts $report "instances [llength [$block getInsts]]"
puts $report "fillers $fillers"
puts $report "taps $taps"
close $report

report_checks -path_delay max -group_path_count 10 -scenes slow -format end >> $report_file
report_checks -path_delay min -group_path_count 10 -scenes fast -format end >> $report_file
