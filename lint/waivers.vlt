`verilator_config
// Waivers for make lint, one for each warning that the RTL gives under -Wall, each with its
// reason.  A warning that no line here names still fails the lint.

// The partitions' scan inputs reach only the chains that scan insertion stitches after
// synthesis; the RTL declares the ports so that each partition's LEF and RTL agree.
lint_off -rule UNUSEDSIGNAL -file "*rtl/vas_bank.sv" -match "Signal is not used: 'scan_in'"
lint_off -rule UNUSEDSIGNAL -file "*rtl/vas_park.sv" -match "Signal is not used: 'scan_in'"
// The top passes each partition its share of scan_in; bits 20 to 27 serve the top's own chains,
// stitched after synthesis.
lint_off -rule UNUSEDSIGNAL -file "*rtl/vas_top.sv" -match "Bits of signal are not used: 'scan_in'[27:20]"
// bank_of takes the two low bits of the mixed key; the other bits serve the set and tag.
lint_off -rule UNUSEDSIGNAL -file "*rtl/vas_pkg.sv" -match "Bits of function variable are not used: 'mixed'[27:2]"
// reg_addr is a byte address of 32-bit registers, whose bits [1:0] the interface ignores.
lint_off -rule UNUSEDSIGNAL -file "*rtl/vas_top_reg_cfg.sv" -match "Bits of signal are not used: 'reg_addr'[1:0]"
// The walk reads a record's rtag, port and next fields; the tile slot field [37:31] is not read
// by this unit, and bits [63:47] are zero (record layout).
lint_off -rule UNUSEDSIGNAL -file "*rtl/vas_park_walk.sv" -match "Bits of signal are not used: 'record'[63:47,37:31]"
