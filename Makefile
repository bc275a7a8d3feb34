# gisors-hist build: lint, tests, synthesis, place and route, bitstream

VARIANT   ?= count
SEED      ?= 1
UNIT      ?=
OOC_MHZ   ?=
LOCK      ?= 1
FLOORPLAN ?= 1

ifeq ($(VARIANT),count)
VARIANT_ID := 0
EBR_PER_TABLE := 8
else ifeq ($(VARIANT),sum)
VARIANT_ID := 1
EBR_PER_TABLE := 6
else
$(error VARIANT must be count or sum)
endif

BUILD   ?= build
OUT     := $(BUILD)/$(VARIANT)
PYTHON  := python3

# Sources, packages first
PACKAGES := $(wildcard rtl/common/*_pkg.sv rtl/core/*_pkg.sv rtl/shell/*_pkg.sv)
RTL      := $(PACKAGES) $(filter-out $(PACKAGES),$(wildcard rtl/common/*.sv rtl/shell/*.sv rtl/core/*.sv rtl/top/*.sv)) $(RTL_EXTRA)
SHELL_RTL := $(filter rtl/common/% rtl/shell/%,$(RTL))
MODELS   := $(wildcard sim/ecp5/*.v)

# Device and flow settings
DEVICE_FLAGS  := --85k --package CABGA756 --speed 8
LPF           := flow/gisors.lpf
PLACER        := static
# With the narrow bank tables router1 routes COUNT in about ten minutes
ROUTER        := router1
EBR_LIMIT     := 146
TABLE_REGEX   := ^u_core\.g_bank\[(?P<bank>\d+)\]\.u_bank\.g_table\[(?P<table>\d+)\]\.
SEEDS_EXTRA   := 2 3 4
FULL_JOBS     ?= 4

# Unit testbenches, each run by its run.sh
UNIT_TESTS := bank batch clock_reset crossing datapath ebr host link readout sort

.PHONY: all lint pins pins-check shell shell-check shell-freeze shell-lock synth pack-only pnr pnr-only bit ooc model \
  test-units test-top faults full clean FORCE

all: synth

# Two runs side by side (make release runs COUNT and SUM together) must never
# write one file, so every output has one owner. A variant's files are written
# only by its own jobs, the pin check writes into the folder of the run that
# asked for it, and the shared stages (the stamps, the shell and the golden
# image) are written under a lock by whichever run gets it first. A run that
# waited finds them up to date and writes nothing. Python writes no bytecode
# into flow/ for the same reason.
export PYTHONDONTWRITEBYTECODE := 1

# Content stamps: a stage reruns only when the hash of its inputs changes
define stamp
	@mkdir -p $(dir $@)
	@flock $@.lock sh -c '{ sha256sum $(1); echo "$(2)"; } > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm -f $@.$$$$.new; else mv $@.$$$$.new $@; fi'
endef

# Lint
lint:
	verilator --lint-only -Wall --timing -Wno-DECLFILENAME -Wno-MULTITOP -Wno-PINCONNECTEMPTY \
	  --timescale 1ns/1ps --top-module gisors_top -GVARIANT=0 flow/lint.vlt $(RTL) $(MODELS)
	verilator --lint-only -Wall --timing -Wno-DECLFILENAME -Wno-MULTITOP -Wno-PINCONNECTEMPTY \
	  --timescale 1ns/1ps --top-module gisors_top -GVARIANT=1 flow/lint.vlt $(RTL) $(MODELS)

# Pin plan: regenerate from the Trellis database and compare with the committed files
PINS_DIR ?= $(OUT)/pins

pins:
	@mkdir -p $(PINS_DIR)
	$(PYTHON) flow/pinplan.py generate --lpf $(PINS_DIR)/gisors.lpf --rst $(PINS_DIR)/pinplan.rst
	diff -u $(LPF) $(PINS_DIR)/gisors.lpf
	diff -u doc/pinplan.rst $(PINS_DIR)/pinplan.rst

pins-check: $(OUT)/gisors.json pins
	$(PYTHON) flow/pinplan.py check --lpf $(LPF) --netlist $(OUT)/gisors.json

# Shell synthesis, once for every variant
SHELL_OUT    := $(BUILD)/shell
SHELL_FROZEN := flow/shell_frozen.txt

$(SHELL_OUT)/synth.inputs: FORCE
	$(call stamp,$(SHELL_RTL) flow/synth_shell.tcl flow/synth_cells.tcl flow/shell_netlist.py flow/check_inputs.py,shell)

# A run that waited for the lock finds the netlist newer than its stamp.
$(SHELL_OUT)/shell.json: $(SHELL_OUT)/synth.inputs
	flock $(SHELL_OUT)/shell.lock sh -c 'if [ $@ -nt $< ]; then echo "shell: built by another run"; exit 0; fi; \
	  SHELL_DIR=$(SHELL_OUT) SHELL_SOURCES="$(SHELL_RTL)" TMPDIR=/tmp \
	    yosys -q -l $(SHELL_OUT)/synth.log -c flow/synth_shell.tcl || { grep -A4 "error:" $(SHELL_OUT)/synth.log | head -40; exit 1; }; \
	  $(PYTHON) flow/shell_netlist.py tie $(SHELL_OUT)/shell_synth.json --out $@.tmp && $(PYTHON) flow/check_inputs.py $@.tmp && mv $@.tmp $@'

shell: $(SHELL_OUT)/shell.json

shell-check: $(SHELL_OUT)/shell.json
	$(PYTHON) flow/shell_netlist.py check $< --frozen $(SHELL_FROZEN)

# Only at the freeze: record the shell netlist that every later build must match
shell-freeze: $(SHELL_OUT)/shell.json
	$(PYTHON) flow/shell_netlist.py freeze $< --frozen $(SHELL_FROZEN)

# Top and variant core, with the shell as a black box
$(OUT)/synth.inputs: FORCE
	$(call stamp,$(RTL) flow/synth.tcl flow/synth_cells.tcl,$(VARIANT_ID))

$(OUT)/top.json: $(OUT)/synth.inputs
	BUILD_VARIANT_DIR=$(OUT) VARIANT_ID=$(VARIANT_ID) RTL_SOURCES="$(RTL)" TMPDIR=/tmp \
	  yosys -q -l $(OUT)/synth.log -c flow/synth.tcl || { rm -f $@; grep -A4 "error:" $(OUT)/synth.log | head -40; exit 1; }

# Joined netlist: the frozen shell is flattened in unchanged, then the checks run
$(OUT)/join.inputs: $(OUT)/top.json $(SHELL_OUT)/shell.json FORCE
	$(call stamp,$(OUT)/top.json $(SHELL_OUT)/shell.json $(SHELL_FROZEN) flow/synth_join.tcl flow/shell_netlist.py \
	  flow/check_ebr.py flow/check_kept_copies.py,$(EBR_PER_TABLE) $(TABLE_REGEX))

$(OUT)/gisors.json: $(OUT)/join.inputs
	$(PYTHON) flow/shell_netlist.py check $(SHELL_OUT)/shell.json --frozen $(SHELL_FROZEN)
	BUILD_VARIANT_DIR=$(OUT) SHELL_JSON=$(SHELL_OUT)/shell.json TMPDIR=/tmp \
	  yosys -q -l $(OUT)/join.log -c flow/synth_join.tcl || { rm -f $@; exit 1; }
	$(PYTHON) flow/shell_netlist.py seam $@ || { rm -f $@; exit 1; }
	$(PYTHON) flow/shell_netlist.py joined $@ --shell $(SHELL_OUT)/shell.json --top-netlist $(OUT)/top.json \
	  --list $(OUT)/shell_cells.txt || { rm -f $@; exit 1; }
	$(PYTHON) flow/check_ebr.py $@ --variant $(VARIANT) --limit $(EBR_LIMIT) --ebr-per-table $(EBR_PER_TABLE) \
	  --table-regex '$(TABLE_REGEX)' --report $(OUT)/ebr.txt || { rm -f $@; exit 1; }
	$(PYTHON) flow/check_kept_copies.py $@ || { rm -f $@; exit 1; }

synth: $(OUT)/gisors.json
	@grep -E "cells$$|LUT4|TRELLIS_FF|DP16KD|PDPW16KD|EHXPLLL" $(OUT)/utilization.txt | head -20

# Packing only
$(OUT)/pack.inputs: FORCE
	$(call stamp,$(OUT)/gisors.json $(LPF),pack)

$(OUT)/pack.done: $(OUT)/pack.inputs $(OUT)/gisors.json
	nextpnr-ecp5 $(DEVICE_FLAGS) --json $(OUT)/gisors.json --lpf $(LPF) --pack-only \
	  --log $(OUT)/pack.log
	touch $@

pack-only: pins $(OUT)/pack.done

# Place and route on one seed
PNR_OUT := $(OUT)/seed$(SEED)

# Pre-place scripts, chained into one in this order. The lock goes last so that
# it overrides any floorplan binding of a shell cell.
SHELL_LOCK     := flow/shell_lock.txt
# Core cells stay out of the whole shell regions. KEEP_OUT=tiles keeps them
# out only of the tiles that hold a locked shell cell, the weaker rule that
# the floorplans before the extract fix needed (runs/pnr-floorplan-1.1.md).
# SUM stays in the strict legalizer with the link path fronts, so only COUNT
# has them. SUM legalizes with reserved bank regions (--reserve-banks) but
# routes far more slowly, so it keeps its banks free (runs/pnr-sum-regions.md).
# COUNT's bank regions are sized for a fill of 20 %. Each holds 13 flip-flop
# control sets, and at 25 % the strict legalizer did not finish on two seeds
# that 20 % legalized at once (runs/release-1.3.md).
KEEP_OUT       ?= regions
FLOORPLAN_CMD  ?= $(PYTHON) flow/floorplan.py $(OUT)/gisors.json --layout middle --bank-fill $(if $(filter sum,$(VARIANT)),0,0.2) \
  --keep-out $(KEEP_OUT) $(if $(filter count,$(VARIANT)),--link-fronts) \
  --out $(OUT)/floorplan_place.py --report $(OUT)/floorplan.txt --grid $(OUT)/floorplan_grid.json
# LOCK=partial is only for the run that makes a new lock after a new freeze.
# It binds the listed cells that kept their name and type and leaves the rest
# of the shell to the placer, inside the floorplan's shell regions.
LOCKED         := $(filter 1 partial,$(LOCK))
PREPLACE_PARTS := $(if $(filter 1,$(FLOORPLAN)),$(OUT)/floorplan_place.py) $(if $(LOCKED),flow/shell_lock.py)
# The floorplan script imports the shell regions and cell names from flow/shell_lock.py
PREPLACE_FILES := $(sort $(PREPLACE_PARTS) $(if $(filter 1,$(FLOORPLAN)),flow/shell_lock.py) $(if $(LOCKED),$(SHELL_LOCK)))

$(OUT)/floorplan.inputs: FORCE
	$(call stamp,$(OUT)/gisors.json flow/floorplan.py flow/shell_lock.py,$(FLOORPLAN_CMD))

$(OUT)/floorplan_place.py: $(OUT)/floorplan.inputs $(OUT)/gisors.json
	$(FLOORPLAN_CMD)

$(PNR_OUT)/pnr.inputs: $(OUT)/gisors.json $(PREPLACE_PARTS) FORCE
	$(call stamp,$(OUT)/gisors.json $(LPF) $(PREPLACE_FILES),$(SEED) $(PLACER) $(ROUTER) lock=$(LOCK) floorplan=$(FLOORPLAN))

# The static placer's strict legalizer can stay on a cell held in a region
# for over an hour, so a seed that runs past PNR_TIMEOUT is stopped and fails.
# Most seeds take 15 to 70 minutes, but SUM's committed seed of the 1.3
# candidate was still routing, and converging, after two hours.
PNR_TIMEOUT ?= 14400

$(PNR_OUT)/gisors.config: $(PNR_OUT)/pnr.inputs $(OUT)/gisors.json
	rm -f $(PNR_OUT)/report.json $(PNR_OUT)/gisors.config.tmp $(PNR_OUT)/routed.json
	$(if $(PREPLACE_PARTS),$(PYTHON) flow/shell_lock.py chain --out $(PNR_OUT)/preplace.py --lock $(SHELL_LOCK) \
	  $(if $(filter partial,$(LOCK)),--partial) $(PREPLACE_PARTS))
	timeout $(PNR_TIMEOUT) nextpnr-ecp5 $(DEVICE_FLAGS) --json $(OUT)/gisors.json --lpf $(LPF) \
	  --placer $(PLACER) --router $(ROUTER) --seed $(SEED) --report $(PNR_OUT)/report.json \
	  $(if $(PREPLACE_PARTS),--pre-place $(PNR_OUT)/preplace.py) \
	  --write $(PNR_OUT)/routed.json --textcfg $(PNR_OUT)/gisors.config.tmp --log $(PNR_OUT)/pnr.log; \
	status=$$?; \
	if [ $$status -eq 124 ]; then echo "FAIL nextpnr seed $(SEED) stopped after $(PNR_TIMEOUT) s"; fi; \
	if [ -f $(PNR_OUT)/routed.json ]; then $(PYTHON) tools/placement_png.py $(PNR_OUT)/routed.json $(PNR_OUT)/placement.png; fi; \
	$(PYTHON) flow/check_timing.py $(PNR_OUT)/report.json --log $(PNR_OUT)/pnr.log || status=1; \
	if [ -f $(PNR_OUT)/routed.json ]; then $(PYTHON) flow/check_cdc.py --routed $(PNR_OUT)/routed.json --out $(PNR_OUT)/cdc || status=1; \
	  $(PYTHON) flow/check_inputs.py $(PNR_OUT)/routed.json || status=1; \
	else echo "check_cdc, check_inputs: no routed design"; status=1; fi; \
	$(if $(LOCKED),$(PYTHON) flow/shell_lock.py check $(PNR_OUT)/routed.json --lock $(SHELL_LOCK) --keep-out $(KEEP_OUT) \
	  $(if $(filter partial,$(LOCK)),--partial) || status=1;) \
	if [ $$status -eq 0 ]; then mv $(PNR_OUT)/gisors.config.tmp $@; else exit 1; fi

pnr: pins pnr-only

pnr-only: $(PNR_OUT)/gisors.config

# Only at the freeze: record the shell placement of a routed COUNT seed
shell-lock:
	@test -f $(PNR_OUT)/routed.json || { echo "make shell-lock needs $(PNR_OUT)/routed.json"; exit 1; }
	$(PYTHON) flow/shell_lock.py export $(PNR_OUT)/routed.json --out $(SHELL_LOCK)

# Bitstream
$(PNR_OUT)/gisors.bit: $(PNR_OUT)/gisors.config
	ecppack --compress $< $@

bit: pnr $(PNR_OUT)/gisors.bit

# Out-of-context timing of one unit
ooc:
	@test -n "$(UNIT)" || { echo "make ooc needs UNIT=<module> (and OOC_MHZ for a plain clk port)"; exit 1; }
	@mkdir -p $(BUILD)/ooc/$(UNIT)
	$(PYTHON) flow/ooc.py --unit $(UNIT) --variant $(VARIANT_ID) --out $(BUILD)/ooc/$(UNIT) \
	  $(if $(OOC_MHZ),--mhz $(OOC_MHZ)) $(filter-out rtl/top/%,$(RTL))

# Protocol models (outside CI)
model:
	@test -f murphi/Makefile || { echo "murphi/Makefile is missing"; exit 1; }
	$(MAKE) -C murphi

# Testbenches
# The benches run side by side, each into its own log, and the logs are
# printed in order afterwards. A bench that leaves no exit code has failed.
UNIT_JOBS ?= 4
UNIT_LOGS := $(BUILD)/unit-logs

test-units:
	@rm -rf $(UNIT_LOGS); mkdir -p $(UNIT_LOGS); \
	printf '%s\n' $(UNIT_TESTS) | xargs -P $(UNIT_JOBS) -I{} sh -c \
	  'test -f tb/unit/{}/run.sh && { bash tb/unit/{}/run.sh > $(UNIT_LOGS)/{}.log 2>&1; echo $$? > $(UNIT_LOGS)/{}.rc; }'; \
	failed=0; for unit in $(UNIT_TESTS); do \
	  echo "== unit $$unit"; \
	  if [ ! -f tb/unit/$$unit/run.sh ]; then echo "FAIL $$unit: tb/unit/$$unit/run.sh is missing"; failed=1; continue; fi; \
	  cat $(UNIT_LOGS)/$$unit.log 2>/dev/null; \
	  if [ "$$(cat $(UNIT_LOGS)/$$unit.rc 2>/dev/null)" != 0 ]; then echo "FAIL unit $$unit"; failed=1; fi; \
	done; exit $$failed

# Planted faults: each row of the table applied to a copy, and its check must fail
faults:
	$(PYTHON) tools/plant_faults.py run

test-top:
	@test -f tb/top/Makefile || { echo "FAIL tb/top/Makefile is missing"; exit 1; }
	$(MAKE) -C tb/top

# Every full-size result: committed seed and three more side by side. The
# summary counts a seed only when every check of its place and route passed.
full:
	$(MAKE) synth pins VARIANT=$(VARIANT)
	$(if $(filter 1,$(FLOORPLAN)),$(MAKE) $(OUT)/floorplan_place.py VARIANT=$(VARIANT))
	$(MAKE) -j$(FULL_JOBS) $(foreach s,$(SEED) $(SEEDS_EXTRA),full-seed-$(s)) VARIANT=$(VARIANT) LOCK=$(LOCK) FLOORPLAN=$(FLOORPLAN)
	$(PYTHON) flow/check_timing.py --summary $(foreach s,$(SEED) $(SEEDS_EXTRA),$(OUT)/seed$(s)/report.json)

# The netlist is fixed for the seeds, so no seed job resynthesizes it. Each
# job records the exit status of pnr-only, checks included, for the summary.
# The old status is removed first, and a dry run writes none, because make -n
# still runs a line that holds $(MAKE).
full-seed-%:
	rm -f $(OUT)/seed$*/status
	$(MAKE) -o $(OUT)/gisors.json -o $(OUT)/join.inputs -o $(OUT)/top.json -o $(OUT)/synth.inputs \
	  -o $(SHELL_OUT)/shell.json -o $(SHELL_OUT)/synth.inputs -o $(OUT)/floorplan_place.py -o $(OUT)/floorplan.inputs \
	  pnr-only VARIANT=$(VARIANT) SEED=$*; \
	status=$$?; $(if $(findstring n,$(firstword -$(MAKEFLAGS))),:,mkdir -p $(OUT)/seed$* && echo $$status > $(OUT)/seed$*/status)

clean:
	rm -rf $(BUILD)/count $(BUILD)/sum $(BUILD)/shell $(BUILD)/golden $(BUILD)/ooc

# Golden image and flash layout
-include flow/golden.mk flow/flash.mk flow/release.mk
