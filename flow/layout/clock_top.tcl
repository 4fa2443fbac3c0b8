# settings of the router that only the top needs, kept in the database for the later stages
set top_hooks [file join [file dirname [info script]] .. .. tools top_hooks.tcl]
if {[file exists $top_hooks]} {
  source $top_hooks
}
hook top_repairs

set block [ord::get_db_block]
set clock_port [$block findBTerm gpu_clk]
set clock_net [$clock_port getNet]
set trunk_cell BUFx16f_ASAP7_75t_L
set branch_cell BUFx12f_ASAP7_75t_L
set pad_cell BUFx2_ASAP7_75t_L
set repeater_step 100.0

proc microns {dbu} {
  return [expr {$dbu / 1000.0}]
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# a buffer at a place, its input on one net and its output on a new one
proc clock_buffer {name cell x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set site_x 54
  set row_y 270
  $inst setLocation [expr {int(round($x * 1000 / $site_x)) * $site_x}] [expr {int(round($y * 1000 / $row_y)) * $row_y}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output
  return $inst
}

# repeaters every step along a path of corners, ending with a driver at the last corner
proc clock_path {name input_net corners cell step} {
  set net $input_net
  set count 0
  lassign [lindex $corners 0] x y
  set instances {}
  foreach corner [lrange $corners 1 end] {
    lassign $corner x2 y2
    set length [expr {abs($x2 - $x) + abs($y2 - $y)}]
    if {$length < 1.0} {
      continue
    }
    set pieces [expr {max(1, int(ceil($length / $step)))}]
    for {set piece 1} {$piece <= $pieces} {incr piece} {
      set px [expr {$x + ($x2 - $x) * $piece / double($pieces)}]
      set py [expr {$y + ($y2 - $y) * $piece / double($pieces)}]
      set inst [clock_buffer ${name}_$count $cell $px $py $net]
      lappend instances $inst
      set net [[$inst findITerm Y] getNet]
      incr count
    }
    set x $x2
    set y $y2
  }
  if {[llength $instances] == 0} {
    lappend instances [clock_buffer ${name}_0 $cell $x $y $net]
  }
  return $instances
}

# partitions and the tile table memory leave the net, so that the tree sees flip-flops and gates alone
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set iterm [$inst findITerm gpu_clk]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm clk]
  }
  if {$iterm eq "NULL" || [$iterm getNet] ne $clock_net} {
    continue
  }
  $iterm disconnect
  if {[string match fakeram* [$master getName]]} {
    set table_clock $iterm
  } else {
    lappend partitions $iterm
  }
}

# A partition's pin is driven early by the middle of its own tree's least and most insertion at
# the slow corner.  The branch's last buffer stands by the pin, so its slew there is about 20 ps.
source [file join [file dirname [info script]] top_views.tcl]
proc block_insertion {cell} {
  return [expr {([view_insertion $cell min ss 20.0] + [view_insertion $cell max ss 20.0]) / 2.0}]
}

