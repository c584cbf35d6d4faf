# the test command of README.md is `make test`
BUILD ?= build
export BUILD
STAGE := python3 scripts/stage.py

# Each check runs its own targets one after another, because several of them
# share a build folder, and a check that hangs fails after 40 minutes.
SUBMAKE := timeout 2400 $(MAKE) -j1

CI_CHECKS := model-tests pins-test lint cell-models lane-benches channel-benches \
             file-benches switch-bench link-benches flash-model link-partner crossings \
             planted-faults top-short pack decoder-benches processor-benches read-benches \
             firmware-benches

.PHONY: test $(CI_CHECKS) model results
test:
	$(MAKE) -k -j9 $(CI_CHECKS)
	@echo "make test: $(words $(CI_CHECKS)) checks"
	@echo "$(words $(CI_CHECKS)) passed, 0 failed"

model-tests:
	$(SUBMAKE) -C model tests fault-check cases-check

pins-test:
	python3 scripts/gen_lpf.py --check
	$(SUBMAKE) -C tests/pins test fault
	$(SUBMAKE) -C tests/flow test fault

cell-models:
	$(SUBMAKE) -C tb/prims test fault

lane-benches:
	$(SUBMAKE) -C tb/lane_smoke code crossing crossing-fault smoke-short smoke-short-fault

channel-benches:
	$(SUBMAKE) -C tb/channel_smoke smoke smoke-bad smoke-phase-bad
	$(SUBMAKE) -C tb/unit/channel test fault

file-benches:
	$(SUBMAKE) -C tb/file_smoke smoke smoke-bad
	$(SUBMAKE) -C tb/unit/file_engine test fault

decoder-benches:
	$(SUBMAKE) -C rtl/ecc gen-check gen-check-bad
	$(SUBMAKE) -C tb/dec_smoke smoke smoke-bad
	$(SUBMAKE) -C tb/unit/decoder test fault

processor-benches:
	$(SUBMAKE) -C model/iss test
	$(SUBMAKE) -C tb/cpu_smoke smoke smoke-bad
	$(SUBMAKE) -C tb/unit/cpu test fault

firmware-benches:
	$(SUBMAKE) -C fw test
	$(SUBMAKE) -C tb/spinor selftest selftest-bad
	$(SUBMAKE) -C tb/boot boot_unconfirmed boot-bad

read-benches:
	$(SUBMAKE) -C tb/playback_smoke smoke smoke-bad
	$(SUBMAKE) -C tb/scrub_smoke smoke smoke-bad
	$(SUBMAKE) -C tb/unit/scrub test fault
	$(SUBMAKE) -C tb/unit/file_read test fault
	$(SUBMAKE) -C tb/unit/playback test fault

switch-bench:
	$(SUBMAKE) -C tb/switch_smoke smoke fault

link-benches:
	$(SUBMAKE) -C tb/dlink_smoke smoke smoke-fault
	$(SUBMAKE) -C tb/unit/port test fault

crossings:
	$(SUBMAKE) -C tests/crossings test

# the short tests and the bad runs share one build and run side by side
top-short:
	$(SUBMAKE) -C tb/top build
	timeout 2400 $(MAKE) -C tb/top -j3 short fault-check firmware-fault-check

flash-model:
	$(SUBMAKE) -C tb/flash selftest

link-partner:
	$(SUBMAKE) -C tb/partner selftest

planted-faults:
	$(SUBMAKE) -C tests/planted test fault test-fault
	python3 scripts/plant_faults.py run --jobs 4

# outside CI
model:
	$(MAKE) -C murphi model

# every result of the records, from committed files; run with make -k so
# that one miss does not stop the rest
OOC_UNITS := ecc cpu file playback channel lane switch dlink
results: model test pnr-seeds images xcheck netlist-smoke coverage long-runs unit-timing

.PHONY: long-runs unit-timing
long-runs:
	$(MAKE) -C tb/top long long-assumed long-allmax

unit-timing:
	for unit in $(OOC_UNITS); do $(MAKE) -C rtl/$$unit ooc || exit 1; done

# whole design
TOP_BUILD := $(BUILD)/top
export TOP_BUILD
RTL_FILES = $(shell cat rtl/files.f)
RTL_INCLUDES := -Irtl/gen -Irtl/lane -Irtl/switch -Irtl/dlink
NEXTPNR := nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf constraints/recorder.lpf
SEED ?= 1

