set out $::env(VIEW_OUT)
set corner $::env(VIEW_CORNER)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set_thread_count $::env(THREADS)

# LIBERTY
# Only this corner's cells are loaded. The SRAM views are typical only and
# serve every corner.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach flavor {LVT RVT SLVT} {
    foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
        lassign [split $group _] name file
        read_liberty $lib_dir/asap7sc7p5t_${name}_${flavor}_${corner}_nldm_$file
    }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}

# DATABASE AND PARASITICS
read_db $::env(VIEW_DB)
read_spef $out/csm_$corner.spef

# CONSTRAINTS
# The clock ports must carry no driving cell, because write_timing_model adds
# its delay to every arc from the clock and the chip's own clock driver takes
# its place. A copy of the mode's constraints drives every other input as
# before. The tree is marked built, so the port budgets count from the mean
# arrival on the extracted clock nets.
set source [open constraints/$mode.sdc]
set text [read $source]
close $source
if {[regsub -all -line {^(set_driving_cell .*)\[all_inputs\]$} $text {\1[all_inputs -no_clocks]} text] != 1} {
    error "constraints/$mode.sdc has no single set_driving_cell on \[all_inputs\] to take the clocks out of"
}
set derived [file tempfile derived_name view_$mode.sdc]
puts $derived $text
close $derived

set ::CORE_PERIOD $::env(VIEW_PERIOD)
set ::clock_tree_built 1
read_sdc $derived_name
file delete $derived_name
