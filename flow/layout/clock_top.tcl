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
source [file join [file dirname [info script]] clock_balance.tcl]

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
wire_estimates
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

set top_leaves [leaf_pins [[$top_head findITerm Y] getNet]]
set heads [list top $top_head]
dict for {name branch} $branches {
  dict set heads $name [lindex $branch 0 0]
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
