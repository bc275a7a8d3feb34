# Release run of 1.1

The release commit is 9aa5eb4 (9aa5eb4f58b83c6f9de3f95819218dd51c5d1ca3). Its tree is that of ab3ed96 with one change, the Makefile's default for `KEEP_OUT` from `tiles` to `regions`, which acts only on the floorplan and the lock check after synthesis. The release figures and images were made first in a clean clone of ab3ed96 with an empty build folder: `make shell pins`, then `make full VARIANT=count KEEP_OUT=regions` and `make full VARIANT=sum KEEP_OUT=regions` side by side (four seeds each, shell locked, floorplan on), then `make flash` for both with the same option, which also built the golden image. Those are the commands and inputs that `make release` at 9aa5eb4 runs, and a clean-clone `make release` of 9aa5eb4 reproduced every hash (Images, below). Before it, `make release` ran at ab3ed96 with the default of that commit (`KEEP_OUT=tiles`, run C), and CI ran beside run C in another clean clone with an empty HOME (`bash .ci/run`). All used the installed Yosys 0.69+, nextpnr-ecp5 and ecppack on the 15-core machine.

## How the core closed

The range filter adds 812 LUT4 and 1,291 flip-flops to COUNT in synthesis. Four runs of `make full` decided the release.

| Run | Commit, rule | COUNT sort, seeds 1 to 4 (MHz) | Outcome |
|---|---|---|---|
| A | 23d42e7, tiles | 134.03, 125.03, 133.69, **123.43** | COUNT met on three seeds. Stopped when the Icarus rewrite of the readout changed the netlist, SUM still placing |
| B | c6f3343, tiles | 128.09, **106.83**, **110.08**, **112.33** | COUNT met only on the committed seed. Stopped after COUNT |
| C | ab3ed96, tiles | 137.91, 134.93, 135.63, 138.97 | `make release`: every clock on all eight seeds (SUM sort 134.57, 137.87, 134.99, 134.50) |
| release | ab3ed96, regions | 129.30, 132.17, 132.78, 126.81 | every clock on all four COUNT seeds and on SUM seeds 1 and 2; SUM seeds 3 and 4 miss sort |

Run B's three failing seeds all end on the same loop. It starts in link A's key extract, crosses to a LUT beside link B's extract, comes back to A's `do_swap` and `made_marker`, and ends at a clock enable in B's extract (seed 2, 9.36 ns against 8.00 ns):

```
clk-to-q 0.40  0.40 Source u_core.u_sort.u_path_a.u_extract.take_payload_..._TRELLIS_FF_CE.Q
routing  2.54  2.93 Net u_core.u_sort.u_path_a.u_extract.do_swap_..._Q[2] (27,44) -> (86,44)
logic    0.18  3.11 Source u_core.u_sort.u_path_b.u_extract.do_swap_..._LUT4_Z.F
routing  2.36  5.47 Net u_core.u_sort.u_path_a.u_extract.do_swap_LUT4_Z_D[1] (86,44) -> (38,44)
routing  2.52  8.89 Net u_core.u_sort.u_path_a.u_extract.do_swap_..._Z[2] (35,44) -> (87,42)
1.12 ns logic, 8.25 ns routing
```

Both extracts get every command, so their command registers (`pending_kind`, `pending_epoch`, the map, filter and batch, and their one-cycle copies) hold the same values, and Yosys merged the two links' copies into one. Each extract's SWAP and take decisions then read registers placed beside the other link, 50 columns away. The same merge is in the netlist of release 1.0 (`flow/check_kept_copies.py` on its COUNT netlist reports both groups shared), which explains the 1.4 % of sort slack and the 111 to 138 MHz seed spread of design review row F3. Commit ab3ed96 puts `keep` on the two register blocks of key extract, and the kept-copy check now has two groups for them, which fail on the netlists of release 1.0 and of run B:

```
check_kept_copies: extract command epoch: links a, b share the flip-flop u_core.u_sort.u_path_b.u_extract.pending_epoch_TRELLIS_FF_Q
check_kept_copies: extract command copy: links a, b share the flip-flop u_core.u_sort.u_path_b.u_extract.copy_epoch_TRELLIS_FF_Q
check_kept_copies: FAIL, 2 problems
```

