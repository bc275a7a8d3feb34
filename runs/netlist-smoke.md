# Smoke case on the synthesized netlist

We run the smoke case on the netlist that `make synth` writes for each variant, so that no RTL of the design is in the loop. The joined netlist (`build/<variant>/gisors.json`, shell and core) is written as Verilog by Yosys and simulated in Verilator 5.046 with the top-level testbench:

```
make -C tb/top netlist-smoke VARIANT=count
make -C tb/top netlist-smoke VARIANT=sum
```

## Models

The logic cells (LUT4, CCU2C, TRELLIS_FF, TRELLIS_DPR16X4 and the I/O buffers) use the models that come with Yosys, read from its share folder at run time. Yosys's `cells_sim.v` declares DP16KD as a black box with no behaviour, so the block RAM uses the model in `sim/ecp5`, as do the PLL, the edge-clock and DDR primitives, DELAYF and USRMCLK. Yosys writes every block RAM with 64 `INITVAL` parameters and the pin multiplexer settings, which that model does not take. `tb/top/netlist_ram.py` drops them where they hold their neutral value (all zero, or the pin's own name), and any other value stops the build.

The netlist is built for 256-word frames and one variant, so the case runs with `frame_words` 256 and the netlist's variant instead of the 32 words and COUNT of the Icarus run. The bench's internal probes are pointed at the flat netlist's names in `tb/top/netlist_top.sv`.

## First attempt

The first run read `cells_sim.v` itself, so every DP16KD was an empty black box. The links trained and the register port answered, but no frame reached the commit probe and the first SWAP never sealed:

```
FAIL smoke.json: 179 s simulated, observations exit 1, check exit 1
    harness: line 706: wait_sealed step 2 gave up, status word 10000002
    harness: line 1156: watchdog timeout 1500000
```

This run also shows that the target fails on a broken netlist.

## Results

Verilator 5.046 and Yosys 0.69, on the synthesis of the tree as it stood before commit 37187e5, taken in a scratch copy in which the shell was frozen, because the tree has no frozen shell yet. The core changes of that commit and after it have not been run on a netlist. The machine was shared, with a load average of 23 to 36 on 15 cores, and each build was held to three cores.

| Variant | Netlist | Simulated | Simulation | Build | `make netlist-smoke` | Result |
|---|---|---|---|---|---|---|
| COUNT, first attempt | black-box block RAM | 1,500 us (watchdog) | 179 s | about 17 min | 18 min | FAIL, as above |
| COUNT | 27,935 LUT4, 29,180 FF, 144 DP16KD | 394 us | 49 s | 17 min | 18 min 21 s | PASS, 1,140 items checked, 12 commits |
| SUM | 32,510 LUT4, 37,961 FF, 120 DP16KD | 397 us | 45 s | 27 min | 27 min 58 s | PASS, 1,146 items checked, 12 commits |
| COUNT, tree at commit 37187e5 | 28,251 LUT4, 29,266 FF, 144 DP16KD | 394 us | 49 s | 15 min | 15 min 47 s | FAIL, see below |

The last run was made on the tree itself after the frozen shell was committed, with `make synth` passing its frozen-shell check. The model's check passed (1,140 items, 12 commits), but the case failed on the bench's own line `error the pause counter backdoor does not reach the netlist`. The stand-in for that newer backdoor logged its initial value, which Verilator treats as a change at time 0. It now reports only a non-zero write, but this fix has not been run, so `make -C tb/top netlist-smoke` on the tree is not yet shown to pass.

Almost all of the time goes into compiling the Verilator model of the netlist, which is reused while the netlist and bench are unchanged. The simulation itself is faster than the Icarus run of the RTL (135 s for the 32-word case).

`netlist_ram.py` was checked on two small inputs. A RAM with a non-zero `INITVAL_00` and an inverted clock kept both parameters, and a netlist without DP16KD failed with `netlist_ram: no DP16KD`.

## Open points

- Verilator has two states, and the flip-flop model starts at its reset value, so this run says nothing about unknown values or missing resets. The Icarus run of the RTL covers those (`runs/fourstate.md`).
- The netlist is simulated with zero delay. Nothing here checks timing.
- The smoke case has no preload, domain reset or link loss. The preload and pause counter backdoors cannot reach the netlist, and the first-access probe after a domain reset is rebuilt from the request FIFO's `rd_accept`, so the reset cases were not run on the netlist.
- The DP16KD model is the project's own and is checked only in the widths and modes the design uses.
- The runs above froze the shell in a scratch copy, because the frozen shell was committed only afterwards.
- Two guards were not exercised on a full netlist: that a kept `INITVAL` or multiplexer value stops the Verilator build, and that `netlist_top.sv` stops when the bench's variant or frame length differs from the netlist's.

## Rerun at commit 17950c9

The COUNT netlist of commit 17950c9 (the frozen shell joined with the final core) was run through `make -C tb/top netlist-smoke VARIANT=count` in a clean worktree: PASS, 1,140 items checked, 53 s of simulation after the netlist build. SUM was not rerun at this commit.

## Rerun at commit 0c793c2

Both netlists of the release commit were run through `make -C tb/top netlist-smoke VARIANT=sum` and `VARIANT=count` in a clean worktree of 0c793c2, one after the other. Both pass: SUM with 1,146 items checked and COUNT with 1,140, each after 41 s of simulated time (the block-RAM check passed on both netlists, 120 and 144 EBR).
