# The setup reads the mode's constraints alone, so that no functional
# exception or port delay stays behind in the shift mode.
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
set sdc [dict get {func constraints/func.sdc shift constraints/shift.sdc} $mode]
set ::env(FUNC_SDC) $sdc
set start $::env(ECO_DB)
source flow/csm/setup.tcl

# EXTRACTED WIRES
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
foreach scene {slow fast} {
    read_spef -corner $scene $::env(ECO_SPEF)
}
read_sdc $sdc

# FIGURES
# One figure a line, so that the round's report can gather the modes from
# separate sessions.
set ::figures [open $::env(ECO_FIGURES) w]
proc figure {name value} {
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "no timed path for $name"
    }
    puts $::figures [format "%-28s %8.1f" $name $value]
}

foreach scene {slow fast} {
    figure ${mode}_setup_${scene}_ps [sta::worst_slack -max -scene $scene]
    figure ${mode}_setup_tns_${scene}_ps [sta::total_negative_slack -max -scene $scene]
    figure ${mode}_hold_${scene}_ps [sta::worst_slack -min -scene $scene]
    figure ${mode}_hold_tns_${scene}_ps [sta::total_negative_slack -min -scene $scene]
}

# SINGLE-CYCLE LOOPS
# The packer's fill pointer and the four Reed-Solomon remainder registers
# feed back into themselves within one cycle. Synthesis named the top bit of
# the fill pointer after below_fill[7], which equals it.
if {$mode eq "func"} {
    set loops {
        packer_fill {u_pack/fill_reg* u_pack/below_fill_reg*}
        fec_parity u_fec/g_codeword*.u_parity/remainder_reg*
    }
    foreach {loop pattern} $loops {
        set registers [get_cells $pattern]
        if {[llength $registers] == 0} {
            error "no register matches $pattern"
        }
        set pins [get_pins -of_objects $registers -filter "direction == input && name == D"]
        foreach {kind scene} {max slow min fast} {
            set worst 1e9
            foreach path_end [find_timing_paths -to $pins -path_delay $kind -scenes $scene -group_path_count 1] {
                set worst [expr {min($worst, [get_property $path_end slack])}]
            }
            figure ${loop}_[dict get {max setup min hold} $kind]_${scene}_ps $worst
        }
    }
}
close $::figures
