REPO  := $(abspath ../../..)
BUILD := $(REPO)/build/unit_port
BINARY := $(BUILD)/obj/Vport_unit
MODEL := $(REPO)/build/model/librecmodel.a

# symbols counted at each training tap, 1024 in the design
TAP_SYMBOLS ?= 32

LANE := $(wildcard $(REPO)/rtl/lane/lane_*.v) $(REPO)/rtl/lane/encode_8b10b.v \
        $(wildcard $(REPO)/rtl/lane/decode_8b10b*.v)
# another data_link.v can be given to build an earlier version beside the bench
DATA_LINK ?= $(REPO)/rtl/dlink/data_link.v
DLINK := $(DATA_LINK) $(addprefix $(REPO)/rtl/dlink/,dlink_rx.v dlink_vc_buffers.v dlink_control_crc.v dlink_crc.vh)
# the retry buffer as synthesis builds it, from DP16KD cells
RETRY := $(addprefix $(REPO)/tb/prims/,ebr/dlink_tx_ebr.vlt ebr/dlink_tx_ebr.v DP16KD.v)
COMMON := $(wildcard $(REPO)/rtl/common/*.v)
TOP := $(REPO)/rtl/top/reset_gen.v
PRIMS := $(addprefix $(REPO)/tb/prims/,EHXPLLL.v ECLKSYNCB.v CLKDIVF.v ODDRX2F.v IDDRX2F.v DELAYF.v DELAYG.v)
PARTNER := $(REPO)/tb/partner/link_partner_dpi.sv $(REPO)/tb/partner/link_partner.sv
PARTNER_CXX := $(REPO)/tb/partner/partner.cpp $(REPO)/tb/partner/partner_dpi.cpp
PARTNER_HEADER := $(REPO)/tb/partner/partner.h
BENCH := $(abspath port_unit_tb.sv)

TESTS := bring_up traffic_fast traffic_slow lane_errors credit clock_drop port_reset_ack port_reset_commit port_reset_register \
         cold_reset playback_tx cold_restart_up cold_restart_warm warm_then_reset window_error_cold \
         window_error_nack window_error_init reset_after_cold_entry hard_reset_warm_inits cold_answer \
         cold_answer_settled
# run and shown, not counted, until the design passes them
KNOWN_MISSES :=
JOBS ?= 2

# power-up values on registers, open cell outputs, and bench bookkeeping in blocking
# assignments next to non-blocking outputs
LINT_WAIVERS := -Wno-DECLFILENAME -Wno-PROCASSINIT -Wno-PINCONNECTEMPTY -Wno-INITIALDLY -Wno-BLKSEQ \
                -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM

.PHONY: test fault build clean

test: build
	KNOWN_MISSES="$(KNOWN_MISSES)" sh run_tests.sh $(BINARY) $(BUILD)/logs $(JOBS) $(TESTS)

# the reader's expectation of VC 3 word 200 has one bit flipped, so the clean traffic run must fail on it
fault: build
	mkdir -p $(BUILD)/logs
	if $(BINARY) +test=traffic +words=512 +plant_vc=3 +plant_index=200 +lp0_quiet \
	    > $(BUILD)/logs/fault.log 2>&1; then \
	    echo "fault: traffic passed with a wrong expected word"; exit 1; \
	fi
	grep -q 'FAIL VC 3 word 200 is' $(BUILD)/logs/fault.log
	grep -q '^test traffic: FAIL' $(BUILD)/logs/fault.log
	@echo "fault: traffic failed on the planted expectation: $$(grep -m1 'FAIL VC 3 word 200' $(BUILD)/logs/fault.log)"

build:
	$(MAKE) -C $(REPO)/model lib
	$(MAKE) $(BINARY)

$(BINARY): $(LANE) $(DLINK) $(REPO)/rtl/dlink/dlink_tx.v $(RETRY) $(COMMON) $(TOP) $(PRIMS) $(PARTNER) $(PARTNER_CXX) \
          $(PARTNER_HEADER) $(BENCH) $(MODEL) Makefile lint.vlt
	mkdir -p $(BUILD)
	verilator --binary --timing --timescale 1ns/1ps -O2 -j 2 -Wall $(LINT_WAIVERS) \
	    +define+TAP_SYMBOLS=$(TAP_SYMBOLS) -I$(REPO)/rtl/dlink -I$(REPO)/rtl/lane \
	    --top-module port_unit_tb --Mdir $(BUILD)/obj -o Vport_unit \
	    -CFLAGS "-O2 -std=c++17 -I$(REPO)/model/include -I$(REPO)/tb/partner" \
	    $(abspath lint.vlt) $(PARTNER) $(BENCH) $(filter %.v,$(LANE) $(DLINK) $(COMMON) $(TOP) $(PRIMS)) $(RETRY) \
	    $(PARTNER_CXX) $(MODEL) \
	    > $(BUILD)/build.log 2>&1 || { tail -40 $(BUILD)/build.log; false; }

clean:
	rm -rf $(BUILD)
