ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/flow
TREE := $(ROOT)

.PHONY: test fault

test:
	python3 run_cases.py --tree $(TREE) --work $(BUILD)/cases

# every error of the flow ignored (make -i): both cases must fail
fault:
	@mkdir -p $(BUILD)
	python3 run_cases.py --tree $(TREE) --work $(BUILD)/fault --make-flag=-i \
	    seeds_all_miss images_golden_misses > $(BUILD)/fault.log 2>&1 || true
	@cat $(BUILD)/fault.log
	grep -q "^0 passed, 2 failed, 0 known misses" $(BUILD)/fault.log
