source [file join [file dirname [info script]] setup.tcl]
read_db $layout_dir/floorplan.odb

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
# strong driver.  The partition constraints leave time for it.
if {$level ne "vas_top"} {
  buffer_ports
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

source [file join [file dirname [info script]] report.tcl]
