set mode func
source flow/csm/views_setup.tcl

# TIMING MODEL
write_timing_model -library_name csm_$corner -cell_name csm $out/csm_$corner.lib

# INSERTION DELAY
# The mean leaves out the SRAM macros, as the port budgets do. The latency
# report includes them.
set report $out/reports/timing_$corner.txt
set file [open $report w]
puts $file "corner $corner"
puts $file "period_clk_core_ps $::CORE_PERIOD"
foreach clock {clk_core clk_reg} {
    puts $file [format "mean_arrival_%s_ps %.1f" $clock [mean_clock_arrival $clock]]
}
close $file
foreach clock {clk_core clk_reg} {
    report_clock_latency -clock $clock >> $report
}
