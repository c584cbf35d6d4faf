REPO  := $(abspath ../../..)
BUILD := $(REPO)/build/unit_file
RTL   := $(REPO)/rtl/file/file_engine.v $(REPO)/rtl/file/file_queue.v
TB    := standins.sv tb_file_engine.sv
# The tests expand to about 5 MB of C++, which g++ builds in over ten minutes at
# -O1 and in under one at -O0. The runs then take two minutes instead of twelve seconds.
VFLAGS := --binary --timing --timescale 1ns/1ps -j 1 -Wno-fatal -Wno-lint -Wno-style \
          --top-module tb_file_engine -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1"

# the three builds run side by side, three jobs in all
MAKEFLAGS += -j3

.PHONY: test fault build clean

test: build
	./run_tests.sh $(BUILD)

# the planted fault expects die n mod 32, so the placement test must fail
fault: build
	@if $(BUILD)/suspend0/Vtb +test=placement +fault=1 > $(BUILD)/fault.out 2>&1; then \
	    tail -n 3 $(BUILD)/fault.out; echo "fault: placement passed with the planted fault"; exit 1; \
	else \
	    grep -m 3 ERROR $(BUILD)/fault.out; tail -n 1 $(BUILD)/fault.out; \
	    echo "fault: placement failed with the planted fault, as it must"; \
	fi

build: $(BUILD)/suspend0/Vtb $(BUILD)/suspend1/Vtb $(BUILD)/ahead/Vtb

$(BUILD)/suspend%/Vtb: $(TB) tests.svh $(RTL)
	mkdir -p $(BUILD)/suspend$*
	verilator $(VFLAGS) -GERASE_SUSPEND=$* --Mdir $(BUILD)/suspend$* -o Vtb $(TB) $(RTL)

# the top level's parameters
$(BUILD)/ahead/Vtb: $(TB) tests.svh $(RTL)
	mkdir -p $(BUILD)/ahead
	verilator $(VFLAGS) -GERASE_SUSPEND=1 -GERASE_AHEAD=16 --Mdir $(BUILD)/ahead -o Vtb $(TB) $(RTL)

clean:
	rm -rf $(BUILD)
