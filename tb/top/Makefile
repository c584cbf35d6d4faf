ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/tbtop
MODEL_LIB := $(ROOT)/build/model/librecmodel.a
HERE := $(abspath .)

# the design: rtl/files.f (one path per line, from the repository root) and the ECP5 cell models
FILE_LIST := $(ROOT)/rtl/files.f
DUT_FILES ?= $(addprefix $(ROOT)/,$(shell grep -v '^[[:space:]]*\(\#\|$$\)' $(FILE_LIST) 2>/dev/null)) \
             $(wildcard $(ROOT)/tb/prims/*.v)
DUT_CXX ?=
DUT_NAME ?= rtl
OBJ := $(BUILD)/$(DUT_NAME)
BINARY := $(OBJ)/Vtb_recorder

TB_SOURCES := $(ROOT)/tb/partner/link_partner_dpi.sv $(ROOT)/tb/partner/link_partner.sv \
              $(ROOT)/tb/flash/flash_channel.sv $(ROOT)/tb/spinor/spinor_dpi.sv $(ROOT)/tb/spinor/spinor_pins.sv \
              $(HERE)/tb_recorder.sv
TB_CXX := $(ROOT)/tb/partner/partner.cpp $(ROOT)/tb/partner/partner_dpi.cpp \
          $(ROOT)/tb/flash/flash_model.cpp $(ROOT)/tb/spinor/spinor_dpi.cpp $(ROOT)/tb/spinor/spinor.cpp \
          $(HERE)/scoreboard.cpp
TB_HEADERS := $(ROOT)/tb/partner/partner.h $(ROOT)/tb/flash/flash_model.h $(ROOT)/tb/spinor/spinor.h
INCLUDES := $(addprefix +incdir+,$(wildcard $(ROOT)/rtl/*))

VERILATOR_FLAGS := --binary --timing --threads 1 -O2 --x-assign fast --x-initial fast -j 3 \
                   -Wno-fatal -Wno-lint -Wno-style --top-module tb_recorder
CXX_FLAGS := -std=c++17 -I$(ROOT)/model/include -I$(ROOT)/tb/partner -I$(ROOT)/tb/flash -I$(ROOT)/tb/spinor
# The design and the models are compiled with -O2. The testbench module's own
# code is one coroutine of some 17 MB of C++, which gcc takes most of an hour
# to optimize, so optimize.mk compiles it without optimization.
VERILATOR_FLAGS += --MAKEFLAGS --file=$(CURDIR)/optimize.mk

# The golden firmware runs in every test. COMMANDS=firmware sends the file
# commands to it through the HOST registers instead of to the file engine and
# playback registers, and FIRMWARE_ARGS= runs the processor's idle image.
FIRMWARE_BUILD := $(BUILD)/firmware
FIRMWARE := $(FIRMWARE_BUILD)/golden.hex
COMMANDS ?= registers
FIRMWARE_ARGS ?= +program=$(FIRMWARE) +commands=$(COMMANDS)

# array times at 1/100, so a program takes 2.5 us and an erase 20 us
SHORT_ARGS := +flash_config=time_scale=0.01 +timeout_us=20000 +sim_limit_us=60000 $(FIRMWARE_ARGS)
# the longest tests start first
SHORT_TESTS := playback_port_reset port_reset_ack port_reset_commit playback_all bad_blocks unknown_strength \
               bit_errors three_flows host_commands reset_port0 reset_port1 reg_clock_loss clock_drop \
               ecc_reset_decoding aligned16 relocate_lost lane_errors cold_restart_up warm_then_reset \
               window_error_cold smoke metadata_lost \
               erase_suspend channel_reset_tprog channel_reset_datain reset_ecc reset_channel3 program_failure \
               access_timeout reg_aliases
# written, not passing on the design: run outside CI until they do
PENDING_TESTS :=
LONG_ARGS := +flash_config=time_scale=1 +timeout_us=200000 +sim_limit_us=2000000 +words=65536 $(FIRMWARE_ARGS)
LONG_TESTS := aligned16 smoke lane_errors
# three_flows with 262,144 words per stream, about 105 ms of recording, at the
# assumed array times and with every program and erase at its maximum
FLOW_ARGS := +timeout_us=1000000 +sim_limit_us=4000000 +words=262144 $(FIRMWARE_ARGS)
JOBS ?= 10
TIME_LIMIT ?= 1500

.PHONY: build binary firmware short pending long long-assumed long-allmax fault-check firmware-fault-check clean

# the model library is brought up to date first, so that a build with nothing to do links nothing
build:
	$(MAKE) -C $(ROOT)/model lib
	$(MAKE) firmware
	$(MAKE) binary

firmware:
	$(MAKE) -C $(ROOT)/fw all BUILD=$(FIRMWARE_BUILD)

binary: $(BINARY)

$(FILE_LIST):
	@echo "missing $(FILE_LIST): the top level is not there to test"; false

$(BINARY): $(TB_SOURCES) $(TB_CXX) $(TB_HEADERS) $(DUT_FILES) $(MODEL_LIB) $(if $(filter rtl,$(DUT_NAME)),$(FILE_LIST))
	@mkdir -p $(OBJ)
	verilator $(VERILATOR_FLAGS) $(INCLUDES) --Mdir $(OBJ) -o Vtb_recorder -CFLAGS "$(CXX_FLAGS)" \
	    $(TB_SOURCES) $(DUT_FILES) $(TB_CXX) $(DUT_CXX) $(MODEL_LIB) > $(OBJ)/build.log 2>&1 \
	    || { tail -40 $(OBJ)/build.log; false; }

short: build
	sh run_tests.sh $(BINARY) $(OBJ)/short "$(SHORT_ARGS) $(ARGS)" $(JOBS) $(TIME_LIMIT) $(SHORT_TESTS)

pending: build
	sh run_tests.sh $(BINARY) $(OBJ)/pending "$(SHORT_ARGS) $(ARGS)" $(JOBS) $(TIME_LIMIT) $(PENDING_TESTS)

long: build
	sh run_tests.sh $(BINARY) $(OBJ)/long "$(LONG_ARGS) $(ARGS)" 1 86400 $(LONG_TESTS)

long-assumed: build
	sh run_tests.sh $(BINARY) $(OBJ)/long_assumed "+flash_config=time_scale=1 $(FLOW_ARGS) $(ARGS)" 1 86400 three_flows

long-allmax: build
	sh run_tests.sh $(BINARY) $(OBJ)/long_allmax "+flash_config=time_scale=1,times=maximum $(FLOW_ARGS) $(ARGS)" \
	    1 86400 three_flows

# Each bad run must fail on its own check: one corrupted expected byte,
# stream 5 recorded without its record bit, so that the design acknowledges
# words that never reach flash, and a played file compared one word off.
fault-check: build
	@mkdir -p $(OBJ)/fault
	@$(BINARY) +test=smoke $(SHORT_ARGS) +sb_corrupt=1 > $(OBJ)/fault/corrupt.log 2>&1; \
	echo $$? > $(OBJ)/fault/corrupt.status & \
	$(BINARY) +test=playback_all $(SHORT_ARGS) +play_corrupt=1 > $(OBJ)/fault/played.log 2>&1; \
	echo $$? > $(OBJ)/fault/played.status & \
	$(BINARY) +test=smoke $(SHORT_ARGS) +drop_stream=5 > $(OBJ)/fault/dropped.log 2>&1; \
	echo $$? > $(OBJ)/fault/dropped.status; wait
	@sh fault_check.sh $(OBJ)/fault corrupt 'bytes differ' dropped 'stream 5: 0 words in flash, 1500 acknowledged' \
	    played 'word 1 of stream 0 is 0x'

# CLOSE's page count of the first file compared with one page too many, and
# a placed access whose processor is not parked
firmware-fault-check: build
	@mkdir -p $(OBJ)/fault
	@$(BINARY) +test=host_commands $(SHORT_ARGS) +close_corrupt=1 > $(OBJ)/fault/close.log 2>&1; \
	echo $$? > $(OBJ)/fault/close.status & \
	$(BINARY) +test=reset_port0 $(SHORT_ARGS) +park_fault=1 > $(OBJ)/fault/park.log 2>&1; \
	echo $$? > $(OBJ)/fault/park.status; wait
	@sh fault_check.sh $(OBJ)/fault close 'CLOSE of stream 2 reports 2 pages, 3 expected' \
	    park 'the arbiter served the parked processor'

clean:
	rm -rf $(BUILD)/rtl
