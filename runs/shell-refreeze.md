# New shell freeze: runs for the lock

The repairs of the read completion, the system reset and the lane delay direction change the shell, so it was frozen again (hash 05a152d7, 14,800 cells) and needed a new placement lock from a COUNT run. The partial lock failed, the first free-shell run left two clocks unrouted, and the second gave the lock of 05a152d7. The repair of the link `lost` bit then changed the shell once more (hash 932ca36a), and the lock of release 1.3 comes from the free-shell run of that shell, after which the golden image was closed on it (the last two sections).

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

## Second freeze: the link `lost` reset (e170859, `make full VARIANT=count LOCK=0`, clean clone)

Batch 1 after the reset button still read `link_lost_a` and `incomplete_a` when link A had been lost before the press, because `lost` in `link_ctrl` had no reset at all. The shell's ctrl reset comes only with the system reset, so `lost` now clears with it. That changed the shell again (hash 932ca36a, 14,784 cells), and the lock of 05a152d7 no longer fitted, so a free-shell COUNT run was made from a clean clone of e170859 on a machine shared with the sign-off simulations (load average about 20 on 15 cores). Each seed took 25 to 35 minutes.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| sort | 125 | 100.44 | 134.23 | 127.88 | 130.16 |
| bin | 93.75 | 118.06 | 108.91 | 121.46 | 116.47 |
| ctrl | 50 | 87.90 | 95.41 | 90.51 | 87.49 |
| tx | 125 | 140.94 | 142.71 | 145.69 | 145.18 |
| rx | 125 | 175.25 | 196.35 | 181.62 | 194.21 |
| link A SCLK | 150 | 196.58 | 199.44 | 187.37 | 193.95 |
| link B SCLK | 150 | 202.84 | 185.91 | 203.25 | 187.02 |

```
seed       clocks     log        crossings  exit       counted
seed1      FAIL       FAIL       pass       FAIL       no
seed2      pass       pass       pass       pass       yes
seed3      pass       pass       pass       pass       yes
seed4      pass       pass       pass       pass       yes
```

Seed 1 missed sort on bank 2's FIFO fill logic, fed from its synchronized read pointer (8.12 ns of routing in 9.96 ns), a core path that a lock does not carry. Seeds 2 to 4 passed every check, with all eight globals routed and no hold violation. The lock was exported from seed 4 (`make shell-lock SEED=4`, 17,264 cells), which had the most even shell clocks (tx 145.18, rx 194.21, both SCLKs above 187 MHz). Its placement is `shell-refreeze2-count-seed4.png`.

## Golden image on the second lock (freeze2 clone of e170859 with the new lock)

The first golden run stopped in the pre-place script:

```
RuntimeError: shell_lock: seam_tie.u_shell.host_result_last_TRELLIS_FF_Q_LUT4 needs X33/Y19/SLICEA.K0 beside its flip-flop, which the lock uses
```

The golden core drives 13 shell flip-flops with constants that COUNT drives from its own registers (the idle result port and three answer bits), so only the golden image has their seam LUTs, and each had to sit in its flip-flop's LUT half. In COUNT the placer is free to use that half for other shell logic, and it did so for one to four of the 13 on every seed of the free-shell run (seed 1: 1, seed 2: 2, seed 3: 2, seed 4: 4), so no seed's lock could take the golden image. The lock now puts such a LUT into the nearest slice that nothing uses and moves its flip-flop's input to M, and the lock check accepts a seam LUT on any BEL that the lock does not hold (two new flow tests). The second run also found four golden-core cells in the host region, which are named after the top-level register nets (`creg_addr_LUT4_D...`) and were not constrained by the golden pre-place script, which matched only `u_core.` names. It now constrains every cell that is not the shell's, a pad or added by nextpnr.

The third run passed every check:

```
shell_lock: 17263 shell cells bound from flow/shell_lock.txt, 8 flip-flop inputs moved
ctrl 97.71, sort 149.88, tx 141.80, rx 196.00, link A SCLK 194.14, link B SCLK 176.74 MHz, all met
check_cdc: PASS (58 crossings measured, 0 problems)
check_inputs: PASS (1159 primitives of the routed netlist build/golden/seed1/routed.json, 0 problems)
shell_lock: none of 118 core cells of build/golden/seed1/routed.json is placed in a shell region
d55ce50319727a6ad7b2878672a7e1c180b3733c06059ee7ee907fe033163b5d  build/golden/seed1/gisors.bit
```

That hash is the release's golden hash in `flow/release.mk`. The picture is `shell-refreeze2-golden.png`.
