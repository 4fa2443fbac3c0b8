# Targets that the sign-off command does not measure, held against each level's
# final database. MEASURE_STAGE=place runs the same checks on the placed ones.
MEASURE_STAGE ?= final
MEASURE_THREADS ?= 4
MEASURE_LEFS := $(foreach flavor,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(foreach memory,$(sort $(MACROS_vas_bank) $(MACROS_vas_park) $(MACROS_vas_top)),$(KIT_LEF)/$(memory).lef)

# databases by level; the top may lie in its variant's folder
MEASURE_LAYOUT_vas_bank ?= $(BUILD)/vas_bank/layout
MEASURE_LAYOUT_vas_park ?= $(BUILD)/vas_park/layout
MEASURE_LAYOUT_vas_top ?= $(patsubst %/,%,$(dir $(firstword $(wildcard $(BUILD)/vas_top/base/layout/$(MEASURE_STAGE).def) \
  $(BUILD)/vas_top/layout/$(MEASURE_STAGE).def)))
# Each top layout has a folder of its own for the extracted and joined parasitics, which make
# judges by date: the reduced top's DEF is older than the base's parasitics of the same run, and
# in one folder its flat sessions read the base's top parasitics (35,532 drivers without them).
MEASURE_DIR := $(BUILD)/checks/$(MEASURE_STAGE)$(if $(filter $(REDUCED_DIR),$(MEASURE_LAYOUT_vas_top)),_reduced)
MEASURE_BAD_DIR := $(BUILD)/checks/bad_$(MEASURE_STAGE)$(if $(filter $(REDUCED_DIR),$(MEASURE_LAYOUT_vas_top)),_reduced)
$(foreach level,$(LEVELS),$(eval MEASURE_DEF_$(level) ?= $(MEASURE_LAYOUT_$(level))/$(MEASURE_STAGE).def))
$(foreach level,$(LEVELS),$(eval MEASURE_NETLIST_$(level) ?= $(MEASURE_LAYOUT_$(level))/$(MEASURE_STAGE).v))
MEASURE_ABSTRACTS ?= $(MEASURE_LAYOUT_vas_bank)/vas_bank.lef $(MEASURE_LAYOUT_vas_park)/vas_park.lef

# Parasitics are extracted from each routed database with the platform's rules, or
# estimated from a placed one. MEASURE_PARASITICS=signoff reads the sign-off runs'
# own extraction instead, one file per corner.
MEASURE_PARASITICS ?= extracted
MEASURE_SIGNOFF_vas_bank ?= $(BUILD)/signoff/vas_bank
MEASURE_SIGNOFF_vas_park ?= $(BUILD)/signoff/vas_park
MEASURE_SIGNOFF_vas_top ?= $(BUILD)/signoff/vas_top-base
MEASURE_SIGNOFF_CORNER_SS ?= SS
MEASURE_SIGNOFF_CORNER_TT ?= TT
MEASURE_SIGNOFF_CORNER_FF ?= FF
measure_spef = $(if $(filter signoff,$(MEASURE_PARASITICS)),$(MEASURE_SIGNOFF_$(1))/parasitics/$(MEASURE_SIGNOFF_CORNER_$(2)).spef,$(MEASURE_DIR)/$(1).spef)

# flat sessions: clock tables at every corner in the functional mode, timing at SS and FF in both modes
MEASURE_CLOCK_CORNERS := SS TT FF
MEASURE_TIMING_CORNERS := SS FF
MEASURE_MODES := func shift
MEASURE_SESSIONS := $(sort $(foreach corner,$(MEASURE_CLOCK_CORNERS),$(corner)_func) \
  $(foreach corner,$(MEASURE_TIMING_CORNERS),$(foreach mode,$(MEASURE_MODES),$(corner)_$(mode))))
MEASURE_TREE := $(if $(filter place,$(MEASURE_STAGE)),0,1)
MEASURE_PENDING := $(if $(filter final,$(MEASURE_STAGE)),--pending signoff/pending)
MEASURE_FLAT_FILES := scripts/measure_flat.tcl $(SDC_vas_top) /opt/signoff/sdc.tcl

.PHONY: measure measure-utilization measure-channels measure-pins measure-slvt measure-parasitics \
  measure-clock measure-timing measure-bad $(addprefix measure-bad-,utilization channels pins slvt clock timing)

measure: measure-utilization measure-channels measure-pins measure-slvt measure-clock measure-timing

# utilization of the partitions, channels between them, pin sides and keep-outs
measure-utilization:
	$(foreach level,vas_bank vas_park,python3 -B scripts/check_floorplan.py --level $(level) --stage $(MEASURE_STAGE) \
	  --def $(MEASURE_DEF_$(level)) --lef $(MEASURE_LEFS) --only utilization $(MEASURE_PENDING) &&) true

measure-channels:
	python3 -B scripts/check_floorplan.py --level vas_top --def $(MEASURE_DEF_vas_top) --lef $(MEASURE_LEFS) \
	  --abstract $(MEASURE_ABSTRACTS) --only channels $(MEASURE_PENDING)

MEASURE_PIN_ITEMS_vas_bank := pin sides,clock pin,port buffers
MEASURE_PIN_ITEMS_vas_park := pin sides,port buffers
# The reduced top (MEASURE_LAYOUT_vas_top=build/vas_top/reduced/layout) is held to the base's
# database of the same stage, and its kept pins are judged too.
MEASURE_BASE_DEF_vas_top ?= $(if $(filter $(REDUCED_DIR),$(MEASURE_LAYOUT_vas_top)),$(BUILD)/vas_top/layout/$(MEASURE_STAGE).def)
MEASURE_PIN_ITEMS_vas_top := pin sides,pin keep-out$(if $(MEASURE_BASE_DEF_vas_top),$(comma)kept pins)
MEASURE_PIN_ARGS_vas_top := --abstract $(MEASURE_ABSTRACTS) $(if $(MEASURE_BASE_DEF_vas_top),--base $(MEASURE_BASE_DEF_vas_top))

measure-pins:
	status=0; $(foreach level,$(LEVELS),python3 -B scripts/check_floorplan.py --level $(level) \
	  --def $(MEASURE_DEF_$(level)) --lef $(MEASURE_LEFS) $(MEASURE_PIN_ARGS_$(level)) \
	  --only "$(MEASURE_PIN_ITEMS_$(level))" $(MEASURE_PENDING) || status=1;) exit $$status

measure-slvt:
	python3 -B scripts/measure_slvt.py --top $(MEASURE_DEF_vas_top) --partition vas_bank $(MEASURE_DEF_vas_bank) \
	  --partition vas_park $(MEASURE_DEF_vas_park) --lef $(MEASURE_LEFS) $(MEASURE_ABSTRACTS) $(MEASURE_PENDING)

# parasitics of each level
measure-parasitics: $(foreach level,$(LEVELS),$(MEASURE_DIR)/$(level).spef)

$(MEASURE_DIR)/vas_top.spef: MEASURE_BLOCKS = $(MEASURE_ABSTRACTS)
$(MEASURE_DIR)/vas_top.spef: $(MEASURE_ABSTRACTS)
$(foreach level,$(LEVELS),$(MEASURE_DIR)/$(level).spef): $(MEASURE_DIR)/%.spef: scripts/measure_parasitics.tcl scripts/via_resistance.tcl
	@mkdir -p $(MEASURE_DIR)
	@echo "openroad scripts/measure_parasitics.tcl $*"
	@MEASURE_PLATFORM=$(KIT) MEASURE_DEF=$(MEASURE_DEF_$*) MEASURE_SPEF=$@ MEASURE_BLOCK_LEFS="$(MEASURE_BLOCKS)" \
	  openroad -no_init -threads $(MEASURE_THREADS) -exit scripts/measure_parasitics.tcl > $(MEASURE_DIR)/$*.spef.log 2>&1 \
	  || { rm -f $@; tail -n 5 $(MEASURE_DIR)/$*.spef.log; exit 1; }
	@grep '^parasitics:' $(MEASURE_DIR)/$*.spef.log

$(foreach level,$(LEVELS),$(eval $(MEASURE_DIR)/$(level).spef: $(MEASURE_DEF_$(level))))

# the levels' parasitics of a corner joined into one file for the flat netlist
define measure_joined
$(MEASURE_DIR)/flat_$(1).spef: scripts/flat_spef.py $(foreach level,$(LEVELS),$(call measure_spef,$(level),$(1)))
	@mkdir -p $(MEASURE_DIR)
	python3 -B scripts/flat_spef.py --top $(call measure_spef,vas_top,$(1)) \
	  --block vas_bank $(call measure_spef,vas_bank,$(1)) --block vas_park $(call measure_spef,vas_park,$(1)) --out $$@.part
	mv $$@.part $$@
endef
$(foreach corner,$(MEASURE_CLOCK_CORNERS),$(eval $(call measure_joined,$(corner))))

# One sta session a corner and mode, on the three netlists linked flat with the joined
# parasitics. A session writes the timing report, the clock table or both.
measure_session = MEASURE_PLATFORM=$(KIT) MEASURE_CORNER=$(1) MEASURE_MODE=$(2) MEASURE_CLOCK_TREE=$(MEASURE_TREE) \
  MEASURE_SDC=$(SDC_vas_top) $(foreach level,$(LEVELS),MEASURE_NETLIST_$(level)=$(MEASURE_NETLIST_$(level)) \
  MEASURE_SPEF_$(level)=$(call measure_spef,$(level),$(1))) MEASURE_SPEF_FLAT=$(MEASURE_DIR)/flat_$(1).spef \
  MEASURE_TIMING_REPORT=$(if $(filter $(1),$(MEASURE_TIMING_CORNERS)),$(3)/timing_$(1)_$(2).rpt) \
  MEASURE_CLOCK_TABLE=$(if $(filter func,$(2)),$(3)/clock_$(1).txt) $(4) \
  sta -no_init -threads $(MEASURE_THREADS) -exit scripts/measure_flat.tcl

define measure_flat
$(MEASURE_DIR)/flat_$(1)_$(2).done: $(MEASURE_FLAT_FILES) $(foreach level,$(LEVELS),$(MEASURE_NETLIST_$(level))) $(MEASURE_DIR)/flat_$(1).spef
	@mkdir -p $(MEASURE_DIR)
	@rm -f $(MEASURE_DIR)/timing_$(1)_$(2).rpt $(if $(filter func,$(2)),$(MEASURE_DIR)/clock_$(1).txt)
	@echo "sta scripts/measure_flat.tcl $(1) $(2)"
	@$(call measure_session,$(1),$(2),$(MEASURE_DIR)) > $(MEASURE_DIR)/flat_$(1)_$(2).log 2>&1 \
	  || { grep -v 'Warning 1212' $(MEASURE_DIR)/flat_$(1)_$(2).log | tail -n 5; exit 1; }
	touch $$@
endef
$(foreach session,$(MEASURE_SESSIONS),$(eval $(call measure_flat,$(word 1,$(subst _, ,$(session))),$(word 2,$(subst _, ,$(session))))))

measure-clock: $(foreach corner,$(MEASURE_CLOCK_CORNERS),$(MEASURE_DIR)/flat_$(corner)_func.done)
	python3 -B scripts/measure_clock.py $(foreach corner,$(MEASURE_CLOCK_CORNERS),--table $(corner) $(MEASURE_DIR)/clock_$(corner).txt) \
	  $(MEASURE_PENDING)

measure-timing: $(foreach corner,$(MEASURE_TIMING_CORNERS),$(foreach mode,$(MEASURE_MODES),$(MEASURE_DIR)/flat_$(corner)_$(mode).done))
	python3 -B scripts/measure_timing.py --clocks $(if $(filter 1,$(MEASURE_TREE)),propagated,ideal) \
	  $(foreach corner,$(MEASURE_TIMING_CORNERS),$(foreach mode,$(MEASURE_MODES),--report $(corner) $(mode) $(MEASURE_DIR)/timing_$(corner)_$(mode).rpt)) \
	  --summary $(MEASURE_DIR)/timing.summary $(MEASURE_PENDING)

# Each check on a damaged copy of its input must fail, and on the item that the damage
# aims at. The copies come from the same databases as the checks' own inputs.
measure-bad: $(addprefix measure-bad-,utilization channels pins slvt clock timing)

measure_expect = { ! $(1) > $(2); } && for item in $(3); do grep -q "^FAIL  $$item" $(2) \
  || { echo "the check missed '$$item'"; cat $(2); exit 1; }; done && grep '^FAIL' $(2)

measure-bad-utilization:
	@mkdir -p $(MEASURE_BAD_DIR)
	python3 -B tests/cases/bad_utilization.py --def $(MEASURE_DEF_vas_bank) --out $(MEASURE_BAD_DIR)/utilization.def
	@$(call measure_expect,python3 -B scripts/check_floorplan.py --level vas_bank --stage $(MEASURE_STAGE) \
	  --def $(MEASURE_BAD_DIR)/utilization.def --lef $(MEASURE_LEFS) --only utilization,$(MEASURE_BAD_DIR)/utilization.log,utilization)

measure-bad-channels:
	@mkdir -p $(MEASURE_BAD_DIR)
	python3 -B tests/cases/bad_channels.py --def $(MEASURE_DEF_vas_top) --out $(MEASURE_BAD_DIR)/channels.def
	@$(call measure_expect,python3 -B scripts/check_floorplan.py --level vas_top --def $(MEASURE_BAD_DIR)/channels.def \
	  --lef $(MEASURE_LEFS) --abstract $(MEASURE_ABSTRACTS) --only channels,$(MEASURE_BAD_DIR)/channels.log,channels)

MEASURE_BAD_PINS_vas_bank := "pin sides"
MEASURE_BAD_PINS_vas_park := "pin sides" "port buffers.*1 of the attribute copies without"
MEASURE_BAD_PINS_vas_top := "pin sides" "pin keep-out"

measure-bad-pins:
	@mkdir -p $(MEASURE_BAD_DIR)
	$(foreach level,$(LEVELS),python3 -B tests/cases/bad_floorplan.py --level $(level) --def $(MEASURE_DEF_$(level)) \
	  --out $(MEASURE_BAD_DIR)/pins_$(level).def && \
	  $(call measure_expect,python3 -B scripts/check_floorplan.py --level $(level) --def $(MEASURE_BAD_DIR)/pins_$(level).def \
	    --lef $(MEASURE_LEFS) $(MEASURE_PIN_ARGS_$(level)) --only "$(MEASURE_PIN_ITEMS_$(level))",$(MEASURE_BAD_DIR)/pins_$(level).log,$(MEASURE_BAD_PINS_$(level))) &&) true

measure-bad-slvt:
	@mkdir -p $(MEASURE_BAD_DIR)
	python3 -B tests/cases/bad_slvt.py --def $(MEASURE_DEF_vas_bank) --out $(MEASURE_BAD_DIR)/slvt.def
	@$(call measure_expect,python3 -B scripts/measure_slvt.py --top $(MEASURE_DEF_vas_top) --partition vas_bank $(MEASURE_BAD_DIR)/slvt.def \
	  --partition vas_park $(MEASURE_DEF_vas_park) --lef $(MEASURE_LEFS) $(MEASURE_ABSTRACTS),$(MEASURE_BAD_DIR)/slvt.log,"slvt share")

# The flat checks run one session at SS on a bank with its faults, and the clock
# check also reads a table cut short.
measure-bad-clock: $(foreach level,$(LEVELS),$(call measure_spef,$(level),SS))
	@mkdir -p $(MEASURE_BAD_DIR)/clock
	python3 -B tests/cases/bad_clock.py --netlist $(MEASURE_NETLIST_vas_bank) --spef $(call measure_spef,vas_bank,SS) \
	  --out-netlist $(MEASURE_BAD_DIR)/clock/vas_bank.v --out-spef $(MEASURE_BAD_DIR)/clock/vas_bank.spef
	python3 -B scripts/flat_spef.py --top $(call measure_spef,vas_top,SS) --block vas_bank $(MEASURE_BAD_DIR)/clock/vas_bank.spef \
	  --block vas_park $(call measure_spef,vas_park,SS) --out $(MEASURE_BAD_DIR)/clock/flat_SS.spef
	$(call measure_session,SS,func,$(MEASURE_BAD_DIR)/clock,MEASURE_TIMING_REPORT= \
	  MEASURE_NETLIST_vas_bank=$(MEASURE_BAD_DIR)/clock/vas_bank.v MEASURE_SPEF_vas_bank=$(MEASURE_BAD_DIR)/clock/vas_bank.spef \
	  MEASURE_SPEF_FLAT=$(MEASURE_BAD_DIR)/clock/flat_SS.spef) \
	  > $(MEASURE_BAD_DIR)/clock/flat.log 2>&1
	@$(call measure_expect,python3 -B scripts/measure_clock.py --table SS $(MEASURE_BAD_DIR)/clock/clock_SS.txt,$(MEASURE_BAD_DIR)/clock.log,"clocked sinks SS")
	head -n -1 $(MEASURE_BAD_DIR)/clock/clock_SS.txt > $(MEASURE_BAD_DIR)/clock/clock_cut.txt
	@$(call measure_expect,python3 -B scripts/measure_clock.py --table SS $(MEASURE_BAD_DIR)/clock/clock_cut.txt,$(MEASURE_BAD_DIR)/clock_cut.log,"table SS")

measure-bad-timing: $(foreach level,$(LEVELS),$(call measure_spef,$(level),SS))
	@mkdir -p $(MEASURE_BAD_DIR)/timing
	python3 -B tests/cases/bad_timing.py --spef $(call measure_spef,vas_bank,SS) --out $(MEASURE_BAD_DIR)/timing/vas_bank.spef
	python3 -B scripts/flat_spef.py --top $(call measure_spef,vas_top,SS) --block vas_bank $(MEASURE_BAD_DIR)/timing/vas_bank.spef \
	  --block vas_park $(call measure_spef,vas_park,SS) --out $(MEASURE_BAD_DIR)/timing/flat_SS.spef
	$(call measure_session,SS,func,$(MEASURE_BAD_DIR)/timing,MEASURE_CLOCK_TABLE= \
	  MEASURE_SPEF_vas_bank=$(MEASURE_BAD_DIR)/timing/vas_bank.spef MEASURE_SPEF_FLAT=$(MEASURE_BAD_DIR)/timing/flat_SS.spef) \
	  > $(MEASURE_BAD_DIR)/timing/flat.log 2>&1
	@$(call measure_expect,python3 -B scripts/measure_timing.py --clocks $(if $(filter 1,$(MEASURE_TREE)),propagated,ideal) \
	  --report SS func $(MEASURE_BAD_DIR)/timing/timing_SS_func.rpt,$(MEASURE_BAD_DIR)/timing.log,"parasitics func SS" "setup func SS")

# The reduced top's floorplan and scan targets, with its outline, partition places and pins held
# against the base's placement, and the same check on a faulty copy, which must fail.
REDUCED_CHECK_ARGS = --lef $(LAYOUT_CELL_LEFS) --abstract $(VIEW_LEF_vas_bank) $(VIEW_LEF_vas_park) \
  --settings flow/layout/groute.tcl --base $(LAYOUT_DIR_vas_top)/place.def
REDUCED_BAD_FAULTS := "pin sides" "pin keep-out" "macro orientation" "scan chains" "kept pins"

check-floorplan-reduced:
	$(MAKE) --no-print-directory place-vas_top-final TOP_REVISION=base
	$(MAKE) --no-print-directory place-vas_top-final TOP_REVISION=reduced
	python3 scripts/check_floorplan.py --level vas_top --def $(REDUCED_DIR)/place.def $(REDUCED_CHECK_ARGS)

check-floorplan-reduced-bad: check-floorplan-reduced
	mkdir -p $(BAD_DIR)
	python3 tests/cases/bad_floorplan.py --level vas_top --def $(REDUCED_DIR)/place.def --out $(BAD_DIR)/vas_top_reduced.def
	{ ! python3 scripts/check_floorplan.py --level vas_top --def $(BAD_DIR)/vas_top_reduced.def $(REDUCED_CHECK_ARGS) \
	    > $(BAD_DIR)/vas_top_reduced.log; }
	for fault in $(REDUCED_BAD_FAULTS); do grep -q "^FAIL  $$fault" $(BAD_DIR)/vas_top_reduced.log \
	  || { echo "reduced vas_top: the check missed '$$fault'"; exit 1; }; done
	grep '^FAIL' $(BAD_DIR)/vas_top_reduced.log

.PHONY: check-floorplan-reduced check-floorplan-reduced-bad

# Slew on the nets between the partitions at the sign-off run's own extraction of the top, one
# table a corner (scripts/boundary_slew.tcl).  A table, not a check: sign-off's electrical check
# judges these slews.  BOUNDARY_SIGNOFF names the run, build/signoff/vas_top-reduced for the
# reduced top (with MEASURE_LAYOUT_vas_top at its layout).
BOUNDARY_SIGNOFF ?= $(BUILD)/signoff/vas_top-base
BOUNDARY_CORNERS := SS TT FF
BOUNDARY_DIR := $(MEASURE_DIR)/boundary_slew/$(notdir $(BOUNDARY_SIGNOFF))
lower = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))

