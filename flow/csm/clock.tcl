set start $::env(BUILD)/5_place.odb
source flow/csm/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_net [[$block findBTerm clk_core] getNet]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the flops around them, and hold repair then runs out of room at
# their pins. Their clock pins leave the clock net for the build and are hung
# on the register tree afterwards.
set sram_pins {}
foreach iterm [$core_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend sram_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
}
foreach pin $sram_pins {
    lassign $pin name terminal
    [[$block findInst $name] findITerm $terminal] disconnect
}
puts "CLOCK [llength $sram_pins] SRAM clock pins taken off clk_core"

# SCAN ENABLE TREE
# Case analysis holds scan_en and test_mode constant in the functional
# constraints, so repair passes over their nets, and scan_en alone reaches
# every scan flop. Both are repaired for slew and load with the case analysis
# lifted, before the tree claims its places.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
read_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]
detailed_placement -max_displacement {60 60}

# TREE
# Clock wires are estimated on M5 (setup), where the tree is routed, and
# every level uses the same strong buffer.
set_placement_padding -global -left 1 -right 1
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
    -sink_clustering_enable -repair_clock_nets

# SRAMS ON THE REGISTER TREE
# Each SRAM clock pin joins the nearest leaf net of the ungated clk_core tree
# that clocks flops, so the macro sees the latency of the registers that
# drive and read it.
proc clock_root {inst} {
    while {1} {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return gated
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return unknown
        }
        set net [$input getNet]
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return unknown
        }
        set inst $driver
    }
}

set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL"} {
        continue
    }
    set flops 0
    foreach iterm [$net getITerms] {
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            incr flops
        }
    }
    if {$flops == 0 || [clock_root $inst] ne "clk_core"} {
        continue
    }
    lassign [$inst getLocation] x y
    lappend leaves [list $net $x $y]
}
if {![llength $leaves]} {
    error "no ungated leaf of the clk_core tree clocks flops"
}

set report_hang {}
foreach pin $sram_pins {
    lassign $pin name terminal
    set iterm [[$block findInst $name] findITerm $terminal]
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best {}
    foreach leaf $leaves {
        lassign $leaf net x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {![llength $best] || $distance < [lindex $best 1]} {
            set best [list $net $distance]
        }
    }
    lassign $best net distance
    $iterm connect $net
    lappend report_hang [format "%s/%s %s %.1f" $name $terminal [$net getName] [expr {double($distance) / $dbu}]]
}

# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the mean arrival at the registers, which is known
# only now, so the constraints are read again with the tree marked as built.
# The tree builder leaves the platform's clock wire estimate behind, which
# put 110 ps more insertion on the tree, so the M5 estimate is set again.
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]

# PORT REGISTER SKEW
# Port budgets count from the mean arrival, and the tree is frozen for the
# 909 ps revision, so every port register must stay within 45 ps of the mean.
# The builder balances gated branches coarsely and the scan chains end on
# flops anywhere, so a port register more than 35 ps off is moved: an early
# one gets a buffer ahead of its clock pin, a late one is hung on the net
# above its leaf buffer.
proc port_clock_pins {} {
    set pins {}
    foreach path_end [find_timing_paths -from [get_ports {dsi* pcs_ready}] -path_delay max \
            -group_path_count 100000 -endpoint_path_count 1] {
        dict set pins [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]]/CLK 1
    }
    foreach path_end [find_timing_paths -to [get_ports {pcs_data* pcs_valid stat_* scan_out*}] -path_delay max \
            -group_path_count 100000 -endpoint_path_count 1] {
        dict set pins [get_full_name [get_cells -of_objects [get_property $path_end startpoint]]]/CLK 1
    }
    return $pins
}

lassign [::clock_arrival::measure clk_core] name latencies means
set port_clocks [port_clock_pins]
set mean [dict get $means slow]
set moved 0
dict for {pin corners} $latencies {
    set pin_name [sta::get_full_name $pin]
    if {![dict exists $port_clocks $pin_name]} {
        continue
    }
    set off [expr {([dict get $corners slow] - $mean) * 1e12}]
    set clock_pin [sta::sta_to_db_pin $pin]
    if {$off < -35.0} {
        set buffers [expr {int(ceil((-$off - 20.0) / 15.0))}]
        for {set i 0} {$i < $buffers} {incr i} {
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin -buffer_name skew_buffer_${moved}_$i
        }
        incr moved
    } elseif {$off > 35.0} {
        set leaf NULL
        foreach iterm [[$clock_pin getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set leaf [$iterm getInst]
            }
        }
        if {$leaf ne "NULL" && [string match BUF* [[$leaf getMaster] getName]]} {
            set upper [[$leaf findITerm A] getNet]
            $clock_pin disconnect
            $clock_pin connect $upper
            incr moved
        }
    }
}
puts "CLOCK $moved port registers moved toward the mean"
estimate_parasitics -placement

