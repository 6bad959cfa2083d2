# Protocol models

MODEL_OUT := build/model
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300

MODEL_MESSAGE_FIXES := FINDING_1 FINDING_3 FINDING_4 CASE_1 CASE_2 CASE_3 CASE_4
MODEL_PIPELINE_FIXES := FINDING_2 FINDING_6 FINDING_7 NO_BYPASS
MODEL_RUNS := rsf_messages-NO_FIX_REMOVED $(addprefix rsf_messages-,$(MODEL_MESSAGE_FIXES)) \
              rsf_pipeline-NO_FIX_REMOVED $(addprefix rsf_pipeline-,$(MODEL_PIPELINE_FIXES))

# expected verdict of each run
MODEL_EXPECT_rsf_messages-NO_FIX_REMOVED := No error found
MODEL_EXPECT_rsf_messages-FINDING_1 := direct read overtakes a write-back
MODEL_EXPECT_rsf_messages-FINDING_3 := direct read overtakes a write-back
MODEL_EXPECT_rsf_messages-FINDING_4 := deadlock
MODEL_EXPECT_rsf_messages-CASE_1 := direct read overtakes a write-back
MODEL_EXPECT_rsf_messages-CASE_2 := every die that holds a line is in its presence
MODEL_EXPECT_rsf_messages-CASE_3 := every die that holds a line is in its presence
MODEL_EXPECT_rsf_messages-CASE_4 := every die that holds a line is in its presence
MODEL_EXPECT_rsf_pipeline-NO_FIX_REMOVED := No error found
MODEL_EXPECT_rsf_pipeline-FINDING_2 := victim way freed by a lookup
MODEL_EXPECT_rsf_pipeline-FINDING_6 := every die that holds a line is in its region's presence
MODEL_EXPECT_rsf_pipeline-FINDING_7 := every die that holds a line is in its region's presence|the pending flag is set exactly while the engine is busy
MODEL_EXPECT_rsf_pipeline-NO_BYPASS := every die that holds a line is in its region's presence

# A second miss can meet a full set during an eviction only with a fourth region.
MODEL_SIZE_rsf_pipeline-FINDING_6 := -e 's/^  REGION_COUNT : 3;/  REGION_COUNT : 4;/'

# Final revision, pipeline model
MODEL_PIPELINE_FINAL_FIXES := FINDING_15 FINDING_16 FINDING_17 FINDING_18 FINDING_20 FINDING_21 FINDING_L1
MODEL_RUNS += rsf_pipeline_final-NO_FIX_REMOVED rsf_pipeline_final_progress-NO_FIX_REMOVED \
              $(addprefix rsf_pipeline_final-,$(MODEL_PIPELINE_FINAL_FIXES))

MODEL_EXPECT_rsf_pipeline_final-NO_FIX_REMOVED := No error found
MODEL_EXPECT_rsf_pipeline_final_progress-NO_FIX_REMOVED := No error found
MODEL_EXPECT_rsf_pipeline_final-FINDING_15 := a release moves a region into the buffer
MODEL_EXPECT_rsf_pipeline_final-FINDING_16 := a slot launches while the tracker holds a direct request to its region
MODEL_EXPECT_rsf_pipeline_final-FINDING_17 := a slot launches while the tracker holds a direct request to its region
MODEL_EXPECT_rsf_pipeline_final-FINDING_18 := a die that restores a region alone goes direct
MODEL_EXPECT_rsf_pipeline_final-FINDING_20 := deadlock
MODEL_EXPECT_rsf_pipeline_final-FINDING_21 := a region is in at most one way or live slot
MODEL_EXPECT_rsf_pipeline_final-FINDING_L1 := every die that holds a line is in its region's presence

# The liveness proof needs a smaller model: a saturated count of 1 and no
# request ahead of the free operation.
MODEL_SIZE_rsf_pipeline_final_progress := -e 's/^  PROVE_PROGRESS : 0;/  PROVE_PROGRESS : 1;/' \
  -e 's/^  COUNT_MAX : 2;/  COUNT_MAX : 1;/' -e 's/^  AHEAD_MAX : 1;/  AHEAD_MAX : 0;/'

# Final revision, message model
MODEL_MESSAGE_FINAL_FIXES := FINDING_15 FINDING_16 FINDING_18 FINDING_22 DRAIN FINDING_L1
MODEL_MESSAGE_FINAL_SAFETY := FINDING_15_SAFETY FINDING_18_SAFETY DRAIN_SAFETY
MODEL_RUNS += rsf_messages_final-NO_FIX_REMOVED $(addprefix rsf_messages_final-,$(MODEL_MESSAGE_FINAL_FIXES)) \
              $(addprefix rsf_messages_final-,$(MODEL_MESSAGE_FINAL_SAFETY))

