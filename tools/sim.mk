# Gate-level runs in Poppy: the scan shift through every chain of a level, and the four-state
# check of the control outputs through reset.  Netlists run with a run-time copy of the kit's cell
# models and with the project's SRAM and clock-gate models.

POPPY_SIM := $(POPPY) sim --threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS) --timescale 1ns/1ps
GATESIM_DIR := $(BUILD)/gatesim
GATESIM_KIT_MODELS := $(KIT)/verilog/stdcell
GATESIM_TIMEOUT := 1800
GATESIM_CONTROLS := ts_tile_credit sc_attr_credit sc_launch_valid fe_ref0_ready fe_ret0_valid

# The routed netlist where one exists, else the placed one.  GATESIM_NETLIST_<level> on the
# command line names another, such as build/<level>/synth/<level>.v.
gatesim_netlist = $(firstword $(wildcard $(BUILD)/$(1)/layout/final.v $(BUILD)/$(1)/base/layout/final.v) \
  $(BUILD)/$(1)/layout/place.v)
GATESIM_NETLIST_vas_bank ?= $(call gatesim_netlist,vas_bank)
GATESIM_NETLIST_vas_park ?= $(call gatesim_netlist,vas_park)
GATESIM_NETLIST_vas_top ?= $(call gatesim_netlist,vas_top)
GATESIM_LEVELS_vas_bank := vas_bank
GATESIM_LEVELS_vas_park := vas_park
GATESIM_LEVELS_vas_top := vas_top vas_bank vas_park

# Copies the netlists of a run into its folder, so that a layout run that writes them meanwhile
# can't mix two versions, and writes the cell models that they use.
# $(1) folder, $(2) levels
define gatesim_prepare
rm -rf $(1); \
mkdir -p $(1); \
for pair in $(foreach level,$(2),$(level)=$(GATESIM_NETLIST_$(level))); do \
  level=$${pair%%=*}; \
  netlist=$${pair#*=}; \
  if [ ! -s "$$netlist" ]; then echo "FAIL  $$netlist is missing, so nothing ran" >&2; exit 1; fi; \
  cp "$$netlist" $(1)/$$level.v; \
  grep -q '^endmodule' $(1)/$$level.v || { echo "FAIL  $$netlist ends early" >&2; exit 1; }; \
  printf '%s  %s\n' "$$(sha256sum < $(1)/$$level.v | cut -c1-16)" "$$netlist" >> $(1)/netlists.txt; \
done; \
cat $(1)/netlists.txt; \
python3 scripts/sim_cells.py --kit $(GATESIM_KIT_MODELS) --models $(RTL_MODELS) --out $(1)/cells.v \
  $(foreach level,$(2),--netlist $(1)/$(level).v)
endef

# Runs the simulator in a folder and passes only on the testbench's PASS line.
# $(1) folder, $(2) log, $(3) PASS line, $(4) arguments
define gatesim_run
start=$$(date +%s); status=0; \
( cd $(1) && timeout $(GATESIM_TIMEOUT) $(POPPY_SIM) $(4) ) > $(1)/$(2) 2>&1 || status=$$?; \
grep -v '^chain .* pass$$' $(1)/$(2) | tail -n 30; \
echo "$(1)/$(2): exit $$status after $$(( $$(date +%s) - start )) s"; \
[ $$status -eq 0 ] && grep -q '^$(3)' $(1)/$(2)
endef

gatesim_abs = $(foreach file,$(1),$(abspath $(file)))

define scan_shift
scan-shift-$(1):
	@$$(call gatesim_prepare,$(GATESIM_DIR)/scan_$(1),$(GATESIM_LEVELS_$(1)))
	@python3 scripts/scan_chains.py --top $(1) --models $(GATESIM_DIR)/scan_$(1)/cells.v $(RTL_MODELS) \
	  $(foreach level,$(GATESIM_LEVELS_$(1)),--netlist $(GATESIM_DIR)/scan_$(1)/$(level).v) \
	  --json $(GATESIM_DIR)/scan_$(1)/chains.json --include $(GATESIM_DIR)/scan_$(1)/scan_chains.svh \
	  | tee $(GATESIM_DIR)/scan_$(1)/chains.log
	@$$(call gatesim_run,$(GATESIM_DIR)/scan_$(1),shift.log,SCAN SHIFT PASS,\
	  -nospecify --top scan_shift_tb +four_state -I. $(call gatesim_abs,tb/gate/scan_shift_tb.sv $(RTL_MODELS)) \
	  $(foreach level,$(GATESIM_LEVELS_$(1)),$(level).v) cells.v)

.PHONY: scan-shift-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call scan_shift,$(level))))

scan-shift: $(foreach level,$(LEVELS),scan-shift-$(level))

