# Golden image: the shared shell netlist with the golden core, placed around the locked shell

GOLDEN_OUT  := $(BUILD)/golden
GOLDEN_SEED ?= 1
GOLDEN_LOCK ?= 1
GOLDEN_PNR  := $(GOLDEN_OUT)/seed$(GOLDEN_SEED)
GOLDEN_RTL  := $(filter-out rtl/core/%,$(RTL)) $(wildcard rtl/golden/*.sv)
GOLDEN_BIT  := $(GOLDEN_PNR)/gisors.bit

.PHONY: golden golden-lint golden-synth golden-pnr test-golden

golden-lint:
	verilator --lint-only -Wall --timing -Wno-DECLFILENAME -Wno-MULTITOP -Wno-PINCONNECTEMPTY \
	  --timescale 1ns/1ps --top-module gisors_top -GVARIANT=15 +define+GISORS_GOLDEN flow/lint.vlt $(GOLDEN_RTL) $(MODELS)

# Top and golden core with the shell as a black box. The golden core takes the
# variant core's instance name only under GISORS_GOLDEN, and read_slang takes
# that define from the source list.
$(GOLDEN_OUT)/synth.inputs: FORCE
	$(call stamp,$(GOLDEN_RTL) flow/synth.tcl flow/synth_cells.tcl,15 GISORS_GOLDEN)

$(GOLDEN_OUT)/top.json: $(GOLDEN_OUT)/synth.inputs
	BUILD_VARIANT_DIR=$(GOLDEN_OUT) VARIANT_ID=15 RTL_SOURCES="-DGISORS_GOLDEN $(GOLDEN_RTL)" TMPDIR=/tmp \
	  yosys -q -l $(GOLDEN_OUT)/synth.log -c flow/synth.tcl || { rm -f $@; grep -A4 "error:" $(GOLDEN_OUT)/synth.log | head -40; exit 1; }

$(GOLDEN_OUT)/join.inputs: $(GOLDEN_OUT)/top.json $(SHELL_OUT)/shell.json FORCE
	$(call stamp,$(GOLDEN_OUT)/top.json $(SHELL_OUT)/shell.json $(SHELL_FROZEN) flow/synth_join.tcl flow/shell_netlist.py,golden)

$(GOLDEN_OUT)/gisors.json: $(GOLDEN_OUT)/join.inputs
	$(PYTHON) flow/shell_netlist.py check $(SHELL_OUT)/shell.json --frozen $(SHELL_FROZEN)
	BUILD_VARIANT_DIR=$(GOLDEN_OUT) SHELL_JSON=$(SHELL_OUT)/shell.json TMPDIR=/tmp \
	  yosys -q -l $(GOLDEN_OUT)/join.log -c flow/synth_join.tcl || { rm -f $@; exit 1; }
	$(PYTHON) flow/shell_netlist.py seam $@ || { rm -f $@; exit 1; }
	$(PYTHON) flow/shell_netlist.py joined $@ --shell $(SHELL_OUT)/shell.json --top-netlist $(GOLDEN_OUT)/top.json \
	  --list $(GOLDEN_OUT)/shell_cells.txt || { rm -f $@; exit 1; }

golden-synth: $(GOLDEN_OUT)/gisors.json
	@grep -E "cells$$|LUT4|TRELLIS_FF|DP16KD|EHXPLLL" $(GOLDEN_OUT)/utilization.txt | head -20

# Place and route with the shell cells bound where the committed lock puts
# them, and the golden core kept out of the shell regions. GOLDEN_LOCK=0 places
# the shell freely and is only for a run before the lock exists.
$(GOLDEN_PNR)/pnr.inputs: $(GOLDEN_OUT)/gisors.json FORCE
	$(call stamp,$(GOLDEN_OUT)/gisors.json $(LPF) flow/golden_place.py $(if $(filter 1,$(GOLDEN_LOCK)),$(SHELL_LOCK) flow/shell_lock.py),$(GOLDEN_SEED) $(PLACER) $(ROUTER) lock=$(GOLDEN_LOCK))

$(GOLDEN_PNR)/gisors.config: $(GOLDEN_PNR)/pnr.inputs $(GOLDEN_OUT)/gisors.json
	@if [ "$(GOLDEN_LOCK)" = 1 ] && [ ! -f $(SHELL_LOCK) ]; then \
	  echo "golden: $(SHELL_LOCK) is missing, so the shell cannot be locked (GOLDEN_LOCK=0 places it freely)"; exit 1; fi
	rm -f $(GOLDEN_PNR)/report.json $(GOLDEN_PNR)/gisors.config.tmp $(GOLDEN_PNR)/routed.json
	$(PYTHON) flow/shell_lock.py chain --out $(GOLDEN_PNR)/preplace.py --lock $(SHELL_LOCK) flow/golden_place.py $(if $(filter 1,$(GOLDEN_LOCK)),flow/shell_lock.py)
	nextpnr-ecp5 $(DEVICE_FLAGS) --json $(GOLDEN_OUT)/gisors.json --lpf $(LPF) \
	  --placer $(PLACER) --router $(ROUTER) --seed $(GOLDEN_SEED) --report $(GOLDEN_PNR)/report.json \
	  --pre-place $(GOLDEN_PNR)/preplace.py \
	  --write $(GOLDEN_PNR)/routed.json --textcfg $(GOLDEN_PNR)/gisors.config.tmp --log $(GOLDEN_PNR)/pnr.log; \
	status=$$?; \
	$(PYTHON) flow/check_timing.py $(GOLDEN_PNR)/report.json --log $(GOLDEN_PNR)/pnr.log || status=1; \
	if [ -f $(GOLDEN_PNR)/routed.json ]; then \
	  $(PYTHON) flow/check_cdc.py --routed $(GOLDEN_PNR)/routed.json --out $(GOLDEN_PNR)/cdc --image golden || status=1; \
	  $(PYTHON) flow/check_inputs.py $(GOLDEN_PNR)/routed.json || status=1; \
	else echo "check_cdc, check_inputs: no routed design"; status=1; fi; \
	$(if $(filter 1,$(GOLDEN_LOCK)),$(PYTHON) flow/shell_lock.py check $(GOLDEN_PNR)/routed.json --lock $(SHELL_LOCK) --keep-out regions || status=1;) \
	if [ $$status -eq 0 ]; then mv $(GOLDEN_PNR)/gisors.config.tmp $@; else exit 1; fi

golden-pnr: $(GOLDEN_PNR)/gisors.config

$(GOLDEN_BIT): $(GOLDEN_PNR)/gisors.config
	ecppack --compress $< $@

# Both variants' flash images take the golden image, so it is built under a
# lock and a run that waited finds it up to date.
golden:
	$(MAKE) pins PINS_DIR=$(GOLDEN_OUT)/pins
	@mkdir -p $(GOLDEN_OUT)
	flock $(GOLDEN_OUT)/golden.lock $(MAKE) $(GOLDEN_BIT)

test-golden:
	bash tb/golden/run.sh
