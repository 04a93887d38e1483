set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# PINS BY PORT AND EDGE
set groups {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set base $name
    set bit ""
    regexp {^(.*)\[([0-9]+)\]$} $name -> base bit
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$box xMin] == [$die xMin]} {
                set edge West
                set along [$box yMin]
            } elseif {[$box xMax] == [$die xMax]} {
                set edge East
                set along [$box yMin]
            } elseif {[$box yMax] == [$die yMax]} {
                set edge North
                set along [$box xMin]
            } elseif {[$box yMin] == [$die yMin]} {
                set edge South
                set along [$box xMin]
            } else {
                error "pin $name is not on the die edge"
            }
            set key [list $edge $base]
            dict lappend groups $key [list $bit $layer $along]
        }
    }
}

# TABLE
# West and East list from north to south, North and South from west to east.
set rows {}
dict for {key pins} $groups {
    lassign $key edge base
    set alongs [lmap pin $pins { lindex $pin 2 }]
    set low [tcl::mathfunc::min {*}$alongs]
    set high [tcl::mathfunc::max {*}$alongs]
    set bits [lsort -unique [lmap pin $pins { lindex $pin 0 }]]
    set ports $base
    if {[lindex $bits 0] ne ""} {
        set bits [lsort -integer $bits]
        set ports "$base\[[lindex $bits end]:[lindex $bits 0]\]"
        if {[llength $bits] != [lindex $bits end] - [lindex $bits 0] + 1} {
            set ports "$base\[[join $bits ,]\]"
        }
    }
    set layers [join [lsort -unique [lmap pin $pins { lindex $pin 1 }]] ", "]
    set order [expr {$edge in {West East} ? -$high : $low}]
    set position [format "%.2f to %.2f" [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]
    if {$low == $high} {
        set position [format "%.2f" [expr {double($low) / $dbu}]]
    }
    lappend rows [list [lsearch {West East North South} $edge] $order $edge $ports $layers $position]
}

set table [open $out/pins.rst w]
puts $table ".. list-table::"
puts $table "   :header-rows: 1"
puts $table ""
puts $table "   * - Edge"
puts $table "     - Ports"
puts $table "     - Layers"
puts $table "     - Position (um)"
foreach row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
    lassign $row rank order edge ports layers position
    puts $table "   * - $edge"
    puts $table "     - ``$ports``"
    puts $table "     - $layers"
    puts $table "     - $position"
}
close $table
