# A plain timer session on the delivered netlist and constraints, with no file of the project.
foreach lib [split [string trim [read [open libraries.txt]]] \n] {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)

puts "reading constraints"
read_sdc $::env(CHECK_SDC)
puts "constraints read"

puts "clocks: [llength [all_clocks]]"
report_clock_properties
report_checks -path_delay max -group_path_count 1 -format end
