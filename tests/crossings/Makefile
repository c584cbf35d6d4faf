REPO  := $(abspath ../..)
BUILD := $(REPO)/build/crossings

.PHONY: test lane-reset lane-reset-fault design design-routed clean

# the check on small cases, good and bad, and the receive reset of a lane port
test:
	python3 run_tests.py $(BUILD)/cases
	$(MAKE) lane-reset lane-reset-fault

LANE := $(filter-out %/lane_port.v,$(wildcard $(REPO)/rtl/lane/lane_*.v)) $(REPO)/rtl/lane/encode_8b10b.v \
        $(wildcard $(REPO)/rtl/lane/decode_8b10b*.v)
COMMON := $(wildcard $(REPO)/rtl/common/*.v)
MODELS := $(addprefix $(REPO)/tb/prims/,EHXPLLL.v ECLKSYNCB.v CLKDIVF.v ODDRX2F.v IDDRX2F.v DELAYF.v DELAYG.v)
LINT_WAIVERS := -Wno-DECLFILENAME -Wno-PROCASSINIT -Wno-PINCONNECTEMPTY
VERILATOR := verilator --binary --timing --build-jobs 2 --timescale 1ns/1ps -O2 -Wall $(LINT_WAIVERS) \
             -I$(REPO)/rtl/lane $(REPO)/rtl/lane/lint.vlt --top-module lane_reset_tb

lane-reset:
	mkdir -p $(BUILD)
	$(VERILATOR) -Mdir $(BUILD)/lane_reset $(LANE) $(REPO)/rtl/lane/lane_port.v $(COMMON) $(MODELS) lane_reset_tb.sv
	$(BUILD)/lane_reset/Vlane_reset_tb

# must fail on the edge check: every receive reset request asserts at once,
# as before the request was synchronized
lane-reset-fault:
	mkdir -p $(BUILD)/lane_reset_fault
	sed 's/\.rst_in  (clock_stopped),/.rst_in  (clock_stopped | rx_reset_request),/' $(REPO)/rtl/lane/lane_port.v \
	    > $(BUILD)/lane_reset_fault/lane_port.v
	grep -q 'rst_in  (clock_stopped | rx_reset_request)' $(BUILD)/lane_reset_fault/lane_port.v
	$(VERILATOR) -Mdir $(BUILD)/lane_reset_fault $(LANE) $(BUILD)/lane_reset_fault/lane_port.v $(COMMON) $(MODELS) \
	    lane_reset_tb.sv
	! $(BUILD)/lane_reset_fault/Vlane_reset_tb > $(BUILD)/lane_reset_fault/run.log 2>&1
	grep 'FAIL.*lane fifo write reset of B changes on rx_clk edges only' $(BUILD)/lane_reset_fault/run.log
	tail -n 1 $(BUILD)/lane_reset_fault/run.log

# the whole design, from the netlist of make synth
NETLIST ?= $(REPO)/build/top/recorder.json
design:
	@mkdir -p $(BUILD)
	python3 $(REPO)/scripts/check_crossings.py $(NETLIST) --allow allowed.csv --clocks clocks.csv \
	    --out $(BUILD)/report.md

# the whole design with the routed delays of make pnr
ROUTED ?= $(REPO)/build/top/seed1/report.json
design-routed:
	@mkdir -p $(BUILD)
	python3 $(REPO)/scripts/check_crossings.py $(NETLIST) --allow allowed.csv --clocks clocks.csv \
	    --routed $(ROUTED) --bounds bounds.csv --out $(BUILD)/report_routed.md

clean:
	rm -rf $(BUILD)/cases
