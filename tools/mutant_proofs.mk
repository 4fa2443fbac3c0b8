# equivalence of the mutants that survive the testbench, each against the
# design, from a common reset
MUTANT_DIR := $(BUILD)/mutants
MUTANT_CASES := tests/cases/mutants
MUTANT_THREADS ?= 2

# checks that the aggregate target runs, and one more for the record: top6
# ran out of its 600 s without an answer, so its proof is by induction
MUTANT_EQ_CHECKS := park90 park109 top29 bank0
MUTANT_EQ_TARGETS := $(foreach check,$(MUTANT_EQ_CHECKS),mutant-eq-$(check))

MUTANT_WALK := $(RTL_PACKAGE) rtl/vas_park_walk.sv rtl/vas_park_round_robin.sv
MUTANT_WAKE := $(MUTANT_WALK) rtl/vas_bank_wake_queue.sv $(MUTANT_CASES)/wake_path.sv
MUTANT_RET := $(RTL_PACKAGE) rtl/vas_clock_gate.sv rtl/vas_bank_pool.sv rtl/vas_top_ret_queue.sv \
  rtl/vas_top_ret_match.sv rtl/vas_top_ret_port.sv $(MUTANT_CASES)/ret_path.sv

# top, files, clock and expected verdict of each check
MUTANT_TOP_park90 := wake_path
MUTANT_FILES_park90 := $(MUTANT_WAKE)
MUTANT_EXPECT_park90 := equivalent
MUTANT_TOP_park109 := wake_path
MUTANT_FILES_park109 := $(MUTANT_WAKE)
MUTANT_EXPECT_park109 := equivalent
MUTANT_TOP_top29 := vas_park_walk
MUTANT_FILES_top29 := $(MUTANT_WALK)
MUTANT_EXPECT_top29 := different
MUTANT_TOP_bank0 := bank_path
MUTANT_FILES_bank0 := $(RTL_vas_bank) $(call macro_models,vas_bank) $(MUTANT_CASES)/bank_path.sv
MUTANT_BOXES_bank0 := $(MACROS_vas_bank)
MUTANT_CLOCK_bank0 := gpu_clk
MUTANT_SCAN_bank0 := yes
MUTANT_EXPECT_bank0 := different
MUTANT_TOP_top6 := ret_path
MUTANT_FILES_top6 := $(MUTANT_RET)
MUTANT_SCAN_top6 := yes
MUTANT_EXPECT_top6 := equivalent

# a stuck-at on an output, which the check must report
MUTANT_TOP_bad_output := wake_path
MUTANT_FILES_bad_output := $(MUTANT_WAKE)
MUTANT_EXPECT_bad_output := equivalent

mutant_eq = MUTANT_LIBS="$(SS_LIBS)" MUTANT_BLACKBOXES="$(MUTANT_BOXES_$(1))" \
  MUTANT_CLOCK=$(or $(MUTANT_CLOCK_$(1)),clk) MUTANT_CONSTANTS="$(if $(MUTANT_SCAN_$(1)),scan_en: 0)" \
  MUTANT_RESET=rst_n MUTANT_THREADS=$(MUTANT_THREADS) MUTANT_BUDGET=600 \
  tools/mutant_proof.sh $(1) $(MUTANT_CASES)/$(1).patch $(MUTANT_TOP_$(1)) $(MUTANT_EXPECT_$(1)) \
  $(MUTANT_DIR)/$(1) $(MUTANT_FILES_$(1))

$(foreach check,$(MUTANT_EQ_CHECKS) top6 bad_output,$(eval mutant-eq-$(check): ; @$$(call mutant_eq,$(check))))

mutant-eq-bad:
	@! $(call mutant_eq,bad_output)

.PHONY: mutant-eq-bad $(foreach check,$(MUTANT_EQ_CHECKS) top6 bad_output,mutant-eq-$(check))
