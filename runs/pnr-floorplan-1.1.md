# Place and route with the core kept out of the shell

Until now the core region was X 2 to 124, Y 22 to 93, so it covered both link strips, and nothing stopped a core cell from taking the free half of a locked shell slice. These runs keep the core out of the shell. `flow/floorplan.py` builds every core-side region BEL by BEL as its box without the kept-out tiles, and puts every core cell that had no region (top-level cells, the packer's constant drivers, SUM's banks) into the core region. `flow/shell_lock.py check` now also fails a seed when a placed core cell lies in a kept-out tile. Both use one definition of the shell regions (`SHELL_REGIONS` in `flow/shell_lock.py`). The shell netlist, `flow/shell_lock.txt` and `flow/shell_frozen.txt` are unchanged, and `make shell-check` passes.

Every run is `make full` (seeds 1 to 4, static placer, router1, shell locked, never an allow-fail option) in the worktree at commit e4d6749 with the uncommitted changes described here, four COUNT and four SUM seeds side by side. The netlists are those of release 1.0 (COUNT 28,795 LUT4 and 29,451 flip-flops, SUM 33,132 and 37,792). Runs 1 to 3 were made with earlier states of the same change, whose regions the final `flow/floorplan.py` gives with the options named below. COUNT runs 4 and 5 and SUM run 4 were made with the final `flow/floorplan.py` and `flow/shell_lock.py` apart from comments and help texts, and the floorplan scripts of COUNT run 5 and SUM run 4 are byte-identical to those that `make full` writes in the final tree.

## Cause and fix

Keeping the whole shell regions free (`--keep-out regions`, run 1) takes 1,512 tiles from the core beside the link ports, and rows 46 and 70 keep only 37 EBR sites between the strips, so bank 0 moves to row 22 below the host. COUNT and SUM each missed sort on seed 1. In COUNT (seed 1) the `skid_valid` flop of link path A's key extract landed 40 columns from the rest of the extract, between the extract at the link A port and path A's sorter and assembler, which the placer had put on the right of the die:

```
Info:    routing  3.13  3.52 Net u_core.u_sort.u_path_a.u_extract.do_swap_LUT4_C_Z_TRELLIS_FF_DI_Q[2] (78,73) -> (39,47)
Info:    routing  1.90  7.39 Net u_core.u_sort.u_path_a.u_extract.do_swap_LUT4_C_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_CE_LUT4_Z_D[1] (38,47) -> (78,47)
Info:    routing  1.55  9.13 Net u_core.u_sort.u_path_a.u_extract.do_swap_LUT4_C_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_CE (78,47) -> (78,73)
Info: 1.29 ns logic, 7.83 ns routing
```

In SUM (seed 1) the write side of bank 4's FIFO was squeezed into column 102 against the link B strip, and its seven-level level compare ran up and down 15 rows at every step (`g_bank[4].u_fifo.rd_gray_sync2` decode, `(102,78) -> (102,63)` and back, 8.46 ns with 6.62 ns of routing).

Run 2 kept each sort path in its link's half of the die (`--sort-halves`), which removed the crossing, but path B's window assembler then wrapped around the lower left corner of the link B strip on seeds 3 and 4 (seed 4 below):

```
Info:    routing  2.14  2.53 Net u_core.u_sort.u_path_b.u_assembler.consume_TRELLIS_FF_CE_Q (102,61) -> (122,80)
Info:    routing  2.24  7.09 Net u_core.u_sort.u_path_b.u_assembler.filled_next_LUT4_Z_5_C_LUT4_C_Z[1] (122,80) -> (106,59)
Info:    routing  1.92  10.63 Net u_core.u_sort.u_path_b.u_extract.out_epoch_LUT4_B_Z[3] (106,55) -> (112,80)
Info: 1.65 ns logic, 9.27 ns routing
```

