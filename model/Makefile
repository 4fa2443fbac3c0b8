MODEL := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
OUT := $(abspath $(MODEL)/../build/model)

RUMUR := rumur
CC := cc
CFLAGS := -O2 -mcx16
THREADS := 4
TIME_LIMIT := 300
MEMORY_KB := 8388608

# sizes checked, each with the edits that make it from its model file
CHECKS := protocol protocol_one_register protocol_three_quads protocol_two_ways \
  pipeline pipeline_strays pipeline_two_ways pipeline_full_rate

protocol_MODEL := vas_protocol.m
protocol_EDITS :=

# the single wake register of the earlier design
protocol_one_register_MODEL := vas_protocol.m
protocol_one_register_EDITS := -e 's/^  WAKE_REGISTERS: 2;/  WAKE_REGISTERS: 1;/'

protocol_three_quads_MODEL := vas_protocol.m
protocol_three_quads_EDITS := -e 's/^  QUADS: 2;/  QUADS: 3;/' \
  -e 's/^  TILE_SLOTS: 2;/  TILE_SLOTS: 1;/' -e 's/^  SEQS: 4;/  SEQS: 2;/'

protocol_two_ways_MODEL := vas_protocol.m
protocol_two_ways_EDITS := -e 's/^  VERTICES: 2;/  VERTICES: 3;/' -e 's/^  WAYS: 1;/  WAYS: 2;/' \
  -e 's/^  TILE_SLOTS: 2;/  TILE_SLOTS: 1;/' -e 's/^  SEQS: 4;/  SEQS: 2;/'

pipeline_MODEL := vas_pipeline.m
pipeline_EDITS :=

# strays with a buffer of two hits, without retires
pipeline_strays_MODEL := vas_pipeline.m
pipeline_strays_EDITS := -e 's/^  STRAYS: 0;/  STRAYS: 1;/' -e 's/^  RETIRES: 1;/  RETIRES: 0;/' \
  -e 's/^  HIT_BUFFER: 1;/  HIT_BUFFER: 2;/'

pipeline_two_ways_MODEL := vas_pipeline.m
pipeline_two_ways_EDITS := -e 's/^  WAYS: 1;/  WAYS: 2;/'

# pools deep enough for a hit in every cycle while a list drains, one vertex,
# one wake register, without strays and retires
pipeline_full_rate_MODEL := vas_pipeline.m
pipeline_full_rate_EDITS := -e 's/^  VERTICES: 2;/  VERTICES: 1;/' -e 's/^  ENTRIES: 2;/  ENTRIES: 5;/' \
  -e 's/^  RET_QUEUE: 1;/  RET_QUEUE: 5;/' -e 's/^  LAUNCH_CREDITS: 2;/  LAUNCH_CREDITS: 4;/' \
  -e 's/^  PARK_CREDITS: 2;/  PARK_CREDITS: 4;/' -e 's/^  RECORD_CREDITS: 3;/  RECORD_CREDITS: 5;/' \
  -e 's/^  MAX_LIST: 3;/  MAX_LIST: 5;/' -e 's/^  RETIRES: 1;/  RETIRES: 0;/' \
  -e 's/^  WAKE_REGISTERS: 2;/  WAKE_REGISTERS: 1;/'

# counterexamples: each added rule taken out again, and each correction that
# the specification states taken out of cycle 4; every one must fail
FAILS := park_restamps newest_stamp credit_after_bank stray_at_delivery age_limit \
  match_qualified retire_bypass wake_priority \
  no_allocation_correction no_active_correction hit_without_shaded \
  wake_register_count walk_in_close_order written_is_stray stray_at_capture \
  stray_waits_for_walk_end hit_priority full_buffer_sends held_hits_first \
  wake_takes_place send_against_credit place_pool_size

park_restamps_BASE := protocol
park_restamps_EDITS := -e 's/^  PARK_RESTAMPS: 1;/  PARK_RESTAMPS: 0;/'
park_restamps_EXPECT := slot evicted while an open tile references it

newest_stamp_BASE := protocol
newest_stamp_EDITS := -e 's/^  NEWEST_STAMP: 1;/  NEWEST_STAMP: 0;/'
newest_stamp_EXPECT := slot evicted while an open tile references it

