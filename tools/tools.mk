GATESYN := gatesyn
EQCHECK := eqcheck
POPPY := poppy
TOOL_THREADS := 4
TOOL_VERSIONS := $(shell $(GATESYN) --version; $(EQCHECK) --version; $(POPPY) --version)

# synthesis, one run per level
define synthesis
SYNTH_DIR_$(1) := $(BUILD)/$(1)/synth
SYNTH_NETLIST_$(1) := $(BUILD)/$(1)/synth/$(1).v
SYNTH_FILES_$(1) := $(RTL_$(1)) $(SDC_$(1)) tools/synth.tcl tools/tools.mk
SYNTH_WORDS_$(1) := $(TOOL_VERSIONS) $(SS_LIBS) $(call macro_libs,$(1)) $(CELL_LEFS) $(call macro_lefs,$(1)) $(WIRE_RC) $(BLACKBOXES_$(1)) $(RESETS_$(1))
SYNTH_KEY_$(1) := $$(call content_key,$$(SYNTH_FILES_$(1)),$$(SYNTH_WORDS_$(1)))
SYNTH_STAMP_$(1) := $(BUILD)/$(1)/synth/done.$$(SYNTH_KEY_$(1))

# A lock beside the folder keeps two builds of the tree from running the same
# stage at once. Behind the lock the key is taken again, so that a result never
# carries the key of inputs that changed while this build waited.
$$(SYNTH_STAMP_$(1)): $$(if $$(wildcard $$(SYNTH_NETLIST_$(1))),,rebuild)
	@mkdir -p $(BUILD)/$(1); \
	exec 9> $(BUILD)/$(1)/synth.lock; \
	flock 9; \
	if [ -f $$@ ]; then echo "$$@ is already built"; exit 0; fi; \
	if [ "$$$$($$(call key_command,$$(SYNTH_FILES_$(1)),$$(SYNTH_WORDS_$(1))))" != "$$(SYNTH_KEY_$(1))" ]; then \
	  echo "inputs of $(1) synthesis changed while make ran: run make again" >&2; exit 1; fi; \
	rm -rf $$(SYNTH_DIR_$(1)); \
	mkdir -p $$(SYNTH_DIR_$(1)); \
	echo "$(GATESYN) tools/synth.tcl $(1) $$(SYNTH_DIR_$(1))"; \
	SYNTH_THREADS=$(TOOL_THREADS) \
	SYNTH_LIBS="$(SS_LIBS)" \
	SYNTH_MACRO_LIBS="$(call macro_libs,$(1))" \
	SYNTH_LEFS="$(CELL_LEFS) $(call macro_lefs,$(1))" \
	SYNTH_RC="$(WIRE_RC)" \
	SYNTH_RTL="$(RTL_$(1))" \
	SYNTH_BLACKBOXES="$(BLACKBOXES_$(1))" \
	SYNTH_RESETS="$(RESETS_$(1))" \
	SYNTH_SDC="$(SDC_$(1))" \
	$(GATESYN) tools/synth.tcl $(1) $$(SYNTH_DIR_$(1)) > $$(SYNTH_DIR_$(1))/synth.log 2>&1 \
	  || { tail -n 20 $$(SYNTH_DIR_$(1))/synth.log; exit 1; }; \
	grep -h 'FLOW-040' $$(SYNTH_DIR_$(1))/synth.log >> $$(SYNTH_DIR_$(1))/summary.txt; \
	cat $$(SYNTH_DIR_$(1))/summary.txt; \
	touch $$@
endef

$(foreach level,$(LEVELS),$(eval $(call synthesis,$(level))))

