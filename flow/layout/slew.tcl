# Slew of the routed top at the slow corner, mended without moving a cell.
#
# The ECO (eco.tcl) ends with a detailed route, and where that leaves markers, with a route of
# every signal net from its guides, after which no repair of slew follows.  R11's full route took
# nets through the middle channel's west mouth on long detours (two of them about 285 um of wire,
# mostly on M7, for pins 73 and 91 um apart), and four pins ended over the 0.32 ns limit at SS.  A
# repair of slew by buffering after that route put cells and new nets into the same mouth, and the
# route left markers there again.  So this stage places nothing.  On OpenRCX's extraction it takes
# each pin over its slew limit, gives the net's driver the SLVT cell of the same footprint and
# pins, and routes again, alone, each net that is still over its limit on the same wires.  Nets
# named in markers that this route leaves lose their wires and are routed once more; the clock
# nets are held fixed meanwhile.  A layout
# with no pin over its limit is written out unchanged.  The enable's tree is judged too, as
# sign-off judges it in both modes.
set corners {ss ff}
set estimates_from_rules 1
source [file join [file dirname [info script]] corners.tcl]
read_db $layout_dir/eco.odb
set clock_tree_built 1
load_constraints
wire_estimates
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
hook checks
set_routing_layers -signal M2-M7 -clock M2-M7
set top_layer M7
set block [ord::get_db_block]
# the router's markers, none where nothing is routed again
close [open $layout_dir/slew.drc.rpt w]

set rcx_script [file normalize [file join [file dirname [info script]] .. .. scripts extract_rcx.tcl]]
proc extract {} {
  set def $::layout_dir/slew_extract.def
  set spef $::layout_dir/slew_extract.spef
  write_def $def
  set lefs [list]
  foreach flavor {L R SL} {
    lappend lefs $::platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach memory $::memories {
    lappend lefs $::platform/lef/$memory.lef
  }
  set ::env(RCX_PLATFORM) $::platform
  set ::env(RCX_DEF) $def
  set ::env(RCX_LEFS) [concat $lefs $::block_lefs]
  set ::env(RCX_SPEF) $spef
  exec openroad -no_splash -no_init -threads 8 -exit $::rcx_script > $::layout_dir/slew_extract.log 2>@1
  read_spef $spef
  file delete $def
}

# The pins over their slew limit, from the timer's report; every line of it is read, and the
# count must be the timer's own.
proc over_slew {label} {
  with_output_to_variable text { report_check_types -max_slew -violators -digits 4 }
  set pins {}
  foreach line [split $text \n] {
    set line [string trim $line]
    # the timer's own messages may come into the text as well
    if {$line eq "" || $line eq "max slew" || [string match Pin* $line] || [regexp {^-+$} $line]
        || [regexp {^\[(INFO|WARNING) [A-Z]+-\d+\]} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+\(VIOLATED\)$} $line -> pin limit slew slack]} {
      error "slew: line not understood: $line"
    }
    if {[dict exists $pins $pin]} {
      continue
    }
    dict set pins $pin [list $limit $slew]
    puts [format "slew %s: %s %.1f ps, limit %.1f ps" $label $pin $slew $limit]
  }
  if {[dict size $pins] != [sta::max_slew_violation_count]} {
    error "slew: [dict size $pins] pins read from the report, [sta::max_slew_violation_count] counted"
  }
  puts "slew $label: [dict size $pins] pins over their limit"
  return $pins
}

proc pin_net {name} {
  set iterm [[ord::get_db_block] findITerm $name]
  if {$iterm eq "NULL"} {
    error "slew: no pin $name"
  }
  return [$iterm getNet]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Nets of two pins or more without wires.  A route that leaves one (as the router's pass over the
# last markers did on a clock net) stops the stage.
proc unwired_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend found [$net getName]
    }
  }
  return $found
}

# The clock nets keep their wires while nets are routed again: each is held as a special net,
# which the global router leaves out and the detailed router neither routes nor rips up, its
# wires standing as they are.  Without this, R11's three nets pushed an M6 wire of a clock net of
# the top's register tree onto bank 2's edge, and routing that net again ended with its wire
# gone.  A copy of the wires as special wiring is not wanted: the router reads both, and each
# cut of the copy stands on its own twin (69,377 cut shorts).
proc hold_clock_nets {} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    $net setSpecial
    lappend held $net
  }
  puts "slew: [llength $held] clock nets held"
  return $held
}

proc release_clock_nets {held} {
  foreach net $held {
    $net clearSpecial
  }
}

set unwired [unwired_nets]
if {[llength $unwired] > 0} {
  error "slew: nets without wires before the stage: [lrange $unwired 0 9]"
}
extract
set over [over_slew routed]

set swapped 0
set nets {}
dict for {pin figures} $over {
  set net [pin_net $pin]
  if {[$net getName] ni $nets} {
    lappend nets [$net getName]
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || ![regsub {_ASAP7_75t_L$} [$master getName] {_ASAP7_75t_SL} faster]} {
    continue
  }
  set other [[ord::get_db] findMaster $faster]
  if {$other eq "NULL" || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
    continue
  }
  puts "slew: [$inst getName] [$master getName] -> $faster"
  replace_cell [$inst getName] $faster
  incr swapped
}

set routed {}
if {[dict size $over] > 0} {
  set still [over_slew swapped]
  foreach name $nets {
    foreach pin [dict keys $still] {
      if {[[pin_net $pin] getName] eq $name && $name ni $routed} {
        lappend routed $name
      }
    }
  }
  puts "slew: $swapped drivers swapped, [llength $routed] nets routed again: $routed"
}
if {[llength $routed] > 0} {
  set held [hold_clock_nets]
  global_route -start_incremental
  foreach name $routed {
    report_net -digits 1 $name
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  global_route -end_incremental
  set report $layout_dir/slew.drc.rpt
  if {[catch {route_in_detail $report $top_layer} message]} {
    if {![string match "detailed route left*" $message]} {
      error $message
    }
    # Signal nets named in the markers that remain lose their wires and are routed once more.
    set marked {}
    set file [open $report]
    foreach line [split [read $file] \n] {
      foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && $name ni $marked} {
          lappend marked $name
        }
      }
    }
    close $file
    if {[llength $marked] == 0} {
      error "slew: the markers name no signal net: $report"
    }
    global_route -start_incremental
    foreach name $marked {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "slew: [llength $marked] marked nets routed again: $marked"
    global_route -end_incremental
    route_in_detail $report $top_layer
  }
  release_clock_nets $held
  set unwired [unwired_nets]
  if {[llength $unwired] > 0} {
    error "slew: nets without wires after the route: [lrange $unwired 0 9]"
  }
}

write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog $layout_dir/final.v

if {[llength $routed] > 0} {
  extract
  foreach name $routed {
    report_net -digits 1 $name
  }
}
over_slew final
# the stage's reports under the mode's own constraints
load_constraints
wire_estimates
set_propagated_clock [all_clocks]
set stage slew
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] corner_report.tcl]