Run 3 added a box 20 columns wide beside each strip for the link path's input, key extract and window assembler (`--link-fronts`). No front-end path was left on top, but with the sort halves pressing on the bank rows bank 3's pop loop crossed its own region three times and bin missed on three seeds (seed 1: `g_bank[3].u_bank.q_read (28,67) -> (58,67)`, back to `(25,67)` and again, 11.11 ns with 8.92 ns of routing).

After three floorplans we fell back to keeping free only the 1,858 tiles that hold a locked shell cell (`KEEP_OUT=tiles`), with the committed bank rows 46, 70 and 82. Run 4 placed COUNT without the front boxes and missed sort on seeds 1, 3 and 4. Seeds 1 and 3 ended on the same `skid_valid` loop of link path A as run 1 (3.13 and 3.38 ns nets between the flop and the extract), and seed 4 on path A's assembler. In all four seeds path A's sorter and assembler sat on the right and path B's on the left. COUNT run 5 adds the front boxes back without the sort halves, and every seed meets every clock. The worst sort path of every seed is now the `rst_sort` reset net into the far corner of the die:

```
Info:   clk-to-q  0.40  0.40 Source u_shell.rst_sort_TRELLIS_FF_Q.Q
Info:    routing  6.73  7.12 Net rst_sort (33,20) -> (120,86)
Info: 0.68 ns logic, 6.73 ns routing
```

SUM run 4 (tiles, no front boxes) meets every clock on seeds 1 to 3 and misses sort on seed 4 by 0.10 ns, on link path B's key extract, spread from X 43 to X 97 (`made_elements` into `out_elements`, a 2.68 ns net `(43,31) -> (97,31)`, 8.09 ns in all). SUM run 5 with the front boxes stayed in the strict legalizer ("Strict legalising 46300 cells...", overlap COMB 9.9 to 10.0 %) for more than 20 minutes on all four seeds and was stopped, as SUM did with bank regions before, so SUM has no front boxes.

## Results

Routed Fmax in MHz from the nextpnr reports. Bold marks a missed clock. Hold was clean on every routed seed, and the crossing check passed (129 crossings) on every one.

| Run | Variant | Keep-out | Options | Seeds meeting every clock | Sort, seeds 1 to 4 |
|---|---|---|---|---|---|
| before | COUNT, SUM | none | committed floorplan at e4d6749 (seed 1 only) | 1 of 1, 1 of 1 | 126.79; 130.99 |
| 1 | COUNT | regions | | 2, 3, 4 | 109.58, 133.71, 127.05, 128.97 |
| 1 | SUM | regions | | 2, 3, 4 | 118.23, 132.24, 127.40, 130.67 |
| 2 | COUNT | regions | sort halves | 1, 2 | 130.43, 134.19, 115.61, 91.54 |
| 3 | COUNT | regions | sort halves, link fronts | none | 134.28, 124.92, 134.23, 121.62 |
| 4 | COUNT | tiles | | 2 | 122.31, 132.05, 108.25, 123.76 |
| 4 | SUM | tiles | | 1, 2, 3 | 128.16, 133.94, 134.23, 123.47 |
| 5 | COUNT | tiles | link fronts | 1, 2, 3, 4 | 134.93, 133.24, 135.30, 137.93 |
| 5 | SUM | tiles | link fronts | stopped in the legalizer | |

The "before" seeds were placed with the pre-place scripts of e4d6749 and the Makefile's nextpnr command, reproduce seed 1 of COUNT run 16 and SUM run 7 to the last digit, and were then given the new check.

COUNT run 5 (`make full VARIANT=count`, the flow default):

| Clock | Target | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| sort | 125 | 134.93 | 133.24 | 135.30 | 137.93 |
| bin | 93.75 | 117.54 | 116.93 | 119.75 | 126.58 |
| ctrl | 50 | 76.16 | 76.02 | 75.48 | 76.28 |
| tx | 125 | 134.37 | 136.69 | 132.40 | 136.87 |
| rx | 125 | 171.94 | 173.70 | 173.34 | 177.12 |
| link A SCLK | 150 | 205.00 | 205.63 | 205.00 | 205.63 |
| link B SCLK | 150 | 180.57 | 185.15 | 180.54 | 172.21 |

