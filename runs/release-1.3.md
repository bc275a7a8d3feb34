# Release runs of 1.3

Release 1.3 is not made yet. The candidate is commit c4e58dd (c4e58dd6c59da3f90987124eb1be0ba2e60f2155), and `make release` in a clean clone of it with an empty build folder met every clock on all four COUNT seeds and on SUM seeds 2 to 4, but SUM's committed seed was still routing when `PNR_TIMEOUT` stopped it after 7,200 s, so the run failed (*The release candidate run*). The head 9606f6d returns the core release word to 0x0102 while the release is not made, and `make release` in a clean clone of it met every clock on all eight seeds (*The head after the candidate*). Two runs before it decided what went into the candidate: run F, which placed SUM's write stage, and a first release run at 30d5c65, stopped when COUNT's committed seed stayed in the placer's strict legaliser. CI and the simulation checks ran in further clean clones of c4e58dd. All runs used the installed Yosys 0.69+, nextpnr-ecp5 0.11.1 and ecppack on the 15-core machine, which they shared (load average 3 to 38).

## SUM's write stage (run F)

At 81857b3 SUM's seed 2 ended at 79.96 MHz on bank 7's lane flags. The arbiter's grant also selected the pair multiplexer in front of the bank FIFO, and the write flag `write_ready` shared the fill logic with the send and lane pop loop, so the placer drew both towards bank 7's RAM (11.03 ns of routing in 12.51 ns). Release 1.3 forms the FIFO write a cycle after the decision, from copies of the flags and read indices that the arbiter read (*gisors-hist specification*, Pair distributor and bank FIFOs). The text came first, a review that had no part in it worked the stride, both links into one bank, a bin reset mid-window, a SWAP mid-stride and a sort reset through it (design review rows U1 and U2), and the RTL followed. COUNT's logic is unchanged.

Run F placed and routed the change on its own, in a clean clone of 089adb5 with the distributor and bank FIFO of 7d00bb3 and the release word still at 0x0102, four seeds a variant side by side on a machine shared with simulation and proof jobs (load average 17 to 37 on 15 cores).

| Clock | Target (MHz) | COUNT 1 | COUNT 2 | COUNT 3 | COUNT 4 | SUM 1 | SUM 2 | SUM 3 | SUM 4 |
|---|---|---|---|---|---|---|---|---|---|
| sort | 125 | 133.94 | 135.23 | stopped | 131.25 | 128.40 | 133.92 | 137.12 | 137.42 |
| bin | 93.75 | 126.95 | 132.50 | stopped | 126.57 | 123.00 | 117.25 | 125.87 | 120.88 |
| ctrl | 50 | 75.53 | 75.08 | stopped | 75.15 | 75.01 | 76.09 | 75.38 | 77.26 |
| tx | 125 | 136.78 | 139.51 | stopped | 140.00 | 136.87 | 125.66 | 140.00 | 133.33 |

SUM met every clock on all four seeds, seed 2 included (79.96 MHz at 81857b3, 133.92 MHz here). Before routing, nextpnr's estimate for SUM seed 2's sort clock was 90.61 MHz, against 56.04 MHz at 81857b3, so the loop that the placer stretched is gone before the router starts. The worst sort paths of the four SUM seeds are all outside the distributor's write:

| Seed | Worst sort path | Routing |
|---|---|---|
| 1 (128.40) | link B's head `next_last` update, spread over Y 52 to 83 | 6.31 of 7.79 ns |
| 2 (133.92) | link B's first compare level, from the assembler's held window | 6.17 of 7.47 ns |
| 3 (137.12) | the shell's `rst_sort` to a distributor flip-flop at (109,92) | 6.61 of 7.29 ns |
| 4 (137.42) | link A's assembler skid head to `clear_group` | 5.44 of 7.28 ns |

SUM's router took 432,334, 569,744, 471,192 and 425,669 iterations on seeds 1 to 4, in the range of 81857b3 (471k to 498k). The placement of SUM seed 2 is `release-1.3-run-f-sum.png`, with the shell's regions outlined.

COUNT seeds 1, 2 and 4 met every clock. COUNT seed 3 entered the static placer's strict legaliser at 09:12 and was still there at 10:06, when it was stopped after 60 minutes in all. A second copy of that seed, run alone, reached the legaliser after four minutes and was still in it when stopped eight minutes later. Run E of release 1.2 lost its COUNT seed 3 the same way after 94 minutes, on another netlist. The cause and the fix are in the next section.

