source [file join [file dirname [info script]] setup.tcl]
read_db $layout_dir/floorplan.odb

# Macros must be fixed, turned by half turns only, and have every signal pin on a track of its
# layer.  Overlaps and macros outside the die are left to check_placement.
set misplaced {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend misplaced "$name is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    lappend misplaced "$name is turned [$inst getOrient]"
  }
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    set box [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set tracks [$grid getGridY]
      set center [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      set tracks [$grid getGridX]
      set center [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    if {[lsearch -sorted -integer -exact $tracks $center] < 0} {
      incr off_track
    }
  }
  if {$off_track > 0} {
    lappend misplaced "$name has $off_track signal pins off the tracks"
  }
}
if {[llength $misplaced] > 0} {
  error "illegal macros: [join $misplaced {, }]"
}

set density [dict get {vas_bank 0.60 vas_park 0.60 vas_top 0.70} $level]
set scan_chains [dict get {
  vas_bank {gpu_clk {0 1 2 3}}
  vas_park {gpu_clk {0 1 2 3}}
  vas_top {gpu_clk {20 21 22 23 24 25 26} cfg_clk {27}}
} $level]

# first placement, for the chain order
global_placement -density $density
source [file join [file dirname [info script]] scan_stitch.tcl]

# The constraints come after the stitch: an exception on the scan outputs, read while the RTL
# still tied them low, would match no path and be dropped.
load_constraints
hook checks

# fanout trees for scan_en and the resets
set_max_fanout 24 [current_design]

global_placement -timing_driven -density $density

# A partition's pins get a buffer each, so that the top's long wires see one small load and one
# strong driver.  The partition constraints leave time for it.  The top's ports get one as well,
# so that no port meets logic directly.  Inputs held by case analysis are left out.
buffer_ports

# The attribute copies run from vas_park to two banks each, over up to 300 um of top wire with no
# repeater, and their port buffers were too weak for the banks' slew limit.  They get a strong cell
# that later repairs keep.
if {$level eq "vas_park"} {
  set strong [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
  foreach port [get_ports {attr_west_data* attr_east_data*}] {
    set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        [$iterm getInst] swapMaster $strong
        [$iterm getInst] setDoNotTouch 1
      }
    }
  }
}
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement
global_connect
estimate_parasitics -placement

write_db $layout_dir/place.odb
write_def $layout_dir/place.def
write_verilog $layout_dir/place.v

source [file join [file dirname [info script]] report.tcl]
