set corners {ss ff}
set estimates_from_rules 1
source [file join [file dirname [info script]] corners.tcl]
read_db $layout_dir/cts.odb
set clock_tree_built 1
load_constraints
wire_estimates
set_propagated_clock [all_clocks]
hook checks

# Partitions route on M2 to M6 under their own M6 straps, and the top adds M7 over them.
set top_layer [expr {$level eq "vas_top" ? "M7" : "M6"}]
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer

# global route, repair on its wires, and the route again for the moved and new cells
global_route -allow_congestion
estimate_parasitics -global_routing

hold_sinks LOCKED

# The constraints hold scan_en by case analysis, under which the repair leaves the enable's tree
# alone, while sign-off checks its slew in both modes.  The tree is repaired with the case lifted,
# and with a margin, because extraction read its nets slower than the global route's estimate.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 10
load_constraints
wire_estimates
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 12 -max_buffer_percent 40
repair_shift_hold global_routing
hold_sinks PLACED
detailed_placement
check_placement

file delete -force $layout_dir/groute.congestion.rpt
global_route -congestion_report_file $layout_dir/groute.congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing

# Legalization and the new route can undo part of the repair.  On vas_park's stronger attribute
# buffers the top's repair ended at +33.3 ps and the route after legalization read -45.2 ps, on
# two paths from the south strip's request queues up the west strip to banks 0 and 1 (wire 344
# ps where 95 ps was within reach).  Setup short on that route is repaired on it once more.
if {[worst_slack -max] < 0} {
  puts [format "setup %.1f ps on the route after legalization: repaired again" [worst_slack -max]]
  hold_sinks LOCKED
  repair_timing -setup -setup_margin 5
  repair_timing -hold -hold_margin 12 -max_buffer_percent 40
  hold_sinks PLACED
  detailed_placement
  check_placement
  file delete -force $layout_dir/groute.congestion.rpt
  global_route -congestion_report_file $layout_dir/groute.congestion.rpt -allow_congestion -verbose
  estimate_parasitics -global_routing
}
write_db $layout_dir/groute.odb
set stage groute
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] corner_report.tcl]

# Detailed routing starts only on a clean global route with setup nearly met, because the
# router's time goes up steeply with overflow and a miss gets no cheaper after it.  A gcell that
# a partition's edge cuts is let pass: it has no track along the edge, so the one net that runs
# into a pin there reads as over capacity (R5: two such gcells at bank 2's west pins, each with
# one net on no track).
proc edge_gcell {x1 y1 x2 y2} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] bx1 by1 bx2 by2
    set overlaps [expr {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1}]
    set inside [expr {$x1 >= $bx1 && $x2 <= $bx2 && $y1 >= $by1 && $y2 <= $by2}]
    if {$overlaps && !$inside} {
      return 1
    }
  }
  return 0
}
set overflows 0
set boxes 0
set edge_overflows 0
if {[file exists $layout_dir/groute.congestion.rpt]} {
  set congestion [open $layout_dir/groute.congestion.rpt]
  foreach line [split [read $congestion] \n] {
    if {[regexp {^violation type} $line]} {
      incr overflows
    } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2]} {
      incr boxes
      incr edge_overflows [edge_gcell $x1 $y1 $x2 $y2]
    }
  }
  close $congestion
}
puts "global route: $overflows gcells over capacity, $edge_overflows of them on a partition's edge"
if {$boxes != $overflows || $overflows > $edge_overflows || $edge_overflows > 10} {
  error "global route overflows: $layout_dir/groute.congestion.rpt"
}
set least_slack -30
if {[worst_slack -max] < $least_slack} {
  error "setup misses by [format %.1f [worst_slack -max]] ps at the global route"
}

route_in_detail $layout_dir/route.drc.rpt $top_layer
# each flavour has fillers of its own implant
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# Database, DEF and netlist come before extraction, which drops the router's patches.  A level
# with an ECO stage after the route names them routed.*, and the ECO writes final.*.
set stem [expr {[info exists ::env(LAYOUT_ROUTE_STEM)] ? $::env(LAYOUT_ROUTE_STEM) : "final"}]
write_db $layout_dir/$stem.odb
write_def $layout_dir/$stem.def
write_verilog $layout_dir/$stem.v

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set stage route
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] corner_report.tcl]
report_wire_length -summary
