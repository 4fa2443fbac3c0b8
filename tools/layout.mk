LAYPNR := laypnr --no-guess
LAYOUT_IMAGER := openroad
LAYOUT_PLATFORM := $(KIT)
LAYOUT_MEMORIES := fakeram7_64x21 fakeram_256x128 fakeram_256x64 fakeram7_128x64
LAYOUT_CELL_LEFS := $(foreach flavor,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(foreach memory,$(LAYOUT_MEMORIES),$(KIT_LEF)/$(memory).lef)
LAYOUT_COMMON := flow/layout/setup.tcl tools/layout.mk tools/layout_hooks.tcl
LAYOUT_SETTINGS := $(shell laypnr -version 2>&1 | tail -n 1) $(LAYOUT_PLATFORM)
IMAGE_WIDTH_vas_bank := 400
IMAGE_WIDTH_vas_park := 720
IMAGE_WIDTH_vas_top := 560
IMAGE_LAYERS_floorplan := M5 M6 M8 M9
IMAGE_LAYERS_place :=
IMAGE_DENSITY_floorplan := 0
IMAGE_DENSITY_place := 1

# netlists and constraints, where LAYOUT_NETLIST_<level> may name another netlist for a trial
define layout_inputs
LAYOUT_DIR_$(1) := $(BUILD)/$(1)/layout
LAYOUT_NETLIST_$(1) ?= $(SYNTH_NETLIST_$(1))
LAYOUT_SDC_$(1) ?= $(SDC_$(1))
LAYOUT_SYNTH_$(1) := $$(if $$(filter $$(SYNTH_NETLIST_$(1)),$$(LAYOUT_NETLIST_$(1))),$$(SYNTH_STAMP_$(1)))
LAYOUT_NETLIST_KEY_$(1) := $$(if $$(LAYOUT_SYNTH_$(1)),$$(SYNTH_KEY_$(1)),$$(call content_key,$$(LAYOUT_NETLIST_$(1)),))
endef
$(foreach level,$(LEVELS),$(eval $(call layout_inputs,$(level))))

# The stages' keys chain: a level that reads another level's plan or views
# carries that stage's key, which stands for the files that it writes.
FLOORPLAN_FILES_vas_bank := flow/floorplan/vas_bank.tcl flow/floorplan/grid_partition.tcl
FLOORPLAN_FILES_vas_park := flow/floorplan/vas_park.tcl flow/floorplan/grid_partition.tcl
FLOORPLAN_FILES_vas_top := flow/floorplan/vas_top.tcl flow/floorplan/grid_top.tcl
PLAN_ARGS_vas_bank :=
PLAN_ARGS_vas_park := --bank-plan $(LAYOUT_DIR_vas_bank)/plan.json
PLAN_ARGS_vas_top := --bank-plan $(LAYOUT_DIR_vas_bank)/plan.json --park-plan $(LAYOUT_DIR_vas_park)/plan.json \
  --lef $(LAYOUT_DIR_vas_bank)/vas_bank.lef $(LAYOUT_DIR_vas_park)/vas_park.lef
# vas_park drives the unused top bits of sc_launch_data as constants, so its timing model gives
# those pins no arcs (STA-9716) and the top's outputs on them stay untimed (STA-9764).  The
# functional mode's false paths from scan_in leave the chain heads and the partitions' scan_in
# pins untimed as well.  place.unconstrained.rpt lists every such endpoint.
LAYOUT_ALLOW_vas_top := --allow STA-9716 --allow STA-9764
BLOCK_VIEWS_vas_top := LAYOUT_BLOCK_LEFS="$(LAYOUT_DIR_vas_bank)/vas_bank.lef $(LAYOUT_DIR_vas_park)/vas_park.lef" \
  LAYOUT_BLOCK_LIBS="$(LAYOUT_DIR_vas_bank)/vas_bank.lib $(LAYOUT_DIR_vas_park)/vas_park.lib"
PLACE_FILES := flow/layout/place.tcl flow/layout/scan_stitch.tcl flow/layout/report.tcl flow/layout/image.tcl \
  flow/layout/abstract.tcl scripts/block_views.py

FLOORPLAN_KEY_vas_bank := $(call content_key,$(FLOORPLAN_FILES_vas_bank) scripts/plan_floorplan.py flow/layout/scan_swap.tcl $(LAYOUT_COMMON),$(LAYOUT_NETLIST_KEY_vas_bank) $(LAYOUT_SETTINGS))
PLACE_KEY_vas_bank := $(call content_key,$(PLACE_FILES) $(LAYOUT_SDC_vas_bank),$(FLOORPLAN_KEY_vas_bank))
FLOORPLAN_KEY_vas_park := $(call content_key,$(FLOORPLAN_FILES_vas_park) scripts/plan_floorplan.py flow/layout/scan_swap.tcl $(LAYOUT_COMMON),$(LAYOUT_NETLIST_KEY_vas_park) $(FLOORPLAN_KEY_vas_bank) $(LAYOUT_SETTINGS))
PLACE_KEY_vas_park := $(call content_key,$(PLACE_FILES) $(LAYOUT_SDC_vas_park),$(FLOORPLAN_KEY_vas_park))
FLOORPLAN_KEY_vas_top := $(call content_key,$(FLOORPLAN_FILES_vas_top) scripts/plan_floorplan.py flow/layout/scan_swap.tcl $(LAYOUT_COMMON),$(LAYOUT_NETLIST_KEY_vas_top) $(PLACE_KEY_vas_bank) $(PLACE_KEY_vas_park) $(LAYOUT_SETTINGS))
PLACE_KEY_vas_top := $(call content_key,$(PLACE_FILES) $(LAYOUT_SDC_vas_top),$(FLOORPLAN_KEY_vas_top))
GROUTE_KEY := $(call content_key,flow/layout/groute.tcl scripts/channel_usage.py,$(PLACE_KEY_vas_top))

FLOORPLAN_AFTER_vas_park := $(LAYOUT_DIR_vas_bank)/floorplan.done.$(FLOORPLAN_KEY_vas_bank)
FLOORPLAN_AFTER_vas_top := $(LAYOUT_DIR_vas_bank)/place.done.$(PLACE_KEY_vas_bank) \
  $(LAYOUT_DIR_vas_park)/place.done.$(PLACE_KEY_vas_park)

layout_env = LAYOUT_HOOKS=tools/layout_hooks.tcl LAYOUT_PLATFORM=$(LAYOUT_PLATFORM) LAYOUT_LEVEL=$(1) LAYOUT_DIR=$(LAYOUT_DIR_$(1)) \
  LAYOUT_NETLIST=$(LAYOUT_NETLIST_$(1)) LAYOUT_SDC=$(LAYOUT_SDC_$(1)) \
  LAYOUT_PLAN=$(LAYOUT_DIR_$(1))/plan.tcl LAYOUT_PINS=$(LAYOUT_DIR_$(1))/pins.tcl $(BLOCK_VIEWS_$(1))
layout_image = QT_QPA_PLATFORM=offscreen LAYOUT_PLATFORM=$(LAYOUT_PLATFORM) $(BLOCK_VIEWS_$(1)) \
  IMAGE_LAYERS="$(IMAGE_LAYERS_$(2))" IMAGE_DENSITY=$(IMAGE_DENSITY_$(2)) IMAGE_DEF=$(LAYOUT_DIR_$(1))/$(2).def IMAGE_PNG=$(LAYOUT_DIR_$(1))/$(2).png IMAGE_WIDTH=$(IMAGE_WIDTH_$(1)) \
  $(LAYOUT_IMAGER) -exit flow/layout/image.tcl > $(LAYOUT_DIR_$(1))/$(2).image.log 2>&1 \
  || { tail -n 5 $(LAYOUT_DIR_$(1))/$(2).image.log; exit 1; }

define layout_level
FLOORPLAN_STAMP_$(1) := $(LAYOUT_DIR_$(1))/floorplan.done.$(FLOORPLAN_KEY_$(1))
PLACE_STAMP_$(1) := $(LAYOUT_DIR_$(1))/place.done.$(PLACE_KEY_$(1))

floorplan-$(1): $$(FLOORPLAN_STAMP_$(1))
place-$(1): $$(PLACE_STAMP_$(1))

$$(FLOORPLAN_STAMP_$(1)): $(LAYOUT_SYNTH_$(1)) $(FLOORPLAN_AFTER_$(1)) $$(if $$(wildcard $(LAYOUT_DIR_$(1))/floorplan.odb),,rebuild)
	rm -f $(LAYOUT_DIR_$(1))/floorplan.done.* $(LAYOUT_DIR_$(1))/place.done.*
	mkdir -p $(LAYOUT_DIR_$(1))
	python3 scripts/plan_floorplan.py --level $(1) --netlist $(LAYOUT_NETLIST_$(1)) \
	  --lef $(LAYOUT_CELL_LEFS) $(PLAN_ARGS_$(1)) --out $(LAYOUT_DIR_$(1))
	@echo "$(LAYPNR) flow/floorplan/$(1).tcl"
	@$(call layout_env,$(1)) $(LAYPNR) $(LAYOUT_ALLOW_$(1)) -exit flow/floorplan/$(1).tcl \
	  > $(LAYOUT_DIR_$(1))/floorplan.log 2>&1 \
	  || { grep -v PPL-0070 $(LAYOUT_DIR_$(1))/floorplan.log | tail -n 20; exit 1; }
	@grep -h '^scan swap' $(LAYOUT_DIR_$(1))/floorplan.log
	@$(call layout_image,$(1),floorplan)
	touch $$@

$$(PLACE_STAMP_$(1)): $$(FLOORPLAN_STAMP_$(1)) $$(if $$(wildcard $(LAYOUT_DIR_$(1))/place.odb),,rebuild)
	rm -f $(LAYOUT_DIR_$(1))/place.done.*
	@echo "$(LAYPNR) flow/layout/place.tcl $(1)"
	@$(call layout_env,$(1)) $(LAYPNR) $(LAYOUT_ALLOW_$(1)) --run-record $(LAYOUT_DIR_$(1))/place.record.json \
	  -exit flow/layout/place.tcl > $(LAYOUT_DIR_$(1))/place.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_DIR_$(1))/place.log; exit 1; }
	@$(call layout_image,$(1),place)
	$(if $(filter vas_top,$(1)),,@$(call layout_env,$(1)) $(LAYPNR) -exit flow/layout/abstract.tcl \
	  > $(LAYOUT_DIR_$(1))/abstract.log 2>&1 || { tail -n 20 $(LAYOUT_DIR_$(1))/abstract.log; exit 1; })
	$(if $(filter vas_top,$(1)),,python3 scripts/block_views.py \
	  --lef $(LAYOUT_DIR_$(1))/$(1).abstract.lef $(LAYOUT_DIR_$(1))/$(1).lef \
	  --lib $(LAYOUT_DIR_$(1))/$(1).model.lib $(LAYOUT_DIR_$(1))/$(1).lib)
	cat $(LAYOUT_DIR_$(1))/place.summary
	touch $$@
