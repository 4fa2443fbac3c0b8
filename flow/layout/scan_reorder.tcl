# The chains were stitched by location before the tree existed, so neighbouring stages often sit
# on different leaf nets, and every such link is a hold path with no logic across the leaves'
# skew.  Each chain keeps its flops and its ends, and is reordered so that the flops of one leaf
# net follow each other: leaf groups in the order of their mean place in the old chain, and the
# flops of a group in their old order.
set block [ord::get_db_block]

proc load_pins {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Repair may have put buffers or inverter pairs into a link.  Every link is tied straight to its
# flop's QN again, and the shift test traces the inversions that this changes.
proc is_buffer {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

# the next chain stage behind a net, through buffers and inverters: {flop SI-pin} or {port bterm} or {}
proc next_stage {net} {
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        return [list port $bterm]
      }
    }
    foreach iterm [load_pins $net] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        return [list flop $iterm]
      }
      if {[is_buffer $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return {}
}

# The pin where the scan output's own path starts, walking back from the port through buffers
# and inverters that serve nothing else.  Only that path moves to the new last flop: a buffer that
# also feeds logic stays on its flop, or the logic would change with it.
proc output_path {bterm} {
  set pin $bterm
  set net [$bterm getNet]
  while {[llength [load_pins $net]] + [llength [$net getBTerms]] == 1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_buffer $driver]} {
      break
    }
    set pin [$driver findITerm A]
    set net [$pin getNet]
  }
  return $pin
}

# the chain behind a scan input, or nothing where the input feeds a partition
proc trace_chain {port} {
  set flops {}
  set stage [next_stage [$port getNet]]
  if {[lindex $stage 0] ne "flop"} {
    return {}
  }
  set head [[lindex $stage 1] getNet]
  while {[lindex $stage 0] eq "flop"} {
    set flop [[lindex $stage 1] getInst]
    lappend flops $flop
    if {[llength $flops] > 5000} {
      error "chain of [$port getName] does not end"
    }
    set stage [next_stage [[$flop findITerm QN] getNet]]
  }
  if {[lindex $stage 0] ne "port"} {
    error "chain of [$port getName] ends at no scan output"
  }
  return [list $head $flops [lindex $stage 1]]
}

# a buffer whose output no longer drives anything goes, and so may the buffer before it
proc drop_idle_buffers {name} {
  set net [[ord::get_db_block] findNet $name]
  while {$net ne "NULL" && [llength [load_pins $net]] == 0 && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_buffer $driver]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

proc leaf_net {flop} {
  return [[[$flop findITerm CLK] getNet] getName]
}

proc split_links {flops} {
  set count 0
  foreach previous [lrange $flops 0 end-1] next [lrange $flops 1 end] {
    if {[leaf_net $previous] ne [leaf_net $next]} {
      incr count
    }
  }
  return $count
}

set reorder_totals {0 0}
foreach port [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$port getName] -> index]} {
    continue
  }
  set chain [trace_chain $port]
  if {[llength $chain] == 0} {
    continue
  }
  lassign $chain head flops out_port

  # leaf groups by their mean place in the old order
  set groups {}
  set index_of 0
  foreach flop $flops {
    dict lappend groups [leaf_net $flop] [list $index_of $flop]
    incr index_of
  }
  set ranked {}
  dict for {leaf members} $groups {
    set total 0
    foreach member $members {
      incr total [lindex $member 0]
    }
    lappend ranked [list [expr {double($total) / [llength $members]}] $members]
  }
  set ordered {}
  foreach group [lsort -real -index 0 $ranked] {
    foreach member [lindex $group 1] {
      lappend ordered [lindex $member 1]
    }
  }

  # the last stage hands the scan output to the new last flop
  set tail [output_path $out_port]
  set old_nets {}
  set previous $head
  foreach flop $ordered {
    set si [$flop findITerm SI]
    dict set old_nets [[$si getNet] getName] 1
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  $tail disconnect
  $tail connect $previous
  foreach name [dict keys $old_nets] {
    drop_idle_buffers $name
  }
  puts [format "scan reorder: chain %d, %d flops on %d leaf nets, links across leaves %d before, %d after" \
    $index [llength $flops] [dict size $groups] [split_links $flops] [split_links $ordered]]
  lset reorder_totals 0 [expr {[lindex $reorder_totals 0] + [split_links $flops]}]
  lset reorder_totals 1 [expr {[lindex $reorder_totals 1] + [split_links $ordered]}]
}
puts "scan reorder: links across leaves [lindex $reorder_totals 0] before, [lindex $reorder_totals 1] after"
