yosys -import
package require json

set build $::env(BUILD)
set period $::env(SYNTH_PERIOD)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set design [json::json2dict [read [open $::env(DESIGN)]]]
set top [dict get $design top]
set macros {fakeram_256x64 fakeram_256x128 fakeregfile_128x64}

# LIBRARIES
# ABC reads no compressed Liberty, so the slow LVT views are unpacked into the
# build folder.
file mkdir $build/lib
set libs {}
foreach group {AO INVBUF OA SIMPLE SEQ} {
    set source [lindex [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*] 0]
    set target $build/lib/[file rootname [file tail $source]]
    if {[file extension $source] eq ".gz"} {
        exec gzip -dc $source >$target
    } else {
        set target $build/lib/[file tail $source]
        file copy -force $source $target
    }
    lappend libs $target
}
set macro_libs [lmap macro $macros { string cat $lib_dir/$macro.lib }]

# DFFHQx4 has no scan twin, and the xp cells are barred by the platform to ease
# routing.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_L DFFLQx4_ASAP7_75t_L}
set dont_use_args [concat {*}[lmap cell $dont_use { list -dont_use $cell }]]
set lib_args [concat {*}[lmap lib $libs { list -liberty $lib }]]

foreach lib [concat $libs $macro_libs] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# ELABORATION
set sources {}
foreach file [dict get $design files] {
    lappend sources $file
}
# Every memory of the design is an SRAM macro behind a wrapper, so arrays in
# the RTL stay registers. Slang would otherwise make memories of them, which
# memory_map refuses where their entries have clock gates of their own.
set blackboxes [concat {*}[lmap macro $macros { list --blackboxed-module $macro }]]
read_slang --keep-hierarchy --no-implicit-memories --top $top {*}$blackboxes {*}$sources
setattr -unset init
hierarchy -check -top $top

# COARSE SYNTHESIS
# Every module stays a module of its own, so the placer can find each unit's
# cells by instance name.
synth -top $top -run :fine

# MAPPING
synth -top $top -noabc -extra-map $::env(PLATFORM_DIR)/../common/lcu_kogge_stone.v -run fine:check
chformal -remove
opt -purge

# REGISTER NAMES
# Each flop is named after its register and bit (stage_reg[1]), so that
# constraints, scan and equivalence find it by the RTL name.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}
foreach path [split [string trim [tee -q -s result.string select -list {t:$_*DFF*}]] "\n"] {
    if {[regexp {^([^/]+)/(.*)\[(\d+)\]_reg$} $path -> module base bit]} {
        yosys cd $module
        yosys rename "${base}\[$bit\]_reg" "${base}_reg\[$bit\]"
        yosys cd
    }
}
techmap -map $::env(PLATFORM_DIR)/yoSys/cells_latch_L.v
dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero

# DELAY MAPPING
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
abc -D $period {*}$lib_args {*}$dont_use_args -constr $build/abc.constr

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
opt_clean -purge

# REPORTS AND NETLIST
tee -o $build/reports/synth_check.txt check
check -assert -mapped
tee -o $build/reports/synth_area.txt stat -top $top {*}$lib_args {*}[concat {*}[lmap lib $macro_libs { list -liberty $lib }]]
write_verilog -noexpr -nohex -nodec -noattr $build/1_synth.v

# SYNCHRONIZER FLOPS
# Each instance keeps a module of its own, named after its path, so the flops
# of every csm_sync and csm_reset_sync are listed by path. They stay plain
# flops when scan is inserted.
set sync_list [open $build/1_synth.sync w]
foreach path [split [string trim [tee -q -s result.string select -list csm_sync*/t:DFF* csm_reset_sync*/t:DFF*]] "\n"] {
    regexp {^[^$]+\$[^.]+\.([^/]+)/(.*)$} $path -> instance cell
    puts $sync_list "[string map {. /} $instance]/$cell"
}
close $sync_list