endef
$(foreach level,$(LEVELS),$(eval $(call layout_level,$(level))))

# global route of the top, with the channel and west strip figures
GROUTE_STAMP := $(LAYOUT_DIR_vas_top)/groute.done.$(GROUTE_KEY)
groute-top: $(GROUTE_STAMP)

$(GROUTE_STAMP): $(PLACE_STAMP_vas_top) $(if $(wildcard $(LAYOUT_DIR_vas_top)/groute.guides),,rebuild)
	rm -f $(LAYOUT_DIR_vas_top)/groute.done.*
	@echo "$(LAYPNR) flow/layout/groute.tcl vas_top"
	@$(call layout_env,vas_top) $(LAYPNR) $(LAYOUT_ALLOW_vas_top) -exit flow/layout/groute.tcl \
	  > $(LAYOUT_DIR_vas_top)/groute.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_DIR_vas_top)/groute.log; exit 1; }
	python3 scripts/channel_usage.py --plan $(LAYOUT_DIR_vas_top)/plan.json \
	  --guides $(LAYOUT_DIR_vas_top)/groute.guides --log $(LAYOUT_DIR_vas_top)/groute.log \
	  --report $(LAYOUT_DIR_vas_top)/groute.channels.txt --map $(LAYOUT_DIR_vas_top)/groute.congestion.png
	touch $@