credit_after_bank_BASE := protocol
credit_after_bank_EDITS := -e 's/^  CREDIT_AFTER_BANK: 1;/  CREDIT_AFTER_BANK: 0;/'
credit_after_bank_EXPECT := slot evicted while an open tile references it

stray_at_delivery_BASE := protocol
stray_at_delivery_EDITS := -e 's/^  STRAY_AT_DELIVERY: 1;/  STRAY_AT_DELIVERY: 0;/'
stray_at_delivery_EXPECT := cached attributes belong to the tag

age_limit_BASE := protocol
age_limit_EDITS := -e 's/^  AGE_LIMIT: 1;/  AGE_LIMIT: 0;/'
age_limit_EXPECT := retired idle slot is allocatable

match_qualified_BASE := pipeline
match_qualified_EDITS := -e 's/^  MATCH_QUALIFIED: 1;/  MATCH_QUALIFIED: 0;/'
match_qualified_EXPECT := reference both hits and parks

retire_bypass_BASE := pipeline
retire_bypass_EDITS := -e 's/^  RETIRE_BYPASS: 1;/  RETIRE_BYPASS: 0;/'
retire_bypass_EXPECT := retired idle slot is allocatable

wake_priority_BASE := pipeline_full_rate
wake_priority_EDITS := -e 's/^  WAKE_PRIORITY: 1;/  WAKE_PRIORITY: 0;/'
wake_priority_EXPECT := woken quad starved by hits

no_allocation_correction_BASE := pipeline
no_allocation_correction_EDITS := -e 's/^        ahead := last_valid .*/        ahead := false;/'
no_allocation_correction_EXPECT := one active entry per vertex

no_active_correction_BASE := pipeline
no_active_correction_EDITS := -e 's/^        active := entries.e..state = E_ACTIVE;/        active := true;/'
no_active_correction_EXPECT := reference both hits and parks

hit_without_shaded_BASE := pipeline
hit_without_shaded_EDITS := -e 's/stage4.way_hit.w. & slots.w..state = S_SHADED/stage4.way_hit[w] \& slots[w].state != S_FREE/'
hit_without_shaded_EXPECT := way-hit on another vertex's slot

wake_register_count_BASE := protocol
wake_register_count_EDITS := -e 's/^  return outstanding < WAKE_REGISTERS;/  return outstanding <= WAKE_REGISTERS;/'
wake_register_count_EXPECT := attribute write while every wake register is busy

walk_in_close_order_BASE := protocol
walk_in_close_order_EDITS := -e 's/^  WALK_IN_CLOSE_ORDER: 1;/  WALK_IN_CLOSE_ORDER: 0;/'
walk_in_close_order_EXPECT := wake for a list other than the oldest

written_is_stray_BASE := protocol
written_is_stray_EDITS := -e 's/^  WRITTEN_IS_STRAY: 1;/  WRITTEN_IS_STRAY: 0;/'
written_is_stray_EXPECT := attribute write for an entry that is not active

stray_at_capture_BASE := pipeline_strays
stray_at_capture_EDITS := -e 's/^  STRAY_AT_CAPTURE: 1;/  STRAY_AT_CAPTURE: 0;/'
stray_at_capture_EXPECT := cached attributes belong to the tag

stray_waits_for_walk_end_BASE := pipeline_strays
stray_waits_for_walk_end_EDITS := -e 's/^  STRAY_WAITS_FOR_WALK_END: 1;/  STRAY_WAITS_FOR_WALK_END: 0;/'
stray_waits_for_walk_end_EXPECT := two attr_done pulses in one cycle

hit_priority_BASE := pipeline_strays
hit_priority_EDITS := -e 's/^  HIT_PRIORITY: 1;/  HIT_PRIORITY: 0;/'
hit_priority_EXPECT := buffered hit starved

full_buffer_sends_BASE := pipeline_full_rate
full_buffer_sends_EDITS := -e 's/^  FULL_BUFFER_SENDS: 1;/  FULL_BUFFER_SENDS: 0;/'
full_buffer_sends_EXPECT := hit buffer overflow

held_hits_first_BASE := pipeline_strays
held_hits_first_EDITS := -e 's/^  HELD_HITS_FIRST: 1;/  HELD_HITS_FIRST: 0;/'
held_hits_first_EXPECT := buffered hit starved