# REPAIR
# Setup keeps the same 20 ps margin as placement. Hold is repaired at both
# corners with 10 ps to spare, because the flow's parasitic estimate is a few
# picoseconds off the extracted figures that sign-off reads.
# The tree's root and its delay buffers start below the clk_core pin, which
# stands over the north reorder row, so legalization may carry them past it.
repair_design
detailed_placement -max_displacement {60 60}
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin 10 -setup_margin $::env(SETUP_MARGIN)

detailed_placement -max_displacement {60 60}
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set report_file $build/reports/6_clock.txt
set report [open $report_file w]
foreach scene {slow fast} {
    puts $report [format "setup_slack_%s_ps %.1f" $scene [sta::worst_slack -max -scene $scene]]
    puts $report [format "setup_tns_%s_ps %.1f" $scene [sta::total_negative_slack -max -scene $scene]]
    puts $report [format "hold_slack_%s_ps %.1f" $scene [sta::worst_slack -min -scene $scene]]
    puts $report [format "hold_tns_%s_ps %.1f" $scene [sta::total_negative_slack -min -scene $scene]]
}

lassign [::clock_arrival::measure clk_core] name latencies means
set port_clocks [port_clock_pins]
foreach scene {slow fast} {
    set mean [dict get $means $scene]
    set worst 0.0
    set worst_pin ""
    set low 1e9
    set high -1e9
    dict for {pin corners} $latencies {
        set latency [dict get $corners $scene]
        set low [expr {min($low, $latency)}]
        set high [expr {max($high, $latency)}]
        if {[dict exists $port_clocks [sta::get_full_name $pin]]} {
            set off [expr {abs($latency - $mean)}]
            if {$off > $worst} {
                set worst $off
                set worst_pin [sta::get_full_name $pin]
            }
        }
    }
    puts $report [format "clock_latency_mean_%s_ps %.1f" $scene [expr {$mean * 1e12}]]
    puts $report [format "clock_latency_range_%s_ps %.1f %.1f" $scene [expr {$low * 1e12}] [expr {$high * 1e12}]]
    puts $report [format "port_skew_%s_ps %.1f %s" $scene [expr {$worst * 1e12}] $worst_pin]
}
puts $report "port_registers [dict size $port_clocks]"

set counts {cells 0 area 0.0 LVT 0 RVT 0 SLVT 0 clock_buffers 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    dict incr counts cells
    dict set counts area [expr {[dict get $counts area] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    switch -glob [$master getName] {
        *_ASAP7_75t_SL { dict incr counts SLVT }
        *_ASAP7_75t_R { dict incr counts RVT }
        *_ASAP7_75t_L { dict incr counts LVT }
    }
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        dict incr counts clock_buffers
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $report "instances [llength [$block getInsts]]"
puts $report "placed_cells [dict get $counts cells]"
puts $report "clock_buffers [dict get $counts clock_buffers]"
puts $report [format "cell_area_um2 %.1f" [dict get $counts area]]
puts $report [format "utilization_pct %.1f" [expr {100.0 * ([dict get $counts area] + $::env(MACRO_AREA)) / $core_area}]]
foreach flavor {LVT RVT SLVT} {
    puts $report [format "share_%s_pct %.1f" $flavor [expr {100.0 * [dict get $counts $flavor] / [dict get $counts cells]}]]
}
foreach line $report_hang {
    puts $report "sram_clock $line"
}
close $report

report_clock_skew -scenes slow
report_checks -path_delay max -group_path_count 20 -scenes slow -format end >> $report_file
report_checks -path_delay min -group_path_count 20 -scenes fast -format end >> $report_file
report_checks -path_delay max -group_path_count 20 -scenes slow -fields {slew capacitance fanout} > $build/reports/6_clock_paths.txt
report_checks -path_delay min -group_path_count 20 -scenes fast -fields {slew capacitance fanout} >> $build/reports/6_clock_paths.txt

global_connect
write_db $build/6_clock.odb
