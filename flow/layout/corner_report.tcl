# slack, latency and skew at each corner, added to the stage summary that report.tcl wrote
set summary [open $layout_dir/$stage.summary a]
foreach corner $corners {
  puts $summary [format "setup_wns_%s_ps %.1f" $corner [worst_slack -max -scene $corner]]
  puts $summary [format "setup_tns_%s_ps %.1f" $corner [total_negative_slack -max -scene $corner]]
  puts $summary [format "hold_wns_%s_ps %.1f" $corner [worst_slack -min -scene $corner]]
  puts $summary [format "hold_tns_%s_ps %.1f" $corner [total_negative_slack -min -scene $corner]]

  # Latency from the clock pin to each flop, midway between early and late as the port budgets
  # count it, and its spread.  report_clock_skew would take the clock gates' enable checks in.
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set mids {}
    foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $clock] {
      set cell [$pin instance]
      if {[get_property $cell is_macro]} {
        continue
      }
      with_output_to_variable arrival { report_arrival -scene $corner -digits 2 $pin }
      if {[regexp "\\($name \\^\\) r\\s+(\[-\\d.\]+):(\[-\\d.\]+)" $arrival -> early late]} {
        lappend mids [expr {($early + $late) / 2}]
      }
    }
    if {[llength $mids] > 0} {
      set least [tcl::mathfunc::min {*}$mids]
      set most [tcl::mathfunc::max {*}$mids]
      set mean [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
      puts $summary [format "latency_%s_%s_ps %.1f %.1f %.1f" $name $corner $least $mean $most]
      puts $summary [format "spread_%s_%s_ps %.1f" $name $corner [expr {$most - $least}]]
    }
  }
}

# the SRAMs' clock pins against the registers' latency
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst findITerm clk] eq "NULL"} {
    continue
  }
  foreach corner $corners {
    with_output_to_variable arrival { report_arrival -scene $corner -digits 1 [$inst getName]/clk }
    if {[regexp {\(\S+ \^\) r\s+([-\d.]+):([-\d.]+)} $arrival -> early late]} {
      puts $summary [format "sram_clock_%s_ps %s %.1f" $corner [$inst getName] [expr {($early + $late) / 2}]]
    }
  }
}
close $summary