and pass on the release netlist (`2 of 2 flip-flops  extract command epoch (3 to 4 loads each)`). The same check had found, at commit 1a61f5a, that a kept copy of the extract's `settling` flag was merged back into `settling`, so it never did what it was written for. Commit 23d42e7 removed that copy. The kept attribute there sat on the variable and not on the `always_ff` block, which is where this Yosys honours it.

## The whole shell regions kept out

Floorplans 1 to 3 of *Place and route with the core kept out of the shell* had kept the core out of the whole shell regions on the netlist of release 1.0, and each left a seed short of sort on a key extract or window assembler loop. That netlist had the two extracts' command registers merged. Once they were kept apart, the committed floorplan script with `--keep-out regions` (and COUNT's front boxes) closed COUNT on every seed and SUM on two.

| Stage | Start (UTC) | End (UTC) | Time |
|---|---|---|---|
| `make shell pins` | 17:48:28 | 17:49:01 | 33 s |
| COUNT synthesis and four seeds | 17:49:01 | 18:14:06 | 25 min 5 s |
| SUM synthesis and four seeds (side by side with COUNT) | 17:49:01 | 18:21:22 | 32 min 21 s |
| golden image and both flash images | 18:21:22 | 18:26:38 | 5 min 16 s, run by hand after the two full runs |

The seeds ran beside CI-sized simulation jobs and the out-of-context runs, so the times say little.

```
seeds met: build/count/seed1/report.json=yes, build/count/seed2/report.json=yes, build/count/seed3/report.json=yes, build/count/seed4/report.json=yes
seeds met: build/sum/seed1/report.json=yes, build/sum/seed2/report.json=yes, build/sum/seed3/report.json=no, build/sum/seed4/report.json=no
check_timing: PASS                                                         (summary, committed seed met, both variants)
check_cdc: PASS (129 crossings measured, 0 problems)                      (8 of 8 seeds)
hold: nextpnr lists no hold violation                                      (8 of 8 seeds)
shell_lock: 17172 shell cells of build/sum/seed1/routed.json on their locked BELs                       (8 of 8 seeds)
shell_lock: none of 55023 core cells of build/count/seed1/routed.json is placed in a shell region (link_a X 2..19 Y 34..79, link_b X 107..124 Y 34..79, host X 29..96 Y 2..21)
shell_lock: none of 67068 core cells of build/sum/seed1/routed.json is placed in a shell region (...)     (8 of 8 seeds)
```

| Clock | Target (MHz) | COUNT 1 | COUNT 2 | COUNT 3 | COUNT 4 | SUM 1 | SUM 2 | SUM 3 | SUM 4 |
|---|---|---|---|---|---|---|---|---|---|
| sort | 125 | 129.30 | 132.17 | 132.78 | 126.81 | 138.22 | 134.99 | **124.25** | **116.92** |
| bin | 93.75 | 116.40 | 127.06 | 125.63 | 127.67 | 122.96 | 121.20 | 104.50 | 106.97 |
| ctrl | 50 | 76.70 | 75.49 | 75.56 | 77.34 | 74.49 | 74.23 | 77.28 | 77.27 |
| tx | 125 | 133.67 | 134.73 | 134.10 | 136.87 | 134.64 | 134.37 | 136.78 | 137.46 |
| rx | 125 | 170.01 | 185.60 | 180.15 | 173.70 | 176.06 | 176.49 | 174.40 | 171.00 |
| link A SCLK | 150 | 205.63 | 205.00 | 203.29 | 205.63 | 205.63 | 205.63 | 205.63 | 205.63 |
| link B SCLK | 150 | 182.32 | 178.16 | 182.32 | 182.32 | 178.03 | 179.82 | 179.73 | 184.64 |

SUM seed 3 ends on link A's window assembler, whose credit and held-window loop runs along the edge of the link A strip from Y 52 to 65. SUM seed 4 ends on the distributor's bank 7 send and lane pop loop, which runs from beside link B to bank 7's RAM run in the far corner (8.55 ns against 8.00 ns):

