# Planted-fault run

`make faults` applies each row of the planted-fault table (`tests/cases/planted_faults.csv`) to a fresh copy of the committed tree under `build/faults/` and runs the check named in the row. A row passes when its check fails. The table was drawn once with `tools/plant_faults.py draw --seed 20261225` and committed before this run. The faults were called F1 to F8 until they were renamed M1 to M8 (last section), and the two runs below print the old IDs.

```
F1 caught swap-equality rtl/shell/flash_ctrl.sv: assign engine_write = state != SHIFT && reading && head_bits == '0 && phase == 2'd3
F2 caught negate-condition rtl/shell/regbus.sv: if (!(state == SAVE && save)) begin
F3 caught swap-equality rtl/core/batch_ctrl.sv: assign opcode_clear      = cmd_opcode != CMD_CLEAR;
F4 caught negate-condition rtl/core/result_framer.sv: if (!(head_desc && head[70:69] == DESC_START && head[35:20] != '0 && !bin_rst)) begin
F5 caught lpf-io-type flow/gisors.lpf: IOBUF PORT "linka_data_p[3]" IO_TYPE=LVCMOS25 DIFFRESISTOR=100;
F6 caught lpf-frequency flow/gisors.lpf: FREQUENCY PORT "linkb_clk_p" 150 MHZ;
planted faults: 6 caught, 0 missed
```

Four faults sit in the RTL behind the host, batch and readout unit testbenches, and two in the generated constraints behind `make pins`, which regenerates the LPF from the Trellis database and fails on any difference. The first draw was thrown away before any run, because its constant operator also rewrote bit ranges in declarations, which would have given faults that change nothing. The operator now only touches a constant after a comparison, assignment or arithmetic operator.

No fault was found equivalent. The constraint faults are caught by a regeneration check rather than by a timing run, so a wrong frequency in a hand-edited constraint file outside the generator would not be seen by this stage.

## Second draw: faults that a check of meaning must catch

A diff of the regenerated LPF catches any hand edit but none of a wrong generator, so M5 and M6 say little about whether the constraints are right. `flow/check_constraints.py` now compares the constraints with the documents. The LPF's FREQUENCY lines must equal the clock plan of the specification (twice the link domain for a forwarded clock), every target in the clock check must equal the same plan, and every port must have the I/O type of the interface's device port table, the ball that table names for it, and the ball and type of the pin plan.

Two rows were added with seed 20261226, one drawn from the clock check's targets with a new operator that halves a target, and one from the LPF with the existing constraint operators:

```
python3 tools/plant_faults.py draw --seed 20261226 \
  --site 'flow/check_timing.py|timing-target|python3 flow/check_constraints.py' \
  --site 'flow/gisors.lpf|lpf-frequency,lpf-io-type|python3 flow/check_constraints.py'
```

The run now first runs every check once on an unchanged copy, and a row whose check fails there, times out or cannot start counts as missed. Before this, a check script missing from the copy would have failed and counted as a catch. The copy also takes untracked files, so a new check runs before it is committed. The run was made in a worktree of commit 80f17e9 with the changed tools copied in.

```
baseline1 passes: bash tb/unit/batch/run.sh
baseline2 passes: bash tb/unit/host/run.sh
baseline3 passes: bash tb/unit/readout/run.sh
baseline4 passes: make pins
baseline5 passes: python3 flow/check_constraints.py
F1 caught swap-equality rtl/shell/flash_ctrl.sv: assign engine_write = state != SHIFT && reading && head_bits == '0 && phase == 2'd3
F2 caught negate-condition rtl/shell/regbus.sv: if (!(state == SAVE && save)) begin
F3 caught swap-equality rtl/core/batch_ctrl.sv: assign opcode_clear      = cmd_opcode != CMD_CLEAR;
F4 caught negate-condition rtl/core/result_framer.sv: if (!(head_desc && head[70:69] == DESC_START && head[35:20] != '0 && !bin_rst)) begin
F5 caught lpf-io-type flow/gisors.lpf: IOBUF PORT "linka_data_p[3]" IO_TYPE=LVCMOS25 DIFFRESISTOR=100;
F6 caught lpf-frequency flow/gisors.lpf: FREQUENCY PORT "linkb_clk_p" 150 MHZ;
F7 caught timing-target flow/check_timing.py: ("fwd B",  r"^linkb_clk_p$",                   150,  False),
F8 caught lpf-io-type flow/gisors.lpf: IOBUF PORT "linkb_data_p[6]" IO_TYPE=LVCMOS25 DIFFRESISTOR=100;
planted faults: 8 caught, 0 missed
```