.PHONY: boundary-slew
boundary-slew:
	@mkdir -p $(BOUNDARY_DIR)
	@$(foreach corner,$(BOUNDARY_CORNERS),echo "sta scripts/boundary_slew.tcl $(corner)" && \
	  BOUNDARY_PLATFORM=$(KIT) BOUNDARY_CORNER=$(corner) BOUNDARY_NETLIST=$(MEASURE_NETLIST_vas_top) \
	  BOUNDARY_SPEF=$(BOUNDARY_SIGNOFF)/parasitics/$(corner).spef BOUNDARY_SDC=$(SDC_vas_top) \
	  BOUNDARY_VIEWS="$(foreach level,vas_bank vas_park,$(MEASURE_LAYOUT_$(level))/views/$(level)_$(call lower,$(corner)).lib)" \
	  BOUNDARY_OUT=$(BOUNDARY_DIR)/$(corner).txt sta -no_init -threads $(MEASURE_THREADS) -exit scripts/boundary_slew.tcl \
	  > $(BOUNDARY_DIR)/$(corner).log 2>&1 || { grep -v 'Warning 1212' $(BOUNDARY_DIR)/$(corner).log | tail -n 5; exit 1; }; \
	  tail -n 1 $(BOUNDARY_DIR)/$(corner).log && head -n 9 $(BOUNDARY_DIR)/$(corner).txt | tail -n 5 &&) true

