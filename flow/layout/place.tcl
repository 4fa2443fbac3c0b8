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

# The top's placement also follows its routes, swelling cells where they crowd.  Without it every
# detailed route of the top swung for up to an hour at the middle channel's mouth in the west
# strip (T19, T21, T24: the global route there at 131% of what detailed routing can fill), and
# closed or stopped by chance.
global_placement -timing_driven -density $density {*}[expr {$level eq "vas_top" ? "-routability_driven" : ""}]

# A partition's pins get a buffer each, so that the top's long wires see one small load and one
# strong driver.  The partition constraints leave time for it.  The top's ports get one as well,
# so that no port meets logic directly.  Inputs held by case analysis are left out.
buffer_ports

# A partition's outputs run over the top on up to 400 um of M7 with no repeater (the top keeps
# the nets between partitions free of buffers), and at SS a port buffer of BUFx6f or less left 15
# input pins of the other partition over their slew limit at the top's sign-off (T10, worst
# 0.360 ns against 0.317 ns).  Every output port but the scan outputs gets a strong cell that
# later repairs keep.
#
# vas_park's attribute copies (attr_west_data, attr_east_data) are the longest of them: each runs
# from vas_park's south edge over the nearer bank to the farther one, about 180 um of M7 beside
# its neighbouring bits, 48 fF with 41 fF of it coupled, and one resistor of 2.1 kOhm at the
# top's sign-off extraction.  With BUFx12f one of them stayed over its slew limit at SS (T31,
# u_bank3/attr_data[19], 1.018 of the limit).  They get BUFx24, the strongest buffer of the
# library: in a flat session on T27's sign-off parasitics it took the worst such net's slew at
# the bank's pin from 343.9 to 328.2 ps (BUFx12f to BUFx24, -4.6%).
if {$level ne "vas_top"} {
  set strong [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set strongest [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
  set strong_count 0
  set strongest_count 0
  foreach port [get_ports -filter "direction == output"] {
    set port_name [get_full_name $port]
    if {[string match scan_out* $port_name]} {
      continue
    }
    set long [expr {[string match attr_west_data* $port_name] || [string match attr_east_data* $port_name]}]
    set net [[[ord::get_db_block] findBTerm $port_name] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        if {$long} {
          [$iterm getInst] swapMaster $strongest
          incr strongest_count
        } else {
          [$iterm getInst] swapMaster $strong
        }
        [$iterm getInst] setDoNotTouch 1
        incr strong_count
      }
    }
  }
  puts "strong output port buffers: $strong_count, of them BUFx24 on the attribute copies: $strongest_count"

  # Timing-driven placement left vas_park's attribute buffers up to 42 um inside the edge
  # (median 6 um), and that wire inside the partition put two of bank 3's attribute pins over
  # their slew limit at the top (T17).  Each output port's buffer now starts at its pin and is
  # held there once legal.
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set pin_buffers {}
  foreach port [get_ports -filter "direction == output"] {
    set bterm [$block findBTerm [get_full_name $port]]
    foreach iterm [[$bterm getNet] getITerms] {
      if {![$iterm isOutputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set inst [$iterm getInst]
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      set x [expr {min(max(([$box xMin] + [$box xMax]) / 2 - $width / 2, [$core xMin]), [$core xMax] - $width)}]
      set y [expr {min(max(([$box yMin] + [$box yMax]) / 2 - $height / 2, [$core yMin]), [$core yMax] - $height)}]
      $inst setLocation $x $y
      lappend pin_buffers $inst
    }
  }
  puts "output port buffers at their pins: [llength $pin_buffers]"
}

# The port buffering leaves out inputs under case analysis in some mode, such as the top's
# gpu_rst_n, which then met logic directly.  An input but a clock whose net meets a cell other
# than a buffer or a partition gets a buffer by its pin, ahead of those cells.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set added_port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} {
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
    -buffer_name port_buffer -net_name port_buffer
  incr added_port_buffers
}
puts "input port buffers added: $added_port_buffers"
estimate_parasitics -placement
repair_design
detailed_placement
if {$level ne "vas_top"} {
  foreach inst $pin_buffers {
    $inst setPlacementStatus FIRM
  }
}
improve_placement
check_placement
global_connect
estimate_parasitics -placement

write_db $layout_dir/place.odb
write_def $layout_dir/place.def
write_verilog $layout_dir/place.v

source [file join [file dirname [info script]] report.tcl]