## COUNT's strict legaliser and the bank regions

The first release run, `make release` in a clean clone of 30d5c65, took COUNT seeds 2 to 4 through placement in 8 minutes, while COUNT seed 1, the committed seed, entered the strict legaliser at 10:16 and was still in it 20 minutes later. With run F's seed 3 and run E's seed 3 of release 1.2 that made three COUNT netlist and seed pairs out of about twenty that never left the legaliser, so the committed seed of any later netlist could be the next. We stopped that release run and placed the two stuck pairs again with `--no-route`, one floorplan option changed at a time, each run side by side on one core:

| Netlist and seed | Floorplan | Strict legaliser |
|---|---|---|
| 30d5c65, seed 1 | release (bank fill 25 %, link path fronts) | not left after 9 minutes, stopped |
| 30d5c65, seed 1 | bank fill 25 %, no fronts | not left after 9 minutes, stopped |
| 30d5c65, seed 1 | bank fill 20 %, fronts | left at once (HPWL 361,994 after it) |
| run F, seed 3 | bank fill 25 %, no fronts | left at once |
| run F, seed 3 | bank fill 20 %, fronts | left at once (HPWL 345,404) |

The fronts are not the cause, the bank regions are. Each bank region holds 13 flip-flop control sets, and flip-flops of two sets cannot share a slice:

```
bank0 616 flip-flops in 380 tiles, 13 control sets
    295 (clk_bin, no reset)         87 (clk_bin, bank_rst)
     57 (clk_bin, rd_side_rst)      57 (clk_sort, wr_side_rst)
     36 (clk_bin, count_lost)       36 (clk_bin, ret_rd_valid)
     18 (clk_sort, no reset)        15 (clk_bin, src_side_rst) ...
```

The static placer spreads cells without their regions and then legalises each region-held cell by a random search around its solver position. Once a pass over every cell has gone by, it rips up another cell in one try in 2,000 only, so a cell whose region has no free slice of its own control set can search for a very long time. At a bank fill of 20 % the bank regions grow from 380 to about 480 tiles (bank 0 spans rows 23 to 35 instead of 23 to 32), and both stuck pairs legalised at once. COUNT now uses 20 %, and every seed of a `make full` is stopped after `PNR_TIMEOUT` (7,200 s) and fails, so that no stuck seed can hold a release run.

## The release candidate run

`make release` ran in a clean clone of c4e58dd from 10:48 UTC, both variants side by side. The machine ran the simulation checks of the next section beside it until about 12:05 (load average 10 to 38).

| Clock | Target (MHz) | COUNT 1 | COUNT 2 | COUNT 3 | COUNT 4 | SUM 1 | SUM 2 | SUM 3 | SUM 4 |
|---|---|---|---|---|---|---|---|---|---|
| sort | 125 | 127.32 | 129.57 | 132.33 | 128.55 | **stopped** | 138.35 | 139.70 | 139.31 |
| bin | 93.75 | 120.35 | 121.15 | 122.73 | 119.16 | **stopped** | 119.35 | 120.19 | 128.55 |
| ctrl | 50 | 75.56 | 76.71 | 75.43 | 77.35 | **stopped** | 76.09 | 75.37 | 75.64 |
| tx | 125 | 134.64 | 134.64 | 137.48 | 134.64 | **stopped** | 137.61 | 140.00 | 127.94 |
| rx | 125 | 171.94 | 175.47 | 171.20 | 177.90 | **stopped** | 171.94 | 182.08 | 175.84 |
| link A SCLK | 150 | 203.29 | 205.63 | 205.63 | 205.63 | **stopped** | 203.25 | 205.00 | 205.63 |
| link B SCLK | 150 | 181.46 | 185.08 | 186.53 | 184.64 | **stopped** | 179.69 | 180.57 | 182.68 |

COUNT met every clock, hold included, on all four seeds, with the bank regions at 20 %, and every seed left the legaliser. COUNT seed 1's placement is `release-1.3-count.png`. On the seven seeds that routed, the lock check found all 17,172 shell cells on their locked BELs and no core cell in a shell region, `check_cdc` passed on all 130 crossings, and nextpnr listed no hold violation. COUNT packs to 40,838 LUT cells, 31,127 flip-flops and 144 block RAMs, SUM to 44,568 LUT cells, 39,330 flip-flops and 120 block RAMs. COUNT's netlist differs from run F's only by the release word and the tie-off of the copied read indices, and synthesis maps it a little differently (29,671 LUT4).

