set start $::env(BUILD)/1_synth.v
source flow/csm/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# The outline was frozen at RTL freeze: the core then held the synthesized
# cells and the macros at 56% utilization, 3:2 with the long axis east-west,
# and a whole number of row pairs high so the followpin rails match at both
# edges. A later netlist keeps it and only changes the starting utilization.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}

proc macro_size {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set cell [[ord::get_db] findMaster $master]
    return [list [expr {double([$cell getWidth]) / $dbu}] [expr {double([$cell getHeight]) / $dbu}]]
}

# Rows are cut 1.08 um clear of every macro, and a row left under 14.04 um
# gets no tap, so every band of logic beside a macro keeps at least that
# much row. Narrower gaps (the pin channels) hold no cells at all.
lassign [macro_size fakeregfile_128x64] deskew_width deskew_height
lassign [macro_size fakeram_256x64] bank_width bank_height
lassign [macro_size fakeram_256x128] buffer_width buffer_height
set halo 1.08
set least_row 14.04
set edge_band [expr {$least_row + $halo}]
set inner_band [expr {$least_row + 2 * $halo}]
set channel 5.832
set deskew_gap 4.32
set rob_span [expr {6 * $bank_width + 3 * $channel}]
set plan_width [expr {$edge_band + $deskew_width + $deskew_gap + $rob_span + $inner_band + 2 * $buffer_width + $edge_band}]

set core_width 212.976
set core_height 142.020
if {$plan_width > $core_width} {
    error [format "the macro plan needs %.3f um, more than the frozen core width" $plan_width]
}
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "FLOORPLAN cell area %.1f um2, core %.3f x %.3f um, starting utilization %.3f" $cell_area $core_width $core_height \
    [expr {($cell_area + $::env(MACRO_AREA)) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

set west $margin
set south $margin
set east [expr {$margin + $core_width}]
set north [expr {$margin + $core_height}]
set middle [expr {($south + $north) / 2}]

# MACROS
# place_macro snaps a macro onto the M4 track grid, which can push it past
# the core edge by a fraction of a track. Such a macro is moved one track
# (48 nm) inward.
proc place_inside {name x y orient} {
    set block [ord::get_db_block]
    set track [expr {48 * [$block getDbUnitsPerMicron] / 1000}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    set inst [$block findInst $name]
    lassign [$inst getLocation] origin_x origin_y
    $inst setPlacementStatus PLACED
    if {[[$inst getBBox] yMax] > [[$block getCoreArea] yMax]} {
        $inst setLocation $origin_x [expr {$origin_y - $track}]
    } elseif {[[$inst getBBox] yMin] < [[$block getCoreArea] yMin]} {
        $inst setLocation $origin_x [expr {$origin_y + $track}]
    }
}

proc instances_of {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

# Deskew FIFOs stand in the west band with their pins facing east, link 0
# just north of the middle and link 1 just south of it, next to the merge.
# The receivers fill the band between them and the west pins. Each FIFO
# reaches a few microns into the height of its reorder row, across a narrow
# gap that serves as a pin channel.
set deskew_x [expr {$west + $edge_band}]
set middle_gap 3.24
place_macro -macro_name [instances_of fakeregfile_128x64 u_dsk0/*] -orientation MY \
    -location [list $deskew_x [expr {$middle + $middle_gap}]]
place_macro -macro_name [instances_of fakeregfile_128x64 u_dsk1/*] -orientation MY \
    -location [list $deskew_x [expr {$middle - $middle_gap - $deskew_height}]]

# Reorder banks: link 0 along the north edge, link 1 along the south edge,
# flush with the core. Banks 2p and 2p+1 form read pair p; they face each other
# across a pin channel with the bank on the west mirrored, and the pairs stand
# back to back.
set rob_x [expr {$deskew_x + $deskew_width + $deskew_gap}]
foreach link {0 1} {
    set banks [instances_of fakeram_256x64 u_rob$link/*]
    if {[llength $banks] != 6} {
        error "u_rob$link has [llength $banks] banks, expected 6"
    }
    if {$link == 0} {
        set y [expr {$north - $bank_height}]
        set orient {MY R0}
    } else {
        set y $south
        set orient {R180 MX}
    }
    set x $rob_x
    foreach {first second} $banks {
        place_inside $first $x $y [lindex $orient 0]
        create_blockage -region [list [expr {$x + $bank_width}] $y [expr {$x + $bank_width + $channel}] [expr {$y + $bank_height}]]
        set x [expr {$x + $bank_width + $channel}]
        place_inside $second $x $y [lindex $orient 1]
        set x [expr {$x + $bank_width}]
    }
}
set rob_end $x

# FEC buffers stand back to back in the east band, centred on the data path:
# the west one faces the framer and the FEC logic, the east one faces the
# output stage and the PCS pins.
set fec_x [expr {$east - $edge_band - 2 * $buffer_width}]
set fec_y [expr {round(($middle - $buffer_height / 2) / 0.27) * 0.27}]
if {$fec_x - $rob_end < $inner_band - 0.01} {
    error [format "FEC buffers leave %.2f um beside the reorder rows, under 14 um" [expr {$fec_x - $rob_end}]]
}
set buffers [instances_of fakeram_256x128 u_fec/*]
place_macro -macro_name [lindex $buffers 0] -location [list $fec_x $fec_y] -orientation R0
place_macro -macro_name [lindex $buffers 1] -location [list [expr {$fec_x + $buffer_width}] $fec_y] -orientation MY

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# ROWS AND TAPS
# The bands beside macros leave rows of exactly 14.04 um, which the removal
# of shorter pieces must keep, so its threshold sits half a micron lower.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $halo -halo_width_y $halo -row_min_width [expr {$least_row - 0.5}]

# PINS
# DSI links on the west edge, link 0 in the north half; PCS on the east edge;
# register port, clocks, resets, test and status on the north edge, nothing on
# the south. North pins stay off the reorder row where they can, so that their
# port buffers sit next to them: the register port with its clock and reset
# west of the row, test and status east of it, and only the core clock and
# reset at the centre, over the row.
proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

set centre [expr {$die_width / 2}]
set_io_pin_constraint -group -order -region left:[expr {$middle + 2}]-[expr {$north - 2}] \
    -pin_names [concat [bus dsi0_data 32] dsi0_valid]
set_io_pin_constraint -group -order -region left:[expr {$south + 2}]-[expr {$middle - 2}] \
    -pin_names [concat [bus dsi1_data 32] dsi1_valid]
set_io_pin_constraint -group -order -region right:[expr {$south + 6}]-[expr {$north - 6}] \
    -pin_names [concat [bus pcs_data 128] pcs_valid pcs_ready]
set_io_pin_constraint -group -order -region top:[expr {$west + 0.5}]-[expr {$rob_x - 0.5}] \
    -pin_names [concat clk_reg rst_reg_n reg_req reg_we [bus reg_addr 16] [bus reg_wdata 32] reg_ack [bus reg_rdata 32]]
set_io_pin_constraint -group -order -region top:[expr {$centre - 4}]-[expr {$centre + 4}] \
    -pin_names {clk_core rst_core_n}
set_io_pin_constraint -group -order -region top:[expr {$rob_end + 2}]-[expr {$east - 2}] \
    -pin_names [concat test_mode scan_en [bus scan_in 16] [bus scan_out 16] \
        stat_frame_active {stat_link_sync[0]} {stat_link_sync[1]} stat_abort stat_error]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -exclude bottom:* -min_distance 1 -min_distance_in_tracks

# REPORT
set report [open $build/reports/2_floorplan.txt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $::env(MACRO_AREA)]
puts $report [format "core_um %.3f %.3f" $core_width $core_height]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "utilization_target %.3f" $::env(UTILIZATION)]
puts $report [format "halo_um %.3f" $halo]
puts $report [format "channel_um %.3f" $channel]
puts $report [format "start_utilization %.3f" [expr {($cell_area + $::env(MACRO_AREA)) / ($core_width * $core_height)}]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $report [format "macro %s %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    }
}
close $report

write_db $build/2_floorplan.odb