# equivalence of the bank's netlist with its RTL
EQ_DIR := $(BUILD)/vas_bank/eq
EQ_FILES := $(RTL_vas_bank) $(call macro_models,vas_bank) tools/tools.mk
EQ_KEY := $(call content_key,$(EQ_FILES),$(SYNTH_KEY_vas_bank))
EQ_STAMP := $(EQ_DIR)/done.$(EQ_KEY)
comma := ,
space := $(subst x,,x x)
quoted = $(subst $(space),$(comma)$(space),$(foreach word,$(1),'$(word)'))

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder, with copies of its inputs one folder below. It
# can't read the fakeram Liberty files either, so the macros are black boxes
# declared from their models, in the reference and in every stage.
$(EQ_STAMP): $(SYNTH_STAMP_vas_bank)
	@mkdir -p $(BUILD)/vas_bank; \
	exec 9> $(BUILD)/vas_bank/eq.lock; \
	flock 9; \
	if [ -f $@ ]; then echo "$@ is already built"; exit 0; fi; \
	if [ "$$($(call key_command,$(EQ_FILES),$(SYNTH_KEY_vas_bank)))" != "$(EQ_KEY)" ]; then \
	  echo "inputs of the bank's equivalence changed while make ran: run make again" >&2; exit 1; fi; \
	rm -rf $(EQ_DIR); \
	mkdir -p $(EQ_DIR)/in; \
	echo "$(GATESYN) ref --top vas_bank -o $(EQ_DIR)/in/ref.v"; \
	$(GATESYN) ref --top vas_bank $(foreach lib,$(SS_LIBS),--lib $(lib)) \
	  $(foreach macro,$(MACROS_vas_bank),--blackbox $(macro)) \
	  --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v \
	  $(RTL_vas_bank) $(call macro_models,vas_bank) > $(EQ_DIR)/ref.log 2>&1 \
	  || { tail -n 20 $(EQ_DIR)/ref.log; exit 1; }; \
	cp $(SYNTH_NETLIST_vas_bank) $(EQ_DIR)/in/vas_bank.v; \
	cp -r $(SYNTH_DIR_vas_bank)/stages $(EQ_DIR)/in/stages; \
	for stage in $(EQ_DIR)/in/stages/*.v; do tail -n +2 $(EQ_DIR)/in/ref.v.boxes >> $$stage; done; \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/vas_bank.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'vas_bank'"; \
	  echo "verilog_design2_top: 'vas_bank'"; \
	  echo "liberty_files: [$(call quoted,$(SS_LIBS))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['gpu_clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(TOOL_THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: 'report.json'"; } > $(EQ_DIR)/job.yaml; \
	echo "$(EQCHECK) --config job.yaml, in $(EQ_DIR)"; \
	cd $$(realpath $(EQ_DIR)); \
	$(EQCHECK) --config job.yaml > eqcheck.log 2>&1 \
	  || { status=$$?; tail -n 5 eqcheck.log; echo "eqcheck exit $$status: not proved" >&2; exit 1; }; \
	tail -n 1 eqcheck.log; \
	cd - > /dev/null; \
	touch $@

# equivalence of the placed bank, with scan flops, port buffers and repair
# buffers, with its RTL. The place stage's key comes from layout.mk, which is
# read after this file, so the key is taken when the recipe runs.
EQ_PLACED_DIR := $(BUILD)/vas_bank/eq_placed
EQ_PLACED_KEY = $(call content_key,$(EQ_FILES),$(PLACE_KEY_vas_bank))

# The chains drive scan_out, which the RTL ties low, so the port leaves the
# reference and becomes a plain wire in the netlist's copy. Tap cells have no
# pins and no Liberty view, so the copy leaves them out.
eq-bank-placed: place-vas_bank
	@stamp=$(EQ_PLACED_DIR)/done.$(EQ_PLACED_KEY); \
	mkdir -p $(BUILD)/vas_bank; \
	exec 9> $(BUILD)/vas_bank/eq_placed.lock; \
	flock 9; \
	if [ -f $$stamp ]; then echo "$$stamp is already built"; exit 0; fi; \
	test -f $(LAYOUT_DIR_vas_bank)/place.v || { echo "$(LAYOUT_DIR_vas_bank)/place.v is missing" >&2; exit 1; }; \
	rm -rf $(EQ_PLACED_DIR); \
	mkdir -p $(EQ_PLACED_DIR)/in; \
	echo "$(GATESYN) ref --top vas_bank --remove-port scan_out -o $(EQ_PLACED_DIR)/in/ref.v"; \
	$(GATESYN) ref --top vas_bank $(foreach lib,$(SS_LIBS),--lib $(lib)) \
	  $(foreach macro,$(MACROS_vas_bank),--blackbox $(macro)) --remove-port scan_out \
	  --findings $(EQ_PLACED_DIR)/in/findings.txt -o $(EQ_PLACED_DIR)/in/ref.v \
	  $(RTL_vas_bank) $(call macro_models,vas_bank) > $(EQ_PLACED_DIR)/ref.log 2>&1 \
	  || { tail -n 20 $(EQ_PLACED_DIR)/ref.log; exit 1; }; \
	sed -e '/^ *scan_out,$$/d' -e 's/^ *output \(\[[0-9]*:0\] \)\?scan_out;/ wire \1scan_out;/' \
	  -e '/^ *TAPCELL_ASAP7_75t_[A-Z]* [^ ]* ();$$/d' \
	  $(LAYOUT_DIR_vas_bank)/place.v > $(EQ_PLACED_DIR)/in/vas_bank.v; \
	if grep -q 'output.*scan_out\|^ *scan_out[,)]' $(EQ_PLACED_DIR)/in/vas_bank.v; then \
	  echo "scan_out is still a port of the netlist's copy" >&2; exit 1; fi; \
	cp -r $(SYNTH_DIR_vas_bank)/stages $(EQ_PLACED_DIR)/in/stages; \
	for stage in $(EQ_PLACED_DIR)/in/stages/*.v; do tail -n +2 $(EQ_PLACED_DIR)/in/ref.v.boxes >> $$stage; done; \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/vas_bank.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'vas_bank'"; \
	  echo "verilog_design2_top: 'vas_bank'"; \
	  echo "liberty_files: [$(call quoted,$(SS_LIBS))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['gpu_clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(TOOL_THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: 'report.json'"; } > $(EQ_PLACED_DIR)/job.yaml; \
	echo "$(EQCHECK) --config job.yaml, in $(EQ_PLACED_DIR)"; \
	cd $$(realpath $(EQ_PLACED_DIR)); \
	$(EQCHECK) --config job.yaml > eqcheck.log 2>&1 \
	  || { status=$$?; tail -n 5 eqcheck.log; echo "eqcheck exit $$status: not proved" >&2; exit 1; }; \
	tail -n 1 eqcheck.log; \
	cd - > /dev/null; \
	touch $$stamp

.PHONY: eq-bank-placed

# for the scripts that the targets run
export POPPY
export TOOL_THREADS
