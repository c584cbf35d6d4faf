REPO  := $(abspath ../..)
BUILD := $(REPO)/build/channel/ooc
SEED  ?= 1

RTL := $(REPO)/rtl/ecc/bch_encoder.v onfi_datapath.v onfi_pins.v onfi_channel.v
PRIMS := $(REPO)/tb/prims/ODDRX1F.v $(REPO)/tb/prims/IDDRX1F.v

.PHONY: ooc ooc-bad lint encoder clean

# the channel and its encoder alone, a third above sys_clk and fio_clk
ooc: $(BUILD)/channel_$(SEED).json
	mkdir -p $(BUILD)
	python3 $(REPO)/scripts/pnr_report.py --log $(BUILD)/nextpnr_$(SEED).log $(BUILD)/report_$(SEED).json $(BUILD)/channel_$(SEED).json \
	    $(BUILD)/summary_$(SEED).md $(BUILD)/placement_$(SEED).png sys_clk=133.33,fio_clk=266.67
	grep -q "All clocks met: yes" $(BUILD)/summary_$(SEED).md
	python3 check_crossings.py $(BUILD)/report_$(SEED).json

# the crossing check against bounds cut to a fifth must fail
ooc-bad: $(BUILD)/channel_$(SEED).json
	mkdir -p $(BUILD)
	! python3 check_crossings.py $(BUILD)/report_$(SEED).json --scale 0.2

$(BUILD)/channel.json: $(RTL) $(REPO)/rtl/gen/bch_generator_t24.vh $(REPO)/rtl/gen/bch_generator_t32.vh
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/yosys.log -p "read_verilog -I$(REPO)/rtl/gen $(RTL); \
	    chparam -set PIN_CELLS 0 onfi_channel; synth_ecp5 -top onfi_channel -json $@; \
	    tee -o $(BUILD)/utilisation.txt stat"

$(BUILD)/channel_$(SEED).json: $(BUILD)/channel.json ooc_clocks.py
	mkdir -p $(BUILD)
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
	    --seed $(SEED) --threads 1 --pre-pack ooc_clocks.py --json $< --write $@ \
	    --report $(BUILD)/report_$(SEED).json --log $(BUILD)/nextpnr_$(SEED).log

lint:
	verilator --lint-only -Wall -I$(REPO)/rtl/gen --top-module onfi_channel \
	    -GPIN_CELLS=0 $(RTL)
	verilator --lint-only -Wall -I$(REPO)/rtl/gen --top-module onfi_channel \
	    --timescale 1ns/1ps -GPIN_CELLS=1 $(RTL) $(PRIMS)

# the encoder alone at both strengths
encoder:
	mkdir -p $(REPO)/build/channel/encoder
	for strength in 24 32; do \
	    yosys -q -p "read_verilog -I$(REPO)/rtl/gen $(REPO)/rtl/ecc/bch_encoder.v; \
	        chparam -set T $$strength bch_encoder; synth_ecp5 -top bch_encoder; \
	        tee -o $(REPO)/build/channel/encoder/stat_t$$strength.txt stat" || exit 1; \
	    grep -E "LUT4|PFUMX|L6MUX21|TRELLIS_FF" $(REPO)/build/channel/encoder/stat_t$$strength.txt; \
	done

clean:
	rm -rf $(BUILD)
