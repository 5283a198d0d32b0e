BUILD ?= ../build/protocol
THREADS := 2
LIMIT := 300
RUMUR := rumur
RUMUR_FLAGS := --pack-state off
CC := cc
MODEL_CFLAGS := -O2 -mcx16

MODELS := l2_fill tag_pipeline tag_pipeline_depth2 tag_pipeline_drop_all

.PHONY: model faults clean FORCE
.SECONDARY:

model: $(MODELS:%=$(BUILD)/%.pass)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.m: %.m | $(BUILD)
	cp $< $@

# the tag pipeline with one repair stage between compare and tag write
$(BUILD)/tag_pipeline_depth2.m: tag_pipeline.m | $(BUILD)
	sed 's/^  DEPTH: 1;/  DEPTH: 2;/' $< > $@
	grep -q '^  DEPTH: 2;' $@

# release 1.0, in which every applied write drops every line
$(BUILD)/tag_pipeline_drop_all.m: tag_pipeline.m | $(BUILD)
	sed 's/^  DROP_BY_OWNER: true;/  DROP_BY_OWNER: false;/' $< > $@
	grep -q '^  DROP_BY_OWNER: false;' $@

$(BUILD)/%.c: $(BUILD)/%.m
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found (Debian package rumur)"; exit 1; }
	$(RUMUR) --threads $(THREADS) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.pass: $(BUILD)/% FORCE
	@rm -f $@
	@timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 \
	  || { tail -n 40 $(BUILD)/$*.log; echo "model $* failed or ran past $(LIMIT) s"; exit 1; }
	@grep -A2 'State Space Explored' $(BUILD)/$*.log | tail -n 1 | sed 's/^[[:space:]]*/$* passed: /'
	@touch $@

# each run sets one switch false in a copy of the model and passes only when
# the verifier then fails with that fault, on one thread so that the trace is
# the shortest and the same on every run
fault = sed 's/^  $(2): true;/  $(2): false;/' $(1) > $(BUILD)/$(3).m \
	&& grep -q '^  $(2): false;' $(BUILD)/$(3).m \
	&& $(RUMUR) --threads 1 $(RUMUR_FLAGS) --output $(BUILD)/$(3).c $(BUILD)/$(3).m \
	&& $(CC) $(MODEL_CFLAGS) -o $(BUILD)/$(3) $(BUILD)/$(3).c -lpthread \
	&& ! timeout $(LIMIT) $(BUILD)/$(3) > $(BUILD)/$(3).log 2>&1 \
	&& grep -q '$(4)' $(BUILD)/$(3).log \
	&& echo "$(3): $(4)" \
	|| { echo "$(3) did not fail with: $(4)"; exit 1; }

faults: $(BUILD)/tag_pipeline_depth2.m
	@$(call fault,l2_fill.m,FIX_R1,l2_fill_without_r1,last compressed sector lands while an earlier fill still writes)
	@$(call fault,l2_fill.m,FIX_R6,l2_fill_without_r6,reaches the cache port in reset)
	@$(call fault,l2_fill.m,FAR_END_RELEASED_FIRST,l2_fill_far_end_late,request reaches the L2 far end in reset)
	@$(call fault,l2_fill.m,IN_ORDER_ISSUE,l2_fill_out_of_order,deadlock)
	@$(call fault,tag_pipeline.m,FIX_R2,tag_pipeline_without_r2,line refilled while referenced)
	@$(call fault,tag_pipeline.m,FIX_R3,tag_pipeline_without_r3,reference counts match the footprints holding them)
	@$(call fault,tag_pipeline.m,FIX_R4,tag_pipeline_without_r4,deadlock)
	@$(call fault,$(BUILD)/tag_pipeline_depth2.m,FIX_R5,tag_pipeline_depth2_without_r5,no tile resident in two ways)
	@$(call fault,tag_pipeline.m,OWNER_KEPT_ON_HIT,tag_pipeline_owner_from_hit,valid lines filled under the current descriptor of their owner)
	@$(call fault,tag_pipeline.m,WRITE_DROPS_LINES,tag_pipeline_write_drops_nothing,valid lines filled under the current descriptor of their owner)
	@$(call fault,tag_pipeline.m,APPLY_WHEN_IDLE,tag_pipeline_apply_busy,line dropped while referenced or pending)

clean:
	rm -rf $(BUILD)

FORCE:
