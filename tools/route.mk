# clock tree, route, GDS and block views of each placed level

ROUTE_CELL_GDS := $(foreach flavor,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
ROUTE_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef $(LAYOUT_CELL_LEFS)
ROUTE_LYT := $(KIT)/KLayout/asap7.lyt
ROUTE_EMPTY_CELLS := fakeram.*
VIEW_CORNERS := ss tt ff
IMAGE_LAYERS_final := M2 M3 M4 M5 M6 M7
IMAGE_DENSITY_final := 0
IMAGE_LAYERS_routed := $(IMAGE_LAYERS_final)
IMAGE_DENSITY_routed := $(IMAGE_DENSITY_final)

# The second corner reads the SRAMs' one typical view again, which the timer reports as a library
# read before (STA-1140); that is the view that sign-off uses at every corner.  The run's closing
# checks name no corner and take the first, the slow one (STA-1556).  The router keeps no step for
# the M5 pad density rules of the technology LEF (DRT-9890).  The hold repair under the shift
# mode's constraints defines the clocks anew with that mode's period, and again on the way back
# (STA-9735).
ROUTE_ALLOW := --allow STA-1140 --allow STA-1556 --allow DRT-9890 --allow STA-9735
# An ECO edits nets that extraction has annotated: the timer estimates those wires until they are
# routed and extracted again (STA-3192).
ECO_ALLOW := --allow STA-3192

CLOCK_TOP := $(wildcard flow/layout/clock_top.tcl) flow/layout/clock_balance.tcl flow/layout/top_views.tcl
CTS_FILES := flow/layout/cts.tcl flow/layout/gate_clones.tcl flow/layout/scan_reorder.tcl flow/layout/corners.tcl \
  flow/layout/corner_report.tcl flow/layout/report.tcl
ROUTE_FILES := flow/layout/route.tcl flow/layout/corners.tcl flow/layout/corner_report.tcl \
  flow/layout/report.tcl flow/layout/image.tcl
VIEWS_FILES := flow/layout/views.tcl flow/layout/corners.tcl scripts/block_views.py scripts/extract_rcx.tcl scripts/via_resistance.tcl
SLEW_FILES := flow/layout/slew.tcl scripts/extract_rcx.tcl scripts/via_resistance.tcl flow/layout/corners.tcl \
  flow/layout/corner_report.tcl flow/layout/report.tcl flow/layout/image.tcl
ECO_FILES := flow/layout/eco.tcl scripts/extract_rcx.tcl scripts/via_resistance.tcl flow/layout/clock_balance.tcl flow/layout/top_views.tcl flow/layout/corners.tcl \
  flow/layout/corner_report.tcl flow/layout/report.tcl flow/layout/image.tcl

# Levels whose routed database gets an ECO stage: the route writes routed.*, the ECO eco.* (its
# script writes final.*, which the rule renames), and the slew stage final.*.
ECO_LEVELS := vas_top

# routed views of the partitions, where the top and its sign-off read them, one Liberty file a corner
define route_views
VIEW_DIR_$(1) := $(LAYOUT_DIR_$(1))/views
VIEW_LEF_$(1) := $(LAYOUT_DIR_$(1))/views/$(1).lef
VIEW_LIB_$(1) := $(LAYOUT_DIR_$(1))/views/$(1)_ss.lib
endef
$(foreach level,$(LEVELS),$(eval $(call route_views,$(level))))

# the top's GDS takes in the partitions' own, and carries their keys
GDS_BLOCK_LEFS_vas_top := $(VIEW_LEF_vas_bank) $(VIEW_LEF_vas_park)
GDS_BLOCKS_vas_top := $(LAYOUT_DIR_vas_bank)/final.gds $(LAYOUT_DIR_vas_park)/final.gds
GDS_AFTER_vas_top = $(GDS_STAMP_vas_bank) $(GDS_STAMP_vas_park)
GDS_BLOCK_KEYS_vas_top = $(GDS_KEY_vas_bank) $(GDS_KEY_vas_park)

define route_level
CTS_KEY_$(1) := $$(call content_key,$$(CTS_FILES) $$(if $$(filter vas_top,$(1)),$$(CLOCK_TOP)),$$(PLACE_KEY_$(1)))
ROUTE_KEY_$(1) := $$(call content_key,$$(ROUTE_FILES),$$(CTS_KEY_$(1)))
ROUTE_STEM_$(1) := $$(if $$(filter $(1),$$(ECO_LEVELS)),routed,final)
ECO_KEY_$(1) := $$(call content_key,$$(ECO_FILES) $$(CLOCK_TOP),$$(ROUTE_KEY_$(1)))
SLEW_KEY_$(1) := $$(call content_key,$$(SLEW_FILES),$$(ECO_KEY_$(1)))
FINAL_KEY_$(1) := $$(if $$(filter $(1),$$(ECO_LEVELS)),$$(SLEW_KEY_$(1)),$$(ROUTE_KEY_$(1)))
GDS_KEY_$(1) := $$(call content_key,scripts/merge_gds.py $$(ROUTE_LYT),$$(FINAL_KEY_$(1)) $$(ROUTE_CELL_GDS) $$(GDS_BLOCK_KEYS_$(1)))
VIEWS_KEY_$(1) := $$(call content_key,$$(VIEWS_FILES),$$(ROUTE_KEY_$(1)) $$(VIEW_CORNERS))
CTS_STAMP_$(1) := $(LAYOUT_DIR_$(1))/cts.done.$$(CTS_KEY_$(1))
ROUTE_STAMP_$(1) := $(LAYOUT_DIR_$(1))/route.done.$$(ROUTE_KEY_$(1))
ECO_STAMP_$(1) := $(LAYOUT_DIR_$(1))/eco.done.$$(ECO_KEY_$(1))
SLEW_STAMP_$(1) := $(LAYOUT_DIR_$(1))/slew.done.$$(SLEW_KEY_$(1))
FINAL_STAMP_$(1) := $$(if $$(filter $(1),$$(ECO_LEVELS)),$$(SLEW_STAMP_$(1)),$$(ROUTE_STAMP_$(1)))
GDS_STAMP_$(1) := $(LAYOUT_DIR_$(1))/gds.done.$$(GDS_KEY_$(1))
VIEWS_STAMP_$(1) := $(LAYOUT_DIR_$(1))/views.done.$$(VIEWS_KEY_$(1))

cts-$(1): $$(CTS_STAMP_$(1))
route-$(1): $$(ROUTE_STAMP_$(1))
eco-$(1): $$(ECO_STAMP_$(1))
slew-$(1): $$(FINAL_STAMP_$(1))
gds-$(1): $$(GDS_STAMP_$(1))
views-$(1): $$(VIEWS_STAMP_$(1))
layout-$(1): $$(GDS_STAMP_$(1)) $$(if $$(filter vas_top,$(1)),,$$(VIEWS_STAMP_$(1)))

$$(CTS_STAMP_$(1)): $$(PLACE_STAMP_$(1)) $$(if $$(wildcard $(LAYOUT_DIR_$(1))/cts.odb),,rebuild)
	rm -f $(LAYOUT_DIR_$(1))/cts.done.*
	@echo "$$(LAYPNR) flow/layout/cts.tcl $(1)"
	@$$(call layout_env,$(1)) $$(LAYPNR) $$(LAYOUT_ALLOW_$(1)) $$(ROUTE_ALLOW) --run-record $(LAYOUT_DIR_$(1))/cts.record.json \
	  -exit flow/layout/cts.tcl > $(LAYOUT_DIR_$(1))/cts.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_DIR_$(1))/cts.log; exit 1; }
	cat $(LAYOUT_DIR_$(1))/cts.summary
	touch $$@

