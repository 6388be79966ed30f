BUILD := ../build/model
MODELS := ordering_messages ordering_pipeline_remap ordering_pipeline_invalidate \
	ordering_pipeline_stream
# Unpacked states cost memory that these models can spare and take about a
# quarter off the liveness check.
RUMURFLAGS := --threads 4 --deadlock-detection stuck --colour off --pack-state off
CFLAGS := -O2 -mcx16
LIMIT := 300

export TMPDIR := /tmp

.PHONY: all counterexamples clean
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.log)

$(BUILD):
	mkdir -p $@

# MODELS AS WRITTEN
$(BUILD)/%.c: %.m | $(BUILD)
	rumur $(RUMURFLAGS) --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m
	rumur $(RUMURFLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# PIPELINE MODEL IN THREE RUNS
# Remap and invalidation together leave the liveness check running far past the
# limit, so each run takes one of them and drops the cover points of the other.
# Only the stream run, with all three requests on port 0, registers a hit at the
# write edge of a fill that the hit's entry holds.
$(BUILD)/ordering_pipeline_remap.m: ordering_pipeline.m | $(BUILD)
	sed -e 's/^  INVALIDATE: true;/  INVALIDATE: false;/' -e '/-- after T$$/d' -e '/-- stream$$/d' $< > $@
	grep -q "^  INVALIDATE: false;" $@

$(BUILD)/ordering_pipeline_invalidate.m: ordering_pipeline.m | $(BUILD)
	sed -e 's/^  REMAP: true;/  REMAP: false;/' -e '/-- 2 MB$$/d' -e '/-- stream$$/d' $< > $@
	grep -q "^  REMAP: false;" $@

$(BUILD)/ordering_pipeline_stream.m: ordering_pipeline.m | $(BUILD)
	sed -e 's/^  PORT0_REQUESTS: 2;/  PORT0_REQUESTS: 3;/' \
	  -e 's/^  INVALIDATE: true;/  INVALIDATE: false;/' -e '/-- after T$$/d' $< > $@
	grep -q "^  PORT0_REQUESTS: 3;" $@

$(BUILD)/%.log: $(BUILD)/%
	@echo "checking $*"
	@timeout $(LIMIT) $< > $@.part; status=$$?; \
	grep -E "states, |No error|error\(s\)|failed|cover|deadlock" $@.part; \
	if [ $$status -eq 124 ]; then echo "$* ran past $(LIMIT) s"; fi; \
	if [ $$status -ne 0 ]; then exit 1; fi; \
	mv $@.part $@

# RULE VERSIONS THAT FAILED
# Each is a model, or the stream run, with one or two rules set back to an
# earlier version. The check passes when the verifier stops on the expected
# property.
define version
$(BUILD)/$(1).m: $(2).m | $(BUILD)
	sed $(foreach constant,$(3),-e 's/^  $(constant): true;/  $(constant): false;/') $$< > $$@
	grep -q "^  $(firstword $(3)): false;" $$@
endef

$(eval $(call version,completion_at_t,ordering_messages,DRAIN_BEFORE_COMPLETION))
$(eval $(call version,fault_from_cached_upper,ordering_messages,WALK_CACHE_REPAIR))
$(eval $(call version,requeued_waiter_loses_age,ordering_messages,WAITER_KEEPS_AGE))
$(eval $(call version,large_fill_keeps_small_entry,ordering_pipeline,FILL_CLEARS_OVERLAPS MASK_HIT_AT_FILL))
$(eval $(call version,victim_skips_registered_hit,ordering_pipeline,MASK_HIT_AT_FILL))
$(eval $(call version,held_fill_masks_hit,$(BUILD)/ordering_pipeline_stream,DROP_HELD_FILL))

expect.completion_at_t := old walk reaches memory after completion
expect.fault_from_cached_upper := fault from a cached upper entry where the full walk succeeds
expect.requeued_waiter_loses_age := fault records out of arrival order
expect.large_fill_keeps_small_entry := one micro-TLB entry matches an address
expect.victim_skips_registered_hit := selected micro-TLB entry overwritten before it was read
expect.held_fill_masks_hit := hit lost to a fill of the translation it holds

VERSIONS := completion_at_t fault_from_cached_upper requeued_waiter_loses_age \
	large_fill_keeps_small_entry victim_skips_registered_hit held_fill_masks_hit

counterexamples: $(VERSIONS:%=$(BUILD)/%.trace)

$(BUILD)/%.trace: $(BUILD)/%
	@echo "checking $* fails"
	@timeout $(LIMIT) $< > $@.part; status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "$(expect.$*)" $@.part; then \
	  echo "$* did not stop on: $(expect.$*)"; exit 1; \
	fi; \
	grep -E "^Rule|Startstate|failed" $@.part; \
	mv $@.part $@

clean:
	rm -rf $(BUILD)
