# mode from SIGNOFF_MODE (Tcl or environment), func by default
set sdc_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
}
if {$sdc_mode eq "func"} {
  set gpu_period 1176
  set scan_value 0
  set scan_budget 880
} elseif {$sdc_mode eq "shift"} {
  set gpu_period 10000
  set scan_value 1
  set scan_budget 2500
} else {
  error "unknown mode $sdc_mode (func or shift)"
}

# clocks
create_clock -name gpu_clk -period $gpu_period [get_ports gpu_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM models have a typical view only, so they get twice the margin
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x21 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x21 */fakeram_256x128}]

# scan_en selects the mode: low in function, high while shifting
set_case_analysis $scan_value [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set gpu_outside [at_mean_arrival gpu_clk]

# Every data port and rst_n meets a register next to its pin, so the
# partition keeps 261 ps of the 1141 ps cycle for that register and its pin
# buffer, and the top keeps 880 ps for its own logic and route.
set data_inputs [get_ports {rst_n req_valid req_key* req_seq* req_rtag* req_port* ret_credit launch_credit park_credit attr_valid attr_entry* attr_data* wake_valid wake_rtag* wake_port* wake_last retire_valid retire_seq*}]
set data_outputs [get_ports {req_ready ret_valid ret_data* ret_rtag* ret_port* launch_valid launch_key* launch_entry* park_valid park_close park_entry* park_rtag* park_port* park_tile* attr_done wake_credit stray}]
set_input_delay {*}$gpu_outside -max 880 $data_inputs
set_input_delay {*}$gpu_outside -min 0 $data_inputs
set_output_delay {*}$gpu_outside -max 880 $data_outputs
set_output_delay {*}$gpu_outside -min 0 $data_outputs

# Chain pins meet the data ports' budget in function. While shifting they
# carry the top's 2.0 ns outside the block and 500 ps of the top's route.
set_input_delay {*}$gpu_outside -max $scan_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$gpu_outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$gpu_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$gpu_outside -min 0 [get_ports scan_out*]
