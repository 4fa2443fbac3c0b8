# Every DFFHQN becomes the SDFH of the same drive, with SE on scan_en and SI left for the stitch.
# The synchronizers' first stages stay plain flops.  The reset synchronizers stay out as well,
# because no scan flop has an asynchronous reset.
if {![info exists scan_exclude]} {
  set scan_exclude {*meta*}
}
set db [ord::get_db]
set block [ord::get_db_block]
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[123])_ASAP7_75t_(\w+)$} $master -> drive flavor]} {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    lappend kept $name
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster SDFH${drive}_ASAP7_75t_$flavor] $name]
  dict for {terminal net} $nets {
    [$twin findITerm $terminal] connect $net
  }
  [$twin findITerm SE] connect $enable_net
  incr swapped
}
global_connect
puts "scan swap: $swapped flops, [llength $kept] kept plain: [lrange $kept 0 9]"
