ROOT  := $(abspath ../..)
BUILD := $(ROOT)/build/coverage
JOBS  ?= 4

# The flags of tb/top/Makefile with line coverage, which has no hook of its
# own there, so a change of those flags must be copied here.
COVERAGE_FLAGS := --binary --timing --threads 1 -O2 --x-assign fast --x-initial fast -j 3 \
                  -Wno-fatal -Wno-lint -Wno-style --top-module tb_recorder \
                  --MAKEFLAGS --file=$(ROOT)/tb/top/optimize.mk \
                  --coverage-line $(abspath coverage.vlt)
TOP := $(MAKE) -C $(ROOT)/tb/top BUILD=$(BUILD) DUT_NAME=lines VERILATOR_FLAGS="$(COVERAGE_FLAGS)" \
       DUT_CXX=$(abspath write_at_exit.cpp)
TESTS = $(shell $(MAKE) -s -C $(ROOT)/tb/top -f Makefile -f $(abspath print.mk) print-short)

.PHONY: test coverage report report-fault clean

# the figures, then the report on bad data, which runs even when the figures
# miss the target; the target fails if either does
test:
	mkdir -p $(BUILD); $(MAKE) coverage; echo $$? > $(BUILD)/coverage.status
	$(MAKE) report-fault
	exit $$(cat $(BUILD)/coverage.status)

# every short test, each with its own data file, then the merge and the
# figures; a failed test still gives its data and is listed as a miss
coverage: $(BUILD)/lines/inputs.stamp
	$(MAKE) -C $(ROOT)/model lib BUILD=$(ROOT)/build/model
	$(TOP) binary
	rm -rf $(BUILD)/data
	mkdir -p $(BUILD)/data
	-$(TOP) short JOBS=$(JOBS) ARGS="+verilator+coverage+file+$(BUILD)/data/TEST.dat" \
	    > $(BUILD)/short.log 2>&1
	cat $(BUILD)/short.log
	$(MAKE) report

# tb/top/Makefile does not see these inputs, so the binary goes when they change
$(BUILD)/lines/inputs.stamp: write_at_exit.cpp coverage.vlt Makefile
	mkdir -p $(@D)
	rm -f $(BUILD)/lines/Vtb_recorder
	touch $@

report:
	python3 line_report.py $(BUILD)/data $(BUILD)/lines/short "$(TESTS)" $(ROOT)/rtl $(BUILD)/report

# must fail: a run whose data file is missing, and a figure under the target
report-fault:
	rm -rf $(BUILD)/fault
	mkdir -p $(BUILD)/fault/data $(BUILD)/fault/logs
	cp $(BUILD)/data/smoke.dat $(BUILD)/fault/data/
	echo 0 > $(BUILD)/fault/logs/smoke.status
	echo 0 > $(BUILD)/fault/logs/lane_errors.status
	! python3 line_report.py $(BUILD)/fault/data $(BUILD)/fault/logs "smoke lane_errors" $(ROOT)/rtl \
	    $(BUILD)/fault/report > $(BUILD)/fault/run.log 2>&1
	grep -q "FAIL lane_errors: no coverage data" $(BUILD)/fault/run.log
	grep -q "FAIL line coverage of rtl/" $(BUILD)/fault/run.log
	tail -n 1 $(BUILD)/fault/run.log

clean:
	rm -rf $(BUILD)