# floorplan and scan targets of the placed levels
CHECK_ARGS_vas_top := --abstract $(LAYOUT_DIR_vas_bank)/vas_bank.lef $(LAYOUT_DIR_vas_park)/vas_park.lef \
  --settings flow/layout/groute.tcl

check-floorplan: $(foreach level,$(LEVELS),$(PLACE_STAMP_$(level)))
	$(foreach level,$(LEVELS),python3 scripts/check_floorplan.py --level $(level) \
	  --def $(LAYOUT_DIR_$(level))/place.def --lef $(LAYOUT_CELL_LEFS) $(CHECK_ARGS_$(level)) &&) true

# the check must fail on placed levels with faults that tests/cases/bad_floorplan.py puts in
BAD_DIR := $(BUILD)/check_floorplan
BAD_FAULTS_vas_bank := "pin sides" "macro orientation" "scan chains"
BAD_FAULTS_vas_top := "pin sides" "pin keep-out" "macro orientation" "scan chains"

check-floorplan-bad: $(PLACE_STAMP_vas_bank) $(PLACE_STAMP_vas_top)
	mkdir -p $(BAD_DIR)
	$(foreach level,vas_bank vas_top,python3 tests/cases/bad_floorplan.py --level $(level) \
	  --def $(LAYOUT_DIR_$(level))/place.def --out $(BAD_DIR)/$(level).def && \
	  { ! python3 scripts/check_floorplan.py --level $(level) --def $(BAD_DIR)/$(level).def \
	      --lef $(LAYOUT_CELL_LEFS) $(CHECK_ARGS_$(level)) > $(BAD_DIR)/$(level).log; } && \
	  for fault in $(BAD_FAULTS_$(level)); do grep -q "^FAIL  $$fault" $(BAD_DIR)/$(level).log \
	    || { echo "$(level): the check missed '$$fault'"; exit 1; }; done && \
	  grep '^FAIL' $(BAD_DIR)/$(level).log &&) true

.PHONY: $(foreach level,$(LEVELS),floorplan-$(level) place-$(level)) groute-top check-floorplan check-floorplan-bad