No earlier CI stage would have caught M7. The clock check compares its targets with the LPF only after a place and route, which CI does not run, and no regeneration covers the check's own table. The check of meaning reports `clock check target of fwd B is 150, clock plan gives 300.0`, and for M8 `linkb_data_p[6]: LPF IO_TYPE LVCMOS25, device port table gives LVDS`. No fault of this draw was found equivalent. M5 and M6 are now caught by the new check as well, but their rows keep `make pins` as drawn.

The pin plan document and the LPF come from the same generator, so that part of the check agrees with a wrong generator. The interface names balls only for the clock pins, which leaves every other ball checked against the generated plan alone.

## Renamed to M1 to M8

The planted faults were numbered F1 to F8, and the design review's rows for the range filter plan are F1 to F4, so "F2" could mean a regbus fault or the ctrl reset erratum. The review uses R, S, D, C, P and F, and no row or document uses M with a number, so the faults are now M1 to M8. Only the `id` column of `tests/cases/planted_faults.csv` changed. Every row keeps its place, file, line, occurrence, operator and check, so M*n* is the old F*n*. `tools/plant_faults.py draw` numbers new rows on from M8. `run` now refuses a table with an ID that is not M and a number, or with one ID twice, and an `--only` ID that is not in the table, which before ran nothing and passed. Each refusal was seen once: a copy of the table with M8 written as F8, a copy with M3 twice, and `--only F3` each stop with exit 1 (`run: fault IDs must be unique and of the form M<n>: F8`, `...: M3` and `run: no row with ID F3 in .../planted_faults.csv`). A draw into a copy of the table added M9.

`make faults` in the working tree with the renamed table:

```
baseline1 passes: bash tb/unit/batch/run.sh
baseline2 passes: bash tb/unit/host/run.sh
baseline3 passes: bash tb/unit/readout/run.sh
baseline4 passes: make pins
baseline5 passes: python3 flow/check_constraints.py
M1 caught swap-equality rtl/shell/flash_ctrl.sv: assign engine_write = state != SHIFT && reading && head_bits == '0 && phase == 2'd3
M2 caught negate-condition rtl/shell/regbus.sv: if (!(state == SAVE && save)) begin
M3 caught swap-equality rtl/core/batch_ctrl.sv: assign opcode_clear      = cmd_opcode != CMD_CLEAR;
M4 caught negate-condition rtl/core/result_framer.sv: if (!(head_desc && head[70:69] == DESC_START && head[35:20] != '0 && !bin_rst)) begin
M5 caught lpf-io-type flow/gisors.lpf: IOBUF PORT "linka_data_p[3]" IO_TYPE=LVCMOS25 DIFFRESISTOR=100;
M6 caught lpf-frequency flow/gisors.lpf: FREQUENCY PORT "linkb_clk_p" 150 MHZ;
M7 caught timing-target flow/check_timing.py: ("fwd B",  r"^linkb_clk_p$",                   150,  False),
M8 caught lpf-io-type flow/gisors.lpf: IOBUF PORT "linkb_data_p[6]" IO_TYPE=LVCMOS25 DIFFRESISTOR=100;
planted faults: 8 caught, 0 missed
```

It took 6 min 18 s. The full CI run was not made with the renamed table, only its `faults` and `flow-tests` stages.
