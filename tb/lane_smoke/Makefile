BUILD := ../../build/lane
$(shell mkdir -p $(BUILD))
RTL := ../../rtl
PRIMS := ../prims
MODELS := $(addprefix $(PRIMS)/,EHXPLLL.v ECLKSYNCB.v CLKDIVF.v ODDRX2F.v IDDRX2F.v DELAYF.v DELAYG.v)
LANE := $(wildcard $(RTL)/lane/lane_*.v) $(RTL)/lane/encode_8b10b.v $(wildcard $(RTL)/lane/decode_8b10b*.v)
COMMON := $(wildcard $(RTL)/common/*.v)

# Initial values on registers stand for the power-up state, unused cell
# outputs are left unconnected, and benches drive stimulus with
# non-blocking assignments from initial blocks.
LINT_WAIVERS := -Wno-DECLFILENAME -Wno-PROCASSINIT -Wno-PINCONNECTEMPTY -Wno-INITIALDLY -Wno-BLKSEQ
VERILATOR := verilator --binary --timing --build-jobs 2 --timescale 1ns/1ps -O2 -Wall $(LINT_WAIVERS) -I$(RTL)/lane

# symbols counted at each tap, 1024 in the design
TAP_SYMBOLS ?= 1024

.PHONY: all smoke smoke-fault smoke-short smoke-short-fault smoke-short-fault-error smoke-short-fault-reset \
    crossing crossing-fault code clean

all: code crossing smoke

code:
	$(VERILATOR) --top-module code_tb -Mdir $(BUILD)/code $(RTL)/lane/encode_8b10b.v $(wildcard $(RTL)/lane/decode_8b10b*.v) \
	    $(RTL)/lane/lane_rx.v code_tb.sv
	$(BUILD)/code/Vcode_tb

crossing:
	$(VERILATOR) --top-module crossing_tb -Mdir $(BUILD)/crossing $(COMMON) crossing_tb.sv
	$(BUILD)/crossing/Vcrossing_tb

# must fail: each fifo side clears its pointer on its own reset alone
crossing-fault:
	$(VERILATOR) +define+CROSSING_FAULT --top-module crossing_tb -Mdir $(BUILD)/crossing-fault $(COMMON) crossing_tb.sv
	! $(BUILD)/crossing-fault/Vcrossing_tb

smoke:
	$(VERILATOR) +define+SMOKE_TAP_SYMBOLS=$(TAP_SYMBOLS) --top-module lane_smoke_tb -Mdir $(BUILD)/smoke \
	    $(RTL)/lane/lint.vlt $(LANE) $(COMMON) $(MODELS) lane_smoke_tb.sv
	$(BUILD)/smoke/Vlane_smoke_tb

# 32 symbols a tap and less traffic, for CI
smoke-short:
	$(VERILATOR) +define+SMOKE_TAP_SYMBOLS=32 +define+SMOKE_SHORT --top-module lane_smoke_tb -Mdir $(BUILD)/smoke-short \
	    $(RTL)/lane/lint.vlt $(LANE) $(COMMON) $(MODELS) lane_smoke_tb.sv
	$(BUILD)/smoke-short/Vlane_smoke_tb

# must fail: smoke-short with the inverted bit of smoke-fault
smoke-short-fault:
	$(VERILATOR) +define+SMOKE_TAP_SYMBOLS=32 +define+SMOKE_SHORT +define+SMOKE_FAULT --top-module lane_smoke_tb \
	    -Mdir $(BUILD)/smoke-short-fault $(RTL)/lane/lint.vlt $(LANE) $(COMMON) $(MODELS) lane_smoke_tb.sv
	! $(BUILD)/smoke-short-fault/Vlane_smoke_tb

# must fail on the idle bit-error check: lane 2 is held low for 20 symbols instead
smoke-short-fault-error:
	$(VERILATOR) +define+SMOKE_TAP_SYMBOLS=32 +define+SMOKE_SHORT +define+SMOKE_FAULT_ERROR --top-module lane_smoke_tb \
	    -Mdir $(BUILD)/smoke-short-fault-error $(RTL)/lane/lint.vlt $(LANE) $(COMMON) $(MODELS) lane_smoke_tb.sv
	! $(BUILD)/smoke-short-fault-error/Vlane_smoke_tb > $(BUILD)/smoke-short-fault-error/run.log 2>&1
	grep 'FAIL.*one bit error on an idle link keeps port B up' $(BUILD)/smoke-short-fault-error/run.log
	tail -n 1 $(BUILD)/smoke-short-fault-error/run.log

# must fail on the port-reset check: port A's port reset also restarts its encoder
smoke-short-fault-reset:
	$(VERILATOR) +define+SMOKE_TAP_SYMBOLS=32 +define+SMOKE_SHORT +define+SMOKE_FAULT_RESET --top-module lane_smoke_tb \
	    -Mdir $(BUILD)/smoke-short-fault-reset $(RTL)/lane/lint.vlt $(LANE) $(COMMON) $(MODELS) lane_smoke_tb.sv
	! $(BUILD)/smoke-short-fault-reset/Vlane_smoke_tb > $(BUILD)/smoke-short-fault-reset/run.log 2>&1
	grep 'FAIL.*at most one code violation at port B from a port reset of A' $(BUILD)/smoke-short-fault-reset/run.log
	tail -n 1 $(BUILD)/smoke-short-fault-reset/run.log

# must fail: one bit on lane 2 from port A to port B is inverted every 3 us
smoke-fault:
	$(VERILATOR) +define+SMOKE_TAP_SYMBOLS=$(TAP_SYMBOLS) +define+SMOKE_FAULT --top-module lane_smoke_tb \
	    -Mdir $(BUILD)/smoke-fault $(RTL)/lane/lint.vlt $(LANE) $(COMMON) $(MODELS) lane_smoke_tb.sv
	! $(BUILD)/smoke-fault/Vlane_smoke_tb

clean:
	rm -rf $(BUILD)/code $(BUILD)/crossing $(BUILD)/crossing-fault $(BUILD)/smoke $(BUILD)/smoke-fault $(BUILD)/smoke-short $(BUILD)/smoke-short-fault \
    $(BUILD)/smoke-short-fault-error $(BUILD)/smoke-short-fault-reset
