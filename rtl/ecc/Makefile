REPO  := $(abspath ../..)
BUILD := $(REPO)/build/dec
SEEDS := 1 2 3
TARGETS := sys_clk=133.33,ecc_clk=100.0

CORE := decoder_pages.v decoder_core.v decoder_syndromes.v decoder_key_equation.v decoder_search.v \
        gf14_multiplier.v
COMMON := $(addprefix $(REPO)/rtl/common/,dcfifo.v fifo_reset_side.v sync_bit.v sync_bus.v)
SOURCES := sector_decoders.v sector_decoder.v $(CORE) $(COMMON)
GEN := $(addprefix $(REPO)/rtl/gen/bch_decoder_,remainder.vh key.vh search.vh reduce.vh)

# one decoder alone, and the pair with its dispatcher and registers; the
# pair of the later image with T_MAX = 32 is run by ooc-t32
DESIGNS := decoder decoders
TOP_decoder    := sector_decoder
TOP_decoders   := sector_decoders
TOP_decoders32 := sector_decoders
PARAM_decoders32 := chparam -set T_MAX 32 sector_decoders;

.PHONY: ooc ooc-t32 synth parts lint gen-check gen-check-bad clean

# every design on every seed, side by side, a third above ecc_clk and sys_clk
ooc:
	$(MAKE) -j6 $(foreach d,$(DESIGNS),$(foreach s,$(SEEDS),$(BUILD)/ooc/$(d)_seed$(s).md))
	@status=0; for d in $(DESIGNS); do for s in $(SEEDS); do \
	    file=$(BUILD)/ooc/$${d}_seed$$s.md; \
	    echo "$$d seed $$s: $$(grep -E '^\| (sys_clk|ecc_clk) ' $$file | tr -s ' ' | tr '\n' ' ')"; \
	    grep -q '^All clocks met: yes' $$file || status=1; \
	done; done; exit $$status

ooc-t32:
	$(MAKE) -j3 $(foreach s,$(SEEDS),$(BUILD)/ooc/decoders32_seed$(s).md)
	@status=0; for s in $(SEEDS); do \
	    file=$(BUILD)/ooc/decoders32_seed$$s.md; \
	    echo "decoders32 seed $$s: $$(grep -E '^\| (sys_clk|ecc_clk) ' $$file | tr -s ' ' | tr '\n' ' ')"; \
	    grep -q '^All clocks met: yes' $$file || status=1; \
	done; exit $$status

synth: $(foreach d,$(DESIGNS),$(BUILD)/ooc/$(d).json)

# the same synthesis with the hierarchy kept, for the share of each part
parts: $(SOURCES) $(GEN)
	mkdir -p $(BUILD)/ooc
	yosys -q -l $(BUILD)/ooc/parts.log -p "read_verilog -I$(REPO)/rtl/gen $(SOURCES); \
	    synth_ecp5 -noflatten -top sector_decoders; tee -o $(BUILD)/ooc/parts.txt stat"
	grep -E "^=== |^ +[0-9]+ +(LUT4|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD)$$" $(BUILD)/ooc/parts.txt

$(BUILD)/ooc/%.json: $(SOURCES) $(GEN)
	mkdir -p $(BUILD)/ooc
	yosys -q -l $(BUILD)/ooc/$*_synth.log -p "read_verilog -I$(REPO)/rtl/gen $(SOURCES); \
	    $(PARAM_$*) synth_ecp5 -top $(TOP_$*) -json $@; tee -o $(BUILD)/ooc/$*_utilisation.txt stat"

# nextpnr fails a run that misses a clock; the summary is still written and judged above
define seed_run
$$(BUILD)/ooc/$(1)_seed%.md: $$(BUILD)/ooc/$(1).json ooc_clocks.py
	-nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
	    --seed $$* --threads 1 --pre-pack ooc_clocks.py --json $$< --write $$(BUILD)/ooc/$(1)_seed$$*_routed.json \
	    --report $$(BUILD)/ooc/$(1)_seed$$*_report.json --detailed-timing-report \
	    --log $$(BUILD)/ooc/$(1)_seed$$*.log > /dev/null 2>&1
	python3 $$(REPO)/scripts/pnr_report.py --log $$(BUILD)/ooc/$(1)_seed$$*.log $$(BUILD)/ooc/$(1)_seed$$*_report.json \
	    $$(BUILD)/ooc/$(1)_seed$$*_routed.json $$@ $$(BUILD)/ooc/$(1)_seed$$*.png $$(TARGETS)
endef
$(foreach d,$(DESIGNS) decoders32,$(eval $(call seed_run,$(d))))

lint:
	verilator --lint-only -Wall -I$(REPO)/rtl/gen $(REPO)/flow/lint.vlt --top-module sector_decoders $(SOURCES)
	verilator --lint-only -Wall -I$(REPO)/rtl/gen $(REPO)/flow/lint.vlt --top-module sector_decoders \
	    -GT_MAX=32 $(SOURCES)

# the committed constants match the script, and its check refuses a damaged copy
gen-check:
	mkdir -p $(BUILD)/gen
	python3 $(REPO)/scripts/gen_bch_decoder.py vh $(BUILD)/gen
	for file in $(notdir $(GEN)); do cmp $(BUILD)/gen/$$file $(REPO)/rtl/gen/$$file || exit 1; done
	python3 $(REPO)/scripts/gen_bch_decoder.py check $(REPO)/rtl/gen

gen-check-bad:
	mkdir -p $(BUILD)/gen-bad
	cp $(GEN) $(BUILD)/gen-bad/
	python3 -c "import sys; p = sys.argv[1]; s = open(p).read(); i = s.index(\"'h\") + 2; \
	    open(p, 'w').write(s[:i] + '%x' % (int(s[i], 16) ^ 1) + s[i + 1:])" $(BUILD)/gen-bad/bch_decoder_search.vh
	if python3 $(REPO)/scripts/gen_bch_decoder.py check $(BUILD)/gen-bad; then \
	    echo "gen-check-bad: a damaged matrix passed"; exit 1; \
	else \
	    echo "gen-check-bad: the damaged matrix was refused"; \
	fi

clean:
	rm -rf $(BUILD)/ooc $(BUILD)/gen $(BUILD)/gen-bad
