set corners {ss ff}
source [file join [file dirname [info script]] corners.tcl]
read_db $layout_dir/place.odb
load_constraints
wire_estimates
hook checks

source [file join [file dirname [info script]] gate_clones.tcl]

# The top builds its trunk to the partitions' clock pins with a script of its own.
set top_clock [file join [file dirname [info script]] clock_top.tcl]
if {$level eq "vas_top" && [file exists $top_clock]} {
  source $top_clock
} else {
  # One LVT tree from the clock pin to every flop, clock gate and SRAM.  The SRAMs become leaves
  # of the register tree and are balanced with it, and the skew bound keeps the tree from
  # spending skew on timing, which the top's latency window can't absorb.
  clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -root_buf BUFx16f_ASAP7_75t_L -no_inverters -max_skew 30
}

source [file join [file dirname [info script]] scan_reorder.tcl]

hold_sinks LOCKED

# Port budgets count from the tree's mean arrival from here on, so the constraints are read again.
set clock_tree_built 1
load_constraints
wire_estimates
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A clock gate whose enable misses setup on the new tree gets its clock later by a pad buffer
# ahead of it, and so do the registers behind it.  The bank's wake register gates are clocked
# about 120 ps ahead of the flops, and their enables come from a port whose budget counts from the
# flops' mean arrival.  One pad only: three moved the wake registers 57 ps behind the mean, at the
# port skew limit, and their inputs come from vas_park over nets that the top keeps free of buffers.
set late_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [get_property [get_pins "[$inst getName]/ENA"] slack_max] < 0} {
    lappend late_gates $inst
  }
}
foreach inst $late_gates {
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list "[$inst getName]/CLK"] \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name gate_pad -net_name gate_pad
}
estimate_parasitics -placement
puts "clock gate pads: [llength $late_gates] gates"

# Setup at SS, then hold at FF with a margin for extraction and for the flat timing at the top.
# Scan links run flop to flop with no logic, so each link between two leaf nets needs a hold
# buffer.  Before the reorder that was most of them, more than the repair's default share of the
# cells, and the higher limit stays.
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 12 -max_buffer_percent 40
repair_shift_hold placement
hold_sinks PLACED
detailed_placement
check_placement
estimate_parasitics -placement

write_db $layout_dir/cts.odb

set stage cts
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] corner_report.tcl]
