SHELL         := bash
.SHELLFLAGS   := -eo pipefail -c
.DEFAULT_GOAL := ci
.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: FORCE lint synth synth-ooc pnr pack pack-check pin-timing model test test-common check-pinout check-flow \
        faults ci release sim-long gate-smoke four-state coverage clean

PYTHON    ?= python3
YOSYS     ?= yosys
NEXTPNR   ?= nextpnr-ecp5
ECPPACK   ?= ecppack
VERILATOR ?= verilator

BUILD ?= build
TOP   := marsala_top

# SOURCES
PKG        ?= rtl/tsn_pkg.sv
CORE       ?= rtl/switch_core.sv
RTL_OTHERS := $(sort $(filter-out rtl/tsn_pkg.sv rtl/switch_core.sv,$(wildcard rtl/*.sv rtl/*/*.sv)))
RTL_FILES  ?= $(PKG) $(filter %_pkg.sv,$(RTL_OTHERS)) $(filter-out %_pkg.sv,$(RTL_OTHERS)) $(CORE)
PRIM_FILES := $(sort $(wildcard sim/prims/*.sv))
LPF        := constraints/marsala.lpf

# DEVICE
DEVICE  := --85k
PACKAGE := CABGA554
SPEED   ?= 8

# The committed seed comes first, the others are only reported.
SEED     := 1
SEEDS    ?= $(SEED) 2 3 4
PNR_JOBS ?= 4

# The regions of flow/regions.tsv hang the placer's legaliser on the RTL since c429fdc (doc/flow.rst).
REGIONS := off

# Step by which router2's present-congestion cost grows each iteration (doc/flow.rst).
PRESENT_GROWTH := 0.02
ROUTE_TIMING   := on

# Exploratory runs only. The release target refuses it.
TIMING_ALLOW_FAIL ?=

# Clocks without register paths: clk_ref feeds only the PLL and clk_tx90 only the TXC output registers.
IDLE_CLOCKS := clk_ref,clk_tx90

UNITS := rx_port tx_port time_unit engine_site time_base classifier ingress_buffer fabric host_if host_frames register_tree frer_eliminate frer_replicate

# A stage reruns when the hash of its inputs, tools and settings changes, never on file dates.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

FORCE:

print-%:
	@echo '$($*)'

# LINT
$(BUILD)/lint/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) $(PRIM_FILES),$(shell $(VERILATOR) --version))

$(BUILD)/lint/done: $(BUILD)/lint/inputs.sha
	$(VERILATOR) --lint-only -Wall --timing --timescale-override 1ns/1ps --top-module $(TOP) \
	  $(RTL_FILES) $(PRIM_FILES) 2>&1 | tee $(@D)/lint.log
	touch $@

lint: $(BUILD)/lint/done

# SYNTHESIS
$(BUILD)/synth/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) flow/synth.tcl flow/ecp5_io_bb.v,$(shell $(YOSYS) -V))

$(BUILD)/synth/$(TOP).json: $(BUILD)/synth/inputs.sha
	TOP=$(TOP) OUT=$(@D) RTL_FILES="$(RTL_FILES)" $(YOSYS) -q -l $(@D)/yosys.log -c flow/synth.tcl
	$(PYTHON) scripts/utilization.py $(@D)/stat.json $@ > $(@D)/utilization.txt

synth: $(BUILD)/synth/$(TOP).json
	@cat $(BUILD)/synth/utilization.txt

# OUT-OF-CONTEXT UNITS
$(BUILD)/ooc/%/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) flow/synth.tcl flow/ecp5_io_bb.v flow/ooc/$*.lpf,$(shell $(YOSYS) -V; $(NEXTPNR) --version 2>&1) $(SPEED))

$(BUILD)/ooc/%/done: $(BUILD)/ooc/%/inputs.sha
	TOP=$* OUT=$(@D) RTL_FILES="$(RTL_FILES)" $(YOSYS) -q -l $(@D)/yosys.log -c flow/synth.tcl
	$(NEXTPNR) $(DEVICE) --package $(PACKAGE) --speed $(SPEED) --out-of-context --json $(@D)/$*.json \
	  --lpf flow/ooc/$*.lpf --lpf-allow-unconstrained --placer static --seed $(SEED) --threads 1 --timing-allow-fail \
	  --report $(@D)/report.json -l $(@D)/nextpnr.log > /dev/null 2>&1 || { tail -n 20 $(@D)/nextpnr.log; exit 1; }
	touch $@

synth-ooc:
	$(MAKE) --no-print-directory -j$(PNR_JOBS) -k $(UNITS:%=$(BUILD)/ooc/%/done)
	$(PYTHON) scripts/timing_report.py --ooc $(foreach u,$(UNITS),--run $(u)=$(BUILD)/ooc/$(u) --lpf $(u)=flow/ooc/$(u).lpf)

# QSPI PIN TIMING
# The slave alone on the chip's QSPI pins, placed and routed, and its read data path from the SCK
# pin to the IO pins checked against the host interface budget (doc/units/host_if.rst, Pin budget).
# nextpnr models neither the clock insertion nor the output buffer, which enter as one assumed figure.
PIN_RTL     := rtl/tsn_pkg.sv rtl/host/host_pkg.sv rtl/common/async_fifo.sv rtl/common/sync_bit.sv \
               rtl/common/pulse_sync.sv rtl/common/reset_sync.sv rtl/host/host_qspi.sv flow/pins/qspi_pins.sv
PIN_BUDGET  := 14.0
PIN_ASSUMED := 9.0
PIN_PADS    := $(foreach q,0 1 2 3,--pad 'g_qspi[$(q)].u_pad')

$(BUILD)/pins/inputs.sha: FORCE
	$(call stamp,$(PIN_RTL) flow/synth.tcl flow/ecp5_io_bb.v flow/pins/qspi_buffers.tsv $(LPF) scripts/clock_globals.py,$(shell $(YOSYS) -V; $(NEXTPNR) --version 2>&1) $(SPEED))

$(BUILD)/pins/report.json: $(BUILD)/pins/inputs.sha
	TOP=qspi_pins OUT=$(@D) RTL_FILES="$(PIN_RTL)" $(YOSYS) -q -l $(@D)/yosys.log -c flow/synth.tcl
	$(PYTHON) scripts/clock_globals.py --json $(@D)/qspi_pins.json --top qspi_pins --table flow/pins/qspi_buffers.tsv \
	  --lpf $(LPF) --out $(@D)/globals.json > $(@D)/globals.txt
	$(NEXTPNR) $(PNR_FLAGS) --json $(@D)/globals.json --placer static --router router2 --seed $(SEED) --threads 1 \
	  --report $@.new --detailed-timing-report -l $(@D)/nextpnr.log > /dev/null 2>&1 || { tail -n 20 $(@D)/nextpnr.log; exit 1; }
	mv -f $@.new $@

pin-timing: $(BUILD)/pins/report.json
	$(PYTHON) scripts/pin_timing.py --report $< $(PIN_PADS) --budget $(PIN_BUDGET) --assumed $(PIN_ASSUMED)

# PLACE AND ROUTE
# Every clock has its own DCCA, so global promotion is off. The buffers get their sites and a name
# order that makes nextpnr give the logic-driving networks first pick (scripts/clock_globals.py).
# The block RAMs are fixed by port before placement (flow/nextpnr_floorplan.py), the first stage of
# each broadcast line between the time unit and a port half way along it (flow/nextpnr_relays.py), and the logic of
# each port, the fabric and the time base is held to the regions of flow/regions.tsv.
GLOBAL_FILES := flow/clock_buffers.tsv scripts/clock_globals.py flow/nextpnr_globals.py
PLAN_FILES   := flow/block_ram_plan.tsv flow/nextpnr_floorplan.py flow/nextpnr_relays.py flow/regions.tsv flow/nextpnr_regions.py \
                flow/nextpnr_rebind.py scripts/route_settings.py
PNR_FLAGS    := $(DEVICE) --package $(PACKAGE) --speed $(SPEED) --lpf $(LPF) --no-promote-globals

$(BUILD)/globals/inputs.sha: $(BUILD)/synth/$(TOP).json FORCE
	$(call stamp,$< $(LPF) $(GLOBAL_FILES),)

$(BUILD)/globals/$(TOP).json: $(BUILD)/globals/inputs.sha
	$(PYTHON) scripts/clock_globals.py --json $(BUILD)/synth/$(TOP).json --top $(TOP) --table flow/clock_buffers.tsv \
	  --lpf $(LPF) --out $@ --aliases $(@D)/clock_aliases.txt > $(@D)/globals.txt

$(BUILD)/pnr/inputs.sha: $(BUILD)/globals/$(TOP).json FORCE
	$(call stamp,$< $(LPF) $(GLOBAL_FILES) $(PLAN_FILES),$(shell $(NEXTPNR) --version 2>&1) $(SPEED) $(TIMING_ALLOW_FAIL) $(PRESENT_GROWTH) $(ROUTE_TIMING) $(REGIONS))

# Placement and routing are timing-driven. nextpnr takes the settings stored in a netlist over its
# command line, so the router settings go to the placement run as well, and the routing run loads
# the written placement with its timing mode and the congestion growth set by
# scripts/route_settings.py. Router2 writes its heat maps under heat/ for scripts/congestion_report.py.
# A seed that fails still leaves its log, so every seed is reported.
$(BUILD)/pnr/seed%/done: $(BUILD)/pnr/inputs.sha
	@mkdir -p $(@D)/heat
	rm -f $(@D)/$(TOP).config $(@D)/report.json $(@D)/placed.json $(@D)/heat/*.csv
	( $(NEXTPNR) $(PNR_FLAGS) --json $(BUILD)/globals/$(TOP).json \
	    --pre-place flow/nextpnr_globals.py --pre-place flow/nextpnr_floorplan.py --pre-place flow/nextpnr_relays.py $(if $(filter on,$(REGIONS)),--pre-place flow/nextpnr_regions.py) \
	    --placer static --seed $* --threads 1 $(if $(TIMING_ALLOW_FAIL),--timing-allow-fail) \
	    --router router2 --router2-alt-weights \
	    --no-route --write $(@D)/placed.json -l $(@D)/place.log > $(@D)/place.txt 2>&1 && \
	  $(PYTHON) scripts/route_settings.py --present-growth $(PRESENT_GROWTH) --timing-driven $(ROUTE_TIMING) \
	    $(@D)/placed.json $(@D)/route_in.json && \
	  $(NEXTPNR) $(PNR_FLAGS) --json $(@D)/route_in.json --no-pack --no-place \
	    --pre-route flow/nextpnr_rebind.py --pre-route flow/nextpnr_globals.py \
	    --router router2 --router2-alt-weights --router2-heatmap $(@D)/heat/router2 --threads 1 \
	    $(if $(TIMING_ALLOW_FAIL),--timing-allow-fail) \
	    --report $(@D)/report.json --textcfg $(@D)/$(TOP).config --write $(@D)/routed.json -l $(@D)/nextpnr.log \
	    > $(@D)/console.txt 2>&1 ) && echo 0 > $(@D)/status || echo $$? > $(@D)/status
	rm -f $(@D)/route_in.json
	touch $@

pnr: $(BUILD)/globals/$(TOP).json
	$(MAKE) --no-print-directory -j$(PNR_JOBS) $(SEEDS:%=$(BUILD)/pnr/seed%/done)
	$(foreach s,$(SEEDS),$(PYTHON) scripts/clock_globals.py --json $(BUILD)/globals/$(TOP).json --top $(TOP) \
	  --log $(BUILD)/pnr/seed$(s)/nextpnr.log;)
	$(PYTHON) scripts/timing_report.py --lpf all=$(LPF) --idle $(IDLE_CLOCKS) --committed $(SEED) --hold \
	  --aliases $(BUILD)/globals/clock_aliases.txt \
	  $(if $(TIMING_ALLOW_FAIL),--allow-fail) $(foreach s,$(SEEDS),--run $(s)=$(BUILD)/pnr/seed$(s))

# BITSTREAM
$(BUILD)/pack/$(TOP).bit: $(BUILD)/pnr/seed$(SEED)/done
	@mkdir -p $(@D)
	test -s $(BUILD)/pnr/seed$(SEED)/$(TOP).config || { echo "no routed result for seed $(SEED)" >&2; exit 1; }
	$(ECPPACK) --compress --input $(BUILD)/pnr/seed$(SEED)/$(TOP).config --bit $@

pack: $(BUILD)/pack/$(TOP).bit

# Pins, I/O types, primitives, the global network plan and the regions are legal for the device
# without placing the design.
$(BUILD)/packcheck/inputs.sha: $(BUILD)/globals/$(TOP).json FORCE
	$(call stamp,$< $(LPF) $(GLOBAL_FILES) $(PLAN_FILES) flow/pack_check.py,$(shell $(NEXTPNR) --version 2>&1) $(SPEED))

$(BUILD)/packcheck/done: $(BUILD)/packcheck/inputs.sha
	$(NEXTPNR) $(PNR_FLAGS) --json $(BUILD)/globals/$(TOP).json --run flow/pack_check.py --run flow/nextpnr_relays.py --run flow/nextpnr_regions.py --threads 1 \
	  -l $(@D)/nextpnr.log > $(@D)/console.txt 2>&1 || { tail -n 20 $(@D)/console.txt; exit 1; }
	grep '^pack_check:' $(@D)/console.txt
	touch $@

pack-check: $(BUILD)/packcheck/done

# CHECKS AND TESTS
check-pinout:
	$(PYTHON) scripts/check_pinout.py --lpf $(LPF) --doc doc/pinout.rst --top rtl/top/$(TOP).sv

check-flow:
	$(PYTHON) scripts/check_flow.py

model:
	bash model/run_models.sh

test:
	BUILD=$(abspath $(BUILD)) bash tests/run_all.sh

test-common:
	BUILD=$(abspath $(BUILD)) bash tests/common/run.sh

faults:
	$(PYTHON) scripts/plant_faults.py run --checks pinout,flow,test-common,lint,unit-host_if,unit-register_tree --work $(BUILD)/faults

# Synthesis and the pack check take longest, so they run beside the other steps.
CI_STEPS      := lint test check-pinout check-flow pin-timing faults
CI_BACKGROUND := synth pack-check

ci:
	@mkdir -p $(BUILD)/ci; rm -f $(BUILD)/ci/*.status $(BUILD)/ci/*.log; \
	( for step in $(CI_BACKGROUND); do \
	    begin=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step > $(BUILD)/ci/$$step.log 2>&1; then status=0; else status=1; fi; \
	    echo "$$status $$(( $$(date +%s) - begin ))" > $(BUILD)/ci/$$step.status; \
	    [ $$status -eq 0 ] || break; \
	  done ) & \
	background=$$!; passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; begin=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); result=passed; \
	  else failed=$$((failed + 1)); result=FAILED; fi; \
	  echo "=== $$step $$result in $$(( $$(date +%s) - begin )) s"; \
	done; \
	wait $$background; \
	for step in $(CI_BACKGROUND); do \
	  echo "=== $$step"; \
	  if [ -f $(BUILD)/ci/$$step.log ]; then cat $(BUILD)/ci/$$step.log; fi; \
	  if [ -f $(BUILD)/ci/$$step.status ] && read -r status seconds < $(BUILD)/ci/$$step.status && [ "$$status" = 0 ]; then \
	    passed=$$((passed + 1)); echo "=== $$step passed in $$seconds s"; \
	  else failed=$$((failed + 1)); echo "=== $$step FAILED (or did not run)"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# RELEASE
sim-long gate-smoke four-state coverage:
	@echo "$@: not wired up yet" >&2; exit 1

ifneq ($(filter release,$(MAKECMDGOALS)),)
ifneq ($(TIMING_ALLOW_FAIL),)
$(error release never runs with TIMING_ALLOW_FAIL)
endif
endif

release:
	$(MAKE) --no-print-directory pnr pack sim-long gate-smoke four-state coverage

clean:
	rm -rf $(addprefix $(BUILD)/,lint synth globals ooc pnr pack packcheck faults tests)
