# The top's nets over the partitions run on M7, and the router's repairs would buffer each of them
# against its neighbours' noise, which no limit asks for: 14,120 buffers on 11,839 nets and 80 ps
# lost at the first global route with the final views.  The setting is kept in the database, so
# the stages after the clock tree keep it.
proc tool_top_repairs {} {
  set_signoff_parts -noise_cures 0
}

# the clock trunk's nets on M6 and M7, which the router and its repairs keep to
proc tool_trunk_layers {nets} {
  set_net_routing -layers M6-M7 $nets
}
