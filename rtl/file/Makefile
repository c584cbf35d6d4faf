BUILD   := ../../build/file
SOURCES := file_engine.v file_queue.v
SEEDS   := 1 2 3
FREQ    := 133

# nextpnr uses one core, so the seeds run side by side
MAKEFLAGS += -j3

.PHONY: ooc synth lint clean

ooc: $(foreach seed,$(SEEDS),$(BUILD)/ooc_seed$(seed).json)
	@for seed in $(SEEDS); do \
	    grep -q "Max frequency for clock" $(BUILD)/ooc_seed$$seed.log || \
	        { echo "ooc: no clock report in seed $$seed"; exit 1; }; \
	    echo "seed $$seed: $$(grep 'Max frequency for clock' $(BUILD)/ooc_seed$$seed.log | tail -1)"; \
	done

synth: $(BUILD)/file_engine.json

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME $(SOURCES)
	verilator --lint-only -Wall -Wno-DECLFILENAME -GERASE_SUSPEND=1 $(SOURCES)
	verilator --lint-only -Wall -Wno-DECLFILENAME -GERASE_SUSPEND=1 -GERASE_AHEAD=16 $(SOURCES)

$(BUILD)/file_engine.json: $(SOURCES)
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/synth.log -p "read_verilog -sv $(SOURCES); \
	  chparam -set ERASE_SUSPEND 1 -set ERASE_AHEAD 16 file_engine; \
	  synth_ecp5 -top file_engine -json $@; \
	  tee -o $(BUILD)/synth_stat.txt stat"

# nextpnr exits with an error when clk misses FREQ
$(BUILD)/ooc_seed%.json: $(BUILD)/file_engine.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
	  --placer static --freq $(FREQ) --seed $* --json $< \
	  --write $@ --report $(BUILD)/ooc_seed$*_report.json --log $(BUILD)/ooc_seed$*.log

clean:
	rm -rf $(BUILD)