# geometry from the partitions
foreach iterm $partitions {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  dict set outline [$inst getName] [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set banks {}
foreach iterm $partitions {
  set name [[$iterm getInst] getName]
  if {[[[$iterm getInst] getMaster] getName] eq "vas_bank"} {
    lappend banks $name
  } else {
    set park $name
  }
}
set core [$block getCoreArea]
lassign [pin_center [lindex [$clock_port getBPins] 0]] trunk_x port_y
set bank_bottom [tcl::mathfunc::min {*}[lmap name $banks {lindex [dict get $outline $name] 1}]]
set bank_top [tcl::mathfunc::max {*}[lmap name $banks {lindex [dict get $outline $name] 3}]]
set lower_tops [lsort -real [lmap name $banks {lindex [dict get $outline $name] 3}]]
set upper_bottoms [lsort -real [lmap name $banks {lindex [dict get $outline $name] 1}]]
set south_y [expr {([microns [$core yMin]] + $bank_bottom) / 2}]
set middle_y [expr {([lindex $lower_tops 0] + [lindex $upper_bottoms end]) / 2}]
set upper_y [expr {($bank_top + [lindex [dict get $outline $park] 1]) / 2}]
puts "clock trunk: x $trunk_x, nodes at y $south_y, $middle_y and $upper_y"

# The top's own flip-flops and clock gates get the tree builder's tree from the pin, because it
# balances the gated branches only on a tree that it builds from the clock's source.  Trees built
# from taps on the trunk left the gated flip-flops about 270 ps behind the others.
# The skew bound keeps the builder from spending skew on timing.  Unbounded, the top's registers
# spread over 70 ps, which cost 12,000 hold buffers on the scan chains.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $trunk_cell -max_skew 30 \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set_propagated_clock [all_clocks]
set top_heads [lmap iterm [$clock_net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
if {[llength $top_heads] != 1} {
  error "the tree of gpu_clk starts with [llength $top_heads] cells, not one"
}
set top_head [lindex $top_heads 0]

# trunk up the central channel, with a node at each channel that the branches leave from
set root [clock_buffer clock_root $trunk_cell $trunk_x [expr {$port_y + 1.0}] $clock_net]
set trunk [list $root]
set previous_y [expr {$port_y + 1.0}]
foreach {node y} [list south $south_y middle $middle_y upper $upper_y] {
  set chain [clock_path clock_trunk_$node [[[lindex $trunk end] findITerm Y] getNet] \
    [list [list $trunk_x $previous_y] [list $trunk_x $y]] $trunk_cell $repeater_step]
  dict set node_buffer $node [lindex $chain end]
  dict set node_y $node $y
  lappend trunk {*}$chain
  set previous_y $y
}

# partition branches along the channel below each clock pin
set branches {}
foreach iterm $partitions {
  set name [[$iterm getInst] getName]
  lassign [pin_center $iterm] x y
  set node [expr {$name eq $park ? "upper" : ($y < $middle_y ? "south" : "middle")}]
  set start [[[dict get $node_buffer $node] findITerm Y] getNet]
  set chain [clock_path clock_$name $start [list [list $trunk_x [dict get $node_y $node]] [list $x [dict get $node_y $node]]] \
    $branch_cell $repeater_step]
  $iterm connect [[[lindex $chain end] findITerm Y] getNet]
  dict set branches $name [list $chain $iterm [block_insertion [[[$iterm getInst] getMaster] getName]]]
  puts [format "clock branch %s: %d buffers from the %s node, insertion %.1f ps" $name [llength $chain] $node \
    [lindex [dict get $branches $name] 2]]
}
estimate_parasitics -placement

# the flip-flop and memory clock pins behind a net, through the tree's buffers and the clock gates
proc leaf_pins {net} {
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

set slow_scene ""
foreach scene [sta::scenes] {
  if {$slow_scene eq "" || [regexp -nocase {ss|slow} [$scene name]]} {
    set slow_scene [$scene name]
  }
}

# arrival at a pin, midway between early and late, at the slow corner
proc clock_arrival {pin} {
  with_output_to_variable text { report_arrival -scene $::slow_scene -digits 2 $pin }
  if {![regexp {\(gpu_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no gpu_clk arrival at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}

proc group_latency {pins} {
  set step [expr {max(1, [llength $pins] / 400)}]
  set total 0.0
  set count 0
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    set iterm [lindex $pins $index]
    set total [expr {$total + [clock_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]}]
    incr count
  }
  return [expr {$total / $count}]
}

# Each branch is judged by the mean latency of the registers that it ends at.  A partition's is
# its pin's arrival plus the insertion that its view gives.
proc branch_latencies {} {
  set found [list top [group_latency $::top_leaves]]
  dict for {name branch} $::branches {
    lassign $branch chain iterm insertion
    dict set found $name [expr {[clock_arrival $name/[[$iterm getMTerm] getName]] + $insertion}]
  }
  return $found
}

set top_leaves [leaf_pins [[$top_head findITerm Y] getNet]]
set heads [list top $top_head]
dict for {name branch} $branches {
  dict set heads $name [lindex $branch 0 0]
}

# Each branch is evened out with pad buffers ahead of its first cell, until it lies within half a
# pad of the latest branch less its pads.  Pads come off again where a branch is late, the newest
# first.
proc pad_driver {head} {
  set net [[$head findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match clock_pad_* [[$iterm getInst] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc pad_count {head} {
  set count 0
  set pad [pad_driver $head]
  while {$pad ne ""} {
    incr count
    set pad [pad_driver $pad]
  }
  return $count
}

proc remove_pad {head} {
  set pad [pad_driver $head]
  set input [[$pad findITerm A] getNet]
  set output [[$pad findITerm Y] getNet]
  [$head findITerm A] disconnect
  [$head findITerm A] connect $input
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
}

proc balance_branches {parasitics} {
  set latencies [branch_latencies]
  set target 0.0
  dict for {name latency} $latencies {
    set target [expr {max($target, $latency - 18.0 * [pad_count [dict get $::heads $name]])}]
  }
  puts [format "clock balance on %s: target %.1f ps at %s" $parasitics $target $::slow_scene]
  dict for {name latency} $latencies {
    puts [format "clock balance: %-8s %6.1f ps before" $name $latency]
    dict set pad_delay $name 18.0
  }
  for {set round 0} {$round < 6} {incr round} {
    set changed {}
    dict for {name latency} $latencies {
      set head [dict get $::heads $name]
      set count [expr {int(round(($target - $latency) / [dict get $pad_delay $name]))}]
      lassign [$head getLocation] x y
      for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $::pad_cell -load_pins [list [$head getName]/A] \
          -location [list [microns $x] [microns $y]] -buffer_name clock_pad_$name -net_name clock_pad_$name
      }
      for {set index 0} {$index < -$count && [pad_driver $head] ne ""} {incr index} {
        remove_pad $head
      }
      if {$count != 0} {
        dict set changed $name $count
      }
    }
    if {[dict size $changed] == 0} {
      break
    }
    estimate_parasitics -$parasitics
    set before $latencies
    set latencies [branch_latencies]
    dict for {name count} $changed {
      set gain [expr {([dict get $latencies $name] - [dict get $before $name]) / $count}]
      if {$gain > 5.0} {
        dict set pad_delay $name $gain
      }
    }
  }
  dict for {name latency} $latencies {
    puts [format "clock balance: %-8s %6.1f ps after, %d pads" $name $latency [pad_count [dict get $::heads $name]]]
  }
}

balance_branches placement

# The tile table memory gets a buffer of its own beside the leaf buffer of its nearest flip-flop,
# on that buffer's input, so that it is clocked with the registers around it and adds no load to
# their leaf net.  The tree builder would have put it on a tree apart.
if {[info exists table_clock]} {
  lassign [pin_center $table_clock] table_x table_y
  set nearest ""
  foreach iterm $top_leaves {
    if {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [pin_center $iterm] x y
    set distance [expr {abs($x - $table_x) + abs($y - $table_y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set table_leaf [$iterm getNet]
    }
  }
  set leaf_buffer ""
  foreach iterm [$table_leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  set table_buffer [clock_buffer clock_table [[$leaf_buffer getMaster] getName] $table_x $table_y \
    [[$leaf_buffer findITerm A] getNet]]
  $table_clock connect [[$table_buffer findITerm Y] getNet]
  puts [format "clock: tile table memory beside %s, %.1f um from its nearest flip-flop" [$leaf_buffer getName] $nearest]
}

# The trunk runs on M6 and M7, which the estimates above leave out, and the register tree's leaves
# route on M2 and M3, which are slower than they assume.  A trial global route gives the branches
# their real wires, and they are evened out once more on it.
set trunk_nets {}
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]] && [$inst getName] ne "clock_table"} {
    lappend trunk_nets [[[$inst findITerm Y] getNet] getName]
  }
}
hook trunk_layers $trunk_nets
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -allow_congestion
estimate_parasitics -global_routing
balance_branches global_routing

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
global_connect
estimate_parasitics -placement