# Slack of every partition pin at the top on the partitions' views against flat timing
# (scripts/compare_views.tcl), a view and a flat session for each timing corner and mode,
# with the parasitics that MEASURE_PARASITICS names.  Run it with make -j2 at most.
COMPARE_VIEWS_DIR := $(MEASURE_DIR)/compare_views/$(MEASURE_PARASITICS)
COMPARE_VIEWS_MARGIN ?= 8
COMPARE_VIEWS_FILES := scripts/compare_views.tcl $(SDC_vas_top) /opt/signoff/sdc.tcl
COMPARE_VIEWS_PAIRS := $(foreach corner,$(MEASURE_TIMING_CORNERS),$(foreach mode,$(MEASURE_MODES),$(corner)_$(mode)))
compare_views_libs = $(foreach level,vas_bank vas_park,$(MEASURE_LAYOUT_$(level))/views/$(level)_$(call lower,$(1)).lib)

# session (view or flat), corner, mode, table, and the views when not the partitions' own
compare_views_session = COMPARE_PLATFORM=$(KIT) COMPARE_SESSION=$(1) COMPARE_CORNER=$(2) COMPARE_MODE=$(3) \
  COMPARE_SDC=$(SDC_vas_top) COMPARE_OUT=$(4) \
  COMPARE_NETLISTS="$(if $(filter view,$(1)),$(MEASURE_NETLIST_vas_top),$(foreach level,$(LEVELS),$(MEASURE_NETLIST_$(level))))" \
  COMPARE_VIEWS="$(if $(filter view,$(1)),$(or $(5),$(call compare_views_libs,$(2))))" \
  COMPARE_SPEF=$(if $(filter view,$(1)),$(call measure_spef,vas_top,$(2)),$(MEASURE_DIR)/flat_$(2).spef) \
  sta -no_init -threads $(MEASURE_THREADS) -exit scripts/compare_views.tcl

