# ============================================================================
# model.mk : Murphi checks of the protocol and the response pipeline
# ============================================================================

MODEL_BUILD   := build/model
MODEL_THREADS := 2
RUMUR_FLAGS   := --threads $(MODEL_THREADS) --deadlock-detection stuttering
MODEL_CFLAGS  := -O2 -mcx16 -pthread
MODEL_RUNS    := protocol protocol_reset pipeline pipeline_stash pipeline_buffer pipeline_fill

.PHONY: model

model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.log)
	@grep -H "states, .* rules fired" $^

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# A core reset reaches the drained state from anywhere, so the deadlock and
# drain checks run without it and this run adds it for the safety checks.
protocol_reset_SIZES  := CORE_RESET:1

# The stash needs three keys. With two slots a way that is too many states,
# so this run trades the second slot for the third key and shortens the
# message to two segments in steps of one.
pipeline_stash_SIZES  := INDEXES:1 KEYS:3 LENGTH:2 STEP:1

# Inserts of messages outside the model keep a way taken for several frames,
# which fills the base-write buffer to its hold. Two-segment messages keep the
# run short.
pipeline_buffer_SIZES := OTHERS:1 LENGTH:2 STEP:1

# Headers of those messages slide slots of their own, so their base writes
# fill the buffer to its depth of four. Two keys take this run past ten
# minutes, so it follows one.
pipeline_fill_SIZES   := OTHERS:1 OTHER_HEADERS:1 KEYS:1 LENGTH:2 STEP:1

PIPELINE_VARIANTS := pipeline_stash pipeline_buffer pipeline_fill

$(MODEL_BUILD)/protocol_reset.m: model/protocol.m
$(PIPELINE_VARIANTS:%=$(MODEL_BUILD)/%.m): model/pipeline.m

$(MODEL_BUILD)/protocol_reset.m $(PIPELINE_VARIANTS:%=$(MODEL_BUILD)/%.m):
	@mkdir -p $(@D)
	test -n "$($(basename $(@F))_SIZES)"
	cp $< $@.new
	for size in $($(basename $(@F))_SIZES); do \
	  name=$${size%%:*}; value=$${size#*:}; \
	  sed -i "s/^\(  $$name *: \)[0-9]*;$$/\1$$value;/" $@.new; \
	  grep -q "^  $$name *: $$value;$$" $@.new || exit 1; \
	done
	mv $@.new $@

# ----------------------------------------------------------------------------
# Verifiers
# ----------------------------------------------------------------------------

$(MODEL_BUILD)/protocol.c $(MODEL_BUILD)/pipeline.c: $(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(@D)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	cc $(MODEL_CFLAGS) -o $@ $<

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A run passes only when the verifier exits cleanly and says so. Its log is
# kept only on a pass, so a failed model is checked again on the next call.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	@echo "model $*"
	@./$< > $@.run 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && grep -q "No error found" $@.run; then \
	  mv $@.run $@; \
	else \
	  grep -v "states explored in\|liveness constraints proved" $@.run | tail -60; \
	  echo "model $*: failed, full output in $@.run"; \
	  exit 1; \
	fi
