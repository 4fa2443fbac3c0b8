if {![info exists stage]} {
  set stage place
}
set block [ord::get_db_block]
set prefix $layout_dir/$stage

# timing at the slow corner
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout} -digits 1 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > $prefix.hold.rpt
hook path_report $prefix.failing.tsv
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
with_output_to_variable setup_tns { report_tns -max -digits 1 }
with_output_to_variable hold_tns { report_tns -min -digits 1 }
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.rpt
check_setup -unconstrained_endpoints -verbose > $prefix.unconstrained.rpt

# area, utilization and flavours
set core [$block getCoreArea]
set core_area [expr {[$core dx] / 1000.0 * [$core dy] / 1000.0}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] / 1000.0 * [$master getHeight] / 1000.0}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}

# scan enable tree: the port should drive buffers, not flops
set enable_loads 0
set enable_net [[$block findBTerm scan_en] getNet]
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    incr enable_loads
  }
}

set summary [open $prefix.summary w]
puts $summary "level $level"
puts $summary "stage $stage"
puts $summary [format "setup_wns_ps %.1f" $setup_wns]
puts $summary "setup_tns_ps [lindex [string trim $setup_tns] end]"
puts $summary [format "hold_wns_ps %.1f" $hold_wns]
puts $summary "hold_tns_ps [lindex [string trim $hold_tns] end]"
puts $summary [format "core_um %.3f %.3f" [expr {[$core dx] / 1000.0}] [expr {[$core dy] / 1000.0}]]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary "cells $cells"
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / max($cells, 1)}]]
puts $summary "scan_en_port_loads $enable_loads"
if {[info exists chain_lengths]} {
  puts $summary "scan_chains $chain_lengths"
}
close $summary
puts [read [open $prefix.summary]]