| Seed | Worst sort path | Routing |
|---|---|---|
| COUNT 1 to 3 | link B's head pair select (`g_select[1].chosen`) into a lane push | 5.72 to 5.88 of 7.56 to 7.85 ns |
| COUNT 4 | a distributor flip-flop to itself through Y 39 to 89 | 6.66 of 7.78 ns |
| SUM 2 to 4 | the shell's `rst_sort` to a distributor flip-flop near (120,85) | 6.48 to 6.55 of 7.16 to 7.23 ns |

SUM seeds 2 to 4 took 438,750, 441,830 and 416,063 router iterations. SUM seed 1, the committed seed, left the placer at about 11:15 and was still routing at 12:53, when `PNR_TIMEOUT` stopped it after 586,000 iterations and 5,628 s of routing, with 17,387 wires still overused (`FAIL nextpnr seed 1 stopped after 7200 s`). Its router had come down from 85,000 overused wires at 290,000 iterations to 18,579 at 555,000, but each thousand iterations then took 30 to 60 s against 5 to 10 s earlier. Run F's SUM seed 2 had ended at 569,744 iterations after 3,127 s of routing. `make release` therefore failed on SUM's committed seed. It went on to the golden image and COUNT's flash image, and we stopped it when its SUM flash step began to place and route seed 1 again. The hashes below were then taken by hand with `sha256sum`, and the golden image checked against release 1.0 as the release target does:

```
04de662b6912f1aa18b25e9384d7fe2e636edb773620a94de6bb37b18831c2c1  build/count/seed1/gisors.bit
b7050b8ec3927667856a877de32612d76cdfa501764a51d4752343e73d44dca1  build/golden/seed1/gisors.bit
4af8e984046588d139c3745c5ca6b86a3cd9cfe529a00c687fe1819e75197fd0  build/count/flash/gisors_count_flash.bin
build/golden/seed1/gisors.bit: OK
```

The COUNT flash image passed its layout check. No SUM bitstream or flash image of the candidate exists. The SUM netlist differs from run F's in the release word only, so the placement of seed 1, not the write stage, decides whether it routes. SUM keeps its banks without regions, and release 1.2 lost seeds the same way (run B's seed 1 after 650,000 iterations, 94bbe63's seed 4 after 624,000).

## The head after the candidate

Release 1.3 needs the core release word 0x0103, and with it SUM's committed seed did not route. Until the release is made the word stays 0x0102, which returns SUM's netlist to that of run F: the synthesized SUM netlist of 9606f6d equals run F's once the source line attributes are left out, and every SUM seed's placement matched run F's to the last digit of the HPWL after legalisation (471,642, 518,261, 465,650 and 461,282 on seeds 1 to 4). COUNT's netlist differs from both run F's and the candidate's (29,681 LUT4), because the tie-off of the copied read indices changed its mapping. `make release` ran in a clean clone of 9606f6d from 12:57 UTC, with CI beside it (21 of 21 in 415 s).

| Clock | Target (MHz) | COUNT 1 | COUNT 2 | COUNT 3 | COUNT 4 | SUM 1 | SUM 2 | SUM 3 | SUM 4 |
|---|---|---|---|---|---|---|---|---|---|
| sort | 125 | 134.93 | 127.81 | 127.29 | 134.63 | 128.40 | 133.92 | 137.12 | 137.42 |
| bin | 93.75 | 120.79 | 124.05 | 119.05 | 118.68 | 123.00 | 117.25 | 125.87 | 120.88 |
| ctrl | 50 | 77.01 | 76.10 | 74.56 | 76.10 | 75.01 | 76.09 | 75.38 | 77.26 |
| tx | 125 | 134.64 | 137.74 | 136.69 | 137.12 | 136.87 | 125.66 | 140.00 | 133.33 |
| rx | 125 | 181.26 | 174.06 | 182.92 | 173.58 | 171.44 | 179.08 | 183.86 | 183.18 |
| link A SCLK | 150 | 205.63 | 205.63 | 205.63 | 205.63 | 203.29 | 205.63 | 205.00 | 205.63 |
| link B SCLK | 150 | 184.71 | 179.79 | 182.68 | 177.02 | 186.50 | 186.99 | 176.68 | 186.50 |

