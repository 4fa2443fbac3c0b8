# formal checks with SymbiYosys on the mutants that the equivalence checker
# does not settle, and the aggregate of all mutant proofs

# vas_top 6: the owed count's bit 3 is 0 in every reachable state
mutant-formal-top6:
	@mkdir -p $(MUTANT_DIR)
	@start=$$(date +%s); \
	if tests/cases/mutants/owed_proof.sh $(MUTANT_DIR)/top6_owed 8; then verdict=equivalent; \
	else verdict=undecided; fi; \
	echo "top6 $$verdict $$(( $$(date +%s) - start ))s" | tee $(MUTANT_DIR)/top6_owed/result.txt; \
	[ $$verdict = equivalent ]

# vas_top 30: a bound of 8 cycles, short of any second read of a freed
# record, so the result stays undecided whatever the run finds
MUTANT_STRAY_DEPTH ?= 16
mutant-formal-top30:
	@mkdir -p $(MUTANT_DIR)
	@start=$$(date +%s); \
	if tests/cases/mutants/stray_bmc.sh $(MUTANT_DIR)/top30_stray $(MUTANT_STRAY_DEPTH); then \
	  verdict="undecided (bounded to $(MUTANT_STRAY_DEPTH) steps)"; else verdict=different; fi; \
	echo "top30 $$verdict $$(( $$(date +%s) - start ))s" | tee $(MUTANT_DIR)/top30_stray/result.txt; \
	false

# a return queue that never pays its owed credits, which the check must fail
mutant-formal-bad:
	@mkdir -p $(MUTANT_DIR)
	@! tests/cases/mutants/owed_proof.sh $(MUTANT_DIR)/bad_owed 24 tests/cases/mutants/bad_owed.patch

MUTANT_ALL := $(MUTANT_EQ_TARGETS) mutant-formal-top6 mutant-formal-top30

mutant-proofs:
	@status=0; $(MAKE) --no-print-directory -k $(MUTANT_ALL) || status=$$?; \
	echo "mutant verdicts:"; \
	for check in $(MUTANT_EQ_CHECKS) top6_owed top30_stray; do \
	  cat $(MUTANT_DIR)/$$check/result.txt 2>/dev/null || echo "$$check no result"; done; \
	exit $$status

mutant-proofs-bad: mutant-eq-bad mutant-formal-bad

.PHONY: mutant-formal-top6 mutant-formal-top30 mutant-formal-bad mutant-proofs mutant-proofs-bad