$$(ROUTE_STAMP_$(1)): $$(CTS_STAMP_$(1)) $$(if $$(wildcard $(LAYOUT_DIR_$(1))/$$(ROUTE_STEM_$(1)).def),,rebuild)
	rm -f $(LAYOUT_DIR_$(1))/route.done.*
	@echo "$$(LAYPNR) flow/layout/route.tcl $(1)"
	@$$(call layout_env,$(1)) LAYOUT_ROUTE_STEM=$$(ROUTE_STEM_$(1)) $$(LAYPNR) $$(LAYOUT_ALLOW_$(1)) $$(ROUTE_ALLOW) --run-record $(LAYOUT_DIR_$(1))/route.record.json \
	  -exit flow/layout/route.tcl > $(LAYOUT_DIR_$(1))/route.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_DIR_$(1))/route.log; exit 1; }
	echo "drc_violations $$$$(grep -c '^violation' $(LAYOUT_DIR_$(1))/route.drc.rpt || true)" >> $(LAYOUT_DIR_$(1))/route.summary
	@$$(call layout_image,$(1),$$(ROUTE_STEM_$(1)))
	cat $(LAYOUT_DIR_$(1))/route.summary
	touch $$@

$$(ECO_STAMP_$(1)): $$(ROUTE_STAMP_$(1)) $$(if $$(wildcard $(LAYOUT_DIR_$(1))/eco.def),,rebuild)
	rm -f $(LAYOUT_DIR_$(1))/eco.done.*
	@echo "$$(LAYPNR) flow/layout/eco.tcl $(1)"
	@$$(call layout_env,$(1)) $$(LAYPNR) $$(LAYOUT_ALLOW_$(1)) $$(ROUTE_ALLOW) $$(ECO_ALLOW) --run-record $(LAYOUT_DIR_$(1))/eco.record.json \
	  -exit flow/layout/eco.tcl > $(LAYOUT_DIR_$(1))/eco.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_DIR_$(1))/eco.log; exit 1; }
	for kind in odb def v; do mv $(LAYOUT_DIR_$(1))/final.$$$$kind $(LAYOUT_DIR_$(1))/eco.$$$$kind; done
	echo "drc_violations $$$$(grep -c '^violation' $(LAYOUT_DIR_$(1))/eco.drc.rpt || true)" >> $(LAYOUT_DIR_$(1))/eco.summary
	cat $(LAYOUT_DIR_$(1))/eco.summary
	touch $$@

