# Unit testbenches

ROOT  := $(abspath ../..)
BUILD ?= $(ROOT)/build/unit/$(SYNC)
SEEDS ?= 1 2 3

# Set SYNC=model to replace the synchronizer with one that resolves at random
SYNC ?= rtl
ifeq ($(SYNC),model)
SYNC_FILE := common/bpp_sync_metastable.sv
SYNC_DEFINE := -DSYNC_MODEL
else
SYNC_FILE := $(ROOT)/rtl/bpp_sync.sv
endif

RTL_CLOCKS := $(SYNC_FILE) $(ROOT)/rtl/bpp_clock_gate.sv \
              $(ROOT)/rtl/bpp_clocks.sv $(ROOT)/rtl/bpp_resets.sv
CELLS      := $(ROOT)/sim/cells/ICGx2_ASAP7_75t_L.v

bridge_FILES := $(RTL_CLOCKS) $(ROOT)/rtl/bpp_bridge.sv $(CELLS) \
                common/core_responder.sv bridge/tb_bridge.sv
sram_FILES   := $(ROOT)/rtl/bpp_sram_sp_256x64.sv $(ROOT)/rtl/bpp_sram_tp_128x64.sv \
                $(ROOT)/rtl/bpp_clock_gate.sv $(ROOT)/sim/fakeram_256x64.v \
                $(ROOT)/sim/fakeregfile_128x64.v $(CELLS) sram/tb_sram.sv
clocks_FILES := $(RTL_CLOCKS) $(CELLS) clocks/tb_clocks.sv
ahb_FILES    := $(RTL_CLOCKS) $(ROOT)/rtl/bpp_bridge.sv $(ROOT)/rtl/bpp_ahb.sv $(CELLS) \
                common/core_responder.sv ahb/ahb_monitor.sv ahb/tb_ahb.sv

VERILATOR_FLAGS := --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
                   --x-assign unique --x-initial unique --assert $(SYNC_DEFINE)

.PHONY: all sram clocks bridge ahb
all: sram clocks bridge ahb

# Build a bench and run it from a random start for each seed
define bench
$(1): $(BUILD)/$(1)/Vtb_$(1)
	@for seed in $(SEEDS); do \
	  echo "unit $(1): seed $$$$seed"; \
	  $(BUILD)/$(1)/Vtb_$(1) +verilator+seed+$$$$seed +verilator+rand+reset+2 $(ARGS) \
	    > $(BUILD)/$(1)/seed$$$$seed.log 2>&1; \
	  grep -E '^(BENCH|tb_$(1): [0-9])' $(BUILD)/$(1)/seed$$$$seed.log; \
	  grep -q '^BENCH PASS' $(BUILD)/$(1)/seed$$$$seed.log || exit 1; \
	  ! grep -q -E '^BENCH FAIL|%Error' $(BUILD)/$(1)/seed$$$$seed.log || exit 1; \
	done

$(BUILD)/$(1)/Vtb_$(1): $$($(1)_FILES)
	@mkdir -p $(BUILD)/$(1)
	verilator $(VERILATOR_FLAGS) --top-module tb_$(1) --Mdir $(BUILD)/$(1) $$($(1)_FILES) > $(BUILD)/$(1)/build.log 2>&1 || (tail -n 30 $(BUILD)/$(1)/build.log; exit 1)
endef

$(foreach unit,sram clocks bridge ahb,$(eval $(call bench,$(unit))))