.PHONY: lint synth pack pnr pnr-seeds
lint:
	verilator --lint-only -Wall --timing flow/lint.vlt $(RTL_INCLUDES) \
	    $(RTL_FILES) $(wildcard tb/prims/*.v) --top-module recorder_top

synth:
	@mkdir -p $(TOP_BUILD)
	$(STAGE) synth --inputs rtl flow/synth.tcl --outputs $(TOP_BUILD)/recorder.json -- \
	    yosys -q -l $(TOP_BUILD)/synth.log -c flow/synth.tcl

pack: synth
	$(STAGE) pack --inputs $(TOP_BUILD)/recorder.json constraints/recorder.lpf -- \
	    $(NEXTPNR) --json $(TOP_BUILD)/recorder.json --pack-only --log $(TOP_BUILD)/pack.log

# outside CI: the committed seed with the static placer. nextpnr runs without
# an allow-fail option; a run that routes is kept, and scripts/pnr_report.py
# judges every clock, setup and hold, from its report and log. The summary is
# written even when a clock misses, and the target then fails. A run still
# going after PNR_TIME_LIMIT is stopped, and the target fails.
# FLOORPLAN_REGIONS=ebr places the EBR regions of flow/floorplan.py only, and
# all adds its logic regions.
PNR_DIR = $(TOP_BUILD)/seed$(SEED)
PNR_TIME_LIMIT ?= 4h
PNR_NEEDS ?= synth
FLOORPLAN_REGIONS ?= ebr
ECPPACK ?= ecppack
PNR_ARGS = --placer static --pre-place flow/floorplan.py
pnr: $(PNR_NEEDS)
	@mkdir -p $(PNR_DIR)
	rm -f $(PNR_DIR)/summary.md
	-$(STAGE) pnr-seed$(SEED) --inputs $(TOP_BUILD)/recorder.json constraints/recorder.lpf \
	    flow/floorplan.py flow/run_pnr.sh --outputs $(PNR_DIR)/routed.json $(PNR_DIR)/report.json -- \
	    sh flow/run_pnr.sh $(PNR_DIR) $(PNR_TIME_LIMIT) env FLOORPLAN_REGIONS=$(FLOORPLAN_REGIONS) \
	    $(NEXTPNR) --json $(TOP_BUILD)/recorder.json $(PNR_ARGS) --seed $(SEED) \
	    --write $(PNR_DIR)/routed.json --textcfg $(PNR_DIR)/recorder.config \
	    --report $(PNR_DIR)/report.json --detailed-timing-report \
	    --log $(PNR_DIR)/pnr.log
	python3 scripts/pnr_report.py --log $(PNR_DIR)/pnr.log $(PNR_DIR)/report.json $(PNR_DIR)/routed.json \
	    $(PNR_DIR)/summary.md $(PNR_DIR)/placement.png "$(CLOCK_TARGETS)"
	rm -f $(PNR_DIR)/recorder.bit
	grep -q "^All clocks met: yes" $(PNR_DIR)/summary.md
	$(ECPPACK) $(PNR_DIR)/recorder.config $(PNR_DIR)/recorder.bit

# Every seed runs to its end, whatever the others give, and the judgement
# comes after: the committed seed and at least one other must meet every
# clock, and all four are reported.
PNR_SEEDS := 1 2 3 4
pnr-seeds: $(PNR_NEEDS)
	-$(MAKE) -j4 $(PNR_SEEDS:%=pnr-seed-%)
	python3 scripts/pnr_judge.py --committed $(SEED) $(foreach seed,$(PNR_SEEDS),$(TOP_BUILD)/seed$(seed))

pnr-seed-%:
	-$(MAKE) pnr SEED=$*

# golden and primary images and the configuration-flash layout, outside CI
include flow/images.mk

# release checks, outside CI: the four-state run with its planted fault, the
# smoke test on the netlist of make synth, and line coverage of rtl/ by the
# short tests against 90%
.PHONY: xcheck netlist-smoke coverage
xcheck:
	$(MAKE) -C tests/xcheck -j2 test

netlist-smoke: synth
	$(MAKE) -C tests/netlist smoke ebr-fault NETLIST=$(abspath $(TOP_BUILD))/recorder.json

coverage:
	$(MAKE) -C tests/coverage test
