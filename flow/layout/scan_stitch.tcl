# Chains by location, after a first global placement.  Each clock domain's scan flops are cut
# into stripes across the longer side of their spread, one stripe a chain, and each stripe is
# walked up its one half and back down the other, so that a chain starts and ends near one edge.
# SDFH has only QN, so every stage inverts, and the shift patterns must allow for it.
set block [ord::get_db_block]
set scan_limit 2500

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return $net
}

# the clock port behind a flop, through buffers, inverters and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        foreach input [$driver getITerms] {
          set name [[$input getMTerm] getName]
          if {[$input isInputSignal] && $name in {A CLK}} {
            set next [net_of $input]
          }
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

proc chain_order {flops chains} {
  set xs {}
  set ys {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  # stripes are cut across the axis "along", and the walk runs along the other
  set along [expr {$wide ? 0 : 1}]
  set entries {}
  foreach flop $flops {
    set location [$flop getLocation]
    lappend entries [list [lindex $location $along] [lindex $location [expr {1 - $along}]] $flop]
  }
  set entries [lsort -real -index 0 $entries]
  set count [llength $entries]
  set ordered {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set stripe [lrange $entries $first $last]
    set half [expr {[llength $stripe] / 2}]
    set outward [lsort -real -increasing -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
    set inward [lsort -real -decreasing -index 1 [lrange $stripe $half end]]
    set walk {}
    foreach entry [concat $outward $inward] {
      lappend walk [lindex $entry 2]
    }
    lappend ordered $walk
  }
  return $ordered
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [net_of [$inst findITerm CLK]]
  set root [expr {$clock_net eq "" ? "" : [clock_root $clock_net]}]
  dict lappend domains $root $inst
}

set chain_lengths {}
dict for {clock indices} $scan_chains {
  if {![dict exists $domains $clock]} {
    error "no scan flops on $clock"
  }
  set walks [chain_order [dict get $domains $clock] [llength $indices]]
  foreach index $indices walk $walks {
    if {[llength $walk] > $scan_limit} {
      error "chain $index holds [llength $walk] flops, over $scan_limit"
    }
    set previous [port_net "scan_in\[$index\]"]
    foreach flop $walk {
      [$flop findITerm SI] connect $previous
      set previous [net_of [$flop findITerm QN]]
      if {$previous eq ""} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan"]
        [$flop findITerm QN] connect $previous
      }
    }

    # the last stage takes over the scan output that the RTL tied low
    set out [$block findBTerm "scan_out\[$index\]"]
    set old [$out getNet]
    if {$old ne "NULL"} {
      $out disconnect
      set loads 0
      foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0 && [llength [$old getBTerms]] == 0} {
        foreach iterm [$old getITerms] {
          set tie [$iterm getInst]
          if {[string match TIE* [[$tie getMaster] getName]] && [llength [$tie getITerms]] <= 3} {
            odb::dbInst_destroy $tie
          }
        }
        odb::dbNet_destroy $old
      }
    }
    $out connect $previous
    dict set chain_lengths $index [llength $walk]
  }
  dict unset domains $clock
}
dict for {clock flops} $domains {
  puts "scan stitch: [llength $flops] scan flops on '$clock' belong to no chain"
}
puts "scan stitch: chain lengths $chain_lengths"
