SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := help

BUILD := build
LEVELS := vas_bank vas_park vas_top

# ASAP7 kit
FLOW_HOME ?= /opt/orfs/flow
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(KIT)/lib/NLDM
KIT_LEF := $(KIT)/lef
WIRE_RC := $(KIT)/setRC.tcl

# Standard cells at SS. LVT is the base flavour. SLVT serves critical logic
# only, so flip-flops, latches and clock gates come from the LVT library alone.
SS_LIBS := \
  $(KIT_LIB)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(KIT_LIB)/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz
CELL_LEFS := \
  $(KIT_LEF)/asap7_tech_1x_201209.lef \
  $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef

# SRAM macros, by level
MACROS_vas_bank := fakeram7_64x21 fakeram_256x128
MACROS_vas_park := fakeram_256x64
MACROS_vas_top := fakeram7_128x64
macro_libs = $(foreach macro,$(MACROS_$(1)),$(KIT_LIB)/$(macro).lib)
macro_lefs = $(foreach macro,$(MACROS_$(1)),$(KIT_LEF)/$(macro).lef)
macro_models = $(foreach macro,$(MACROS_$(1)),rtl/sram_models/$(macro).sv)

# RTL, package first, and the cell and SRAM models for simulation and lint
RTL_PACKAGE := rtl/vas_pkg.sv
RTL_SOURCES := $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))
RTL_MODELS := $(sort $(wildcard rtl/sram_models/*.sv rtl/cell_models/*.sv))

# each level's files, by the module prefix. The top reads the partitions'
# own files for their ports alone.
RTL_SHARED := $(filter-out $(RTL_PACKAGE) rtl/vas_bank% rtl/vas_park% rtl/vas_top%,$(RTL_SOURCES))
RTL_vas_bank := $(RTL_PACKAGE) $(RTL_SHARED) $(filter rtl/vas_bank%,$(RTL_SOURCES))
RTL_vas_park := $(RTL_PACKAGE) $(RTL_SHARED) $(filter rtl/vas_park%,$(RTL_SOURCES))
RTL_vas_top := $(RTL_PACKAGE) $(RTL_SHARED) $(filter rtl/vas_top%,$(RTL_SOURCES)) rtl/vas_bank.sv rtl/vas_park.sv

# levels: the top takes both partitions as black boxes
BLACKBOXES_vas_top := vas_bank vas_park
RESETS_vas_bank := rst_n
RESETS_vas_park := rst_n
RESETS_vas_top := gpu_rst_n cfg_rst_n
SDC_vas_bank := flow/sdc/vas_bank.sdc
SDC_vas_park := flow/sdc/vas_park.sdc
SDC_vas_top := flow/sdc/vas_top.sdc

# A stage's stamp is named by a checksum over the names and contents of its
# input files and over its settings, so it reruns when these change and never
# for a file's date alone. key_command serves recipes that check the key again.
key_command = { printf '%s\n' $(2); for file in $(1); do printf '%s\n' "$$file"; cat "$$file"; done; } | sha256sum | cut -c1-64
content_key = $(shell $(call key_command,$(1),$(2)))

# Routed layouts for the hand-off, the pin plan and the comparison of the top's revisions.  The
# top's revisions (base, reduced) each have a layout folder of their own; HANDOFF_SOURCE may name
# another build folder.
HANDOFF_SOURCE ?= $(BUILD)
HANDOFF_LAYOUT_vas_bank ?= $(HANDOFF_SOURCE)/vas_bank/layout
HANDOFF_LAYOUT_vas_park ?= $(HANDOFF_SOURCE)/vas_park/layout
HANDOFF_LAYOUT_vas_top-base ?= $(firstword $(wildcard $(HANDOFF_SOURCE)/vas_top/base/layout) $(HANDOFF_SOURCE)/vas_top/layout)
HANDOFF_LAYOUT_vas_top-reduced ?= $(HANDOFF_SOURCE)/vas_top/reduced/layout

include tools/tools.mk
-include tools/layout.mk
-include tools/route.mk
-include tools/revision.mk
-include tools/sim.mk
-include tools/handoff.mk
-include tools/mutant_proofs.mk
-include scripts/checks.mk
-include scripts/mutant_checks.mk

.PHONY: help synth synth-bank synth-park synth-top eq-bank lint lint-bad model sim sim-listed-bad clean-synth rebuild \
  pin-plan compare-pins compare-pins-bad compare-plans compare-partitions compare-partitions-bad

help:
	@echo "make synth          synthesis of every level (synth-bank, synth-park, synth-top)"
	@echo "make eq-bank        equivalence of the bank's netlist with its RTL"
	@echo "make lint           Verilator lint of all RTL"
	@echo "make model          the protocol models (model/Makefile)"
	@echo "make sim            the testbench (tb/run.sh)"
	@echo "make mutant-proofs  equivalence and formal checks on the mutants that survive the testbench"
	@echo "make clean-synth    remove the synthesis results"
	@echo "make ci             the checks of every landing, with a summary in build/ci"
	@echo "make layout-<level> a level through clock tree, route, GDS and views (layout-vas_top-final for the top)"
	@echo "make layout-vas_top-final TOP_REVISION=reduced"
	@echo "                    the reduced top, in build/vas_top/reduced, on the same netlist and partition views"
	@echo "make measure        the project's own measurements of the routed levels"
	@echo "make -j2 compare-views  the partition pins' slack on the views against flat timing"
	@echo "make signoff        every level to GDS, the sign-off runs and the own checks, with a summary in build/signoff"
	@echo "make handoff        the hand-off views of every level in build/handoff (handoff-<level>, handoff-vas_top-<revision>)"
	@echo "make pin-plan       doc/pins.rst from the routed DEFs"
	@echo "make compare-pins   the reduced top's pins against the base's (compare-plans for their plans)"
	@echo "make compare-partitions  the reduced top's partition files against the base's"

# synthesis
synth: synth-bank synth-park synth-top
synth-bank: $(SYNTH_STAMP_vas_bank)
synth-park: $(SYNTH_STAMP_vas_park)
synth-top: $(SYNTH_STAMP_vas_top)

# equivalence
eq-bank: $(EQ_STAMP)

# lint from the top, which holds every module
# Lint under -Wall; lint/waivers.vlt names each warning that stands, with its reason.
lint:
	verilator --lint-only -Wall --top-module vas_top lint/waivers.vlt $(RTL_SOURCES) $(RTL_MODELS)

# The waivers on a bad input: a copy of the register port with one unused signal more must fail
# the lint on that signal.
LINT_BAD_DIR := $(BUILD)/lint_bad
lint-bad:
	@mkdir -p $(LINT_BAD_DIR)/rtl
	sed 's/^endmodule/  logic lint_bad_spare;\nendmodule/' rtl/vas_top_reg_cfg.sv > $(LINT_BAD_DIR)/rtl/vas_top_reg_cfg.sv
	@if verilator --lint-only -Wall --top-module vas_top lint/waivers.vlt \
	  $(filter-out rtl/vas_top_reg_cfg.sv,$(RTL_SOURCES)) $(LINT_BAD_DIR)/rtl/vas_top_reg_cfg.sv $(RTL_MODELS) \
	  > $(LINT_BAD_DIR)/lint.log 2>&1; then echo "lint-bad: the bad input passed"; exit 1; fi
	@grep -q "'lint_bad_spare'" $(LINT_BAD_DIR)/lint.log \
	  || { echo "lint-bad: the lint failed, but not on the unused signal"; tail -n 5 $(LINT_BAD_DIR)/lint.log; exit 1; }
	@echo "lint-bad: the unused signal fails the lint, as it should"

# protocol models and testbench
model:
	@test -f model/Makefile || { echo "model/Makefile is missing, so no model ran" >&2; exit 1; }
	$(MAKE) -C model

sim:
	@test -f tb/run.sh || { echo "tb/run.sh is missing, so no testbench ran" >&2; exit 1; }
	bash tb/run.sh

# The listed run must fail, and not pass as its miss, under a row that names a figure whose goal
# it meets and when it is stopped before it ends.  Both reuse the binary of the last make sim.
SIM_LISTED_RUN := test=workload,seed=1,miss_period=12
SIM_BAD_DIR := $(BUILD)/tb/bad

sim-listed-bad:
	@mkdir -p $(SIM_BAD_DIR)
	@{ ! TB_REUSE=1 TB_ONLY=$(SIM_LISTED_RUN) TB_PENDING=tests/cases/pending_other_figure bash tb/run.sh \
	  > $(SIM_BAD_DIR)/other_figure.log; } && grep -q 'listed, but another check failed' $(SIM_BAD_DIR)/other_figure.log \
	  || { echo "a failure on another check passed as the listed miss"; cat $(SIM_BAD_DIR)/other_figure.log; exit 1; }
	@{ ! TB_REUSE=1 TB_ONLY=$(SIM_LISTED_RUN) TB_TIMEOUT=0.1 bash tb/run.sh > $(SIM_BAD_DIR)/stopped.log; } \
	  && grep -q 'listed, but the run did not end by itself' $(SIM_BAD_DIR)/stopped.log \
	  || { echo "a stopped run passed as the listed miss"; cat $(SIM_BAD_DIR)/stopped.log; exit 1; }
	@grep -h '^FAIL' $(SIM_BAD_DIR)/other_figure.log $(SIM_BAD_DIR)/stopped.log

clean-synth:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth) $(EQ_DIR)

# forces a stage whose result was removed
rebuild:

# Continuous integration. The steps run side by side, at most CI_JOBS at once.
# The top's mutants take the longest, so its run gets the most cores, and the
# three runs with mutants and one flow step stay near 12 threads. Each step
# writes its time and result to build/ci/NAME.time, and the summary ends with
# the count.
CI_DIR := $(BUILD)/ci
CI_JOBS := 4
CI_CORES := 3
CI_CORES_vas_bank := 3
CI_CORES_vas_park := 2
CI_CORES_vas_top := 4
CI_STEPS := model lint sim $(foreach level,$(LEVELS),bench-$(level)) place equivalence floorplan floorplan-bad \
  synthesis $(foreach level,$(LEVELS),early-$(level)) bumps plans
CI_BAD_DIR := $(CI_DIR)/bad_floorplan

ci_step = @mkdir -p $(CI_DIR); start=$$(date +%s); status=0; ( $(2) ) || status=$$?; \
  printf '%-18s %6d s  %s\n' $(1) $$(( $$(date +%s) - start )) \
    "$$(if [ $$status -eq 0 ]; then echo pass; else echo "FAIL (exit $$status)"; fi)" > $(CI_DIR)/$(1).time; \
  cat $(CI_DIR)/$(1).time; \
  exit $$status

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory -k -j $(CI_JOBS) -O $(addprefix ci-,$(CI_STEPS)) || status=$$?; \
	passed=0; failed=0; \
	echo; echo "step                 time  result"; \
	for step in $(CI_STEPS); do \
	  if [ -f $(CI_DIR)/$$step.time ]; then cat $(CI_DIR)/$$step.time; \
	  else printf '%-18s %6s    %s\n' $$step - "not run"; fi; \
	  if grep -q ' pass$$' $(CI_DIR)/$$step.time 2>/dev/null; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "total $$(( $$(date +%s) - start )) s"; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$status -eq 0 ] && [ $$failed -eq 0 ]

ci-model:
	$(call ci_step,model,python3 model/vas_ref_test.py)

# lint with its waivers, and the waivers on a bad input
ci-lint:
	$(call ci_step,lint,$(MAKE) --no-print-directory lint && $(MAKE) --no-print-directory lint-bad)

# every run of tb/run.sh, the listed miss included, and its rule on two bad inputs
ci-sim:
	$(call ci_step,sim,bash tb/run.sh && $(MAKE) --no-print-directory sim-listed-bad)

# the top's bench at every level, with mutants and coverage; signoff/pending holds what is still open
$(foreach level,$(LEVELS),ci-bench-$(level)):ci-bench-%:
	$(call ci_step,bench-$*,signoff run signoff/$*.toml --only lock$(comma)design$(comma)bench$(comma)mutants$(comma)coverage \
	  --out $(CI_DIR)/$* -j $(CI_CORES_$*))

# the bank through placement, and equivalence of its placed netlist
ci-place:
	$(call ci_step,place,$(MAKE) --no-print-directory place-vas_bank)

ci-equivalence: ci-place
	$(call ci_step,equivalence,$(MAKE) --no-print-directory eq-bank-placed)

# floorplan and scan targets of the placed bank, and the check on a damaged copy
ci-floorplan: ci-place
	$(call ci_step,floorplan,python3 scripts/check_floorplan.py --level vas_bank \
	  --def $(BUILD)/vas_bank/layout/place.def --lef $(LAYOUT_CELL_LEFS))

ci-floorplan-bad: ci-place
	$(call ci_step,floorplan-bad,mkdir -p $(CI_BAD_DIR) && \
	  python3 tests/cases/bad_floorplan.py --level vas_bank --def $(BUILD)/vas_bank/layout/place.def \
	    --out $(CI_BAD_DIR)/vas_bank.def && \
	  { ! python3 scripts/check_floorplan.py --level vas_bank --def $(CI_BAD_DIR)/vas_bank.def \
	      --lef $(LAYOUT_CELL_LEFS) > $(CI_BAD_DIR)/vas_bank.log; } && \
	  for fault in $(BAD_FAULTS_vas_bank); do grep -q "^FAIL  $$fault" $(CI_BAD_DIR)/vas_bank.log \
	    || { echo "the check missed '$$fault'"; exit 1; }; done && \
	  grep '^FAIL' $(CI_BAD_DIR)/vas_bank.log)

# Both top revisions' bump feed points against their generator, and the check on a copy with one
# point moved and on the reduced table read as the base's.
ci-bumps:
	$(call ci_step,bumps,python3 scripts/bump_sources.py signoff/vas_top-base.toml --check && \
	  python3 scripts/bump_sources.py signoff/vas_top-reduced.toml --revision reduced --check && \
	  mkdir -p $(CI_DIR)/bad_bumps && \
	  sed '0$(comma)/\["M9"$(comma) /s//["M9"$(comma) 1/' signoff/vas_top-base.toml > $(CI_DIR)/bad_bumps/vas_top-base.toml && \
	  ! cmp -s signoff/vas_top-base.toml $(CI_DIR)/bad_bumps/vas_top-base.toml && \
	  { ! python3 scripts/bump_sources.py $(CI_DIR)/bad_bumps/vas_top-base.toml --check; } && \
	  { ! python3 scripts/bump_sources.py signoff/vas_top-reduced.toml --check; })

# early sign-off: the bank on its placed DEF, the others on their netlists
# The base top's pin plan and the reduced revision's, from their own scripts: the west, north and
# south pins must be equal and the east pins on the new edge in order.  The plan reads the
# partitions' placed abstracts for their outlines.
CI_PLANS_DIR := $(CI_DIR)/plans

ci-plans: ci-place ci-synthesis
	$(call ci_step,plans,$(MAKE) --no-print-directory place-vas_park && mkdir -p $(CI_PLANS_DIR)/base && \
	  python3 -B scripts/plan_floorplan.py --level vas_top --netlist $(SYNTH_NETLIST_vas_top) --lef $(LAYOUT_CELL_LEFS) \
	    $(PLAN_ARGS_vas_top) --out $(CI_PLANS_DIR)/base && \
	  python3 -B scripts/plan_reduced.py --base-plan $(CI_PLANS_DIR)/base/plan.json --out $(CI_PLANS_DIR)/reduced && \
	  python3 -B scripts/compare_pins.py $(CI_PLANS_DIR)/base/plan.json $(CI_PLANS_DIR)/reduced/plan.json)

ci-synthesis:
	$(call ci_step,synthesis,$(MAKE) --no-print-directory synth-park synth-top)

ci-early-vas_bank: ci-place
	$(call ci_step,early-vas_bank,signoff run signoff/vas_bank.toml --early $(BUILD)/vas_bank/layout/place.def \
	  --out $(CI_DIR)/early_vas_bank -j $(CI_CORES))

ci-early-vas_park ci-early-vas_top: ci-early-%: ci-synthesis
	$(call ci_step,early-$*,signoff run signoff/$*.toml --early $(BUILD)/$*/synth/$*.v \
	  --out $(CI_DIR)/early_$* -j $(CI_CORES))

# Sign-off of every level, outside CI.  Synthesis of the three levels comes first, as one step, so
# that no two later steps build it at once.  The partitions are laid out side by side; then both
# revisions of the top are laid out on their routed views, side by side, while the partitions'
# sign-off runs go on, each with 4 threads.  The base top's own run (10 jobs) waits for the
# partitions' runs, since its levels check reads them, and the project's checks follow the base
# top's layout.  The reduced top is signed off after the base, since two top runs at once would
# take more memory than the machine has and its frozen check reads the base's final layout.  Every
# step that can run runs (make -k): a step whose prerequisite failed is listed as not run.  The
# summary in build/signoff lists each result, and each sign-off run adds its figures to
# runs/signoff.csv.
SIGNOFF_DIR := $(BUILD)/signoff
SIGNOFF_STEPS := synth layout-vas_bank layout-vas_park layout-vas_top layout-vas_top-reduced \
  signoff-vas_bank signoff-vas_park signoff-vas_top signoff-vas_top-reduced measure scan-shift reset-check
SIGNOFF_TARGET_layout-vas_top := layout-vas_top-final
SIGNOFF_TARGET_layout-vas_top-reduced := layout-vas_top-final TOP_REVISION=reduced

.PHONY: signoff signoff-steps signoff-vas_bank signoff-vas_park signoff-vas_top signoff-vas_top-reduced \
  $(addprefix signoff-step-,$(SIGNOFF_STEPS))

signoff:
	@mkdir -p $(SIGNOFF_DIR)
	@rm -f $(SIGNOFF_DIR)/summary.txt
	@status=0; $(MAKE) --no-print-directory -k -j 4 signoff-steps || status=1; \
	for step in $(SIGNOFF_STEPS); do \
	  grep -q "^$$step " $(SIGNOFF_DIR)/summary.txt 2>/dev/null || { printf '%-18s %6s    %s\n' $$step - "not run" >> $(SIGNOFF_DIR)/summary.txt; status=1; }; \
	done; \
	cat $(SIGNOFF_DIR)/summary.txt; \
	grep -h '^SIGNOFF' $(SIGNOFF_DIR)/signoff-*.log || true; \
	exit $$status

signoff-steps: $(addprefix signoff-step-,$(SIGNOFF_STEPS))

signoff-step-layout-vas_bank signoff-step-layout-vas_park: signoff-step-synth
signoff-step-signoff-vas_bank: signoff-step-layout-vas_bank
signoff-step-signoff-vas_park: signoff-step-layout-vas_park
signoff-step-layout-vas_top: signoff-step-layout-vas_bank signoff-step-layout-vas_park
signoff-step-signoff-vas_top: signoff-step-layout-vas_top signoff-step-signoff-vas_bank signoff-step-signoff-vas_park
signoff-step-layout-vas_top-reduced: signoff-step-layout-vas_bank signoff-step-layout-vas_park
signoff-step-signoff-vas_top-reduced: signoff-step-layout-vas_top-reduced signoff-step-signoff-vas_top
signoff-step-measure signoff-step-scan-shift signoff-step-reset-check: signoff-step-layout-vas_top

$(addprefix signoff-step-,$(SIGNOFF_STEPS)): signoff-step-%:
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory $(or $(SIGNOFF_TARGET_$*),$*) > $(SIGNOFF_DIR)/$*.log 2>&1; then result=pass; else result=FAIL; fi; \
	printf '%-18s %6d s  %s\n' $* $$(( $$(date +%s) - start )) $$result | tee -a $(SIGNOFF_DIR)/summary.txt; \
	[ $$result = pass ]

signoff-vas_bank signoff-vas_park: signoff-%:
	signoff run signoff/$*.toml --record --out $(SIGNOFF_DIR)/$* -j 4

signoff-vas_top:
	signoff run signoff/vas_top.toml --record --out $(SIGNOFF_DIR)/vas_top-base -j 10

signoff-vas_top-reduced:
	signoff run signoff/vas_top.toml -D variant=reduced --record --out $(SIGNOFF_DIR)/vas_top-reduced -j 10

# Pin plan of the routed levels, written to doc/pins.rst, which is committed.  The top's revisions
# in PIN_PLAN_REVISIONS get a table each, and PIN_PLAN_RUN names the run in the text.
PIN_PLAN_REVISIONS ?= base
PIN_PLAN_RUN ?=

pin-plan:
	python3 -B scripts/pin_plan.py $(foreach revision,$(PIN_PLAN_REVISIONS),--top $(revision) $(HANDOFF_LAYOUT_vas_top-$(revision))/final.def) \
	  $(foreach level,vas_bank vas_park,--partition $(level) $(HANDOFF_LAYOUT_$(level))/final.def) \
	  $(if $(PIN_PLAN_RUN),--run "$(PIN_PLAN_RUN)") --command "make pin-plan" --out doc/pins.rst

# The reduced top keeps the base's west, north and south pins and moves the east ones onto its
# own east edge.  The comparison takes two routed DEFs, or two plans (plan.json), and must fail on
# a copy of the base with one west pin moved by two tracks.
COMPARE_PINS_BASE ?= $(HANDOFF_LAYOUT_vas_top-base)/final.def
COMPARE_PINS_REDUCED ?= $(HANDOFF_LAYOUT_vas_top-reduced)/final.def
COMPARE_PINS_DIR := $(BUILD)/compare_pins

compare-pins:
	python3 -B scripts/compare_pins.py $(COMPARE_PINS_BASE) $(COMPARE_PINS_REDUCED)

compare-plans:
	python3 -B scripts/compare_pins.py $(HANDOFF_LAYOUT_vas_top-base)/plan.json $(HANDOFF_LAYOUT_vas_top-reduced)/plan.json

compare-pins-bad:
	mkdir -p $(COMPARE_PINS_DIR)
	python3 tests/cases/moved_pin.py --source $(COMPARE_PINS_BASE) --pin fe_ref0_valid \
	  --out $(COMPARE_PINS_DIR)/moved$(suffix $(COMPARE_PINS_BASE))
	{ ! python3 -B scripts/compare_pins.py $(COMPARE_PINS_BASE) $(COMPARE_PINS_DIR)/moved$(suffix $(COMPARE_PINS_BASE)) \
	    > $(COMPARE_PINS_DIR)/moved.log; }
	grep -q '^FAIL  west pins' $(COMPARE_PINS_DIR)/moved.log
	grep -q '^      fe_ref0_valid: ' $(COMPARE_PINS_DIR)/moved.log
	grep -A1 '^FAIL' $(COMPARE_PINS_DIR)/moved.log

# The reduced top must use the base's partitions unchanged.  Each side is a build folder with the
# partitions' layouts; the table in build/compare_partitions lists every file's sha256 and the
# top's netlists.  The comparison must fail on a tree with one Liberty file changed.
COMPARE_PARTITIONS_BASE ?= $(HANDOFF_SOURCE)
COMPARE_PARTITIONS_REDUCED ?= $(BUILD)
COMPARE_NETLIST_base ?= $(HANDOFF_LAYOUT_vas_top-base)/final.v
COMPARE_NETLIST_reduced ?= $(HANDOFF_LAYOUT_vas_top-reduced)/final.v
COMPARE_PARTITIONS_DIR := $(BUILD)/compare_partitions

compare-partitions:
	python3 -B scripts/compare_partitions.py --base $(COMPARE_PARTITIONS_BASE) --reduced $(COMPARE_PARTITIONS_REDUCED) \
	  --netlist $(COMPARE_NETLIST_base) $(COMPARE_NETLIST_reduced) --out $(COMPARE_PARTITIONS_DIR)/partitions.sha256

compare-partitions-bad:
	python3 -B tests/cases/changed_partition.py --source $(COMPARE_PARTITIONS_BASE) --out $(COMPARE_PARTITIONS_DIR)/changed
	{ ! python3 -B scripts/compare_partitions.py --base $(COMPARE_PARTITIONS_BASE) --reduced $(COMPARE_PARTITIONS_DIR)/changed \
	    --netlist $(COMPARE_NETLIST_base) $(COMPARE_NETLIST_base) --out $(COMPARE_PARTITIONS_DIR)/changed.sha256 \
	    > $(COMPARE_PARTITIONS_DIR)/changed.log; }
	grep -q '^FAIL  vas_bank/layout/views/vas_bank_tt.lib' $(COMPARE_PARTITIONS_DIR)/changed.log
	test $$(grep -c '^FAIL' $(COMPARE_PARTITIONS_DIR)/changed.log) -eq 1
	grep '^FAIL\|^compare' $(COMPARE_PARTITIONS_DIR)/changed.log