define compare_views_tables
$(COMPARE_VIEWS_DIR)/view_$(1)_$(2).txt: $(COMPARE_VIEWS_FILES) $(MEASURE_NETLIST_vas_top) $(call measure_spef,vas_top,$(1)) \
  $(call compare_views_libs,$(1))
$(COMPARE_VIEWS_DIR)/flat_$(1)_$(2).txt: $(COMPARE_VIEWS_FILES) $(foreach level,$(LEVELS),$(MEASURE_NETLIST_$(level))) \
  $(MEASURE_DIR)/flat_$(1).spef
$(COMPARE_VIEWS_DIR)/view_$(1)_$(2).txt $(COMPARE_VIEWS_DIR)/flat_$(1)_$(2).txt: $(COMPARE_VIEWS_DIR)/%_$(1)_$(2).txt:
	@mkdir -p $(COMPARE_VIEWS_DIR)
	@echo "sta scripts/compare_views.tcl $$* $(1) $(2)"
	@$$(call compare_views_session,$$*,$(1),$(2),$$@) > $(COMPARE_VIEWS_DIR)/$$*_$(1)_$(2).log 2>&1 \
	  || { grep -v 'Warning 1212\|Warning 198' $(COMPARE_VIEWS_DIR)/$$*_$(1)_$(2).log | tail -n 5; exit 1; }