SUM run 4 (`make full VARIANT=sum`, the flow default):

| Clock | Target | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| sort | 125 | 128.16 | 133.94 | 134.23 | **123.47** |
| bin | 93.75 | 121.55 | 117.34 | 116.29 | 123.59 |
| ctrl | 50 | 76.15 | 75.27 | 74.70 | 77.13 |
| tx | 125 | 133.62 | 131.58 | 139.92 | 134.43 |
| rx | 125 | 185.12 | 170.01 | 170.01 | 183.45 |
| link A SCLK | 150 | 203.29 | 205.63 | 205.63 | 205.63 |
| link B SCLK | 150 | 177.21 | 179.24 | 186.95 | 180.18 |

COUNT run 1:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| sort | 125 | **109.58** | 133.71 | 127.05 | 128.97 |
| bin | 93.75 | 117.70 | 120.02 | 124.47 | 121.18 |
| ctrl | 50 | 74.58 | 75.04 | 76.06 | 74.54 |
| tx | 125 | 136.78 | 136.78 | 136.30 | 131.58 |
| rx | 125 | 175.84 | 170.24 | 175.47 | 170.01 |
| link A SCLK | 150 | 205.63 | 205.63 | 205.63 | 205.63 |
| link B SCLK | 150 | 175.47 | 179.79 | 185.12 | 181.42 |

SUM run 1:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| sort | 125 | **118.23** | 132.24 | 127.40 | 130.67 |
| bin | 93.75 | 126.44 | 120.24 | 117.48 | 118.69 |
| ctrl | 50 | 75.74 | 75.15 | 76.16 | 76.37 |
| tx | 125 | 137.68 | 133.37 | 134.46 | 137.48 |
| rx | 125 | 178.03 | 183.22 | 176.46 | 185.84 |
| link A SCLK | 150 | 205.00 | 206.70 | 203.29 | 203.29 |
| link B SCLK | 150 | 180.90 | 179.28 | 183.99 | 183.92 |

COUNT run 2:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| sort | 125 | 130.43 | 134.19 | **115.61** | **91.54** |
| bin | 93.75 | 121.80 | 122.93 | 120.09 | 116.37 |
| ctrl | 50 | 76.04 | 72.04 | 76.28 | 76.28 |
| tx | 125 | 134.12 | 140.92 | 133.24 | 129.43 |
| rx | 125 | 178.06 | 177.56 | 173.82 | 171.94 |
| link A SCLK | 150 | 205.63 | 203.29 | 205.63 | 205.63 |
| link B SCLK | 150 | 181.06 | 179.82 | 175.07 | 180.51 |

COUNT run 3:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| sort | 125 | 134.28 | **124.92** | 134.23 | **121.62** |
| bin | 93.75 | **89.96** | **91.45** | **90.60** | 98.71 |
| ctrl | 50 | 75.08 | 76.02 | 75.48 | 76.03 |
| tx | 125 | 132.31 | 136.69 | 140.00 | 136.78 |
| rx | 125 | 174.67 | 173.22 | 175.84 | 185.43 |
| link A SCLK | 150 | 205.63 | 205.63 | 205.63 | 205.63 |
| link B SCLK | 150 | 179.76 | 184.67 | 175.38 | 178.99 |

COUNT run 4:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| sort | 125 | **122.31** | 132.05 | **108.25** | **123.76** |
| bin | 93.75 | 114.76 | 113.01 | 118.84 | 107.43 |
| ctrl | 50 | 76.58 | 75.69 | 76.63 | 74.99 |
| tx | 125 | 143.29 | 140.00 | 137.40 | 136.78 |
| rx | 125 | 177.12 | 176.74 | 177.90 | 169.78 |
| link A SCLK | 150 | 205.63 | 205.63 | 205.63 | 205.63 |
| link B SCLK | 150 | 185.56 | 186.95 | 186.99 | 179.24 |

## Region check