$$(SLEW_STAMP_$(1)): $$(ECO_STAMP_$(1)) $$(if $$(wildcard $(LAYOUT_DIR_$(1))/final.def),,rebuild)
	rm -f $(LAYOUT_DIR_$(1))/slew.done.* $(LAYOUT_DIR_$(1))/slew.drc.rpt
	@echo "$$(LAYPNR) flow/layout/slew.tcl $(1)"
	@$$(call layout_env,$(1)) $$(LAYPNR) $$(LAYOUT_ALLOW_$(1)) $$(ROUTE_ALLOW) $$(ECO_ALLOW) --run-record $(LAYOUT_DIR_$(1))/slew.record.json \
	  -exit flow/layout/slew.tcl > $(LAYOUT_DIR_$(1))/slew.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_DIR_$(1))/slew.log; exit 1; }
	echo "drc_violations $$$$(grep -c '^violation' $(LAYOUT_DIR_$(1))/slew.drc.rpt || true)" >> $(LAYOUT_DIR_$(1))/slew.summary
	@grep -h '^slew' $(LAYOUT_DIR_$(1))/slew.log
	@$$(call layout_image,$(1),final)
	cat $(LAYOUT_DIR_$(1))/slew.summary
	touch $$@

$$(GDS_STAMP_$(1)): $$(FINAL_STAMP_$(1)) $$(GDS_AFTER_$(1)) $$(if $$(wildcard $(LAYOUT_DIR_$(1))/final.gds),,rebuild)
	rm -f $(LAYOUT_DIR_$(1))/gds.done.*
	python3 scripts/merge_gds.py --def $(LAYOUT_DIR_$(1))/final.def --top $(1) --tech $$(ROUTE_LYT) \
	  --lef $$(ROUTE_LEFS) $$(GDS_BLOCK_LEFS_$(1)) --gds $$(ROUTE_CELL_GDS) $$(GDS_BLOCKS_$(1)) \
	  --allow-empty '$$(ROUTE_EMPTY_CELLS)' --out $(LAYOUT_DIR_$(1))/final.gds > $(LAYOUT_DIR_$(1))/gds.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_DIR_$(1))/gds.log; exit 1; }
	tail -n 1 $(LAYOUT_DIR_$(1))/gds.log
	touch $$@