wake_takes_place_BASE := pipeline_strays
wake_takes_place_EDITS := -e 's/^  WAKE_TAKES_PLACE: 1;/  WAKE_TAKES_PLACE: 0;/'
wake_takes_place_EXPECT := return place count overflow

send_against_credit_BASE := pipeline_strays
send_against_credit_EDITS := -e 's/^  SEND_AGAINST_CREDIT: 1;/  SEND_AGAINST_CREDIT: 0;/'
send_against_credit_EXPECT := top return queue overflow

# a place pool larger than the top's queue and the buffer together
place_pool_size_BASE := pipeline_strays
place_pool_size_EDITS := -e 's/^  PLACES: RET_QUEUE + HIT_BUFFER;/  PLACES: RET_QUEUE + HIT_BUFFER + 1;/'
place_pool_size_EXPECT := hit buffer overflow

.PHONY: all checks counterexamples tool clean
.SECONDARY:
.SECONDEXPANSION:
.NOTPARALLEL:

all: checks counterexamples
	@cat $(OUT)/checks.txt $(OUT)/counterexamples.txt > $(OUT)/summary.txt
	@cat $(OUT)/summary.txt
	@echo "model checks passed"

checks: $(CHECKS:%=$(OUT)/%.pass)
	@printf '%-26s %12s %8s\n' check states seconds > $(OUT)/checks.txt
	@cat $^ >> $(OUT)/checks.txt

counterexamples: $(FAILS:%=$(OUT)/cex_%.found)
	@printf '%-26s %s\n' counterexample "failing property" > $(OUT)/counterexamples.txt
	@cat $^ >> $(OUT)/counterexamples.txt

tool:
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found (Debian package rumur)"; exit 1; }
	@command -v $(CC) > /dev/null || { echo "$(CC) not found"; exit 1; }
	@mkdir -p $(OUT)

# a size variant is made by its edits, and an edit that matched nothing fails
$(OUT)/%.m: $(MODEL)/Makefile $(MODEL)/vas_protocol.m $(MODEL)/vas_pipeline.m | tool
	sed -e "" $($*_EDITS) $(MODEL)/$($*_MODEL) > $@
	@if [ -n "$(strip $($*_EDITS))" ] && cmp -s $@ $(MODEL)/$($*_MODEL); then \
	  echo "$*: edits changed nothing"; rm -f $@; exit 1; fi

$(OUT)/%.pass: $(OUT)/%.m
	@rm -f $@
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $(OUT)/$*.c $<
	$(CC) $(CFLAGS) -o $(OUT)/$* $(OUT)/$*.c -lpthread
	@cd $(OUT) && start=$$(date +%s) && \
	  ( ulimit -v $(MEMORY_KB); timeout $(TIME_LIMIT) ./$* > $*.log 2>&1 ); status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -eq 124 ]; then echo "$*: ran past $(TIME_LIMIT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $*.log; then \
	    echo "$*: failed (status $$status), see $(OUT)/$*.log"; \
	    grep -A2 'error trace for' $*.log | tail -1; exit 1; fi; \
	  states=$$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' $*.log); \
	  echo "$*: $$states states in $$seconds s"; \
	  printf '%-26s %12s %8s\n' $* $$states $$seconds > $@

# one thread, so the search is breadth first and the trace is the shortest
$(OUT)/cex_%.found: $(OUT)/$$($$*_BASE).m
	@rm -f $@
	sed $($*_EDITS) $< > $(OUT)/cex_$*.m
	@if cmp -s $(OUT)/cex_$*.m $<; then echo "cex_$*: edits changed nothing"; exit 1; fi
	$(RUMUR) --threads 1 --deadlock-detection stuck --output $(OUT)/cex_$*.c $(OUT)/cex_$*.m
	$(CC) $(CFLAGS) -o $(OUT)/cex_$* $(OUT)/cex_$*.c -lpthread
	@cd $(OUT) && \
	  ( ulimit -v $(MEMORY_KB); timeout $(TIME_LIMIT) ./cex_$* > cex_$*.log 2>&1 ); status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q "$($*_EXPECT)" cex_$*.log; then \
	    echo "cex_$*: expected a failure of '$($*_EXPECT)' (status $$status), see $(OUT)/cex_$*.log"; \
	    exit 1; fi; \
	  echo "cex_$*: fails as expected"; \
	  printf '%-26s %s\n' $* "$($*_EXPECT)" > $@

clean:
	rm -rf $(OUT)
