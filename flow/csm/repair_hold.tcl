# With HOLD_CELLS=delay, hold repair alone may take the kit's hold buffers
# (HB1xp67 to HB4xp67), which the platform's xp rule bars. An HB4xp67 gives
# about twice the delay of a BUFx2 at FF for 1.4 times its area, so a miss
# takes fewer cells.
proc repair_hold {args} {
    set delay_cells [expr {[info exists ::env(HOLD_CELLS)] && $::env(HOLD_CELLS) eq "delay"}]
    if {$delay_cells} {
        unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
    }
    repair_timing -hold {*}$args
    if {$delay_cells} {
        set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
    }
}
