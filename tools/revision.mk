# Top revisions.  TOP_REVISION=reduced builds the reduced top (the base outline less its east
# strip) through the top's final stages, in its own folder, from the same synthesized netlist and
# the same routed partition views as the base:
#   make layout-vas_top-final TOP_REVISION=reduced
# Left at base, nothing here changes a base stage or its key.
TOP_REVISION ?= base
TOP_REVISIONS := base reduced
ifeq ($(filter $(TOP_REVISION),$(TOP_REVISIONS)),)
$(error TOP_REVISION is $(TOP_REVISION), not one of $(TOP_REVISIONS))
endif

REDUCED_DIR := $(BUILD)/vas_top/reduced/layout
REDUCED_FLOORPLAN_FILES := $(FLOORPLAN_FILES_vas_top) scripts/plan_floorplan.py scripts/plan_reduced.py \
  flow/layout/scan_swap.tcl $(LAYOUT_COMMON) tools/revision.mk
REDUCED_FLOORPLAN_KEY := $(call content_key,$(REDUCED_FLOORPLAN_FILES),reduced $(LAYOUT_NETLIST_KEY_vas_top) \
  $(VIEWS_KEY_vas_bank) $(VIEWS_KEY_vas_park) $(LAYOUT_SETTINGS))
REDUCED_FLOORPLAN_STAMP := $(REDUCED_DIR)/floorplan.done.$(REDUCED_FLOORPLAN_KEY)
REDUCED_VIEWS := LAYOUT_BLOCK_LEFS="$(VIEW_LEF_vas_bank) $(VIEW_LEF_vas_park)" \
  LAYOUT_BLOCK_LIBS="$(VIEW_LIB_vas_bank) $(VIEW_LIB_vas_park)"

# The stages after the floorplan are the base's own rules, run by the final stages' make in the
# reduced folder, where the floorplan key is the reduced one and so names every later key.
ifeq ($(TOP_REVISION),reduced)
TOP_FINAL_ARGS += LAYOUT_DIR_vas_top=$(REDUCED_DIR) FLOORPLAN_KEY_vas_top=$(REDUCED_FLOORPLAN_KEY)
$(addsuffix -vas_top-final,$(TOP_FINAL_STAGES)): $(REDUCED_FLOORPLAN_STAMP)
endif

# The reduced floorplan runs here, outside that make, where its stamp would be the target of the
# base floorplan rule as well.  The base plan is computed again, by its own script and from the
# same inputs, and the reduced plan is derived from it.
ifneq ($(LAYOUT_DIR_vas_top),$(REDUCED_DIR))
floorplan-vas_top-reduced: $(REDUCED_FLOORPLAN_STAMP)

$(REDUCED_FLOORPLAN_STAMP): $(LAYOUT_SYNTH_vas_top) $(VIEWS_STAMP_vas_bank) $(VIEWS_STAMP_vas_park) \
  $(if $(wildcard $(REDUCED_DIR)/floorplan.odb),,rebuild)
	rm -f $(REDUCED_DIR)/floorplan.done.* $(REDUCED_DIR)/place.done.*
	mkdir -p $(REDUCED_DIR)/base_plan
	python3 scripts/plan_floorplan.py --level vas_top --netlist $(LAYOUT_NETLIST_vas_top) --lef $(LAYOUT_CELL_LEFS) \
	  --bank-plan $(LAYOUT_DIR_vas_bank)/plan.json --park-plan $(LAYOUT_DIR_vas_park)/plan.json \
	  --lef $(VIEW_LEF_vas_bank) $(VIEW_LEF_vas_park) --out $(REDUCED_DIR)/base_plan
	python3 scripts/plan_reduced.py --base-plan $(REDUCED_DIR)/base_plan/plan.json --out $(REDUCED_DIR)
	@echo "$(LAYPNR) flow/floorplan/vas_top.tcl, reduced"
	@LAYOUT_HOOKS=tools/layout_hooks.tcl LAYOUT_PLATFORM=$(LAYOUT_PLATFORM) LAYOUT_LEVEL=vas_top LAYOUT_DIR=$(REDUCED_DIR) \
	  LAYOUT_NETLIST=$(LAYOUT_NETLIST_vas_top) LAYOUT_SDC=$(LAYOUT_SDC_vas_top) \
	  LAYOUT_PLAN=$(REDUCED_DIR)/plan.tcl LAYOUT_PINS=$(REDUCED_DIR)/pins.tcl $(REDUCED_VIEWS) \
	  $(LAYPNR) $(LAYOUT_ALLOW_vas_top) -exit flow/floorplan/vas_top.tcl > $(REDUCED_DIR)/floorplan.log 2>&1 \
	  || { grep -v PPL-0070 $(REDUCED_DIR)/floorplan.log | tail -n 20; exit 1; }
	@grep -h '^scan swap' $(REDUCED_DIR)/floorplan.log
	@QT_QPA_PLATFORM=offscreen LAYOUT_PLATFORM=$(LAYOUT_PLATFORM) $(REDUCED_VIEWS) \
	  IMAGE_LAYERS="$(IMAGE_LAYERS_floorplan)" IMAGE_DENSITY=$(IMAGE_DENSITY_floorplan) \
	  IMAGE_DEF=$(REDUCED_DIR)/floorplan.def IMAGE_PNG=$(REDUCED_DIR)/floorplan.png IMAGE_WIDTH=$(IMAGE_WIDTH_vas_top) \
	  $(LAYOUT_IMAGER) -exit flow/layout/image.tcl > $(REDUCED_DIR)/floorplan.image.log 2>&1 \
	  || { tail -n 5 $(REDUCED_DIR)/floorplan.image.log; exit 1; }
	touch $@
endif

.PHONY: floorplan-vas_top-reduced