endef
$(foreach pair,$(COMPARE_VIEWS_PAIRS),$(eval $(call compare_views_tables,$(word 1,$(subst _, ,$(pair))),$(word 2,$(subst _, ,$(pair))))))

compare_views_args = $(foreach pair,$(1),--pair $(subst _, ,$(pair)) $(COMPARE_VIEWS_DIR)/view_$(pair).txt $(COMPARE_VIEWS_DIR)/flat_$(pair).txt)

.PHONY: compare-views compare-views-bad
compare-views: $(foreach pair,$(COMPARE_VIEWS_PAIRS),$(COMPARE_VIEWS_DIR)/view_$(pair).txt $(COMPARE_VIEWS_DIR)/flat_$(pair).txt)
	python3 -B scripts/compare_views.py $(call compare_views_args,$(COMPARE_VIEWS_PAIRS)) --margin $(COMPARE_VIEWS_MARGIN) \
	  --summary $(COMPARE_VIEWS_DIR)/summary.txt

# The park's view at SS with one output's clock-to-output 20 ps faster, so that the view reads
# setup through that pin better than flat timing.  The check passes only when the comparison
# fails and the pin is the one finding that the true views do not have.
COMPARE_VIEWS_BAD_PIN ?= sc_launch_valid
COMPARE_VIEWS_BAD_DIR := $(MEASURE_BAD_DIR)/compare_views/$(MEASURE_PARASITICS)

