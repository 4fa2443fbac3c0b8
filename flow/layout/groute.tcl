source [file join [file dirname [info script]] setup.tcl]
read_db $layout_dir/place.odb
load_constraints
hook checks

# The top gets its setup repair here, since placement repairs only slew, load and fanout.  Its
# longest path, from the ports' accepted flags into the reference counter, moves with every
# placement, and repair must see it before the route fixes the buffers' places.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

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
