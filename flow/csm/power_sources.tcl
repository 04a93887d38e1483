read_db $::env(BUILD)/3_pdn.odb

# Bumps stand on a 50 um grid over the block, VDD columns at 8 um plus a
# multiple of 50 and VSS 25 um east of each, rows at odd multiples of 25 um.
# Every bump feeds the M9 straps of its net that lie under its 16 um pad, at
# three points along each strap.
# The two deskew FIFOs in the west band draw three times a reorder bank's
# power density, so the columns are shifted 17 um west to put the FIFOs
# between a VDD and a VSS column.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pad 16.0
set pitch 50.0

proc straps {net} {
    set found {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend found [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
            }
        }
    }
    return $found
}

set table [open $::env(BUILD)/reports/power_sources.toml w]
foreach name {VDD VSS} offset {8.0 33.0} {
    set lines {}
    set net [$block findNet $name]
    for {set x $offset} {$x * $dbu < [$die xMax]} {set x [expr {$x + $pitch}]} {
        for {set y 25.0} {$y * $dbu < [$die yMax]} {set y [expr {$y + $pitch}]} {
            foreach strap [straps $net] {
                lassign $strap x0 x1 y0 y1
                set centre [expr {($x0 + $x1) / 2.0 / $dbu}]
                if {abs($centre - $x) > ($pad - double($x1 - $x0) / $dbu) / 2} {
                    continue
                }
                foreach dy {-6.0 0.0 6.0} {
                    set point [expr {$y + $dy}]
                    if {$point * $dbu > $y0 && $point * $dbu < $y1} {
                        lappend lines [format {["M9", %.3f, %.3f]} $centre $point]
                    }
                }
            }
        }
    }
    puts $table "sources.$name = \[\n    [join $lines ",\n    "],\n\]"
}
close $table
