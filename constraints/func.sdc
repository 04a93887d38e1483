# CLOCKS
# clk_core runs at 943 ps unless CORE_PERIOD, as a Tcl or environment
# variable, asks for another period (909 ps for the ECO revision).
if {![info exists ::CORE_PERIOD]} {
    set ::CORE_PERIOD [expr {[info exists ::env(CORE_PERIOD)] ? $::env(CORE_PERIOD) : 943}]
}
set core_period $::CORE_PERIOD
set reg_period 20000
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_reg}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_reg}]

# Functional mode holds the test inputs low: reset synchronizer outputs reach
# the logic and every scan flop takes its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

# Chain 0 runs on clk_reg, so its scan pins are timed on that clock.
set core_chains {1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}
set core_inputs [get_ports [concat {dsi0_data* dsi0_valid dsi1_data* dsi1_valid pcs_ready test_mode scan_en} [lmap i $core_chains { string cat "scan_in\[$i\]" }]]]
set core_outputs [get_ports [concat {pcs_data* pcs_valid stat_*} [lmap i $core_chains { string cat "scan_out\[$i\]" }]]]
set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock -max 400 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 450 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

set reg_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata* scan_in[0]}]
set reg_outputs [get_ports {reg_ack reg_rdata* scan_out[0]}]
set reg_clock [at_mean_arrival clk_reg]
set_input_delay {*}$reg_clock -max 8000 $reg_inputs
set_input_delay {*}$reg_clock -min 0 $reg_inputs
set_output_delay {*}$reg_clock -max 8000 $reg_outputs
set_output_delay {*}$reg_clock -min 0 $reg_outputs

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeregfile_128x64}]

# CLOCK DOMAIN CROSSINGS
# The register port and the core exchange a four-phase request and acknowledge
# through two-flop csm_sync chains. The held address, write data and read data
# are sampled only after the level that qualifies them has been synchronized,
# so no hold check applies, and each crossing is bounded to one core period to
# keep the data settled before its qualifier arrives.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_reg] -to [get_cells u_regs/*]
# Hold is meaningless across the asynchronous register-port crossing.
set_false_path -hold -from [get_clocks clk_reg] -to [get_cells u_regs/*]
# Acknowledge level and read data back to the register port, as above.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_cells u_regif/*]
# Hold is meaningless across the asynchronous acknowledge crossing.
set_false_path -hold -from [get_clocks clk_core] -to [get_cells u_regif/*]

# ASYNCHRONOUS RESETS
# Both reset pins assert asynchronously into csm_reset_sync and are released
# through its stages. Their port delays only name a clock; the arrival is
# bounded to one core period by the maximum delay below.
set_input_delay {*}$core_clock 0 [get_ports rst_core_n]
set_input_delay {*}$reg_clock 0 [get_ports rst_reg_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_core_n rst_reg_n}]
# No hold relation exists for an asynchronous reset pin.
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