```
clk-to-q 0.40  0.40 Source u_core.u_sort.u_distributor.send_..._TRELLIS_FF_CE.Q
routing  2.84  4.02 Net u_core.u_sort.u_distributor.send_LUT4_Z_7_D[3] (106,44) -> (121,87)
routing  2.55  6.75 Net u_core.u_sort.u_distributor.send[7] (121,87) -> (103,53)
routing  1.11  8.04 Net u_core.u_sort.u_distributor.lane_pop[8] (103,53) -> (106,44)
1.29 ns logic, 7.26 ns routing
```

The core region under this rule has 7,651 tiles, filled 48 % by COUNT and 54 % by SUM, and the banks take rows 22, 46, 70 and 82. The placement of each committed seed is in `release-1.1-count.png` and `release-1.1-sum.png` (shell blue, core orange, shell regions outlined).

## Run C, core cells out of the shell's tiles only

`make release` in a clean clone of ab3ed96 took 29 min 21 s (17:17:07 to 17:46:28), with COUNT's synthesis and four seeds done at 17:33:37 and SUM's at 17:45:34.

```
seeds met: build/count/seed1/report.json=yes, build/count/seed2/report.json=yes, build/count/seed3/report.json=yes, build/count/seed4/report.json=yes
seeds met: build/sum/seed1/report.json=yes, build/sum/seed2/report.json=yes, build/sum/seed3/report.json=yes, build/sum/seed4/report.json=yes
check_cdc: PASS (129 crossings measured, 0 problems)                      (8 of 8 seeds)
hold: nextpnr lists no hold violation                                      (8 of 8 seeds)
shell_lock: none of 55023 core cells of build/count/seed1/routed.json is placed in a tile that holds a shell cell (1858 tiles)
shell_lock: none of 67068 core cells of build/sum/seed1/routed.json is placed in a tile that holds a shell cell (1858 tiles)
```

| Clock | Target (MHz) | COUNT 1 | COUNT 2 | COUNT 3 | COUNT 4 | SUM 1 | SUM 2 | SUM 3 | SUM 4 |
|---|---|---|---|---|---|---|---|---|---|
| sort | 125 | 137.91 | 134.93 | 135.63 | 138.97 | 134.57 | 137.87 | 134.99 | 134.50 |
| bin | 93.75 | 102.33 | 113.55 | 107.57 | 113.87 | 120.32 | 115.94 | 121.09 | 113.46 |
| ctrl | 50 | 76.42 | 76.49 | 76.99 | 75.48 | 76.20 | 75.49 | 76.39 | 76.16 |
| tx | 125 | 139.82 | 139.04 | 136.22 | 136.78 | 140.00 | 134.86 | 136.78 | 140.00 |
| rx | 125 | 180.15 | 174.06 | 179.21 | 182.08 | 174.06 | 174.06 | 176.90 | 185.43 |
| link A SCLK | 150 | 205.63 | 205.63 | 203.29 | 205.63 | 205.63 | 205.63 | 203.58 | 205.63 |
| link B SCLK | 150 | 183.96 | 183.89 | 186.50 | 184.64 | 183.89 | 183.92 | 184.67 | 179.79 |

Under this rule 3,811 to 4,539 COUNT and 6,225 to 6,490 SUM core cells lie inside the shell regions, most in the link B strip. Its COUNT placement is `release-1.1-tiles-count.png`. Its images, which are not the release's, hashed to ac7acef9... (COUNT), 4eeae83e... (SUM), b7050b8e... (golden, `build/golden/seed1/gisors.bit: OK`), aee648c0... and 9897df35... (flash images).

## Images

```
dd3278a711f7d8832bfdfaee4ed6c51bdd27ef4397965f8625eeb1945fbd684b  build/count/seed1/gisors.bit
75aa6ad1ce3ca4abd561420b7f544f9f8194b8304fac06e6891478532ff67a62  build/sum/seed1/gisors.bit
b7050b8ec3927667856a877de32612d76cdfa501764a51d4752343e73d44dca1  build/golden/seed1/gisors.bit
3530f0aafcb2988c73f0ddf2909a38e6ea710706536671b92901e7a6f7fd6c2e  build/count/flash/gisors_count_flash.bin
46aae441bcea762fd2ff8cc5ecda1f1e3747508de18780a53c08ae79f9b3877c  build/sum/flash/gisors_sum_flash.bin
```

