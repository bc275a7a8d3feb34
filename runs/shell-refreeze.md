# New shell freeze: runs for the lock

The repairs of the read completion, the system reset and the lane delay direction change the shell, so it was frozen again (hash 05a152d7, 14,800 cells) and needs a new placement lock from a COUNT run. None of the runs below gave a lock that could be committed.

## Partial lock (989dbb0, `make full VARIANT=count LOCK=partial`)

The partial lock bound the cells of the old lock that kept their name and type, which were 7,993 of the 14,680 cells of the old shell netlist (54 %), and left the rest to the placer inside the floorplan's shell regions. All four seeds stopped in nextpnr at the first annealing step:

```
Info: Running simulated annealing placer for refinement.
Info:   at iteration #1: temp = 0.000000, timing cost = 3575, wirelen = 377314
terminate called after throwing an instance of 'nextpnr_ecp5::assertion_failure'
  what():  Assertion failure: index < length (/.in/nextpnr/common/kernel/relptr.h:56)
```

Locking only cells outside carry chains, LUT RAM and wide muxes got past placement on seed 1 but left an illegal placement (`post-placement validity check failed for Bel 'X56/Y15/SLICEA.K0'`, then two arcs on one sink wire), so the partial lock was dropped.

## Free shell (989dbb0, `make full VARIANT=count LOCK=0`)

With the shell placed freely inside its regions every clock met on all four seeds, and `flow/check_timing.py --log` of bc42481 found no hold or error line:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| sort | 125 | 137.99 | 134.28 | 131.49 | 135.06 |
| bin | 93.75 | 122.34 | 125.69 | 116.66 | 126.39 |
| ctrl | 50 | 93.28 | 95.98 | 92.04 | 89.65 |
| tx | 125 | 138.81 | 143.20 | 147.82 | 146.33 |
| link A SCLK | 150 | 192.23 | 182.52 | 186.25 | 191.75 |
| link B SCLK | 150 | 179.57 | 196.50 | 186.01 | 181.95 |

The figures do not stand, because `flow/check_inputs.py` failed every seed with 1,374 problems, all on the clock pins of two nets:

```
check_inputs: u_core.g_bank[0].u_bank.g_table[0].u_table.g_block[0].g_lane[0].mem.0.0 (DP16KD) CLKA: net $glbnet$clk_bin is not routed
```

The routed JSON holds no wire for `$glbnet$clk_sort` or `$glbnet$clk_bin`. nextpnr promoted eleven clocks and routed nine of them onto globals ("routing clock net ... using global 0" to 8). Its global router gives only globals 0 to 7 to a clock that feeds anything but slice and I/O logic clock pins (block RAM, PLL or edge clock inputs), and it skips any further such clock without a message. The main router does not route a global net either, while the timing report still gives figures for it. The crossing check failed on the missing read-sent row, which bc42481 adds.

The joined netlist now marks `osc_25m`, `linka_clk_p` and `linkb_clk_p` noglobal. A pack of the same netlist with that attribute promoted eight clocks (sort, bin, ctrl, tx, both SCLKs, rx and tx90). None of releases 1.0 to 1.2 was checked for unrouted clocks.

## Free shell with eight globals (bc42481, `make full VARIANT=count LOCK=0`, clean clone)

nextpnr routed all eight globals ("using global 0" to 7). Seed 4 finished first and passed every check of bc42481, so the lock was exported from it (`make shell-lock SEED=4`, 17,289 cells):

```
sort 137.57, bin 121.91, ctrl 99.46, tx 145.29, rx 183.52, link A SCLK 187.93, link B SCLK 185.74 MHz, all met
hold: nextpnr lists no hold violation
check_cdc: PASS (132 crossings measured, 0 problems)
check_inputs: PASS (3216 primitives of the routed netlist build/count/seed4/routed.json, 0 problems)
```

Seeds 1 to 3 were still routing when the lock was taken and their results were not recorded. COUNT and SUM with the new lock, the golden image and the rest of the sign-off were not run.

The pictures are `shell-refreeze-count-free-seed1.png` (seed 1 of the first free-shell run) and `shell-refreeze-count-seed4.png` (the seed of the lock).
