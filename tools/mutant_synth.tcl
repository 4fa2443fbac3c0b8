set top [lindex $argv 0]
set out [lindex $argv 1]
set_thread_count $::env(MUTANT_THREADS)

read_liberty {*}$::env(MUTANT_LIBS)

set boxes {}
foreach box $::env(MUTANT_BLACKBOXES) {
  lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$::env(MUTANT_RTL)

# Registers stay as written, and an unreset one keeps a free power-up value,
# so that the netlist has every behaviour of the mutated RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

synthesize -effort low
write_netlist $out