COUNT met every clock on all four seeds, seeds 1 and 4 ending on the shell's `rst_sort` net (6.73 and 6.75 ns of routing) and seeds 2 and 3 on the window buffer read-ahead of link A and link B (6.53 and 6.56 ns). On every COUNT seed the lock check found all 17,172 shell cells on their locked BELs and none of the 55,466 core cells in a shell region, `check_cdc` passed on all 130 crossings and nextpnr listed no hold violation. SUM reproduced run F on every seed, every clock figure to the last digit, and took the same 432,334, 569,744, 471,192 and 425,669 router iterations, so nextpnr's result does not depend on the source line attributes. On every SUM seed too the lock check, `check_cdc` (130 crossings) and the hold check passed, with none of the 67,415 core cells in a shell region. The run then built the golden image, byte-identical to release 1.0, and both flash images, which passed their layout checks, and it passed in 67 minutes:

```
678c837d575d70d1c130c152e41a15575fb11dc534796fa14c743e1d1d832cd8  build/count/seed1/gisors.bit
c8226161f6f78c1cb71350dc0539ff2c844d664dc6778cb197f911623bc7a2dc  build/sum/seed1/gisors.bit
b7050b8ec3927667856a877de32612d76cdfa501764a51d4752343e73d44dca1  build/golden/seed1/gisors.bit
930e1312dd8ac7831250aa8be072eab5573d38a91fde05e424ff3386636a05ed  build/count/flash/gisors_count_flash.bin
f696622bf7359e4b5778ce213c7f02e0b1bcf28e808f459fa510478809d1b97a  build/sum/flash/gisors_sum_flash.bin
build/golden/seed1/gisors.bit: OK
```

These images report core release 1.2 and are not a release. The simulation checks of the next section ran at c4e58dd, whose RTL differs from 9606f6d in the release word only, and were not repeated at 9606f6d. CI passed at 9606f6d.

## Checks at the candidate commit

Every simulation check of the release ran at c4e58dd in a clean clone, beside the candidate run, and CI ran in another.

| Check | Command | Result |
|---|---|---|
| CI | `bash .ci/run` with an empty HOME | 21 of 21 stages in 638 s (load average about 37), lanes side by side for 629 s |
| full-rate runs | `python3 tb/rate/rates.py --jobs 2` | 13 of 13: uniform, Zipf and hot keys with the filter off, passing half and passing none, strides on one and both links, every table against the model, pause never asserted on uniform, Zipf or hot keys |
| line coverage | `make -C tb/top coverage-all` | 96.4 % (2,775 of 2,878 lines), 49 of 49 cases |
| netlist smoke | `make -C tb/top netlist-smoke VARIANT=count` and `VARIANT=sum` | both pass |
| four-state run | `make -C tb/top smoke` (Icarus) | passes, no unknown control output after each reset |
| proofs | `bash formal/run.sh` | 16 of 16, `lane_sum_prove` in 1,518 s and `lane_count_prove` in 514 s |
| end-to-end runs | `make -C tb/top e2e E2E_JOBS=5` | 34 of 36, the two `golden_late_program` runs failing on the listed hazard (*Host utility against the top level in simulation*, At the release) |
| update at a window of 1 | `tb/top/e2e.py ... --update-option=--window=1 update_count` | passes |

The first four-state run, at 570557e, failed to build. Icarus rejected the nested assignment pattern that tied off COUNT's copied read indices (`pair_distributor.sv:202: syntax error`), which Verilator, Yosys and CI had accepted, and c4e58dd ties them off with continuous assignments. That change moved COUNT's netlist, so the candidate run was started again from c4e58dd.

## Not run or not checked

- SUM's committed seed of c4e58dd did not finish routing, so no SUM bitstream or flash image of release 1.3 exists and no SHA-256 of it is given.
- A second `make release` in a fresh clone of c4e58dd was started and stopped after an hour, to give the first one the machine.
- Out of context, SUM seed 1 was stopped after two hours of routing (19,622 overused wires at 441,000 iterations), so only seed 2 gives a SUM figure (*Out-of-context runs of the sort network*, Rerun for release 1.3).
- The cause of SUM seed 1's slow routing is not found. A placement of that seed alone (`--no-route`, the same as the candidate's) gave a wire-demand estimate from its net boxes whose worst 6 by 6 window (4,779 at X 98 to 103, Y 59 to 64, most of it from boxes of link A's collapse, window buffer and head-select nets that cross it) is no worse than that of seed 4, which routed in 416,063 iterations (4,954), so the estimate does not show the congestion that the router met.
- After the candidate run `PNR_TIMEOUT` was raised to 14,400 s, because the seed it stopped was still converging. No release run has been made with it.
