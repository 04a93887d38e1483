set build $::env(BUILD)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef
set_thread_count $::env(THREADS)
set ::CORE_PERIOD $::env(CORE_PERIOD)

set macros {fakeram_256x64 fakeram_256x128 fakeregfile_128x64}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tie_low TIELOx1_ASAP7_75t_L

# LIBERTY
# LVT maps the logic, flops and clock buffers. RVT and SLVT are loaded only so
# that repair can swap threshold where a path needs it. The SRAM views are
# typical only and serve both corners.
source $platform/liberty_suppressions.tcl
define_corners slow fast
foreach flavor {LVT RVT SLVT} {
    foreach corner {slow fast} {
        set tag [dict get {slow SS fast FF} $corner]
        foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
            lassign [split $group _] name file
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_${name}_${flavor}_${tag}_nldm_$file
        }
    }
}
foreach macro $macros {
    read_liberty -corner slow $lib_dir/$macro.lib
    read_liberty -corner fast $lib_dir/$macro.lib
}

# DATABASE
# A stage starts from the previous stage's database, or the floorplan from
# the synthesized netlist.
if {[file extension $start] eq ".v"} {
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macros {
        read_lef $lef_dir/$macro.lef
    }
    read_verilog $start
    link_design csm
} else {
    read_db $start
}

# The xp cells are barred by the platform to ease routing, DFFHQx4 has no
# scan twin, and SDFL flops are clocked on the wrong edge.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* DFFHQx4_* DFFLQx4_* DFFLQN*}

# PARASITIC ESTIMATES
# Clock wires are estimated on M5, where the tree is routed, in place of the
# platform's average.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops drop analysis, so
# they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# CONSTRAINTS
read_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]