reset-check:
	@$(call gatesim_prepare,$(GATESIM_DIR)/reset_vas_top,$(GATESIM_LEVELS_vas_top))
	@$(call gatesim_run,$(GATESIM_DIR)/reset_vas_top,reset.log,RESET X PASS,\
	  -nospecify --top reset_x_tb $(call gatesim_abs,$(RTL_PACKAGE) tb/gate/reset_x_tb.sv $(RTL_MODELS)) \
	  $(foreach level,$(GATESIM_LEVELS_vas_top),$(level).v) cells.v)

reset-check-rtl:
	@rm -rf $(GATESIM_DIR)/reset_rtl
	@mkdir -p $(GATESIM_DIR)/reset_rtl
	@$(call gatesim_run,$(GATESIM_DIR)/reset_rtl,reset.log,RESET X PASS,\
	  --top reset_x_tb $(call gatesim_abs,$(RTL_SOURCES) $(RTL_MODELS) tb/gate/reset_x_tb.sv))

# Each check must fail on its damaged input, and for the fault that was put in: the trace on a
# cut chain and on a flop left out of its chain, the shift on a flop whose scan enable is tied
# low, and the reset check on a control flop that holds its power-up state.
GATESIM_BAD := $(GATESIM_DIR)/bad
GATESIM_BAD_CHAIN := 1

sim-checks-bad:
	@$(call gatesim_prepare,$(GATESIM_BAD),$(GATESIM_LEVELS_vas_top))
	@cd $(GATESIM_BAD); models="cells.v $(call gatesim_abs,$(RTL_MODELS))"; status=0; \
	for fault in cut bypass enable; do \
	  python3 $(abspath tests/cases/bad_scan_chain.py) --top vas_bank --fault $$fault --chain $(GATESIM_BAD_CHAIN) \
	    --models $$models --netlist vas_bank.v --out bad_$$fault.v; \
	done; \
	for fault in cut bypass; do \
	  if python3 $(abspath scripts/scan_chains.py) --top vas_bank --models $$models --netlist bad_$$fault.v \
	      > trace_$$fault.log 2>&1; then \
	    echo "MISSED  the trace passed a chain with fault '$$fault'"; status=1; \
	  else \
	    echo "caught  $$fault: $$(grep -m 1 '^FAIL' trace_$$fault.log)"; \
	  fi; \
	done; \
	mkdir -p enable; \
	python3 $(abspath scripts/scan_chains.py) --top vas_bank --models $$models --netlist bad_enable.v \
	  --include enable/scan_chains.svh > trace_enable.log 2>&1 \
	  || { echo "MISSED  the trace of the enable fault should pass and failed"; cat trace_enable.log; exit 1; }; \
	if ( cd enable && timeout $(GATESIM_TIMEOUT) $(POPPY_SIM) -nospecify --top scan_shift_tb +four_state -I. \
	      $(call gatesim_abs,tb/gate/scan_shift_tb.sv $(RTL_MODELS)) ../bad_enable.v ../cells.v ) > shift_enable.log 2>&1; then \
	  echo "MISSED  the shift passed a flop with its scan enable tied low"; status=1; \
	elif grep -q "^chain *$(GATESIM_BAD_CHAIN) .*FAIL$$" shift_enable.log; then \
	  echo "caught  enable: $$(grep -m 1 '^chain *$(GATESIM_BAD_CHAIN) .*FAIL$$' shift_enable.log)"; \
	else \
	  echo "MISSED  the shift failed, but not on chain $(GATESIM_BAD_CHAIN)"; tail -n 5 shift_enable.log; status=1; \
	fi; \
	python3 $(abspath tests/cases/bad_reset_hold.py) --top vas_top --outputs $(GATESIM_CONTROLS) \
	  --models $$models $(call gatesim_abs,rtl/vas_bank.sv rtl/vas_park.sv) --netlist vas_top.v --out bad_hold.v \
	  | tee hold.txt; \
	output=$$(cut -d: -f1 hold.txt); \
	if timeout $(GATESIM_TIMEOUT) $(POPPY_SIM) -nospecify --top reset_x_tb \
	    $(call gatesim_abs,$(RTL_PACKAGE) tb/gate/reset_x_tb.sv $(RTL_MODELS)) bad_hold.v vas_bank.v vas_park.v cells.v \
	    > reset_hold.log 2>&1; then \
	  echo "MISSED  the reset check passed a control flop without reset"; status=1; \
	elif grep -q " $$output is x" reset_hold.log; then \
	  echo "caught  hold: $$(grep -m 1 " $$output is x" reset_hold.log | sed 's/^ *//')"; \
	else \
	  echo "MISSED  the reset check failed, but not on $$output"; tail -n 5 reset_hold.log; status=1; \
	fi; \
	exit $$status

.PHONY: scan-shift reset-check reset-check-rtl sim-checks-bad
