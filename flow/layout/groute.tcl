source [file join [file dirname [info script]] setup.tcl]
read_db $layout_dir/place.odb
load_constraints
hook checks

# Signals route on M2 to M7.  The partitions hold M1 to M6 under their outlines, so only M7
# crosses them.
set_routing_layers -signal M2-M7 -clock M2-M7
file delete -force $layout_dir/groute.congestion.rpt
global_route -congestion_report_file $layout_dir/groute.congestion.rpt -allow_congestion -verbose
write_guides $layout_dir/groute.guides
report_wire_length -summary

estimate_parasitics -global_routing
write_db $layout_dir/groute.odb
set stage groute
source [file join [file dirname [info script]] report.tcl]
