# Four-state smoke run in Icarus

The short smoke case is run in Icarus Verilog 13.0 so that unknown values are seen, which Verilator's two states hide. Until now the design did not build in Icarus. This record covers the build fix, the check on control outputs after reset and the run itself.

## Build errors and fix

Icarus rejected two core files, both for selects whose indices are loop variables of a procedural loop:

```
rtl/core/link_path.sv:146: error: A reference to a net or variable (`bank') is not allowed in a constant expression.
rtl/core/link_path.sv:146: error: Array index expressions must be constant here.
rtl/core/link_path.sv:146: error: A reference to a net or variable (`i') is not allowed in a constant expression.
rtl/core/window_assembler.sv:108: error: A reference to a net or variable (`i') is not allowed in a constant expression.
rtl/core/window_assembler.sv:108: error: Array index expressions must be constant here.
```

In `link_path` the transpose of the per-slot bank masks into per-bank pending masks moved from an `always_comb` loop to generate loops of continuous assignments. In `window_assembler` the load value of the held window is now built by a generate loop into `held_load`, and the register takes the whole word when the held window is free. Icarus then builds the design with "sorry: constant selects" notes only, which concern sensitivity lists and not results. `rtl/core/readout.sv` built without error by the time of this run.

We checked that the behaviour did not change with a Yosys equivalence proof of the old and new modules for both variants (`read_slang`, `proc; flatten; memory`, then `equiv_make`, `equiv_simple -seq 2`, `equiv_induct -seq 2`, `equiv_status -assert`). The link path was proved with its submodules flattened in. The per-bank pair select that was added to the link path afterwards is a change of function and is not covered by this proof.

| Module | Variant | `$equiv` cells | Unproven |
|---|---|---|---|
| window_assembler | COUNT | 870 | 0 |
| window_assembler | SUM | 1,234 | 0 |
| link_path | COUNT | 24,252 | 0 |
| link_path | SUM | 19,162 | 0 |

The same proof on a copy of the new `window_assembler` with the empty element inverted ends with `ERROR: Found 448 unproven $equiv cells`, so it does fail on a change. Both variants pass `make lint`.

## Control outputs after reset

`make -C tb/top smoke` now compiles `tb/top/control_watch.sv` as a second top. It checks 32 control signals at every edge of their domain's clock and on every change, starting 16 edges after the domain's reset ends and stopping when the reset is asserted again:

| Domain (reset) | Signals |
|---|---|
| link A, link B (link resets, forwarded clock edges) | `linka_pause_p`, `linkb_pause_p` |
| sort (`rst_sort`) | `link_a_valid`, `link_a_lost`, `link_a_credit`, `link_a_pause` and the same for link B |
| tx (`rst_tx`) | `result_valid`, `result_last`, `result_credit`, `rgmii_txc`, `rgmii_tx_ctl` |
| ctrl, core (`rst_ctrl_core`) | `creg_valid`, `creg_write`, `creg_done`, `creg_replay`, `creg_dest`, both `creg_status` bits, `core_ctrl_in_reset` |
| ctrl, shell (`rst_ctrl`) | `phy_mdc`, MDIO output enable, `phy_reset_n`, `reboot_n`, `flash_cs_n`, the four LEDs |

An unknown value logs an `error control output` line, which fails the case. A signal that is never checked because its reset never ended fails it as well.

To see the check fail, the smoke case was run on a copy of the tree with the reset of `creg_replay` taken out of `core_regs.sv`:

```
FAIL smoke.json: 150 s simulated, observations exit 1, check exit 0
    harness: line 22: control output creg_replay is x at 55520, at a clock edge
```

A second copy without the reset of `flash_cs_n` passed. That is expected, because the flash controller leaves reset in its status poll and drives the chip select within a few ctrl cycles, well inside the 16-edge allowance. It shows the limit of the allowance rather than a miss.

## Results

Icarus Verilog 13.0, on a shared machine with a load average of 23 to 36 on 15 cores.

| Case | Simulated | Wall clock (simulation) | Wall clock (with build) | Result |
|---|---|---|---|---|
| smoke, before the fix | none | none | none | build fails |
| smoke, with the watch | 385 us | 135 s | 2 min 16 s | PASS, 1,140 items checked, no unknown control output |
| reset_sort, with the watch | 610 us | 294 s | 4 min 55 s | PASS, 3,050 items checked, sort reset at 208.4 us and released at 213.1 us |
| smoke, `make -C tb/top smoke` in the tree | 385 us | 181 s | 3 min 3 s | PASS, 1,140 items checked, no unknown control output |
| the same, after commit 37187e5 and with the per-bank pair select in the link path | 385 us | 159 s | 2 min 40 s | PASS, 1,140 items checked, no unknown control output |

The smoke case has only the power-up reset. The sort-reset case was added to the run by hand to see the watch re-arm after a domain reset in mid-traffic. It is not part of `make -C tb/top smoke`.

## Open points

- The first three runs were made in a copy of the tree in which the bench's table of filler addresses for the reset steps (`FILLER_ADDR` in `tb_top.sv`, an unpacked array parameter) was replaced by a function, because Icarus 13 answered "sorry: unpacked array parameters are not supported yet". The bench in the tree now has such a function, and the last two runs are of the tree itself.
- The other domain resets (link A and B, bin, rx, tx, ctrl) were not run in Icarus.
- The 16-edge allowance hides an unknown value that clears within 16 cycles of a reset.
- Verilator runs can carry the same watch (`run.py --watch`, bound into the bench, smoke PASS in 20 s), but they cannot see unknown values.

## Rerun at commit 0c793c2

`make -C tb/top smoke` was run again in a clean worktree of the release commit 0c793c2: PASS, 1,140 items checked after 118 s of simulated time, and the control watch reported "every signal checked from 16 cycles after each reset" with no unknown value.
