ROOT  := $(abspath ../..)
BUILD := $(ROOT)/build/xcheck

IVERILOG := iverilog -g2012 -I$(ROOT)/rtl/gen -I$(ROOT)/rtl/lane -I$(ROOT)/rtl/switch -I$(ROOT)/rtl/dlink \
            -s xcheck_tb
MODELS := $(wildcard $(ROOT)/tb/prims/*.v)

.PHONY: test good bad clean

# the design with every register as written, then with the planted fault,
# which must fail on the configuration chip select
test: good bad

$(BUILD)/src/files.f: $(ROOT)/rtl/files.f $(shell cat $(ROOT)/rtl/files.f | sed 's|^|$(ROOT)/|') icarus_copies.py
	rm -rf $(BUILD)/src
	python3 icarus_copies.py $(ROOT) $(BUILD)/src

$(BUILD)/good.vvp $(BUILD)/bad.vvp: $(BUILD)/src/files.f xcheck_tb.sv $(MODELS)
	$(IVERILOG) $(if $(filter %/bad.vvp,$@),-DXCHECK_PLANT) -o $@ -c $(BUILD)/src/files.f $(MODELS) xcheck_tb.sv

good: $(BUILD)/good.vvp
	vvp -n $< > $(BUILD)/good.log 2>&1 || { cat $(BUILD)/good.log; false; }
	cat $(BUILD)/good.log
	grep -q '^[0-9]* passed, 0 failed' $(BUILD)/good.log

bad: $(BUILD)/bad.vvp
	! vvp -n $< > $(BUILD)/bad.log 2>&1
	grep 'FAIL cfg_cs_n' $(BUILD)/bad.log
	grep -q '^[0-9]* passed, [1-9][0-9]* failed' $(BUILD)/bad.log
	tail -n 3 $(BUILD)/bad.log

clean:
	rm -rf $(BUILD)