MODEL_EXPECT_rsf_messages_final-NO_FIX_REMOVED := No error found
MODEL_EXPECT_rsf_messages_final-FINDING_15 := eviction started by a write-back or clean drop
MODEL_EXPECT_rsf_messages_final-FINDING_16 := direct request to a region whose slot is waiting
MODEL_EXPECT_rsf_messages_final-FINDING_18 := restored presence holds a die that has acknowledged
MODEL_EXPECT_rsf_messages_final-FINDING_22 := every die that holds a line is in its region's presence
MODEL_EXPECT_rsf_messages_final-DRAIN := slot launches while a direct request to its region is in flight
MODEL_EXPECT_rsf_messages_final-FINDING_L1 := every die that holds a line is in its region's presence
MODEL_EXPECT_rsf_messages_final-FINDING_15_SAFETY := No error found
MODEL_EXPECT_rsf_messages_final-FINDING_18_SAFETY := No error found
MODEL_EXPECT_rsf_messages_final-DRAIN_SAFETY := No error found

# The old presence kept in each slot doubles the states, so this run counts
# to a saturated 1 and frees no region by its count.
MODEL_SIZE_rsf_messages_final-FINDING_18_SAFETY := -e 's/^  COUNT_MAX : 2;/  COUNT_MAX : 1;/'

.PHONY: model model-tools
.SECONDARY:

model: model-tools $(foreach run,$(MODEL_RUNS),$(MODEL_OUT)/$(run).log)
	@echo "model: run, states, rules fired, seconds, verdict"
	@failed=0; \
	$(foreach run,$(MODEL_RUNS), \
	  log=$(MODEL_OUT)/$(run).log; \
	  figures=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired in \([0-9]*\)s.*/\1 \2 \3/p' $$log | tail -n 1); \
	  if grep -Eq "$(MODEL_EXPECT_$(run))" $$log && ! grep -q "^exit 124" $$log; then verdict=pass; \
	  else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  echo "model: $(run) $${figures:-none} $$verdict";) \
	echo "model: $$failed failed"; \
	test $$failed -eq 0

model-tools:
	@command -v rumur >/dev/null || { echo "model: rumur is missing, install it with apt-get install -y rumur"; exit 1; }
	@command -v cc >/dev/null || { echo "model: no C compiler"; exit 1; }

# set the fix to take out, and the size
$(MODEL_OUT)/rsf_messages-%.m: model/rsf_messages.m
	@mkdir -p $(@D)
	sed -e 's/^  REMOVED : NO_FIX_REMOVED;/  REMOVED : $*;/' $(MODEL_SIZE_rsf_messages-$*) $< > $@

$(MODEL_OUT)/rsf_pipeline-%.m: model/rsf_pipeline.m
	@mkdir -p $(@D)
	sed -e 's/^  REMOVED : NO_FIX_REMOVED;/  REMOVED : $*;/' $(MODEL_SIZE_rsf_pipeline-$*) $< > $@

$(MODEL_OUT)/rsf_pipeline_final-%.m: model/rsf_pipeline_final.m
	@mkdir -p $(@D)
	sed -e 's/^  REMOVED : NO_FIX_REMOVED;/  REMOVED : $*;/' $(MODEL_SIZE_rsf_pipeline_final-$*) $< > $@

$(MODEL_OUT)/rsf_pipeline_final_progress-%.m: model/rsf_pipeline_final.m
	@mkdir -p $(@D)
	sed -e 's/^  REMOVED : NO_FIX_REMOVED;/  REMOVED : $*;/' $(MODEL_SIZE_rsf_pipeline_final_progress) $< > $@

$(MODEL_OUT)/rsf_messages_final-%.m: model/rsf_messages_final.m
	@mkdir -p $(@D)
	sed -e 's/^  REMOVED : NO_FIX_REMOVED;/  REMOVED : $*;/' $(MODEL_SIZE_rsf_messages_final-$*) $< > $@

# A variant with only its safety checks finds no error, so it takes every thread.
$(MODEL_OUT)/rsf_messages_final-%_SAFETY.c: $(MODEL_OUT)/rsf_messages_final-%_SAFETY.m
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $@ $<

# Check a variant on one thread, so that it always reports the same counterexample.
$(MODEL_OUT)/%.c: $(MODEL_OUT)/%.m
	rumur --quiet --threads $(if $(findstring NO_FIX_REMOVED,$*),$(MODEL_THREADS),1) \
	  --deadlock-detection stuttering --output $@ $<

$(MODEL_OUT)/%.checker: $(MODEL_OUT)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# The checker exits non-zero when it finds an error, which a variant must do.
$(MODEL_OUT)/%.log: $(MODEL_OUT)/%.checker
	@echo "model: checking $*"
	@timeout $(MODEL_TIME_LIMIT) ./$< > $@ 2>&1; echo "exit $$?" >> $@
