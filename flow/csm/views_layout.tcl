set out $::env(VIEW_OUT)
set_thread_count $::env(THREADS)

read_db $::env(VIEW_DB)
set block [ord::get_db_block]

# ABSTRACT
write_abstract_lef $out/csm.lef

# NETLIST
# Fillers and well taps carry no logic and no Liberty view, so the netlist
# leaves them out. Tie cells stay, because they drive logic inputs.
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        dict incr physical [$master getName]
    }
}
write_verilog -remove_cells [dict keys $physical] $out/csm.v

set report [open $out/reports/netlist.txt w]
dict for {master count} $physical {
    puts $report "left_out $master $count"
}
close $report

# PARASITICS
# ASAP7 has one extraction rule set, so every corner gets the same parasitics.
# The cut resistances come with the database's technology.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner {SS TT FF} {
    write_spef $out/csm_$corner.spef
}

# PINS
source flow/csm/views_pins.tcl
