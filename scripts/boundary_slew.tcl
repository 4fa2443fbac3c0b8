# Slew on the nets between the partitions, as the top sees them on the partitions' timing views:
# the top's routed netlist, the views of the corner, and the parasitics that the sign-off run of
# the top extracted for that corner.  It writes every partition input pin with its slew, its limit
# and their ratio, worst first.  This is a table for the records; sign-off's electrical check
# judges the same slews.  Each corner is a session of its own.
#
#   BOUNDARY_PLATFORM  the platform folder          BOUNDARY_CORNER  SS, TT or FF
#   BOUNDARY_NETLIST   the top's routed netlist     BOUNDARY_SPEF    the top's extracted parasitics
#   BOUNDARY_VIEWS     the partitions' Liberty views of the corner
#   BOUNDARY_SDC       the top's constraints        BOUNDARY_OUT     the table to write
set platform $::env(BOUNDARY_PLATFORM)
set corner $::env(BOUNDARY_CORNER)
set out $::env(BOUNDARY_OUT)

proc fail {message} {
  puts stderr "FAIL  boundary slew: $message"
  exit 1
}

set libraries [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${corner}_nldm_2*.lib*]]
if {[llength $libraries] != 10} {
  fail "[llength $libraries] LVT and SLVT files for corner $corner, 10 wanted"
}
foreach lib $libraries {
  read_liberty $lib
}
foreach memory {fakeram7_64x21 fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_liberty $platform/lib/NLDM/$memory.lib
}
foreach view $::env(BOUNDARY_VIEWS) {
  if {![file exists $view]} {
    fail "no view $view"
  }
  read_liberty $view
}
if {![file exists $::env(BOUNDARY_SPEF)]} {
  fail "no parasitics $::env(BOUNDARY_SPEF)"
}
read_verilog $::env(BOUNDARY_NETLIST)
link_design vas_top

set divider [lindex [exec grep -m1 DIVIDER $::env(BOUNDARY_SPEF)] 1]
if {$divider ne ""} {
  sta::set_path_divider $divider
}
read_spef $::env(BOUNDARY_SPEF)
sta::set_path_divider /

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(BOUNDARY_SDC)
set_propagated_clock [all_clocks]

# the partitions' instances and their input pins
set partitions [get_cells -filter "ref_name == vas_bank || ref_name == vas_park" *]
if {[llength $partitions] != 5} {
  fail "[llength $partitions] partition instances, 5 wanted"
}
set pins [get_pins -of_objects $partitions -filter "direction == input"]

# every pin's slew and limit, from the max slew check over all pins, worst first
with_output_to_variable checks { report_check_types -max_slew -max_count 1000000 -digits 4 }
set rows {}
set read 0
foreach line [split $checks \n] {
  if {[regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) \((MET|VIOLATED)\)$} $line -> pin limit slew slack]} {
    dict set rows $pin [list $limit $slew]
    incr read
  }
}
if {$read == 0} {
  fail "no slew check was read from report_check_types"
}

set table {}
set missing {}
foreach pin $pins {
  set name [get_full_name $pin]
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [get_property $pin is_clock]} {
    continue
  }
  if {[string match *scan* $name] && ![dict exists $rows $name]} {
    continue
  }
  if {![dict exists $rows $name]} {
    lappend missing $name
    continue
  }
  lassign [dict get $rows $name] limit slew
  if {$limit <= 0} {
    fail "pin $name has a limit of $limit"
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  set from [expr {$driver eq "" ? [get_full_name [get_ports -quiet -of_objects $net]] : [get_full_name $driver]}]
  lappend table [list [expr {$slew / $limit}] $name $slew $limit $from]
}
if {[llength $missing] > 0} {
  fail "[llength $missing] partition pins without a slew check, such as [lrange $missing 0 4]"
}
set table [lsort -real -decreasing -index 0 $table]

set report [open $out w]
puts $report "corner $corner"
puts $report "mode func"
puts $report "parasitics $::env(BOUNDARY_SPEF)"
puts $report "pins [llength $table]"
foreach bound {1.0 0.9 0.8 0.7 0.55} {
  set count 0
  foreach row $table {
    if {[lindex $row 0] > $bound} {
      incr count
    }
  }
  puts $report "above_$bound $count"
}
puts $report "worst"
foreach row $table {
  lassign $row ratio name slew limit from
  puts $report [format "%-40s %8.4f %8.4f %6.3f  %s" $name $slew $limit $ratio $from]
}
close $report
puts "boundary slew $corner: [llength $table] pins, worst [format %.3f [lindex $table 0 0]] of the limit at [lindex $table 0 1]"
