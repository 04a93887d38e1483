# PORT REGISTERS
# Port budgets count from the mean clock arrival, so every port register must
# stay near it: within 5% of the period, 45.45 ps at 909 ps, since the tree is
# frozen for the 909 ps revision. Port registers are counted as sign-off
# counts them: the register at the far end of each endpoint's worst path,
# setup or hold, that starts at an input port or ends at an output port. The
# reset pins are asynchronous inputs and start none. The scan ports count
# too, so the first and last flop of every chain are port registers wherever
# the chain order put them.
proc port_clock_pins {} {
    set pins {}
    foreach side {max min} {
        foreach path_end [find_timing_paths -path_delay $side -group_path_count 10000000] {
            set start [get_property $path_end startpoint]
            set end [get_property $path_end endpoint]
            if {[$end is_top_level_port]} {
                if {![$start is_top_level_port]} {
                    dict set pins [get_full_name [get_cells -of_objects $start]]/CLK 1
                }
            } elseif {[$start is_top_level_port] && [get_full_name $start] ni {rst_core_n rst_reg_n}} {
                dict set pins [get_full_name [get_cells -of_objects $end]]/CLK 1
            }
        }
    }
    return $pins
}

# Lines 'port_skew_SCENE_ps WORST PIN' and 'port_registers_over_SCENE N',
# the port registers' largest distance from the mean arrival of all clk_core
# registers and the count beyond the 909 ps bar less a margin, and the
# latency summary of each scene, on the session's current parasitics.
proc port_skew_lines {port_clocks bar_ps} {
    lassign [::clock_arrival::measure clk_core] name latencies means
    set lines {}
    foreach scene {slow fast} {
        set mean [dict get $means $scene]
        set worst 0.0
        set worst_pin ""
        set over 0
        set low 1e9
        set high -1e9
        dict for {pin corners} $latencies {
            set latency [dict get $corners $scene]
            set low [expr {min($low, $latency)}]
            set high [expr {max($high, $latency)}]
            if {[dict exists $port_clocks [sta::get_full_name $pin]]} {
                set off [expr {abs($latency - $mean)}]
                if {$off * 1e12 > $bar_ps} {
                    incr over
                }
                if {$off > $worst} {
                    set worst $off
                    set worst_pin [sta::get_full_name $pin]
                }
            }
        }
        lappend lines [format "clock_latency_mean_%s_ps %.1f" $scene [expr {$mean * 1e12}]]
        lappend lines [format "clock_latency_range_%s_ps %.1f %.1f" $scene [expr {$low * 1e12}] [expr {$high * 1e12}]]
        lappend lines [format "port_skew_%s_ps %.1f %s" $scene [expr {$worst * 1e12}] $worst_pin]
        lappend lines [format "port_registers_over_%.0f_ps_%s %d" $bar_ps $scene $over]
    }
    return $lines
}
