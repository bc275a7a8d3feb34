# Top-level testbench: CI set and the longer cases

ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
CASES := $(ROOT)/tests/cases/top
WORK  ?= $(ROOT)/build/tb_top
SIM   ?= verilator
RUN   := python3 $(ROOT)/tb/top/run.py --sim $(SIM) --work $(WORK)

CI_CASES := basic_count stall_stride crc_drop reset_sort drift filter_modes filter_swap filter_reset_sort

LONG_CASES := full_read_clear zipf_hot ignore_pause loss_stop loss_dropout loss_glitch \
              reset_linka reset_linkb reset_bin reset_rx reset_tx reset_ctrl swap_near_drop \
              sum_basic full_frames dead_link_two_swaps map_during_seal \
              flash_ops reboot mdio registers busy_commands pause_saturate reset_mid_read \
              sum_read_clear sum_saturate sum_stride \
              sum_reset_linka sum_reset_linkb sum_reset_sort sum_reset_bin sum_reset_rx \
              sum_reset_tx sum_reset_ctrl f2_ctrl_reset_swap \
              filter_reset_ctrl filter_reset_bin filter_reset_linka sum_filter \
              bin_reset_in_ctrl_recovery reset_bin_mid_stride \
              read_destination sum_read_clear_destination sum_read_clear_tx_reset \
              button_batch_one sum_button_batch_one recovery_not_ready \
              reset_sort_bin_ctrl sum_reset_sort_bin_ctrl

.PHONY: test long smoke coverage coverage-all netlist-smoke

test:
	$(RUN) $(foreach c,$(CI_CASES),$(CASES)/$(c).json)

long:
	$(RUN) --wall-limit 7200 $(foreach c,$(LONG_CASES),$(CASES)/$(c).json)

# short four-state run in Icarus
smoke:
	python3 $(ROOT)/tb/top/run.py --sim icarus --watch --work $(WORK) --wall-limit 3600 $(CASES)/smoke.json

# line coverage of the design over the CI set
coverage:
	$(RUN) --coverage $(foreach c,$(CI_CASES),$(CASES)/$(c).json)

# line coverage of the design over every case, CI and long
coverage-all:
	$(RUN) --coverage --wall-limit 7200 $(foreach c,$(CI_CASES) $(LONG_CASES),$(CASES)/$(c).json)

# Smoke case on the synthesized netlist of one variant, on Yosys's own cell
# models. Its cells_sim.v adds only a black box for DP16KD to the two files it
# includes, so those are read directly, and the block RAM and the I/O and
# clock primitives come from sim/ecp5.
VARIANT       ?= count
NETLIST_BUILD ?= $(ROOT)/build
YOSYS_SHARE   := $(shell yosys-config --datdir 2>/dev/null)
NETLIST       := $(NETLIST_BUILD)/$(VARIANT)/gisors_netlist.v
NETLIST_SIM   := $(NETLIST) $(ROOT)/tb/top/netlist_top.sv $(wildcard $(ROOT)/sim/ecp5/*.v) \
                 $(addprefix $(YOSYS_SHARE)/ecp5/,common_sim.vh ccu2c_sim.vh) $(YOSYS_SHARE)/simcells.v

netlist-smoke:
	@test -f "$(YOSYS_SHARE)/ecp5/cells_sim.v" || { echo "FAIL no ECP5 cell models under '$(YOSYS_SHARE)'"; exit 1; }
	$(MAKE) -C $(ROOT) synth VARIANT=$(VARIANT) BUILD=$(NETLIST_BUILD)
	python3 $(ROOT)/tb/top/netlist_ram.py $(NETLIST_BUILD)/$(VARIANT)/gisors.json -o $(NETLIST:.v=.json)
	TMPDIR=/tmp yosys -q -p "read_json $(NETLIST:.v=.json); rename gisors_top gisors_netlist; write_verilog -noattr $(NETLIST)"
	python3 $(ROOT)/tb/top/run.py --sim verilator --work $(WORK)/netlist_$(VARIANT) --wall-limit 3600 \
	  --variant $(if $(filter sum,$(VARIANT)),SUM,COUNT) --frame-words 256 \
	  --define NETLIST_VARIANT=$(if $(filter sum,$(VARIANT)),1,0) --incdir $(YOSYS_SHARE)/ecp5 \
	  --dut $(NETLIST_SIM) -- $(CASES)/smoke.json

# The host utility against the top level through a UDP bridge, outside CI.
# make e2e runs every case in tests/cases/e2e, every seed of a case with a
# seed list as a run of its own, E2E_JOBS side by side. make e2e-<case> runs
# the seeds of one case. E2E_FLAGS goes to the runner, for example
# E2E_FLAGS="--fault-seed 5". Each run holds one core for its simulation.
E2E_UTILITY ?= $(ROOT)/host/gisors_host.py
E2E_JOBS    ?= 12
E2E_CASES   := $(sort $(basename $(notdir $(wildcard $(ROOT)/tests/cases/e2e/*.json))))
E2E         := python3 $(ROOT)/tb/top/e2e.py --utility $(E2E_UTILITY) --work $(ROOT)/build/e2e $(E2E_FLAGS)

.PHONY: e2e $(addprefix e2e-,$(E2E_CASES))
e2e:
	$(E2E) --jobs $(E2E_JOBS) $(E2E_CASES)

$(addprefix e2e-,$(E2E_CASES)): e2e-%:
	$(E2E) --jobs $(E2E_JOBS) $*
