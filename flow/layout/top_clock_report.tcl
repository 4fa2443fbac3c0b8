# Latency of gpu_clk at every sink of the top, by group and corner: the top's own registers, the
# tile table memory, and each partition as its pin plus the least and the most insertion that its
# view gives at that corner.  Each sink counts at the middle of its early and late arrival.
source [file join [file dirname [info script]] top_views.tcl]

proc clock_leaves {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } else {
        lappend leaves $iterm
      }
    }
  }
  return $leaves
}

set report_corners [expr {[info exists corners] ? $corners : [lmap scene [sta::scenes] {$scene name}]}]
set report_file [open $layout_dir/$stage.clock.txt w]
set clock_pins [clock_leaves [[[ord::get_db_block] findBTerm gpu_clk] getNet]]
foreach corner $report_corners {
  set groups {}
  foreach iterm $clock_pins {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    with_output_to_variable text { report_arrival -scene $corner -digits 2 $pin }
    if {![regexp {\(gpu_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      continue
    }
    if {[$master isBlock] && ![string match fakeram* [$master getName]]} {
      set inside_min [view_insertion [$master getName] min $corner 20.0]
      set inside_max [view_insertion [$master getName] max $corner 20.0]
      dict lappend groups [$inst getName] [list [expr {$early + $inside_min}] [expr {$late + $inside_min}]] \
        [list [expr {$early + $inside_max}] [expr {$late + $inside_max}]]
      continue
    } elseif {[$master isBlock]} {
      set group memory
    } else {
      set group top
    }
    dict lappend groups $group [list $early $late]
  }
  set all_low {}
  set all_high {}
  dict for {group times} $groups {
    set middles [lmap time $times {expr {([lindex $time 0] + [lindex $time 1]) / 2.0}}]
    set low [tcl::mathfunc::min {*}$middles]
    set high [tcl::mathfunc::max {*}$middles]
    set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
    set latest [tcl::mathfunc::max {*}[lmap time $times {lindex $time 1}]]
    lappend all_low $low
    lappend all_high $high
    puts $report_file [format "%-3s %-8s sinks %5d  min %6.1f  mean %6.1f  max %6.1f  spread %5.1f  latest late %6.1f" \
      $corner $group [llength $times] $low $mean $high [expr {$high - $low}] $latest]
  }
  puts $report_file [format "%-3s all levels: skew %.1f ps, from %.1f to %.1f" $corner \
    [expr {[tcl::mathfunc::max {*}$all_high] - [tcl::mathfunc::min {*}$all_low]}] \
    [tcl::mathfunc::min {*}$all_low] [tcl::mathfunc::max {*}$all_high]]
}
close $report_file
puts [read [set report_file [open $layout_dir/$stage.clock.txt]]]
close $report_file
