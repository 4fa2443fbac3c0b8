set platform $::env(LAYOUT_PLATFORM)
set level $::env(LAYOUT_LEVEL)
set layout_dir $::env(LAYOUT_DIR)
file mkdir $layout_dir

# fixed counts, so that a stage repeats its result; the top's route sets the length of a build
set_thread_count [expr {$level eq "vas_top" ? 8 : 4}]

# technology, cells and memories
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set memories {fakeram7_64x21 fakeram_256x128 fakeram_256x64 fakeram7_128x64}
foreach memory $memories {
  read_lef $platform/lef/$memory.lef
}
set block_lefs [expr {[info exists ::env(LAYOUT_BLOCK_LEFS)] ? $::env(LAYOUT_BLOCK_LEFS) : {}}]
foreach lef $block_lefs {
  read_lef $lef
}

# slow corner
foreach flavor {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavor}_SS_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
foreach memory $memories {
  read_liberty $platform/lib/NLDM/$memory.lib
}
set block_libs [expr {[info exists ::env(LAYOUT_BLOCK_LIBS)] ? $::env(LAYOUT_BLOCK_LIBS) : {}}]
foreach lib $block_libs {
  read_liberty $lib
}

proc load_netlist {} {
  read_verilog $::env(LAYOUT_NETLIST)
  link_design $::level
}

proc load_constraints {} {
  read_sdc $::env(LAYOUT_SDC)
  source $::platform/setRC.tcl

  # The platform gives the supply layers no resistance, which stops any drop analysis of the
  # top's grid; these are the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4E-03
  set_layer_rc -layer M9 -resistance 8.9E-03

  # Weak cells crowd the pins, RVT is no flavour of this design, and DFFHQx4 has no scan twin.
  set_dont_use [get_lib_cells {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* *_ASAP7_75t_R DFFHQx4_* SDF* ICG* DFFL* DHL* DLL*}]
  top_estimates
}

# Clock wires are estimated on M5, whose resistance is about a third of the platform's clock value.
proc wire_estimates {} {
  set_wire_rc -clock -layer M5
  top_estimates
}

# In the route stage and the ECO of the top, estimates foretell the extraction rules rather than
# the platform's layer values.  On the reduced top's routed database (R3), the global route's plain
# estimate put the top's register tree at 291 to 356 ps at FF, where extraction reads 242 to 279 ps
# and the rules' estimate 244 to 280 ps.  Against the partitions' fixed views, the late estimate
# read hold on the paths from the banks into the west strip far worse than it is, and the route
# stage put 6,585 hold buffers in at its global route (T21), most of them in the west strip, whose
# last markers stood at the middle channel's mouth.  Placement and the tree keep the plain values:
# on the routed database the rules' placement estimate read setup 29 ps worse than extraction, and the
# extra repair buffers overflowed the global route at the mouth (T23a).  A call of set_wire_rc or set_layer_rc
# goes back to the plain values, so this follows each of them.  The partitions keep the values
# that they were closed and signed off on.
proc top_estimates {} {
  if {$::level eq "vas_top" && [info exists ::estimates_from_rules]} {
    hook estimates_from_rules
  }
}

# Hold once more under the shift mode's constraints.  The top's scan inputs run straight into the
# partitions' chains, and the functional mode leaves those paths false.
proc repair_shift_hold {parasitics} {
  set ::SIGNOFF_MODE shift
  unset_path_exceptions -from [get_ports scan_in*]
  unset_path_exceptions -to [get_ports scan_out*]
  load_constraints
  wire_estimates
  set_propagated_clock [all_clocks]
  estimate_parasitics -$parasitics
  repair_timing -hold -hold_margin 12 -max_buffer_percent 40
  unset ::SIGNOFF_MODE
  load_constraints
  wire_estimates
  set_propagated_clock [all_clocks]
  estimate_parasitics -$parasitics
}

# Registers and clock gates keep the places that the tree was built for while repair runs, so
# that only legalizing may shift them.  At the top, repair moved seven registers into the central
# channel after the tree, 130 to 150 ps behind its mean.
proc hold_sinks {status} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm CLK] ne "NULL" && ![[$inst getMaster] isBlock] && [$inst getPlacementStatus] in {PLACED LOCKED}} {
      $inst setPlacementStatus $status
    }
  }
}

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

proc place_block {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

proc snap {value step} {
  return [expr {round(floor($value / $step + 1e-6) * $step * 1000) / 1000.0}]
}

# Checks and reports that only the tool in use offers come from the tool include's hook file;
# without one these points do nothing.
proc hook {name args} {
  if {[info procs tool_$name] ne ""} {
    tool_$name {*}$args
  }
}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

# Detailed routing that ends with violations stops where their count no longer falls; a further
# call goes on from its wires.  The top's first route with the views' mean insertion left 53
# markers in the south-west corner after seven rounds.  Up to three calls are made, and the
# stage stops if markers remain.
proc violation_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set count [regexp -all -line {^violation type} [read $file]]
  close $file
  return $count
}

proc route_in_detail {report top_layer} {
  for {set call 1} {$call <= 3} {incr call} {
    detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer $top_layer
    set left [violation_count $report]
    puts "detailed route, call $call: $left violations left"
    if {$left == 0} {
      return
    }
  }
  # T16's ECO left five shorts on M7 at the west strip's edge after three calls.  Where the router
  # has a pass of its own for the markers that remain, it takes them, and the design is checked
  # again as the router checks it.
  if {[hook mend_route] ne ""} {
    drt::check_drc -output_file $report -fixed_pairs off
    set left [violation_count $report]
    puts "detailed route, mended: $left violations left"
    if {$left == 0} {
      return
    }
  }
  error "detailed route left $left violations: $report"
}

