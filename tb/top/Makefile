# Top-level testbench. Every scenario is one run of the same binary.
ROOT      := $(abspath ../..)
BUILD     ?= $(ROOT)/build/tb
VERILATOR ?= verilator
JOBS      ?= 4
SEED      ?= 1

PKG       := $(ROOT)/rtl/tsn_pkg.sv
RTL_ALL   := $(sort $(filter-out $(PKG) $(ROOT)/rtl/switch_core.sv,$(wildcard $(ROOT)/rtl/*.sv $(ROOT)/rtl/*/*.sv)))
RTL       := $(PKG) $(filter %_pkg.sv,$(RTL_ALL)) $(filter-out %_pkg.sv,$(RTL_ALL)) $(ROOT)/rtl/switch_core.sv
PRIMS     := $(sort $(wildcard $(ROOT)/sim/prims/*.sv))
COMMON    := $(sort $(wildcard $(ROOT)/rtl/common/*.sv))
TB_SV     := tb_dpi.sv rgmii_rx_bfm.sv rgmii_tx_mon.sv host_model.sv mdio_phy.sv tb_top.sv
TB_CPP    := bench.cpp checker.cpp scenarios.cpp $(sort $(wildcard scen_*.cpp)) $(ROOT)/refmodel/model.cpp
TB_HDR    := bench.hpp $(ROOT)/refmodel/model.hpp $(ROOT)/refmodel/frame.hpp
TB_CPP    += host_frames.cpp gptp.cpp
TB_HDR    += host_frames.hpp gptp.hpp

VFLAGS := --binary --timing --assert -j $(JOBS) --timescale-override 1ns/1fs --top-module tb_top \
          -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -O2 \
          -CFLAGS "-std=c++17 -O2 -I$(ROOT)/refmodel -I$(CURDIR)"

CI_LIST   := $(ROOT)/tests/cases/ci.list
FULL_LIST := $(ROOT)/tests/cases/full.list

.PHONY: build build-stub ci full run run-stub stub-faults model-test clean

# BUILDS
$(BUILD)/real/Vtb_top: $(RTL) $(PRIMS) $(TB_SV) $(TB_CPP) $(TB_HDR)
	@mkdir -p $(@D)
	$(VERILATOR) $(VFLAGS) +define+TB_GRANT_PROBE --Mdir $(@D) -o Vtb_top $(RTL) $(PRIMS) $(TB_SV) $(TB_CPP) > $(@D)/build.log 2>&1 \
	  || { tail -40 $(@D)/build.log; rm -f $@; exit 1; }

# The loop stand-in replaces switch_core, for checks of the testbench itself.
$(BUILD)/stub/Vtb_top: stub/switch_core.sv $(ROOT)/rtl/top/marsala_top.sv $(PRIMS) $(TB_SV) $(TB_CPP) $(TB_HDR)
	@mkdir -p $(@D)
	$(VERILATOR) $(VFLAGS) --Mdir $(@D) -o Vtb_top $(COMMON) stub/switch_core.sv \
	  $(ROOT)/rtl/top/marsala_top.sv $(PRIMS) $(TB_SV) $(TB_CPP) > $(@D)/build.log 2>&1 \
	  || { tail -40 $(@D)/build.log; exit 1; }

build: $(BUILD)/real/Vtb_top
build-stub: $(BUILD)/stub/Vtb_top

# RUNS
run: build
	$(BUILD)/real/Vtb_top +scenario=$(SCENARIO) +seed=$(SEED) $(if $(FULL),+full=1)

run-stub: build-stub
	$(BUILD)/stub/Vtb_top +scenario=$(or $(SCENARIO),stub_loop) +seed=$(SEED) $(if $(FAULT),+stub_fault=$(FAULT))

# The model's own tests and the testbench self-check come first, the design's scenarios last.
ci: model-test stub-faults
	$(MAKE) --no-print-directory build || true
	./run_list.sh $(BUILD)/real/Vtb_top $(CI_LIST) $(BUILD)/logs/ci

full: build
	FULL=1 ./run_list.sh $(BUILD)/real/Vtb_top $(FULL_LIST) $(BUILD)/logs/full

# Each planted fault of the stand-in must make the checker fail.
stub-faults: build-stub
	./stub_faults.sh $(BUILD)/stub/Vtb_top $(BUILD)/logs/stub

model-test:
	$(MAKE) -C $(ROOT)/refmodel BUILD=$(BUILD)/refmodel test

clean:
	rm -rf $(BUILD)/real $(BUILD)/stub $(BUILD)/logs
