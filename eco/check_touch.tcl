read_db $::env(TOUCH_DB)

set block [ord::get_db_block]
set failures 0

proc figure {name value passed {target ""}} {
    upvar failures failures
    puts [format "%-4s %-24s %-10s %s" [expr {$passed ? "ok" : "FAIL"}] $name $value $target]
    if {!$passed} {
        incr failures
    }
}

# Each instance by name: master, location, orientation. Fillers are placed
# afresh by every round and are left out; taps and macros count like cells.
proc instances {block} {
    set table {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match FILLER* $master]} {
            continue
        }
        dict set table [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] isBlock]]
    }
    return $table
}

proc other_block {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return [[$db getChip] getBlock]
}

# BAD CASE
# BAD_TOUCH=1 moves 2,000 logic cells of the session's copy by one site,
# which must fail the total.
if {[info exists ::env(BAD_TOUCH)] && $::env(BAD_TOUCH)} {
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [string match FILLER* [$master getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + [$master getWidth]}] $y
        if {[incr count] == 2000} {
            break
        }
    }
}

# TOUCHED INSTANCES
# Added, removed, re-mastered (resized or threshold-swapped) and moved, each
# instance counted once however many of these apply.
proc compare {from to} {
    set counts {added 0 removed 0 remastered 0 moved 0}
    set touched {}
    dict for {name entry} $to {
        if {![dict exists $from $name]} {
            dict incr counts added
            dict set touched $name 1
            continue
        }
        set old [dict get $from $name]
        if {[lindex $old 0] ne [lindex $entry 0]} {
            dict incr counts remastered
            dict set touched $name 1
        }
        if {[lrange $old 1 3] ne [lrange $entry 1 3]} {
            dict incr counts moved
            dict set touched $name 1
        }
    }
    dict for {name entry} $from {
        if {![dict exists $to $name]} {
            dict incr counts removed
            dict set touched $name 1
        }
    }
    dict set counts touched [dict size $touched]
    return $counts
}

set base [instances [other_block $::env(TOUCH_BASE)]]
set previous [instances [other_block $::env(TOUCH_PREVIOUS)]]
set current [instances $block]
set base_count [dict size $base]
if {$base_count == 0} {
    error "$::env(TOUCH_BASE) holds no instances"
}
set limit [expr {int(floor(0.04 * $base_count))}]

set round [compare $previous $current]
set total [compare $base $current]
puts "base_instances $base_count"
foreach {scope counts} [list round $round total $total] {
    foreach kind {added removed remastered moved} {
        puts "${scope}_$kind [dict get $counts $kind]"
    }
}
figure touched_round [dict get $round touched] [expr {[dict get $round touched] <= $limit}] "at most $limit"
figure touched_total [dict get $total touched] [expr {[dict get $total touched] <= $limit}] "at most $limit (4% of $base_count)"
figure touched_total_pct [format %.2f [expr {100.0 * [dict get $total touched] / $base_count}]] \
    [expr {[dict get $total touched] <= $limit}] "at most 4.00"

# MACROS
# Macro placement is frozen: every macro keeps its place and orientation.
set macros 0
set macros_moved 0
dict for {name entry} $base {
    if {![lindex $entry 4]} {
        continue
    }
    incr macros
    if {![dict exists $current $name] || [lrange [dict get $current $name] 0 3] ne [lrange $entry 0 3]} {
        incr macros_moved
    }
}
if {$macros == 0} {
    error "$::env(TOUCH_BASE) holds no macros"
}
figure macros_moved $macros_moved [expr {$macros_moved == 0}] "none of $macros"

# SLVT SHARE
# Standard cells only: fillers, taps and macros are left out.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [string match FILLER* [$master getName]]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
figure slvt_share [format %.4f [expr {double($slvt) / $cells}]] [expr {double($slvt) / $cells <= 0.32}] "at most 0.32 of $cells cells"

if {$failures > 0} {
    error "$failures ECO touch checks failed"
}
