BUILD := ../build/murphi
RUMUR := rumur
RUMUR_FLAGS := --threads 2 --colour off --value-type int16_t
CC := cc
CFLAGS := -O2 -mcx16
TIME_LIMIT := 300

# Both models run past the five-minute budget whole, so make model checks each
# of them twice. The message model runs without the cold restart, and with it
# but without the consumer that stops. The pipeline model runs with both VCs
# without the liveness properties, and with one VC and everything. model-full
# runs both models whole.
MODELS := link_messages-warm link_messages-cold retry_pipeline-safety retry_pipeline-one-vc

# variant, model, constant set to 0, text of the error it must raise. A model
# name ending in -warm is the message model without the cold restart.
FAULTS := \
	link_messages-no-refresh:link_messages-warm:FCT_REFRESH:deadlock \
	link_messages-expected-cleared:link_messages-warm:RETAIN_EXPECTED:Assertion \
	link_messages-no-init-answer:link_messages-warm:INIT_ANSWER:violated \
	retry_pipeline-no-stall:retry_pipeline:BUILDER_STALL:refilled \
	retry_pipeline-reads-kept:retry_pipeline:CANCEL_READS:out.of.order \
	retry_pipeline-no-settle:retry_pipeline:PICK_SETTLE:outside.the.window \
	link_messages-cold-while-down:link_messages:COLD_IN_ANY_STATE:inside.A.s.window \
	link_messages-seen-cold-kept:link_messages:UP_IGNORES_SEEN_COLD:inside.A.s.window \
	link_messages-far-cold-reset:link_messages:RETAIN_FAR_COLD:inside.A.s.window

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

# both models whole
model-full: $(BUILD)/link_messages $(BUILD)/retry_pipeline
	./run_model.sh $(BUILD)/link_messages $(BUILD)/link_messages.log 3600
	./run_model.sh $(BUILD)/retry_pipeline $(BUILD)/retry_pipeline.log 3600

$(BUILD)/link_messages-warm.m: link_messages.m | $(BUILD)
	sed 's/^  COLD_RESTART : 1;/  COLD_RESTART : 0;/' $< > $@
	grep -q '^  COLD_RESTART : 0;' $@

$(BUILD)/link_messages-cold.m: link_messages.m | $(BUILD)
	sed 's/^  CONSUMER_STOP : 1;/  CONSUMER_STOP : 0;/' $< > $@
	grep -q '^  CONSUMER_STOP : 0;' $@

$(BUILD)/retry_pipeline-safety.m: retry_pipeline.m | $(BUILD)
	sed 's/^  CHECK_LIVENESS : 1;/  CHECK_LIVENESS : 0;/' $< > $@
	grep -q '^  CHECK_LIVENESS : 0;' $@

$(BUILD)/retry_pipeline-one-vc.m: retry_pipeline.m | $(BUILD)
	sed 's/^  VC_COUNT : 2;/  VC_COUNT : 1;/' $< > $@
	grep -q '^  VC_COUNT : 1;' $@

define fault_rule
$(BUILD)/$(word 1,$(1)).m: $(patsubst %-warm,%,$(word 2,$(1))).m | $(BUILD)
	sed -e 's/^  $(word 3,$(1)) : 1;/  $(word 3,$(1)) : 0;/' \
	    $(if $(filter %-warm,$(word 2,$(1))),-e 's/^  COLD_RESTART : 1;/  COLD_RESTART : 0;/') $$< > $$@
	grep -q '^  $(word 3,$(1)) : 0;' $$@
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
	    $(MODELS:%=$(BUILD)/%) $(BUILD)/link_messages-deep $(BUILD)/link_messages $(BUILD)/retry_pipeline \
	    $(foreach fault,$(FAULTS),$(BUILD)/$(word 1,$(subst :, ,$(fault))))
