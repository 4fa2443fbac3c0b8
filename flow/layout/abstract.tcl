source [file join [file dirname [info script]] setup.tcl]
read_db $layout_dir/place.odb

# The timing view is written without the drivers that the constraints put on the ports, because
# write_timing_model would count the clock port's driver into every arc.
set source [open $::env(LAYOUT_SDC)]
set kept [open $layout_dir/abstract.sdc w]
foreach line [split [read $source] \n] {
  if {![string match *set_driving_cell* $line]} {
    puts $kept $line
  }
}
close $source
close $kept
set ::env(LAYOUT_SDC) $layout_dir/abstract.sdc
load_constraints
hook checks
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $layout_dir/$level.abstract.lef
write_timing_model -library_name ${level}_ss $layout_dir/$level.model.lib