compare-views-bad: $(COMPARE_VIEWS_DIR)/view_SS_func.txt $(COMPARE_VIEWS_DIR)/flat_SS_func.txt
	@rm -rf $(COMPARE_VIEWS_BAD_DIR)
	@mkdir -p $(COMPARE_VIEWS_BAD_DIR)
	python3 -B tests/cases/bad_view.py --lib $(MEASURE_LAYOUT_vas_park)/views/vas_park_ss.lib --pin $(COMPARE_VIEWS_BAD_PIN) \
	  --faster 20 --out $(COMPARE_VIEWS_BAD_DIR)/vas_park_ss.lib
	@echo "sta scripts/compare_views.tcl view SS func, the faulty view"
	@$(call compare_views_session,view,SS,func,$(COMPARE_VIEWS_BAD_DIR)/view_SS_func.txt,\
	  $(MEASURE_LAYOUT_vas_bank)/views/vas_bank_ss.lib $(COMPARE_VIEWS_BAD_DIR)/vas_park_ss.lib) \
	  > $(COMPARE_VIEWS_BAD_DIR)/view_SS_func.log 2>&1 \
	  || { grep -v 'Warning 1212\|Warning 198' $(COMPARE_VIEWS_BAD_DIR)/view_SS_func.log | tail -n 5; exit 1; }
	python3 -B scripts/compare_views.py $(call compare_views_args,SS_func) --summary $(COMPARE_VIEWS_BAD_DIR)/true.txt \
	  > $(COMPARE_VIEWS_BAD_DIR)/true.log || grep -q '^[0-9]* passed, [1-9][0-9]* failed$$' $(COMPARE_VIEWS_BAD_DIR)/true.log
	{ ! python3 -B scripts/compare_views.py --pair SS func $(COMPARE_VIEWS_BAD_DIR)/view_SS_func.txt \
	    $(COMPARE_VIEWS_DIR)/flat_SS_func.txt --summary $(COMPARE_VIEWS_BAD_DIR)/bad.txt > $(COMPARE_VIEWS_BAD_DIR)/bad.log; }
	@awk '$$1 == "better" {print $$4, $$5}' $(COMPARE_VIEWS_BAD_DIR)/true.txt | sort > $(COMPARE_VIEWS_BAD_DIR)/true.pins
	@awk '$$1 == "better" {print $$4, $$5}' $(COMPARE_VIEWS_BAD_DIR)/bad.txt | sort > $(COMPARE_VIEWS_BAD_DIR)/bad.pins
	@new="$$(comm -13 $(COMPARE_VIEWS_BAD_DIR)/true.pins $(COMPARE_VIEWS_BAD_DIR)/bad.pins)"; \
	  test "$$new" = "setup u_park/$(COMPARE_VIEWS_BAD_PIN)" \
	  || { echo "the comparison's new findings are '$$new', 'setup u_park/$(COMPARE_VIEWS_BAD_PIN)' wanted"; exit 1; }
	grep -F 'u_park/$(COMPARE_VIEWS_BAD_PIN) ' $(COMPARE_VIEWS_BAD_DIR)/bad.txt
	grep '^FAIL' $(COMPARE_VIEWS_BAD_DIR)/bad.log
