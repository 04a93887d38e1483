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

set sram_hangs {}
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
    lappend sram_hangs [format "%s/%s %s %.1f" $name $terminal [$net getName] [expr {double($distance) / $dbu}]]
}

# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the mean arrival at the registers, which is known
# only now, so the constraints are read again with the tree marked as built.
# Clock nets get wire estimates only once their clocks are propagated.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]

# PORT REGISTER SKEW
# Port budgets count from the mean arrival, and the tree is frozen for the
# 909 ps revision, so every port register must stay within 45 ps of the mean.
# The builder balances gated branches coarsely and the scan chains end on
# flops anywhere. An early port register gets a buffer ahead of its clock
# pin, and a late one is hung on the net above its leaf buffer.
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

# Each pass moves a port register that is more than 30 ps from the mean at
# the slow corner, or 18 ps at the fast one, one step toward it.
proc balance_port_registers {} {
    set moved 0
    for {set pass 0} {$pass < 3} {incr pass} {
        lassign [::clock_arrival::measure clk_core] name latencies means
        set port_clocks [port_clock_pins]
        set count 0
        dict for {pin corners} $latencies {
            if {![dict exists $port_clocks [sta::get_full_name $pin]]} {
                continue
            }
            set slow [expr {([dict get $corners slow] - [dict get $means slow]) * 1e12}]
            set fast [expr {([dict get $corners fast] - [dict get $means fast]) * 1e12 / 0.6}]
            set off [expr {abs($slow) > abs($fast) ? $slow : $fast}]
            set clock_pin [sta::sta_to_db_pin $pin]
            if {$off < -30.0} {
                set block [ord::get_db_block]
                set name skew_buffer_[incr ::skew_buffers]
                set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
                set net [odb::dbNet_create $block ${name}_clock]
                $net setSigType CLOCK
                set source [$clock_pin getNet]
                $clock_pin disconnect
                [$buffer findITerm A] connect $source
                [$buffer findITerm Y] connect $net
                $clock_pin connect $net
                $buffer setLocation {*}[[$clock_pin getInst] getLocation]
                $buffer setPlacementStatus PLACED
                incr count
            } elseif {$off > 30.0} {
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
                    incr count
                }
            }
        }
        estimate_parasitics -placement
        incr moved $count
        if {$count == 0} {
            break
        }
    }
    puts "CLOCK $moved moves of port registers toward the mean"
}

set ::skew_buffers 0
balance_port_registers

# SRAM INPUT BRANCHES
# The SRAM inputs need 50 ps of hold, several buffers at the fast corner, and
# hold repair puts them on the driver's net, where they also delay the
# logic that shares it (the FEC parity loop lost 26 ps so). Every SRAM input
# whose net feeds other pins gets a buffer of its own first, so that hold
# delay lands on the SRAM's branch only.
set branches 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set terminal [$iterm getMTerm]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]
                || [$terminal getSigType] eq "CLOCK" || [string match *clk [$terminal getName]]
                || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 2} {
            continue
        }
        set name sram_branch_[incr branches]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
        set branch [odb::dbNet_create $block ${name}_net]
        $iterm disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $branch
        $iterm connect $branch
        set box [$iterm getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
    }
}
puts "CLOCK $branches SRAM inputs given a branch of their own"
estimate_parasitics -placement

# REPAIR
# The tree's root and its delay buffers start below the clk_core pin, which
# stands over the north reorder row, so legalization may carry them past it.
# Setup keeps the same 20 ps margin as placement. Hold is repaired at both
# corners with 5 ps to spare, because the flow's parasitic estimate is a few
# picoseconds off the extracted figures that sign-off reads. The scan chains
# are stitched by place, not by clock branch, so most scan inputs need a hold
# buffer, far more than the repair's default share of new buffers.
repair_design
detailed_placement -max_displacement {60 60}
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin 5 -setup_margin $::env(SETUP_MARGIN) -max_buffer_percent 50

detailed_placement -max_displacement {60 60}
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Legalization and hold buffers shift the arrivals again, so the port
# registers are balanced once more on legal places.
balance_port_registers
detailed_placement -max_displacement {60 60}
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
repair_timing -hold -hold_margin 5 -setup_margin $::env(SETUP_MARGIN) -max_buffer_percent 50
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
foreach line $sram_hangs {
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
