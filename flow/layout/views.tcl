# One corner a session (VIEW_CORNER): with several loaded, every timing model would take the
# slow corner's clock-to-output.
set corners [list $::env(VIEW_CORNER)]
source [file join [file dirname [info script]] corners.tcl]
read_db $layout_dir/final.odb

# The model is written without the drivers that the constraints put on the ports, because
# write_timing_model would count the clock port's driver into every arc.
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
set source [open $::env(LAYOUT_SDC)]
set kept [open $view_dir/$level.sdc w]
foreach line [split [read $source] \n] {
  if {![string match *set_driving_cell* $line]} {
    puts $kept $line
  }
}
close $source
close $kept
set ::env(LAYOUT_SDC) $view_dir/$level.sdc
set clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

write_timing_model -library_name ${level}_$corners -corner $corners $view_dir/$level.$corners.model.lib
if {$corners eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.abstract.lef
}