Each seed of every run passed the lock check (17,172 shell cells on their locked BELs). The floorplan constrained every core cell: for COUNT run 5 the pre-place script reported `bank0=1350, ..., core=36496, front_a=2426, front_b=2500`, and the 899 cells it left unconstrained are all shell cells. COUNT run 5 seed 1 and SUM run 4 seed 4:

```
shell_lock: none of 52508 core cells of build/count/seed1/routed.json is placed in a tile that holds a shell cell (1858 tiles)
shell_lock: 4083 core cells share the shell regions (link_a 832, link_b 2961, host 290)
shell_lock: none of 64976 core cells of build/sum/seed4/routed.json is placed in a tile that holds a shell cell (1858 tiles)
shell_lock: 4938 core cells share the shell regions (link_a 816, link_b 3441, host 681)
```

Runs 1 to 3 passed the stricter check on every seed (`none of 52508 core cells ... is placed in a shell region`, and 64,976 for SUM). The check was seen to fail on the routed seed 1 of the committed floorplan, COUNT and SUM:

```
shell_lock: 4840 of 52508 core cells of build/count/base1/routed.json are placed in a shell region (...) (host 5, link_a 978, link_b 3857)
shell_lock:   host: creg_addr_TRELLIS_FF_DI at X50/Y21/SLICEA.FF1
shell_lock: 227 of 52508 core cells of build/count/base1/routed.json are placed in a tile that holds a shell cell (1858 tiles) (link_a 17, link_b 85, outside the regions 125)
shell_lock:   link_a: u_core.u_sort.u_path_a.collapsed_payload_LUT4_Z_46 at X14/Y64/SLICED.K1
shell_lock: 4646 of 64976 core cells of build/sum/base1/routed.json are placed in a shell region (...) (host 4, link_a 984, link_b 3658)
```

`tests/flow/test_shell_regions.py` (in the CI's `flow-tests` stage) feeds the check small routed designs: core cells just outside each box pass, and a core cell in link A, cells in the host and link B regions, a core cell in a locked shell tile, a core cell without a BEL or with an unreadable one, a design without core cells and a missing routed file each fail. It also checks that the floorplan gives no core RAM a kept-out site in either mode.

The golden image was tried under the stricter rule too. A pre-place script that constrains every non-shell cell, not only `u_core`, moved the five golden-core cells that the new check found in the shell regions (`creg_addr` LUTs in the host, `$PACKER_VCC` in link A), and seed 1 passed the clock, lock and region checks with sort 167.95, ctrl 75.23, tx 131.22, rx 175.93 and link SCLKs 205.63 and 182.32 MHz. That change was not taken, because the golden image of release 1.0 is kept byte for byte (its core and the shell are unchanged). The golden image's lock check therefore reports its core cells in the shell area and does not fail on them (`--keep-out none`).

The placement of COUNT run 5 seed 1 is `pnr-floorplan-1.1.png`, drawn by `tools/placement_png.py --sides`: shell cells blue, core cells orange, the shell regions outlined.

## Not met and not checked

SUM seed 4 misses sort by 0.10 ns, so SUM meets the release target on the committed seed and two others but not on all four. The stricter rule (no core cell in the shell regions) closes neither variant on every seed with the three floorplans tried, and the front boxes were tried under it only together with the sort halves. The range filter (about 600 more LUTs in COUNT's sort domain and 450 in SUM's) is not in these netlists, so its effect on the margins above (COUNT sort 8 to 13 MHz) is not measured. `make release`, `make flash` and the full CI were not run (the flow tests, `make shell-check` and `flow/check_constraints.py` were), and the golden image was placed on seed 1 only. The seeds ran beside four to eight other nextpnr processes, so the run times (SUM run 1 seed 1 routed for about 48 minutes) say little.

With the range filter and the two links' key extract command registers kept apart (commit ab3ed96), the floorplan with only the shell's tiles kept out closes both variants on all four seeds, and with the whole shell regions kept out it closes COUNT on all four seeds and SUM on seeds 1 and 2 (*Release run of 1.1*). The release uses the whole-region rule.
