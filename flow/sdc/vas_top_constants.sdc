# Outputs of the top that the partitions drive as constants, read after vas_top.sdc in both modes.
#
# The launch's bits [63:34] are reserved and zero (interface specification, "Shading launch
# (north)").  vas_park ties them low, and its timing view gives those pins no arc, so without a
# constant here the top's timing reads the ports as unconstrained endpoints.  The testbench checks
# on every cycle after reset that the bits are zero, and the gate-level equivalence of vas_park
# holds its netlist to the RTL that ties them.  Synthesis and placement of the top do not read this
# file: the pins carry no path, so they change no timing that those stages repair.
set launch_reserved_bits {}
for {set bit 34} {$bit < 64} {incr bit} {
  lappend launch_reserved_bits "sc_launch_data\[$bit\]"
}
# sc_launch_data[63:34] are the launch's reserved bits, which vas_park drives low in every mode
set_case_analysis 0 [get_ports $launch_reserved_bits]
