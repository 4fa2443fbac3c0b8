source [file join [file dirname [info script]] .. layout setup.tcl]
load_netlist
source $::env(LAYOUT_PLAN)

# The core stands one row in from the north and south edges.  Rails on those edges, and the vias
# that join the M5 straps to them, reached 23 nm past the die, and the top's router found its wires
# short against the abstract's obstructions there.
set inset 0.27
initialize_floorplan -die_area [list 0 0 $plan_width $plan_height] \
  -core_area [list 0 $inset $plan_width [expr {$plan_height - $inset}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Record memories against the north edge over bank 0's control pins, pins west.  The strip
# below them holds the launch, park and wake registers of the south pins.
set records [instances_of fakeram_256x64]
set record_height [expr {[[[lindex $records 0] getMaster] getHeight] / 1000.0}]
set record_y [snap [expr {$plan_height - $inset - $record_height}] 0.048]
foreach inst $records x $plan_memories_x {
  place_block $inst $x $record_y R0
}

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2.0 -halo_width_y 2.0

source [file join [file dirname [info script]] grid_partition.tcl]

source $::env(LAYOUT_PINS)

source [file join [file dirname [info script]] .. layout scan_swap.tcl]

write_db $layout_dir/floorplan.odb
write_def $layout_dir/floorplan.def
