# ECO on the routed top, timed on its extracted wires.
#
# The clock tree stage evens out the partitions' branches against the top's own registers on the
# global route's estimate, which put the top's register tree some 90 ps later than extraction
# does (T10: 543 ps at the global route, 452 ps routed, at SS), so the routed partitions were
# clocked about 50 to 80 ps after the top's registers.  That cost the flat skew (110.6 ps against
# 100) and hold into vas_park (-36.5 ps at sign-off).  Here the branches are evened out again on
# the extracted wires by taking pad buffers off or adding them, the changed nets are routed again,
# and then the remaining hold and slew misses are repaired on the extracted wires in both modes
# and routed in a second round.
set corners {ss ff}
set estimates_from_rules 1
source [file join [file dirname [info script]] corners.tcl]
read_db $layout_dir/routed.odb
set clock_tree_built 1
load_constraints
wire_estimates
set_propagated_clock [all_clocks]
hook checks
set_routing_layers -signal M2-M7 -clock M2-M7
set top_layer M7
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

set pad_cell BUFx2_ASAP7_75t_L
source [file join [file dirname [info script]] clock_balance.tcl]

# The ECO times the routed top on OpenRCX's parasitics (scripts/extract_rcx.tcl, from a DEF of
# the database as it stands), the extraction that sign-off reads.  The router's own extraction
# spreads a long wire's coupling along it and read the top lighter: on it the ECO left T30's
# landing paths 14 ps of hold at FF, and flat timing on OpenRCX's parasitics read -7.1 ps.
set rcx_script [file normalize [file join [file dirname [info script]] .. .. scripts extract_rcx.tcl]]
proc extract {} {
  set def $::layout_dir/eco_extract.def
  set spef $::layout_dir/eco_extract.spef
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
  exec openroad -no_splash -no_init -threads 8 -exit $::rcx_script > $::layout_dir/eco_extract.log 2>@1
  read_spef $spef
  file delete $def
}

# --- the branches, found again in the routed database -------------------------------------------
set block [ord::get_db_block]
set clock_net [[$block findBTerm gpu_clk] getNet]

# the first cell of a branch behind any pad buffers that stand ahead of it
proc after_pads {inst} {
  while {[string match clock_pad_* [$inst getName]]} {
    set next ""
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getInst]
      }
    }
    set inst $next
  }
  return $inst
}

set top_head ""
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "clock_root"} {
    set top_head [after_pads [$iterm getInst]]
  }
}
if {$top_head eq ""} {
  error "no register tree on gpu_clk"
}
set top_leaves [leaf_pins [[$top_head findITerm Y] getNet]]
set heads [list top $top_head]
set branches {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$inst findITerm gpu_clk] eq "NULL"} {
    continue
  }
  set name [$inst getName]
  set head [$block findInst clock_${name}_0]
  if {$head eq "NULL"} {
    error "no clock branch for $name"
  }
  dict set heads $name $head
  dict set branches $name [list [list $head] [$inst findITerm gpu_clk] [block_insertion [$master getName]]]
}

# --- ECO rounds ---------------------------------------------------------------------------------
# The cells that stand before a round are locked while the placement is legalized, so that only
# new and resized cells move.  Every net whose pins changed loses its wires, and the global and
# detailed routers route those nets again.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation]
    }]]
  }
  return $pins
}

