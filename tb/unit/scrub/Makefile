REPO   := $(abspath ../../..)
BUILD  := $(REPO)/build/unit_scrub
BINARY := $(BUILD)/obj/Vtb
RTL    := $(REPO)/rtl/file/scrub_engine.v
CASES  := $(REPO)/tests/cases/scrub

# each planted fault must fail the test named after it
FAULTS := count:walk lost:relocate unknown_hidden:unknown interval:pacing interval_short:pacing

.PHONY: test fault build clean

test: build
	sh run_tests.sh $(BINARY) $(BUILD)/logs $(CASES)

fault: build
	@mkdir -p $(BUILD)/logs; status=0; \
	for pair in $(FAULTS); do \
	    fault=$${pair%%:*}; name=$${pair##*:}; log=$(BUILD)/logs/fault_$$fault.log; \
	    if timeout 300 $(BINARY) +test=$$name +fault=$$fault +cases=$(CASES) +cycles=4000000 > $$log 2>&1; then \
	        echo "fault $$fault: $$name passed, the planted fault was not caught"; status=1; \
	    elif grep -q "^FAIL $$name" $$log && grep -q ERROR $$log; then \
	        echo "fault $$fault: $$name failed as it must: $$(grep -m 1 ERROR $$log)"; \
	    else \
	        echo "fault $$fault: $$name ended without a verdict"; status=1; \
	    fi; \
	done; \
	exit $$status

build: $(BINARY)

$(BINARY): tb_scrub.sv tests.svh $(RTL) Makefile
	mkdir -p $(BUILD)
	verilator --binary --timing --timescale 1ns/1ps -O2 -j 2 -Wno-fatal -Wno-lint -Wno-style \
	    --top-module tb_scrub --Mdir $(BUILD)/obj -o Vtb tb_scrub.sv $(RTL)

clean:
	rm -rf $(BUILD)
