ROOT    := $(abspath ../..)
BUILD   := $(ROOT)/build/netlist
NETLIST ?= $(ROOT)/build/top/recorder.json
HERE    := $(abspath .)

# the simulation models of the installed Yosys (the ECP5 cells, and the
# internal cells for the tristate buffers), the project's cell models and the
# block RAM modes and multiplier that neither of them has
YOSYS_SIM := $(shell yosys-config --datdir)/ecp5
CELLS := $(YOSYS_SIM)/common_sim.vh $(YOSYS_SIM)/ccu2c_sim.vh $(YOSYS_SIM)/../simcells.v \
         $(wildcard $(ROOT)/tb/prims/*.v) $(HERE)/MULT18X18D.v $(HERE)/ebr_modes.v
VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -I$(YOSYS_SIM)

# The flags of tb/top/Makefile with the include folder of the Yosys models,
# which has no hook of its own there, so a change of those flags must be
# copied here. The netlist becomes one class of some 280 MB of C++, and gcc
# takes about two minutes to read that class's declaration in every file, so
# the files are joined into one per build job, compiled at -O1 and the
# start-up code at -O0 (optimize.mk).
TOP_FLAGS := --binary --timing --threads 1 -O2 --x-assign fast --x-initial fast -j 3 \
             -Wno-fatal -Wno-lint -Wno-style --top-module tb_recorder \
             --MAKEFLAGS --file=$(HERE)/optimize.mk -Wno-SPECIFYIGN -I$(YOSYS_SIM) \
             --output-groups 3
SHORT_ARGS := +flash_config=time_scale=0.01 +timeout_us=20000 +sim_limit_us=60000

.PHONY: smoke ebr ebr-fault clean

# the smoke test on the flat netlist of make synth
smoke: $(BUILD)/netlist.v $(BUILD)/shim.v ebr
	$(MAKE) -C $(ROOT)/model lib BUILD=$(ROOT)/build/model
	@date +%s > $(BUILD)/build.start
	$(MAKE) -C $(ROOT)/tb/top binary BUILD=$(BUILD) DUT_NAME=bench VERILATOR_FLAGS="$(TOP_FLAGS)" \
	    DUT_FILES="$(BUILD)/netlist.v $(BUILD)/shim.v $(CELLS)"
	@echo "testbench build: $$(( $$(date +%s) - $$(cat $(BUILD)/build.start) )) s"
	@date +%s > $(BUILD)/run.start
	$(BUILD)/bench/Vtb_recorder +test=smoke $(SHORT_ARGS) > $(BUILD)/smoke.log 2>&1 || { tail -30 $(BUILD)/smoke.log; false; }
	@echo "smoke run: $$(( $$(date +%s) - $$(cat $(BUILD)/run.start) )) s"
	grep '^figure' $(BUILD)/smoke.log || true
	grep -q '^test smoke: PASS' $(BUILD)/smoke.log
	! grep -q '^%Error' $(BUILD)/smoke.log
	grep '^test smoke: PASS' $(BUILD)/smoke.log

$(BUILD)/netlist.v: $(NETLIST) retype.ys
	@mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/netlist.log -p "read_json $(NETLIST); delete t:\$$scopeinfo; script retype.ys; \
	    rename recorder_top recorder_top_netlist; tee -o $(BUILD)/netlist_stat.txt stat; write_verilog -noattr $@"

$(BUILD)/shim.v: $(NETLIST) $(BUILD)/netlist.v make_shim.py $(ROOT)/tb/top/tb_recorder.sv
	python3 make_shim.py $(NETLIST) $(BUILD)/netlist.v $(ROOT)/tb/top/tb_recorder.sv $@ | tee $(BUILD)/shim.log

# the block RAM modes against their source: 36-bit words with byte lanes,
# the decoders' 69-bit FIFO, and the processor's program memory
EBR := $(BUILD)/ebr
COMMON := $(addprefix $(ROOT)/rtl/common/,dcfifo.v fifo_reset_side.v sync_bus.v sync_bit.v)
MAPPED := $(EBR)/ebr_wide_bytes_mapped.v $(EBR)/dcfifo_mapped.v $(EBR)/cpu_program_memory_mapped.v
SOURCES := $(ROOT)/tests/cases/netlist/ebr_wide_bytes.v $(COMMON) $(ROOT)/rtl/cpu/cpu_program_memory.v

$(EBR)/ebr_wide_bytes_mapped.v: $(ROOT)/tests/cases/netlist/ebr_wide_bytes.v retype.ys
	@mkdir -p $(EBR)
	yosys -q -p "read_verilog -sv $<; synth_ecp5 -top ebr_wide_bytes; rename ebr_wide_bytes ebr_wide_bytes_mapped; \
	    script retype.ys; write_verilog -noattr $@"
	grep -q DP16KD_WIDE $@

$(EBR)/dcfifo_mapped.v: $(COMMON) retype.ys
	@mkdir -p $(EBR)
	yosys -q -p "read_verilog -sv $(COMMON); chparam -set WIDTH 69 -set ADDR_WIDTH 9 -set RAM_STYLE \"block\" dcfifo; \
	    synth_ecp5 -top dcfifo; rename dcfifo dcfifo_mapped; script retype.ys; write_verilog -noattr $@"
	grep -q DP16KD_WIDE $@

$(EBR)/cpu_program_memory_mapped.v: $(ROOT)/rtl/cpu/cpu_program_memory.v retype.ys
	@mkdir -p $(EBR)
	yosys -q -p "read_verilog -sv $<; synth_ecp5 -top cpu_program_memory; \
	    rename cpu_program_memory cpu_program_memory_mapped; script retype.ys; write_verilog -noattr $@"
	grep -q DP16KD_PORT_A $@

ebr: $(MAPPED)
	$(VERILATOR) --top-module ebr_modes_tb -Mdir $(EBR)/obj ebr_modes_tb.sv $(SOURCES) $(MAPPED) \
	    $(ROOT)/tb/prims/DP16KD.v ebr_modes.v $(YOSYS_SIM)/common_sim.vh $(YOSYS_SIM)/ccu2c_sim.vh > $(EBR)/build.log 2>&1 \
	    || { tail -20 $(EBR)/build.log; false; }
	$(EBR)/obj/Vebr_modes_tb | tee $(EBR)/run.log
	grep -q '^[0-9]* passed, 0 failed' $(EBR)/run.log

# must fail: the upper half of each 36-bit word kept on the even words
ebr-fault: $(MAPPED)
	mkdir -p $(EBR)/fault
	sed "s/\.AD\([AB]\)4 (1'b1)/.AD\14 (1'b0)/" ebr_modes.v > $(EBR)/fault/ebr_modes.v
	! cmp -s ebr_modes.v $(EBR)/fault/ebr_modes.v
	$(VERILATOR) --top-module ebr_modes_tb -Mdir $(EBR)/fault/obj ebr_modes_tb.sv $(SOURCES) $(MAPPED) \
	    $(ROOT)/tb/prims/DP16KD.v $(EBR)/fault/ebr_modes.v $(YOSYS_SIM)/common_sim.vh $(YOSYS_SIM)/ccu2c_sim.vh \
	    > $(EBR)/fault/build.log 2>&1 || { tail -20 $(EBR)/fault/build.log; false; }
	! $(EBR)/fault/obj/Vebr_modes_tb > $(EBR)/fault/run.log 2>&1
	grep 'FAIL 36-bit mode with byte lanes' $(EBR)/fault/run.log
	tail -n 4 $(EBR)/fault/run.log | head -n 2

clean:
	rm -rf $(BUILD)
