# Clock gates whose registers spread far are cloned, one clone for each square of gate_bin that
# holds at least gate_least of them, so that the tree behind each gate stays short.  At the top
# every return queue item has 287 registers along the whole west strip, 314 um tall, and the
# trees behind those gates set the top's insertion at about 600 ps at SS.  A clone takes the
# gate's clock, enable and test enable, and stands at the middle of its registers.
set block [ord::get_db_block]
set gate_bin 40.0
set gate_least 8

proc microns_of {dbu} {
  return [expr {$dbu / 1000.0}]
}

proc middle_of {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {int($sum_x / [llength $iterms])}] [expr {int($sum_y / [llength $iterms])}]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set cloned 0
set clones 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] < 2 * $gate_least} {
    continue
  }

  # Loads by square.  A square with too few loads joins a full one next to it, or else keeps a
  # clone of its own: at the top, joined across a partition, seven landing registers were left at
  # the end of a 120 um branch, 170 ps behind the mean.
  set squares {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    dict lappend squares "[expr {int([microns_of $x] / $gate_bin)}] [expr {int([microns_of $y] / $gate_bin)}]" $iterm
  }
  set full [dict filter $squares script {square members} {expr {[llength $members] >= $gate_least}}]
  if {[dict size $full] < 2} {
    continue
  }
  dict for {square members} $squares {
    if {[dict exists $full $square]} {
      continue
    }
    lassign $square column row
    set nearest ""
    dict for {other others} $full {
      lassign $other other_column other_row
      set distance [expr {abs($other_column - $column) + abs($other_row - $row)}]
      if {max(abs($other_column - $column), abs($other_row - $row)) <= 1 && ($nearest eq "" || $distance < $best)} {
        set nearest $other
        set best $distance
      }
    }
    if {$nearest eq ""} {
      set nearest $square
    }
    foreach iterm $members {
      dict lappend full $nearest $iterm
    }
  }

  # the gate keeps the largest group, and each other group gets a clone
  set groups [lsort -integer -decreasing -index 0 [lmap {square members} $full {list [llength $members] $members}]]
  set name [$gate getName]
  lassign [middle_of [lindex $groups 0 1]] x y
  $gate setLocation $x $y
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set clone [odb::dbInst_create $block [$gate getMaster] "${name}_clone$index"]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set output [odb::dbNet_create $block "${name}_clone${index}_gclk"]
    [$clone findITerm GCLK] connect $output
    foreach iterm [lindex $group 1] {
      $iterm disconnect
      $iterm connect $output
    }
    lassign [middle_of [lindex $group 1]] x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr clones
  }
  incr cloned
}
global_connect
detailed_placement
puts "clock gate clones: $cloned gates cloned, $clones clones"
