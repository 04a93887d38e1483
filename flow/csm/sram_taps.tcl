# Each SRAM clock pin is driven from a buffer on the ungated clk_core net
# whose arrival at FF, with the buffer and the wire from the tapped net's
# driver to the pin, comes closest to the median arrival of the flops that
# write the SRAM. The buffer stands beside the tapped net's driver, so that
# net gains one pin and no wire, and the registers on it keep their arrival.
# No tap may bring the pin earlier than the write paths' setup slack at SS
# allows, less SETUP_MARGIN.

proc net_driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Flops in the fan-in of an SRAM's data, address and control inputs, found
# back through the logic, with their arrival at FF in ps.
proc sram_writers {inst arrival} {
    set queue {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isInputSignal] && [$net getSigType] eq "SIGNAL"
                && ![string match *clk [[$iterm getMTerm] getName]]} {
            lappend queue $net
        }
    }
    set visited {}
    set writers {}
    while {[llength $queue]} {
        set net [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        if {[dict exists $visited $net]} {
            continue
        }
        dict set visited $net 1
        set driver [net_driver_inst $net]
        if {$driver eq "NULL" || [[$driver getMaster] isBlock]} {
            continue
        }
        if {[dict exists $arrival $driver]} {
            lappend writers [dict get $arrival $driver]
            continue
        }
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
                lappend queue [$input getNet]
            }
        }
    }
    return $writers
}

# The worst setup slack at SS, in ps, over an SRAM's inputs.
proc sram_setup_slack {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
        if {[string is double -strict $slack]} {
            set worst [expr {min($worst, $slack)}]
        }
    }
    return $worst
}

proc pin_arrival {inst terminal} {
    return [get_property [get_pins [$inst getName]/$terminal] arrival_min_rise]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tap_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

# TAP CANDIDATES
# Buffered nets of the ungated clk_core tree, with their driver's place. The
# SRAM hangers are left out, and so are the port registers' own buffers,
# which the port-register balance below may still move or remove.
set candidates {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [net_driver_inst $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]
            || [regexp {^(sram_|port_|skew_buffer_)} [$driver getName]] || [clock_root $driver] ne "clk_core"} {
        continue
    }
    set gates 0
    foreach iterm [$net getITerms] {
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            incr gates
        }
    }
    lassign [$driver getLocation] x y
    lappend candidates [list $net $driver $x $y $gates]
}

lassign [::clock_arrival::measure clk_core] name latencies means
set arrival {}
dict for {pin corners} $latencies {
    dict set arrival [[sta::sta_to_db_pin $pin] getInst] [expr {[dict get $corners fast] * 1e12}]
}

# Delay from the tapped net's driver output to the pin, at FF: the buffer
# and its wire, first as 18 ps and 0.45 ps an um, then corrected for each
# pin by what the previous pass measured. Taps lie within 60 um of the pin,
# the flow's wire-length limit.
set targets {}
foreach pin $sram_pins {
    lassign $pin name terminal
    set inst [$block findInst $name]
    set writers [sram_writers $inst $arrival]
    if {![llength $writers]} {
        error "SRAM $name has no writers"
    }
    set median [lindex [lsort -real $writers] [expr {[llength $writers] / 2}]]
    set now [pin_arrival $inst $terminal]
    # At SS a move takes about 1.7 times its FF value from the write paths.
    set earliest [expr {$now - max(0.0, [sram_setup_slack $inst] - $::env(SETUP_MARGIN)) / 1.7}]
    dict set targets $pin [list [expr {max($median, $earliest)}] $median $earliest 0.0]
}

set ::sram_taps 0
set tap_lines {}
for {set pass 0} {$pass < 3} {incr pass} {
    set moved 0
    foreach pin $sram_pins {
        lassign $pin name terminal
        lassign [dict get $targets $pin] target median earliest correction
        set inst [$block findInst $name]
        set iterm [$inst findITerm $terminal]
        set box [$iterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set best {}
        foreach candidate $candidates {
            lassign $candidate net driver x y gates
            set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
            if {$distance > 60.0} {
                continue
            }
            set start [get_property [get_pins [$driver getName]/Y] arrival_min_rise]
            if {![string is double -strict $start]} {
                continue
            }
            set predicted [expr {$start + 18.0 + 0.45 * $distance + $correction}]
            set error [expr {abs($predicted - $target)}]
            # A net that feeds clock gates passes the tap's load on to
            # their branches, so it must do better by 10 ps to be chosen.
            set cost [expr {$error + ($gates > 0 ? 10.0 : 0.0)}]
            if {![llength $best] || $cost < [lindex $best 3]} {
                set best [list $candidate $error $predicted $cost]
            }
        }
        if {![llength $best]} {
            continue
        }
        lassign $best candidate error predicted
        lassign $candidate net driver x y gates
        set current [net_driver_inst [$iterm getNet]]
        set now [pin_arrival $inst $terminal]
        # A sibling stands at the pin, where legalization will move it out
        # of the pin channel and add tens of ps, so its arrival now is no
        # guide: a pin on a sibling moves to its best tap unless that tap is
        # predicted more than 20 ps late.
        if {[string match sram_clock_* [$current getName]]} {
            if {$predicted > $target + 20.0} {
                continue
            }
        } elseif {abs($now - $target) <= 10.0 || $error >= abs($now - $target)} {
            continue
        }
        if {[string match sram_tap_* [$current getName]] && [[[$current findITerm A] getNet] getName] eq [$net getName]} {
            continue
        }
        # Pins that choose the same net share one tap, so that the net
        # gains a single pin.
        set output ""
        foreach load [$net getITerms] {
            if {[string match sram_tap_* [[$load getInst] getName]]} {
                set output [[[$load getInst] findITerm Y] getNet]
            }
        }
        if {$output eq ""} {
            set buffer [odb::dbInst_create $block $tap_master sram_tap_[incr ::sram_taps]]
            set output [odb::dbNet_create $block sram_tap_${::sram_taps}_clock]
            $output setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $output
            $buffer setLocation [expr {$x + [[$driver getMaster] getWidth]}] $y
            $buffer setPlacementStatus PLACED
        }
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect $output
        if {[llength [$old getITerms]] == 1} {
            odb::dbInst_destroy $current
            odb::dbNet_destroy $old
        }
        dict set targets $pin [list $target $median $earliest $correction $predicted]
        incr moved
    }
    estimate_parasitics -placement
    foreach pin $sram_pins {
        lassign [dict get $targets $pin] target median earliest correction predicted
        if {$predicted ne ""} {
            lassign $pin name terminal
            set measured [pin_arrival [$block findInst $name] $terminal]
            dict set targets $pin [list $target $median $earliest [expr {$correction + $measured - $predicted}]]
        }
    }
    puts "CLOCK tap pass $pass: $moved SRAM clock pins moved"
    if {$moved == 0} {
        break
    }
}

foreach pin $sram_pins {
    lassign $pin name terminal
    lassign [dict get $targets $pin] target median earliest
    set inst [$block findInst $name]
    set driver [net_driver_inst [[$inst findITerm $terminal] getNet]]
    lappend tap_lines [format "sram_tap %s/%s %s arrival_ff_ps %.1f writers_median_ff_ps %.1f earliest_ff_ps %.1f" \
        $name $terminal [[[$driver findITerm A] getNet] getName] [pin_arrival $inst $terminal] $median $earliest]
}
