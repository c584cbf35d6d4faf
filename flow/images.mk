# Golden and primary images and the configuration-flash layout, outside CI.
# Included by the top Makefile, which sets BUILD, NEXTPNR and RTL_FILES.
IMAGES_BUILD := $(BUILD)/fw-images
IMAGE_SEED   ?= 1
FW_BUILD     := $(CURDIR)/build/fw

.PHONY: images images-layout-bad
images: $(IMAGES_BUILD)/flash.bin

# kept for inspection and for a later place and route
.PRECIOUS: $(IMAGES_BUILD)/%/synth.tcl $(IMAGES_BUILD)/%/recorder.json $(IMAGES_BUILD)/%/recorder.bit

$(FW_BUILD)/golden.hex $(FW_BUILD)/primary.hex &: $(wildcard fw/src/*) fw/link.ld fw/Makefile fw/tools/image.py
	$(MAKE) -C fw all

# the flow's own synthesis script, with the image's parameters set before
# the hierarchy is built
$(IMAGES_BUILD)/%/synth.tcl: flow/synth.tcl
	@mkdir -p $(@D)
	sed '/^hierarchy -top recorder_top/i chparam -set FIRMWARE {"$(FW_BUILD)/$*.hex"} -set PRIMARY $(if $(filter primary,$*),1,0) recorder_top' \
	    flow/synth.tcl > $@
	grep -q "^chparam" $@

YOSYS ?= yosys
ECPMULTI ?= ecpmulti
$(IMAGES_BUILD)/%/recorder.json: $(IMAGES_BUILD)/%/synth.tcl $(FW_BUILD)/%.hex $(RTL_FILES)
	TOP_BUILD=$(IMAGES_BUILD)/$* $(YOSYS) -q -l $(IMAGES_BUILD)/$*/synth.log -c $<

# Each image is placed and routed as make pnr does, and judged by the same
# report script: an image that misses a clock, setup or hold, is not packed.
$(IMAGES_BUILD)/%/recorder.bit: $(IMAGES_BUILD)/%/recorder.json constraints/recorder.lpf flow/floorplan.py flow/run_pnr.sh
	rm -f $@ $(IMAGES_BUILD)/chain.bin $(IMAGES_BUILD)/jump.bin $(IMAGES_BUILD)/flash.bin
	sh flow/run_pnr.sh $(IMAGES_BUILD)/$* $(PNR_TIME_LIMIT) env FLOORPLAN_REGIONS=$(FLOORPLAN_REGIONS) \
	    $(NEXTPNR) --json $< $(PNR_ARGS) --seed $(IMAGE_SEED) \
	    --write $(IMAGES_BUILD)/$*/routed.json --textcfg $(IMAGES_BUILD)/$*/recorder.config \
	    --report $(IMAGES_BUILD)/$*/report.json --detailed-timing-report --log $(IMAGES_BUILD)/$*/pnr.log
	python3 scripts/pnr_report.py --log $(IMAGES_BUILD)/$*/pnr.log $(IMAGES_BUILD)/$*/report.json \
	    $(IMAGES_BUILD)/$*/routed.json $(IMAGES_BUILD)/$*/summary.md $(IMAGES_BUILD)/$*/placement.png \
	    "$(CLOCK_TARGETS)"
	grep -q "^All clocks met: yes" $(IMAGES_BUILD)/$*/summary.md
	$(ECPPACK) --input $(IMAGES_BUILD)/$*/recorder.config --bit $@

$(IMAGES_BUILD)/chain.bin: $(IMAGES_BUILD)/golden/recorder.bit $(IMAGES_BUILD)/primary/recorder.bit
	$(ECPMULTI) --input $(IMAGES_BUILD)/golden/recorder.bit --input $(IMAGES_BUILD)/primary/recorder.bit \
	    --address 0x400000 --flashsize 128 --output $@ > $(IMAGES_BUILD)/chain.log 2>&1

$(IMAGES_BUILD)/jump.bin: $(IMAGES_BUILD)/golden/recorder.bit
	$(ECPMULTI) --input $< --input $< --address 0xC00000 --golden $< --goldenaddr 0x800000 \
	    --flashsize 128 --output $@ > $(IMAGES_BUILD)/jump.log 2>&1

$(IMAGES_BUILD)/flash.bin: $(IMAGES_BUILD)/chain.bin $(IMAGES_BUILD)/jump.bin scripts/flash_layout.py
	python3 scripts/flash_layout.py --chain $(IMAGES_BUILD)/chain.bin --jump $(IMAGES_BUILD)/jump.bin --output $@

# the primary placed 64 KB too high must be refused
images-layout-bad: $(IMAGES_BUILD)/golden/recorder.bit $(IMAGES_BUILD)/primary/recorder.bit $(IMAGES_BUILD)/jump.bin
	$(ECPMULTI) --input $(IMAGES_BUILD)/golden/recorder.bit --input $(IMAGES_BUILD)/primary/recorder.bit \
	    --address 0x410000 --flashsize 128 --output $(IMAGES_BUILD)/chain_bad.bin > /dev/null 2>&1
	@if python3 scripts/flash_layout.py --chain $(IMAGES_BUILD)/chain_bad.bin --jump $(IMAGES_BUILD)/jump.bin \
	    --output $(IMAGES_BUILD)/flash_bad.bin; then echo "images-layout-bad: a wrong layout passed"; exit 1; fi
