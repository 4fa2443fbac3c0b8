set top [lindex $argv 0]
set out [lindex $argv 1]
set_thread_count $::env(SYNTH_THREADS)

# libraries: cells at SS, then the SRAM macros
read_liberty {*}$::env(SYNTH_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)
read_lef {*}$::env(SYNTH_LEFS)
flow_source $::env(SYNTH_RC)

# Plain flip-flops map only to DFFHQN, whose scan twin SDFH the layout swaps
# in. DFFHQx4 has no scan twin, and scan and fractional-drive cells are left
# to the layout.
set_dont_use {DFFHQx4* DFFLQ* SDF* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L

# design
set boxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_RTL)
set_reset_inputs $::env(SYNTH_RESETS)

# registers stay as written, so equivalence and sign-off pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# constraints, in the main mode
set SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Port budgets count from the registers' mean clock arrival, so the tree is
# left out of the estimate: a real clock would move every port by its depth.
set_clock_latency 0 [all_clocks]

# 5% more late derate than sign-off's, as room for what placement and routing lose
set_layout_estimate -figures {derate 0.05}

synthesize -effort high -stages $out/stages

# reports
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 5 > $out/paths.txt
report_checks -path_count 200 -format end > $out/endpoints.txt
report_estimate -path_count 4 > $out/estimate.txt
report_self_check > $out/self_check.txt
write_register_record $out/registers.tsv
write_netlist $out/$top.v

# summary: standard cells apart from the SRAM macros and the partitions;
# flip-flops become scan flip-flops in layout, one for one
set cells 0
set flops 0
set slvt 0
set area 0.0
set macros 0
set macro_area 0.0
set boxes 0
foreach cell [get_cells *] {
  set kind [get_property $cell ref_name]
  set size [get_property $cell area]
  if {$size eq ""} {
    incr boxes
  } elseif {[string match fakeram* $kind]} {
    incr macros
    set macro_area [expr {$macro_area + $size}]
  } else {
    incr cells
    set area [expr {$area + $size}]
    if {[string match DFF* $kind]} {
      incr flops
    }
    if {[string match *_ASAP7_75t_SL $kind]} {
      incr slvt
    }
  }
}
set summary [open $out/summary.txt w]
puts $summary "level $top"
puts $summary "cells $cells"
puts $summary "flip_flops $flops"
puts $summary "slvt_cells $slvt"
puts $summary [format "slvt_share %.4f" [expr {double($slvt) / max($cells, 1)}]]
puts $summary [format "cell_area_um2 %.1f" $area]
puts $summary "macros $macros"
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary "partitions $boxes"
puts $summary [format "worst_slack_ps %.1f" [worst_slack -max]]
puts $summary [format "total_negative_slack_ps %.1f" [total_negative_slack -max]]
close $summary
