set build $::env(BUILD)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/4_global_place.odb"}]
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc figure {name value passed {target ""}} {
    upvar failures failures
    puts [format "%-4s %-34s %-14s %s" [expr {$passed ? "ok" : "FAIL"}] $name $value $target]
    if {!$passed} {
        incr failures
    }
}

proc microns {value} {
    upvar dbu dbu
    return [expr {double($value) / $dbu}]
}

# FLOW SETTINGS
# The floorplan stage records its outline, halo and channel in its report.
set settings {}
set listing [open $build/reports/2_floorplan.txt]
foreach line [split [read $listing] "\n"] {
    if {[llength $line] == 2} {
        dict set settings {*}$line
    }
}
close $listing
foreach key {cell_area_um2 macro_area_um2 halo_um channel_um utilization_target} {
    if {![dict exists $settings $key]} {
        error "$build/reports/2_floorplan.txt has no $key"
    }
}
set halo [expr {round([dict get $settings halo_um] * $dbu)}]

# UTILIZATION
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set start [expr {([dict get $settings cell_area_um2] + [dict get $settings macro_area_um2]) / $core_area}]
set target [dict get $settings utilization_target]
# The outline is held at the die limit, so the start utilization follows the
# synthesized area and may lie up to 0.02 above the target that sized it.
figure start_utilization [format %.3f $start] [expr {$start >= $target - 0.01 && $start <= $target + 0.02}] \
    "target $target, -0.01 to +0.02"
set width [microns [$die dx]]
set height [microns [$die dy]]
figure aspect_ratio [format %.3f [expr {$width / $height}]] [expr {$width / $height >= 1.4 && $width / $height <= 1.6}] "1.4 to 1.6, long axis east-west"

# OUTLINE
# Frozen at RTL freeze, and kept by the 1.10 GHz revision.
set outline [format "%.3f x %.3f" $width $height]
set core_outline [format "%.3f x %.3f" [microns [$core dx]] [microns [$core dy]]]
figure die_outline_um $outline [expr {$outline eq "215.136 x 144.180"}] "215.136 x 144.180"
figure core_outline_um $core_outline [expr {$core_outline eq "212.976 x 142.020"}] "212.976 x 142.020"

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } elseif {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
        lappend cells $inst
    }
}
set macro_area 0.0
foreach inst $macros {
    set macro_area [expr {$macro_area + [microns [[$inst getBBox] getDX]] * [microns [[$inst getBBox] getDY]]}]
}
figure macro_area_um2 [format %.1f $macro_area] [expr {abs($macro_area - [dict get $settings macro_area_um2]) < 1.0}] "[dict get $settings macro_area_um2] (16 macros)"
figure macro_count [llength $macros] [expr {[llength $macros] == 16}] 16

# KEEP-OUTS
# No row may reach into a macro grown by its halo, so legal placement keeps
# every cell out. A legalized database (LEGAL=1) is also held to it cell by
# cell; before legalization the placer may still spread cells over a macro.
set legal [expr {[info exists ::env(LEGAL)] && $::env(LEGAL)}]
set rows_in 0
set cells_in 0
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach row [$block getRows] {
        set other [$row getBBox]
        if {[$other xMax] > $x0 && [$other xMin] < $x1 && [$other yMax] > $y0 && [$other yMin] < $y1} {
            incr rows_in
        }
    }
    foreach cell $cells {
        set other [$cell getBBox]
        if {$legal && [$other xMax] > $x0 && [$other xMin] < $x1 && [$other yMax] > $y0 && [$other yMin] < $y1} {
            incr cells_in
        }
    }
}
figure rows_in_macro_keepouts $rows_in [expr {$rows_in == 0}] "0, halo [dict get $settings halo_um] um"
if {$legal} {
    figure cells_in_macro_keepouts $cells_in [expr {$cells_in == 0}] 0
}

# MACRO ROWS AND ORIENTATION
# A macro's pins face west in R0 and MX and east in MY and R180.
proc pin_side {inst} {
    return [expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}]
}

proc macros_of {macros master pattern} {
    set found {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [list [[$inst getBBox] xMin] $inst]
        }
    }
    return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

