set ::env(CORE_PERIOD) 943
set start $::env(ECO_DB)
source flow/csm/setup.tcl

set block [ord::get_db_block]

# The count means something only on a routed database with a built tree,
# timed on extracted wires.
set clock_net [[$block findBTerm clk_core] getNet]
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] ne "CORE" || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        error "$start has no clock tree: clk_core drives [[$iterm getInst] getName] directly"
    }
}
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
if {$routed == 0} {
    error "$start has no routed wires"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file join [file dirname $start] eco_paths.spef]
write_spef $spef
read_spef -corner slow $spef
file delete $spef
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]

# ENDPOINTS UNDER THE ECO STEP
# 34 ps is the part of the 943 ps period that the step to 909 ps takes away.
set step 34.0
set period [get_property [get_clocks clk_core] period]
if {abs($period - 943.0) > 0.01} {
    error "clk_core is timed at $period ps, not 943 ps"
}
set worst [sta::worst_slack -max -scene slow]
if {![string is double -strict $worst] || $worst > 1e6} {
    error "no constrained setup path at the slow corner"
}

set endpoints 0
set cells {}
foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max $step \
        -group_path_count 1000000 -endpoint_path_count 1] {
    incr endpoints
    foreach pin [[$path_end path] pins] {
        if {[$pin is_top_level_port]} {
            continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {[[$inst getMaster] isBlock] || ($net ne "NULL" && [$net getSigType] eq "CLOCK")} {
            continue
        }
        dict set cells [$inst getName] 1
    }
}

set instances 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match FILLER* [[$inst getMaster] getName]]} {
        incr instances
    }
}
set share [expr {100.0 * [dict size $cells] / $instances}]
puts [format "eco_endpoints %d" $endpoints]
puts [format "eco_cells %d" [dict size $cells]]
puts [format "instances %d" $instances]
puts [format "eco_cells_pct %.2f" $share]
puts [format "setup_slack_slow_ps %.1f" $worst]

# SINGLE-CYCLE LOOPS
# The packer's fill pointer and the FEC remainder registers feed back within
# one cycle, so no pipeline stage can help them at 909 ps.
foreach {name pattern} {fill_pointer u_pack/fill_reg* fec_parity u_fec/g_codeword*u_parity/remainder_reg*} {
    set pins {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend pins [sta::find_pin [$inst getName]/D]
        }
    }
    if {![llength $pins]} {
        error "no register matches $pattern"
    }
    set loop_worst 1e9
    foreach path_end [find_timing_paths -path_delay max -scenes slow -to $pins -group_path_count 1000 -endpoint_path_count 1] {
        set loop_worst [expr {min($loop_worst, [$path_end slack] * 1e12)}]
    }
    if {$loop_worst > 1e6} {
        error "no setup path ends at $pattern"
    }
    puts [format "loop_%s_setup_slack_slow_ps %.1f" $name $loop_worst]
}
