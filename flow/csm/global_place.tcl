set start $::env(BUILD)/3_pdn.odb
source flow/csm/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN FLOPS
# Every DFFHQN is replaced by the SDFH of the same drive and threshold, with
# its scan enable on the scan_en pin. swapMaster refuses masters with other
# pins, so the flop is made anew under its own name. The synchronizer stages
# of csm_sync and csm_reset_sync, listed by synthesis, stay plain flops.
set sync_flops {}
set listing [open $build/1_synth.sync]
foreach name [split [string trim [read $listing]] "\n"] {
    set name [string map {\[ \\[ \] \\]} $name]
    if {[$block findInst $name] eq "NULL"} {
        error "synchronizer flop $name is not in the netlist"
    }
    dict set sync_flops $name 1
}
close $listing

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavor]} {
        continue
    }
    if {[dict exists $sync_flops [$inst getName]]} {
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] $name]
    foreach {pin net} $connections {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
puts "SCAN swapped $swapped flops, kept [dict size $sync_flops] synchronizer flops"

# GLOBAL PLACEMENT
global_placement -density 0.60 -timing_driven -routability_driven -pad_left 1 -pad_right 1

# SCAN CHAINS
# A flop's domain is the clock port at the root of its clock pin, traced back
# through clock gates and buffers.
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set gate [$driver getInst]
        set input [$gate findITerm CLK]
        if {$input eq "NULL"} {
            set input [$gate findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return ""
}

set domains {clk_reg {} clk_core {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $domains $root]} {
        error "scan flop [$inst getName] has clock root '$root'"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $root [list [$inst getName] $x $y]
}

# Chain 0 holds the clk_reg flops. The clk_core flops are cut into fifteen
# strips of equal count from west to east; each strip's chain runs south on
# its west half and north on its east half, so both ends lie near the north
# edge where the scan pins are.
proc order_strip {flops} {
    set flops [lsort -integer -index 1 $flops]
    set half [expr {[llength $flops] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $flops 0 [expr {$half - 1}]]]
    set up [lsort -integer -index 2 [lrange $flops $half end]]
    return [lmap flop [concat $down $up] { lindex $flop 0 }]
}

set chains [list [order_strip [dict get $domains clk_reg]]]
set core_flops [lsort -integer -index 1 [dict get $domains clk_core]]
set count [llength $core_flops]
for {set i 0} {$i < 15} {incr i} {
    set first [expr {$i * $count / 15}]
    set last [expr {($i + 1) * $count / 15 - 1}]
    lappend chains [order_strip [lrange $core_flops $first $last]]
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

set report [open $build/reports/scan_chains.txt w]
for {set i 0} {$i < 16} {incr i} {
    set chain [lindex $chains $i]
    set scan_in [$block findBTerm "scan_in\[$i\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$i\]"]
        $scan_in connect $net
    }
    foreach name $chain {
        set inst [$block findInst $name]
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }

    # The RTL ties scan_out low; the chain's last flop now drives it.
    set scan_out [$block findBTerm "scan_out\[$i\]"]
    $scan_out disconnect
    $scan_out connect $net
    puts $report [format "chain %2d %-8s %5d %s %s" $i [expr {$i == 0 ? "clk_reg" : "clk_core"}] \
        [llength $chain] [lindex $chain 0] [lindex $chain end]]
}
close $report

# Tie cells and nets that the stitching left without a load are removed.
foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
        set net [[lindex [$inst getITerms] 0] getNet]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
        }
    }
}

global_connect
write_db $build/4_global_place.odb
