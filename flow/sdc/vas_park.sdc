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

# the SRAM model has a typical view only, so it gets twice the margin
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# scan_en selects the mode: low in function, high while shifting
set_case_analysis $scan_value [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set gpu_outside [at_mean_arrival gpu_clk]

# The shader links end at the block's north pins, right above this
# partition: the specification's 640 ps outside plus 100 ps for the top's pin
# buffer leave 401 ps for the register beside the pin.
set shader_inputs [get_ports {sc_launch_ready sc_attr_valid sc_attr_data* sc_attr_tag*}]
set shader_outputs [get_ports {sc_launch_valid sc_launch_data* sc_attr_credit}]
set_input_delay {*}$gpu_outside -max 740 $shader_inputs
set_input_delay {*}$gpu_outside -min 0 $shader_inputs
set_output_delay {*}$gpu_outside -max 740 $shader_outputs
set_output_delay {*}$gpu_outside -min 0 $shader_outputs

# Every bank port and rst_n meets a register next to its pin, so the
# partition keeps 261 ps of the 1141 ps cycle for that register and its pin
# buffer, and the top keeps 880 ps for its own logic and route.
set bank_inputs [get_ports {rst_n bank_launch_valid* bank_launch_key* bank_launch_entry* bank_park_valid* bank_park_close* bank_park_entry* bank_park_rtag* bank_park_port* bank_park_tile* bank_attr_done* bank_wake_credit*}]
set bank_outputs [get_ports {bank_launch_credit* bank_park_credit* bank_attr_valid* bank_attr_entry* attr_west_data* attr_east_data* bank_wake_valid* bank_wake_rtag* bank_wake_port* bank_wake_last* stat_launch stat_park}]
set_input_delay {*}$gpu_outside -max 880 $bank_inputs
set_input_delay {*}$gpu_outside -min 0 $bank_inputs
set_output_delay {*}$gpu_outside -max 880 $bank_outputs
set_output_delay {*}$gpu_outside -min 0 $bank_outputs

# Chain pins meet the data ports' budget in function. While shifting they
# carry the top's 2.0 ns outside the block and 500 ps of the top's route.
set_input_delay {*}$gpu_outside -max $scan_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$gpu_outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$gpu_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$gpu_outside -min 0 [get_ports scan_out*]