The golden image equals that of release 1.0. It was placed and routed again from the same netlist and lock (sort 167.95, ctrl 77.09, tx 140.10, rx 175.47, link A 201.13 and link B 186.53 MHz, as in release 1.0). Its lock check runs with `--keep-out none`, because its release 1.0 placement has 5 of its 118 golden-core cells in shell regions and 6 in tiles that hold a shell cell, which it reports and does not fail. Both flash images passed the layout check inside `make flash`:

```
== build/count/flash/gisors_count_flash.bin.tmp
variant     0x000000-0x228308  next boot 0x800000
golden      0x800000-0x9DA17C  next boot 0x000000
jump table  0xFFFF00-0xFFFF39  jump to 0x800000
check_flash_image: PASS
== build/sum/flash/gisors_sum_flash.bin.tmp
variant     0x000000-0x21A9B8  next boot 0x800000
golden      0x800000-0x9DA17C  next boot 0x000000
jump table  0xFFFF00-0xFFFF39  jump to 0x800000
check_flash_image: PASS
```

`make release` in a clean clone of the release commit 9aa5eb4 then gave the same five hashes and the same figures on every seed of both variants, in 30 min 19 s (18:25:48 to 18:56:07), with `seeds met` as above and `build/golden/seed1/gisors.bit: OK`. CI at 802d481, whose code and flow are those of 9aa5eb4, passed 21 of 21 in 1,133 s beside it.

## CI at ab3ed96

```
21 passed, 0 failed   (1,141 s beside run C)
unit-tests: bank 50, batch 378, crossing 236 (16 known misses), datapath 714 (0 known misses), ebr 66, host 97, link 44, readout 64, sort 8, clock_reset passed
top-test: 8 passed, 0 failed        golden-test: 24 passed, 0 failed
model-tests: 357 passed             host-tests: 155 passed              flow-tests: 36 passed
planted faults: 8 caught, 0 missed
```

The stages took 186 s (unit testbenches), 288 s (top-level set), 374 s (planted faults), 159 s (COUNT synthesis), 41 s (host utility) and 93 s for the other sixteen.

## Also run at ab3ed96

In the working tree of ab3ed96, beside and after run C. The release commit changes nothing that these runs read:

| Run | Result |
|---|---|
| every top-level case of the CI and long sets with line coverage (six groups side by side, merged with `run.py --coverage --report-only`) | 47 passed, 0 failed, `f2_ctrl_reset_swap` and the seven filter cases among them; `line coverage of rtl/: 2726/2829 (96.4 %)`; every case's marker check saw at most 1 of 9 markers in flight |
| `make -C tb/top smoke` (Icarus, four-state) | 1 passed, 0 failed; `control watch: every signal checked from 16 cycles after each reset` |
| `make -C tb/top netlist-smoke VARIANT=count` | 1 passed, 0 failed, with the empty design-check module of the netlist run |
| `make -C tb/top netlist-smoke VARIANT=sum` | 1 passed, 0 failed |
| `bash formal/run.sh` (bank forwarding, head state and lane queue proofs, both variants) | 6 passed, 0 failed: `count_prove` 44 s, `sum_prove` 107 s, `lane_count_prove` 164 s, `lane_sum_prove` 908 s, `head_count_prove` 21 s, `head_sum_prove` 8 s |

The head-state proof first stopped at commit 8e21b52 with `Assertion failed: selection is not empty`, because a `keep` attribute in key extract kept the cone in front of the head that the harness prunes. The harness now clears `keep` after its cut points (`formal/link_head.sby`), and the proof passes.

Icarus could not elaborate two constructs of the filter release, a named assignment pattern for the reset filter in `core_pkg.sv` and a variable index into the readout's two-dimensional `live_tables` port inside a clocked loop. Commit c6f3343 rewrote both. The second rewrite changed the synthesized netlist, which is why run A was stopped.

Not run again for this release: the end-to-end runs of the host utility (release 1.0, 4e0801b), the Murphi models (8379c53), the link bench's seed sweep (7f72345, shell unchanged), and a second clean-clone build to show that the hashes reproduce.