$$(VIEWS_STAMP_$(1)): $$(ROUTE_STAMP_$(1)) $$(if $$(wildcard $$(VIEW_LIB_$(1))),,rebuild)
	rm -f $(LAYOUT_DIR_$(1))/views.done.*
	@mkdir -p $$(VIEW_DIR_$(1))
	@echo "openroad scripts/extract_rcx.tcl $(1)"
	@RCX_PLATFORM=$$(KIT) RCX_DEF=$(LAYOUT_DIR_$(1))/final.def RCX_LEFS="$$(LAYOUT_CELL_LEFS)" \
	  RCX_SPEF=$$(VIEW_DIR_$(1))/$(1).rcx.spef openroad -no_splash -no_init -threads 4 -exit scripts/extract_rcx.tcl \
	  > $(LAYOUT_DIR_$(1))/views.rcx.log 2>&1 || { tail -n 20 $(LAYOUT_DIR_$(1))/views.rcx.log; exit 1; }
	@for corner in $$(VIEW_CORNERS); do \
	  echo "$$(LAYPNR) flow/layout/views.tcl $(1) $$$$corner"; \
	  $$(call layout_env,$(1)) VIEW_CORNER=$$$$corner VIEW_DIR=$$(VIEW_DIR_$(1)) \
	    VIEW_SPEF=$$(VIEW_DIR_$(1))/$(1).rcx.spef $$(LAYPNR) $$(LAYOUT_ALLOW_$(1)) \
	    -exit flow/layout/views.tcl > $(LAYOUT_DIR_$(1))/views.$$$$corner.log 2>&1 \
	    || { tail -n 20 $(LAYOUT_DIR_$(1))/views.$$$$corner.log; exit 1; }; \
	  python3 scripts/block_views.py --lef $$(VIEW_DIR_$(1))/$(1).abstract.lef $$(VIEW_LEF_$(1)) \
	    --lib $$(VIEW_DIR_$(1))/$(1).$$$$corner.model.lib $$(VIEW_DIR_$(1))/$(1)_$$$$corner.lib; \
	done
	touch $$@

.PHONY: cts-$(1) route-$(1) eco-$(1) slew-$(1) gds-$(1) views-$(1) layout-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call route_level,$(level))))

# The top's stages on the routed partitions (make place-vas_top-final, route-vas_top-final and so
# on).  layout.mk fixes the top's block views when it is read, so a make of its own gets the routed
# views, the plans for the pin places, and a floorplan key that carries the views' keys in place
# of the placed views' keys.
TOP_FINAL_ARGS = \
  BLOCK_VIEWS_vas_top='LAYOUT_BLOCK_LEFS="$(VIEW_LEF_vas_bank) $(VIEW_LEF_vas_park)" LAYOUT_BLOCK_LIBS="$(VIEW_LIB_vas_bank) $(VIEW_LIB_vas_park)"' \
  PLAN_ARGS_vas_top='--bank-plan $(LAYOUT_DIR_vas_bank)/plan.json --park-plan $(LAYOUT_DIR_vas_park)/plan.json --lef $(VIEW_LEF_vas_bank) $(VIEW_LEF_vas_park)' \
  CHECK_ARGS_vas_top='--abstract $(VIEW_LEF_vas_bank) $(VIEW_LEF_vas_park) --settings flow/layout/groute.tcl' \
  FLOORPLAN_AFTER_vas_top='$(VIEWS_STAMP_vas_bank) $(VIEWS_STAMP_vas_park)' \
  FLOORPLAN_KEY_vas_top=$(call content_key,$(FLOORPLAN_FILES_vas_top) scripts/plan_floorplan.py flow/layout/scan_swap.tcl $(LAYOUT_COMMON),$(LAYOUT_NETLIST_KEY_vas_top) $(VIEWS_KEY_vas_bank) $(VIEWS_KEY_vas_park) $(LAYOUT_SETTINGS))

TOP_FINAL_STAGES := floorplan place groute cts route eco slew gds layout
$(addsuffix -vas_top-final,$(TOP_FINAL_STAGES)):%-vas_top-final: $(VIEWS_STAMP_vas_bank) $(VIEWS_STAMP_vas_park)
	$(MAKE) --no-print-directory $(if $(filter groute,$*),groute-top,$*-vas_top) $(TOP_FINAL_ARGS)

.PHONY: $(addsuffix -vas_top-final,$(TOP_FINAL_STAGES))
