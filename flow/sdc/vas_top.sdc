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
  set cfg_period 5000
  set scan_value 0
} elseif {$sdc_mode eq "shift"} {
  set gpu_period 10000
  set cfg_period 10000
  set scan_value 1
} else {
  error "unknown mode $sdc_mode (func or shift)"
}

# clocks
create_clock -name gpu_clk -period $gpu_period [get_ports gpu_clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM model has a typical view only, so it gets twice the margin
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]

# scan_en and scan_mode select the mode: both low in function, both high while shifting
set_case_analysis $scan_value [get_ports {scan_en scan_mode}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set gpu_outside [at_mean_arrival gpu_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# replay references and attribute returns, west
set west_inputs [get_ports {fe_ref*_valid fe_ref*_data* fe_ret*_ready}]
set west_outputs [get_ports {fe_ref*_ready fe_ret*_valid fe_ret*_data* fe_ret*_tag*}]
set_input_delay {*}$gpu_outside -max 530 $west_inputs
set_input_delay {*}$gpu_outside -min 0 $west_inputs
set_output_delay {*}$gpu_outside -max 470 $west_outputs
set_output_delay {*}$gpu_outside -min 0 $west_outputs

# shading launch and attribute return, north
set north_inputs [get_ports {sc_launch_ready sc_attr_valid sc_attr_data* sc_attr_tag*}]
set north_outputs [get_ports {sc_launch_valid sc_launch_data* sc_attr_credit}]
set_input_delay {*}$gpu_outside -max 640 $north_inputs
set_input_delay {*}$gpu_outside -min 0 $north_inputs
set_output_delay {*}$gpu_outside -max 640 $north_outputs
set_output_delay {*}$gpu_outside -min 0 $north_outputs

# tile sideband, east
set east_inputs [get_ports {ts_close_valid ts_close_tile*}]
set east_outputs [get_ports ts_tile_credit]
set_input_delay {*}$gpu_outside -max 590 $east_inputs
set_input_delay {*}$gpu_outside -min 0 $east_inputs
set_output_delay {*}$gpu_outside -max 590 $east_outputs
set_output_delay {*}$gpu_outside -min 0 $east_outputs

# register port, south
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$cfg_outside -max 2000 $register_inputs
set_input_delay {*}$cfg_outside -min 0 $register_inputs
set_output_delay {*}$cfg_outside -max 2000 $register_outputs
set_output_delay {*}$cfg_outside -min 0 $register_outputs

# scan, south; the last chain is on cfg_clk
set cfg_chain 27
set gpu_scan_in [get_ports {scan_en scan_mode}]
set gpu_scan_out {}
for {set chain 0} {$chain < $cfg_chain} {incr chain} {
  lappend gpu_scan_in [get_ports "scan_in\[$chain\]"]
  lappend gpu_scan_out [get_ports "scan_out\[$chain\]"]
}
set gpu_scan_in [concat {*}$gpu_scan_in]
set gpu_scan_out [concat {*}$gpu_scan_out]
set cfg_scan_in [get_ports "scan_in\[$cfg_chain\]"]
set cfg_scan_out [get_ports "scan_out\[$cfg_chain\]"]
set_input_delay {*}$gpu_outside -max 2000 $gpu_scan_in
set_input_delay {*}$gpu_outside -min 0 $gpu_scan_in
set_output_delay {*}$gpu_outside -max 2000 $gpu_scan_out
set_output_delay {*}$gpu_outside -min 0 $gpu_scan_out
set_input_delay {*}$cfg_outside -max 2000 $cfg_scan_in
set_input_delay {*}$cfg_outside -min 0 $cfg_scan_in
set_output_delay {*}$cfg_outside -max 2000 $cfg_scan_out
set_output_delay {*}$cfg_outside -min 0 $cfg_scan_out

if {$sdc_mode eq "func"} {
  # chain data moves only while shifting, and the shift mode times these pins
  set_false_path -from [get_ports scan_in*]
  # chain data moves only while shifting, and the shift mode times these pins
  set_false_path -to [get_ports scan_out*]
}

# The register port crosses between the clocks by a four-phase handshake.
# Request and acknowledge pass two-stage synchronizers, and address, data and
# read data stay stable until the other side has seen the handshake, so each
# crossing path only has to settle within one gpu_clk period.

# register port request, address and data into gpu_clk, bounded to one gpu_clk period
set_max_delay -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks gpu_clk] $gpu_period
# crossing into gpu_clk: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks gpu_clk]
# register port acknowledge and read data into cfg_clk, bounded to one gpu_clk period
set_max_delay -ignore_clock_latency -from [get_clocks gpu_clk] -to [get_clocks cfg_clk] $gpu_period
# crossing into cfg_clk: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks gpu_clk] -to [get_clocks cfg_clk]

# gpu_rst_n asserts asynchronously and is released through its synchronizer, so its spread is only bounded
set_max_delay -ignore_clock_latency -from [get_ports gpu_rst_n] $gpu_period
# gpu_rst_n has no clock, so no hold relation exists at its synchronizer
set_false_path -hold -from [get_ports gpu_rst_n]
# cfg_rst_n asserts asynchronously and is released through its synchronizer, so its spread is only bounded
set_max_delay -ignore_clock_latency -from [get_ports cfg_rst_n] $gpu_period
# cfg_rst_n has no clock, so no hold relation exists at its synchronizer
set_false_path -hold -from [get_ports cfg_rst_n]
