# laypnr's own commands, called by the scripts in flow/ at their hook points

# Under --no-guess a run ends by these checks: legal placement, a connected grid, every register
# clocked and every endpoint timed.  The limits check is left out, because laypnr reads the
# minimum pulse width of the ASAP7 flops as 18 ns under ideal clocks and fails every flop.  The
# top has untimed ends by design (constant outputs, and the scan inputs in the functional mode),
# which its place.unconstrained.rpt lists, so its runs leave the timed check out.
proc tool_checks {} {
  if {$::level eq "vas_top"} {
    check_run {placement power_grid clocked}
  } else {
    check_run {placement power_grid clocked timed}
  }
}

# the worst late path of each register, with logic, wire and buffer shares and distance
proc tool_path_report {file} {
  report_failing_paths -format tsv -file $file
}

# laypnr's pass over the markers that repeated detailed routing leaves; returns their count
proc tool_mend_route {} {
  finish_route
}

# estimates that foretell extraction by the platform's rules, until set_wire_rc or set_layer_rc
proc tool_estimates_from_rules {} {
  set_extraction_rules_file $::platform/rcx_patterns.rules
}