proc begin_round {} {
  remove_fillers
  set ::round_pins [net_pins]
  set ::round_status {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set ::round_status [$inst getName] [[$inst getMaster] getName]
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental
}

proc end_round {name} {
  set block [ord::get_db_block]
  # resized cells may move as well
  dict for {inst_name master} $::round_status {
    set inst [$block findInst $inst_name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  dict for {inst_name master} $::round_status {
    set inst [$block findInst $inst_name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement
  set changed 0
  set after [net_pins]
  dict for {net_name pins} $after {
    if {[dict exists $::round_pins $net_name] && [dict get $::round_pins $net_name] eq $pins} {
      continue
    }
    set net [$block findNet $net_name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
  puts "eco $name: $changed nets routed again"
  global_route -end_incremental -allow_congestion
  set report $::layout_dir/eco.drc.rpt
  if {[catch {route_in_detail $report $::top_layer} message]} {
    if {![string match "detailed route left*" $message]} {
      error $message
    }
    # Markers that the router's calls leave are routed again with every signal net, from the
    # guides, as the route stage does; the clock nets keep their wires and so the balance.  R11's
    # ECO left 15 markers after three calls at the middle channel's west mouth, between bank 2's
    # return pins and the hold buffers on its landing registers.  Ripping up the nine marked nets
    # left 15, the 134 nets within 2 um left six, and the 459 within 5 um left 944 after two calls.
    set ripped 0
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr ripped
      }
    }
    puts "eco $name: $ripped signal nets routed again"
    route_in_detail $report $::top_layer
  }
  filler_placement $::fillers
  global_connect
  check_placement
}

proc report_branches {label} {
  dict for {name latency} [branch_latencies] {
    puts [format "clock %s: %-8s %6.1f ps, %d pads" $label $name $latency [pad_count [dict get $::heads $name]]]
  }
}

# --- round 1: the branches evened out on the extracted wires --------------------------------
extract
report_branches routed
set latencies [branch_latencies]
set target 0.0
dict for {name latency} $latencies {
  set target [expr {max($target, $latency - 18.0 * [pad_count [dict get $heads $name]])}]
}
puts [format "clock balance on extraction: target %.1f ps at %s" $target $slow_scene]

begin_round
set pad_changes 0
dict for {name latency} $latencies {
  set head [dict get $heads $name]
  # the tree stage held the trunk's cells and nets; the branch's head and pads are freed here and
  # held again below
  set inst $head
  while {$inst ne ""} {
    $inst setDoNotTouch 0
    [[$inst findITerm A] getNet] setDoNotTouch 0
    [[$inst findITerm Y] getNet] setDoNotTouch 0
    set inst [pad_driver $inst]
  }
  set count [expr {int(round(($target - $latency) / 18.0))}]
  if {$count > 0} {
    lassign [$head getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $pad_cell -load_pins [list [$head getName]/A] \
        -location [list [microns $x] [microns $y]] -buffer_name clock_pad_$name -net_name clock_pad_$name
    }
  }
  for {set index 0} {$index < -$count && [pad_driver $head] ne ""} {incr index} {
    remove_pad $head
  }
  puts [format "clock balance: %-8s %+d pads" $name $count]
  incr pad_changes [expr {abs($count)}]
}
# the trunk keeps its cells and its layers
set trunk_nets {}
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]]} {
    set_dont_touch [$inst getName]
    if {[$inst getName] ne "clock_table"} {
      lappend trunk_nets [[[$inst findITerm Y] getNet] getName]
    }
  }
}
hook trunk_layers $trunk_nets
set_dont_touch $trunk_nets
end_round clock

# --- round 2: hold and slew on the extracted wires, in both modes ----------------------------
# The repair works on the partitions' views and its own margin.  With the levels' parasitics
# joined, flat timing reads the paths from the banks into the landing registers at most 2.9 ps
# worse for hold than the views do (T17 at FF, sign-off's parasitics), inside the 8 ps margin.
# The 50 ps allowance that these registers had up to T17 made up for the flat check's missing
# wire, and is gone.

# An input port that meets logic gets a buffer by its pin, which later repairs keep.  The one
# that placement put on gpu_rst_n was gone by T15's sign-off, which failed port_buffers on it.
proc buffer_bare_inputs {} {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set added 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || [$bterm getNet] eq "NULL"} {
      continue
    }
    set loads {}
    set logic 0
    foreach iterm [[$bterm getNet] getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || [$master isBlock]} {
        continue
      }
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {![regexp {^BUF} [$master getName]]} {
        set logic 1
      }
    }
    if {!$logic} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $loads \
      -location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]] \
      -buffer_name eco_port_buffer -net_name eco_port_buffer
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        [$iterm getInst] setDoNotTouch 1
      }
    }
    puts "eco: port buffer on [$bterm getName]"
    incr added
  }
  return $added
}

# A setup miss whose path carries hold buffers with hold to spare gives those buffers up, the
# last first, while its end keeps at least the margin for hold.  T24's ECO left one input port's
# path into vas_park 7 ps short of setup behind five hold buffers, with 75 ps of hold at FF.
proc shed_hold_buffers {margin} {
  set removed {}
  foreach end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
    set pin [get_property $end endpoint]
    set buffers {}
    foreach point [get_property $end points] {
      set inst [[get_property $point pin] instance]
      if {$inst ne "NULL" && [string match hold* [get_name $inst]] && [get_name $inst] ni $buffers} {
        lappend buffers [get_name $inst]
      }
    }
    foreach name [lreverse $buffers] {
      if {[get_property $pin slack_max] >= 0} {
        break
      }
      set arc [expr {[get_property [get_pins $name/Y] arrival_min_rise] - [get_property [get_pins $name/A] arrival_min_rise]}]
      if {[get_property $pin slack_min] - $arc < $margin} {
        break
      }
      puts [format "eco: hold buffer %s taken off %s (setup %.1f ps, hold %.1f ps)" $name [get_full_name $pin] \
        [get_property $pin slack_max] [get_property $pin slack_min]]
      remove_buffers [list $name]
      lappend removed $name
    }
  }
  return $removed
}

extract
report_branches balanced
begin_round
shed_hold_buffers 20
buffer_bare_inputs
# The enable's tree under case analysis is left alone by the repair, while sign-off checks its
# slew in both modes; T15 had a clock gate's enable pin over the limit after the hold repair.
unset_case_analysis [get_ports scan_en]
repair_design
load_constraints
wire_estimates
set_propagated_clock [all_clocks]
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 8 -max_buffer_percent 10
set ::SIGNOFF_MODE shift
unset_path_exceptions -from [get_ports scan_in*]
unset_path_exceptions -to [get_ports scan_out*]
load_constraints
wire_estimates
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin 8 -max_buffer_percent 10
unset ::SIGNOFF_MODE
load_constraints
wire_estimates
set_propagated_clock [all_clocks]
end_round repair

# Database, DEF and netlist come before extraction, which drops the router's patches.
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog $layout_dir/final.v

extract
report_branches final
set stage eco
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] corner_report.tcl]
report_wire_length -summary
