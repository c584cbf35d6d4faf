BUILD := ../build/murphi
RUMUR := rumur
RUMUR_FLAGS := --threads 2 --colour off --value-type int16_t
CC := cc
CFLAGS := -O2 -mcx16
TIME_LIMIT := 300

# Both models run past the five-minute budget whole, so make model checks cut-down
# runs of each. Each run lists the constants that it sets. model-full runs the
# whole models and the message model's restart scope with two VCs.
MODELS := link_messages-warm link_messages-one-vc link_messages-restart-one-vc \
	link_messages-drops retry_pipeline-safety retry_pipeline-one-vc

link_messages-warm := COLD_RESTART=0
link_messages-one-vc := VC_COUNT=1 CONSUMER_STOP=0
link_messages-restart-one-vc := VC_COUNT=1 CONSUMER_STOP=0 ANY_RESETS=0
link_messages-drops := VC_COUNT=1 CONSUMER_STOP=0 LIMIT_B_DROPS=1 MAX_B_DROPS=2
link_messages-restart := CONSUMER_STOP=0 ANY_RESETS=0
retry_pipeline-safety := CHECK_LIVENESS=0
retry_pipeline-one-vc := VC_COUNT=1

# variant, run whose constants it takes, constant set to 0, text of the error
# it must raise
FAULTS := \
	link_messages-no-refresh:link_messages-warm:FCT_REFRESH:violated \
	link_messages-expected-cleared:link_messages-warm:RETAIN_EXPECTED:Assertion \
	link_messages-no-init-answer:link_messages-warm:INIT_ANSWER:violated \
	retry_pipeline-no-stall:retry_pipeline:BUILDER_STALL:refilled \
	retry_pipeline-reads-kept:retry_pipeline:CANCEL_READS:out.of.order \
	retry_pipeline-no-settle:retry_pipeline:PICK_SETTLE:outside.the.window \
	link_messages-cold-while-down:link_messages-one-vc:COLD_IN_ANY_STATE:link.comes.up \
	link_messages-seen-cold-kept:link_messages-one-vc:UP_IGNORES_SEEN_COLD:frame.lost \
	link_messages-far-cold-reset:link_messages-one-vc:RETAIN_FAR_COLD:frame.lost \
	link_messages-answer-resets:link_messages-one-vc:ANSWER_NEVER_RESETS:frame.lost \
	link_messages-no-answer-cold:link_messages-one-vc:COLD_IN_ANSWER:link.comes.up \
	link_messages-up-without-cold:link_messages-one-vc:UP_NEEDS_COLD:frame.lost \
	link_messages-unbounded-delay:link_messages-one-vc:DELAY_BOUND:frame.lost

.PHONY: model fault-check model-deep model-full clean
.PRECIOUS: $(BUILD)/%.c $(BUILD)/%.m

model: $(MODELS:%=$(BUILD)/%)
	@passed=0; failed=0; \
	for name in $(MODELS); do \
	    if ./run_model.sh $(BUILD)/$$name $(BUILD)/$$name.log $(TIME_LIMIT); then \
	        passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

fault-check: $(foreach fault,$(FAULTS),$(BUILD)/$(word 1,$(subst :, ,$(fault))))
	@passed=0; failed=0; \
	for fault in $(FAULTS); do \
	    name=$${fault%%:*}; expected=$${fault##*:}; \
	    if ./run_model.sh $(BUILD)/$$name $(BUILD)/$$name.log $(TIME_LIMIT) "$$expected"; then \
	        passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# two words in flight per direction, far past the five-minute budget
model-deep: $(BUILD)/link_messages-deep
	./run_model.sh $(BUILD)/link_messages-deep $(BUILD)/link_messages-deep.log 3600

$(BUILD)/link_messages-deep.m: link_messages.m | $(BUILD)
	sed 's/^  QUEUE_DEPTH : 1;/  QUEUE_DEPTH : 2;/' $< > $@
	grep -q '^  QUEUE_DEPTH : 2;' $@

# both models whole, and the restart scope with two VCs
model-full: $(BUILD)/link_messages $(BUILD)/link_messages-restart $(BUILD)/retry_pipeline
	./run_model.sh $(BUILD)/link_messages $(BUILD)/link_messages.log 3600
	./run_model.sh $(BUILD)/link_messages-restart $(BUILD)/link_messages-restart.log 3600
	./run_model.sh $(BUILD)/retry_pipeline $(BUILD)/retry_pipeline.log 3600

settings = $(foreach c,$(1),-e 's/^  $(word 1,$(subst =, ,$(c))) : [0-9]*;/  $(word 1,$(subst =, ,$(c))) : $(word 2,$(subst =, ,$(c)));/')
check_settings = $(foreach c,$(1),grep -q '^  $(word 1,$(subst =, ,$(c))) : $(word 2,$(subst =, ,$(c)));' $(2) &&) true

define run_rule
$(BUILD)/$(1).m: $(firstword $(subst -, ,$(1))).m | $(BUILD)
	sed $(call settings,$($(1))) $$< > $$@
	$(call check_settings,$($(1)),$$@)
endef
$(foreach run,$(MODELS) link_messages-restart,$(eval $(call run_rule,$(run))))

define fault_rule
$(BUILD)/$(word 1,$(1)).m: $(firstword $(subst -, ,$(word 2,$(1)))).m | $(BUILD)
	sed $(call settings,$($(word 2,$(1))) $(word 3,$(1))=0) $$< > $$@
	$(call check_settings,$($(word 2,$(1))) $(word 3,$(1))=0,$$@)
endef
$(foreach fault,$(FAULTS),$(eval $(call fault_rule,$(subst :, ,$(fault)))))

$(BUILD)/%.m: %.m | $(BUILD)
	cp $< $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD):
	mkdir -p $@

clean:
	rm -f $(BUILD)/*.m $(BUILD)/*.c $(BUILD)/*.log \
	    $(MODELS:%=$(BUILD)/%) $(BUILD)/link_messages-deep $(BUILD)/link_messages $(BUILD)/link_messages-restart $(BUILD)/retry_pipeline \
	    $(foreach fault,$(FAULTS),$(BUILD)/$(word 1,$(subst :, ,$(fault))))