set channel [expr {round([dict get $settings channel_um] * $dbu)}]
foreach link {0 1} edge {north south} {
    set banks [macros_of $macros fakeram_256x64 u_rob$link/*]
    set flush 0
    set facing 0
    foreach {first second} $banks {
        set gap [expr {[[$second getBBox] xMin] - [[$first getBBox] xMax]}]
        if {[pin_side $first] eq "east" && [pin_side $second] eq "west" && abs($gap - $channel) <= 1} {
            incr facing
        }
    }
    foreach inst $banks {
        if {$edge eq "north" && [$core yMax] - [[$inst getBBox] yMax] < 0.27 * $dbu} {
            incr flush
        }
        if {$edge eq "south" && [[$inst getBBox] yMin] - [$core yMin] < 0.27 * $dbu} {
            incr flush
        }
    }
    figure u_rob${link}_banks_on_$edge "$flush of [llength $banks]" [expr {$flush == 6 && [llength $banks] == 6}] "6, flush with the core edge"
    figure u_rob${link}_facing_pairs $facing [expr {$facing == 3}] "3 pairs across a [dict get $settings channel_um] um channel"
}

set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach link {0 1} half {north south} {
    set fifo [lindex [macros_of $macros fakeregfile_128x64 u_dsk$link/*] 0]
    set box [$fifo getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    set placed [expr {($half eq "north") == ($centre > $middle) && [$box xMax] < [$die xMax] / 4}]
    figure u_dsk${link}_fifo "[pin_side $fifo] [expr {$centre > $middle ? "north" : "south"}]" \
        [expr {$placed && [pin_side $fifo] eq "east"}] "pins east, $half half of the west band"
}

set buffers [macros_of $macros fakeram_256x128 u_fec/*]
set sides [lmap inst $buffers { pin_side $inst }]
set east_band [expr {[[[lindex $buffers 0] getBBox] xMin] > [$die xMax] * 3 / 4}]
figure u_fec_buffers $sides [expr {$sides eq {west east} && $east_band}] "west east, side by side in the east band"

# PINS
# Each port group keeps its edge, its half of the edge and its layers.
proc pin_place {bterm} {
    upvar die die
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list \
        west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set edge west
    dict for {side distance} $distances {
        if {$distance < [dict get $distances $edge]} {
            set edge $side
        }
    }
    return [list $edge $x $y [[$box getTechLayer] getName]]
}

set rules {
    dsi0_*      {west  {M4 M6} north_half}
    dsi1_*      {west  {M4 M6} south_half}
    pcs_*       {east  {M4 M6} any}
    reg_*       {north {M5 M7} west_part}
    clk_reg     {north {M5 M7} west_part}
    rst_reg_n   {north {M5 M7} west_part}
    *           {north {M5 M7} any}
}
set misplaced {}
set south_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    lassign [pin_place $bterm] edge x y layer
    if {$edge eq "south"} {
        incr south_pins
    }
    foreach {pattern rule} $rules {
        if {[string match $pattern $name]} {
            lassign $rule want layers part
            set half_y [expr {([$die yMin] + [$die yMax]) / 2}]
            set good [expr {$edge eq $want && $layer in $layers}]
            switch $part {
                north_half { set good [expr {$good && $y > $half_y}] }
                south_half { set good [expr {$good && $y < $half_y}] }
                west_part { set good [expr {$good && $x < [$die xMax] / 2}] }
            }
            if {!$good} {
                lappend misplaced "$name ($edge, $layer)"
            }
            break
        }
    }
}
figure pins_on_south_edge $south_pins [expr {$south_pins == 0}] 0
figure pins_off_their_side [llength $misplaced] [expr {[llength $misplaced] == 0}] "0 [lrange $misplaced 0 4]"

# ROUTING LAYERS
set top_signal [[[[ord::get_db] getTech] findRoutingLayer [$block getMaxRoutingLayer]] getName]
figure top_signal_layer $top_signal [expr {$top_signal in {M1 M2 M3 M4 M5 M6 M7}}] "M7 or below"
set power_high 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in {M8 M9} && [$net getSigType] ni {POWER GROUND}} {
                incr power_high
            }
        }
    }
}
figure signal_shapes_on_m8_m9 $power_high [expr {$power_high == 0}] 0

# SCAN CHAINS
# Each chain is traced from its scan_in pin through the SI pins to its
# scan_out pin. A flop's domain is the clock port at the root of its clock.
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

# Port and repair buffers may stand between two links of a chain, so a
# net's scan loads are found through any buffers on it.
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
        } elseif {[string match BUF* $master] || [string match HB* $master]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[scan_loads $output]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        lappend found [$bterm getName]
    }
    return $found
}

set in_chains 0
set bad_chains {}
for {set i 0} {$i < 16} {incr i} {
    set net [[$block findBTerm "scan_in\[$i\]"] getNet]
    set want [expr {$i == 0 ? "clk_reg" : "clk_core"}]
    set length 0
    set domains {}
    set ends ""
    while {$net ne "NULL" && $length < 100000} {
        set next NULL
        foreach load [scan_loads $net] {
            if {$load eq "scan_out\[$i\]"} {
                set ends $load
            } elseif {[string match *dbInst $load]} {
                set next $load
            }
        }
        if {$next eq "NULL"} {
            break
        }
        incr length
        dict set domains [clock_root [$next findITerm CLK]] 1
        set net [[$next findITerm QN] getNet]
    }
    incr in_chains $length
    if {$ends eq "" || [dict keys $domains] ne $want || $length == 0} {
        lappend bad_chains "$i ($length flops, [dict keys $domains], [expr {$ends eq "" ? "open" : "closed"}])"
    }
}
set scan_flops 0
set plain_flops {}
foreach cell $cells {
    set master [[$cell getMaster] getName]
    if {[string match SDFH* $master]} {
        incr scan_flops
    } elseif {[string match DFF* $master]} {
        lappend plain_flops [$cell getName]
    }
}
set listing [open $build/1_synth.sync]
set synchronizers [lmap name [split [string trim [read $listing]] "\n"] { string map {\[ \\[ \] \\]} $name }]
close $listing
set unlisted [lmap name $plain_flops { expr {$name in $synchronizers ? [continue] : $name} }]
figure scan_chains_closed [expr {16 - [llength $bad_chains]}] [expr {[llength $bad_chains] == 0}] "16, one domain each: chain 0 clk_reg [lrange $bad_chains 0 2]"
figure flops_on_chains "$in_chains of $scan_flops" [expr {$in_chains == $scan_flops}] "every scan flop"
figure plain_flops_not_synchronizers [llength $unlisted] [expr {[llength $unlisted] == 0}] "0 [lrange $unlisted 0 2]"

if {$failures} {
    puts "FAIL $failures floorplan or scan targets missed in $database"
    exit 1
}
puts "PASS floorplan and scan targets met in $database"
