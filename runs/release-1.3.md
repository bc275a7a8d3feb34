# Release runs of 1.3

Release 1.3 is commit fb71d53 (fb71d53f3e84bb60e8b742eee878cc9385ccab9c), on the shell frozen and locked again for the repairs of the read completion, the system reset and the lane delays (*The release run*, at the end). The runs before it, described first, were made on the earlier shells. Before the repairs, release 1.3 was not made. The candidate c4e58dd (c4e58dd6c59da3f90987124eb1be0ba2e60f2155) met every clock on all four COUNT seeds and on SUM seeds 2 to 4 in `make release` from a clean clone, but SUM's committed seed was still routing when `PNR_TIMEOUT` stopped it (*The release candidate run*). The congestion that held it was found afterwards: link A's collapse and window buffer were placed across the die in link B's sort network (*Cause of the committed seed's slow routing*). Four attempts with the release word 0x0103 followed, more router time, sort halves, back halves and a distributor box, and none met the requirements' bar for SUM (*Attempts with the release word 0x0103*), so the head keeps the word 0x0102 and the netlists of 9606f6d, whose release run met every clock on all eight seeds (*The head after the candidate*, *The head after the attempts*). Two runs before the candidate decided what went into it: run F, which placed SUM's write stage, and a first release run at 30d5c65, stopped when COUNT's committed seed stayed in the placer's strict legaliser. CI and the simulation checks ran in further clean clones. All runs used the installed Yosys 0.69+, nextpnr-ecp5 0.11.1 and ecppack on the 15-core machine, which they shared (load average 3 to 40).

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

SUM seeds 2 to 4 took 438,750, 441,830 and 416,063 router iterations. SUM seed 1, the committed seed, left the placer at about 11:15 and was still routing at 12:53, when `PNR_TIMEOUT` stopped it after 586,000 iterations and 5,628 s of routing, with 17,387 arcs still to route (`FAIL nextpnr seed 1 stopped after 7200 s`). Its router had come down from 85,000 arcs to route at 290,000 iterations to 18,579 at 555,000, but each thousand iterations then took 30 to 60 s against 5 to 10 s earlier. Run F's SUM seed 2 had ended at 569,744 iterations after 3,127 s of routing. `make release` therefore failed on SUM's committed seed. It went on to the golden image and COUNT's flash image, and we stopped it when its SUM flash step began to place and route seed 1 again. The hashes below were then taken by hand with `sha256sum`, and the golden image checked against release 1.0 as the release target does:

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

## Cause of the committed seed's slow routing

SUM's committed seed of c4e58dd was placed again on its own from the candidate's netlist and placement inputs, and routed with router2 for its congestion maps (`--router2-heatmap`, a diagnosis only), beside seed 4 of the same netlist, which had routed in 416,063 router1 iterations. Both placements were the candidate's (HPWL after legalisation 500,496 and 465,900, as in the candidate run and in attempt 1 below). Seed 1 still had 13,839 overused wires after ten router2 iterations and then rose again (14,282 at the twelfth), where seed 4 came down faster (12,051 against 19,034 after six) and was stopped at 8,048 after 37.

| Router2 iteration 6 | Seed 1 | Seed 4 |
|---|---|---|
| overused wires | 19,034 | 12,051 |
| congestion, whole die | 38,602 | 24,247 |
| congestion, X 91 to 106 | 14,227 | 6,520 |
| worst 6 by 6 window | 1,518 at X 96 to 101, Y 50 to 55 | 665 at X 93 to 98, Y 64 to 69 |

Seed 1's congestion lies in one band at X 91 to 106, and its worst nets are both sort networks and both collapses. Link A's collapse and window buffer were placed across the die, into link B's sort network (median X 69 and 80 for link A's collapse and buffer against 48 and 59 on seed 4), so the widest nets of the two paths crossed there. The wire-demand estimate from net boxes (*Not run or not checked*) had not shown this band. Counting the cells of each sort path past the middle shows the same order on every routed SUM seed of run F and the candidate:

| Seed | Link A sort path cells right of X 73 | Link B sort path cells left of X 53 | Router1 iterations |
|---|---|---|---|
| candidate 1 | 3,273 | 673 | over 586,000, stopped |
| run F 2 | 1,275 | 71 | 569,744 |
| run F 1, 3, 4 | 604, 591, 663 | 19, 35, 1 | 432,334, 471,192, 425,669 |
| candidate 2, 3, 4 | 588, 622, 310 | 1, 21, 1 | 438,750, 441,830, 416,063 |

(The link path's input, key extract and window assembler are not counted.) SUM gives its sort paths no region, so nothing holds link A's end of the path on its own side when the distributor pulls it.

The picture shows the candidate's SUM seed 1 (`runs/release-1.3-cand-sum-seed1.png`), with link A's path in blue, link B's in pink and the distributor and bank FIFOs in yellow. Link A's back end runs as a band across the middle of the die to link B's strip.

## Attempts with the release word 0x0103

Commit 1501b44 returned the core release word to 0x0103, which returns the RTL to that of the candidate c4e58dd. Each attempt below ran in a clean clone or a clean worktree, on the same machine, and is listed with its figures.

**Attempt 1, more time (1501b44).** `make release` ran from 14:25 UTC with `PNR_TIMEOUT` at 14,400 s, on a machine far less loaded than the candidate's (load average 9 to 21). COUNT reproduced the candidate on every seed, every figure to the last digit, and SUM seeds 2 to 4 did so too. SUM's committed seed took the candidate's path through the router, faster: 25,361 arcs left at 520,000 iterations, 18,206 at 560,000 and 17,505 at 583,000, when each thousand iterations took 60 to 75 s. It had stopped converging, so we stopped the run at 16:00, after 4,791 s of routing.

| Router1 iterations | 375,000 | 467,000 | 520,000 | 560,000 | 583,000 |
|---|---|---|---|---|---|
| arcs left to route | 55,569 | 33,986 | 25,361 | 18,206 | 17,505 |

**Attempt 2, sort halves (1501b44 with `--sort-halves` for SUM, SUM's four seeds only).** Each link path was held in its link's half of the die with a strip of 20 columns in the middle that both may use (*Sort halves for SUM* in the record of release 1.2). All four seeds routed, in 631,306, 617,724, 607,170 and 608,908 iterations, more than any SUM seed of run F, and all four missed:

| Clock | Target (MHz) | SUM 1 | SUM 2 | SUM 3 | SUM 4 |
|---|---|---|---|---|---|
| sort | 125 | 117.41 | 109.00 | 129.38 | 121.52 |
| bin | 93.75 | 120.08 | 110.11 | 106.92 | 121.86 |
| tx | 125 | 116.59 | 115.98 | 114.12 | 107.76 |

The halves cover every row below the host, so the core logic that belongs to neither path was pushed about them. SUM seed 2's sort path runs from the source side reset of the acknowledgement crossings at (28,15) to (52,41), (70,57) and back to (28,16), 8.42 ns of routing, and the tx paths of seeds 1 and 4 run through the result framer between X 69 and X 108 in rows 13 to 23 (6.63 and 7.80 ns of routing). Holding whole paths gives up more than it gains, so the next two attempts hold only the part that the cause names.

**Attempt 3, back halves (94ee75e with `--back-halves` for SUM in place of `--distributor-box`, in a clean clone).** Only each path's collapse, window buffer and head select, the part that crossed the die on the committed seed, were held in their link's half, and the fronts and sort networks were left free. Attempts 3 and 4 ran side by side from 16:00. COUNT, whose floorplan is unchanged, reproduced attempt 1 on every seed. All four SUM seeds routed in normal time (458,191 to 503,278 iterations), so the back ends no longer crossed, but every seed missed sort and tx:

| Clock | Target (MHz) | SUM 1 | SUM 2 | SUM 3 | SUM 4 |
|---|---|---|---|---|---|
| sort | 125 | 102.64 | 96.72 | 113.56 | 104.42 |
| tx | 125 | 111.04 | 113.60 | 118.62 | 114.73 |

The sort paths all end on the acknowledgement crossings from the sort domain to ctrl. Synthesis merges the two links' identical source-side reset logic (`src_side_rst`, the sort reset or the synchronized ctrl reset) into one LUT, and with each link's crossing drawn to its own half that net spans the die: seed 3 runs (89,62) to (38,35) and back to (86,74), 8.05 ns of routing. The tx paths run through the result framer's byte select along the lower edge of the host strip, X 70 to 97 in rows 12 to 27 (6.78 and 7.06 ns of routing on seeds 3 and 4). The run failed on SUM, and we stopped it when its SUM flash step began to place seed 1 again.

**Attempt 4, a distributor box (94ee75e, `--distributor-box` for SUM).** The distributor takes both links' pairs and feeds every bank, so it was held in a box at the centre of the bank rows (X 43 to 84, Y 45 to 84, sized for 35 % fill), where its pull on each link's back end is even. `make release` ran in a clean clone. COUNT again reproduced attempt 1. SUM's committed seed met every clock, hold included (sort 130.33, bin 115.71, tx 126.94 MHz), with the lock check, the crossing check (130 crossings) and no core cell in a shell region. SUM seeds 1 and 4 routed in 603,803 and 590,826 iterations and seed 2 in 664,379 (4,371 s). Seeds 4 and 2 missed tx at 118.18 and 119.25 MHz on the same framer byte select, (98,28) to (98,13) and (90,27) to (98,15), 6.81 and 6.73 ns of routing. Seed 3 stopped converging as attempt 1's seed 1 had, with 7,003 arcs left at 600,000 iterations and 7,836 at 606,000, each thousand iterations taking 111 to 139 s. With seeds 2 and 4 missed the run could pass only if seed 3 routed and met, so we stopped it at 17:48.

| Clock | Target (MHz) | SUM 1 | SUM 2 | SUM 3 | SUM 4 |
|---|---|---|---|---|---|
| sort | 125 | 130.33 | 126.10 | stopped | 130.62 |
| bin | 93.75 | 115.71 | 121.30 | stopped | 105.44 |
| ctrl | 50 | 76.33 | 76.59 | stopped | 76.08 |
| tx | 125 | 126.94 | 119.25 | stopped | 118.18 |
| rx | 125 | 182.92 | 175.84 | stopped | 175.84 |
| link A SCLK | 150 | 203.29 | 205.63 | stopped | 205.63 |
| link B SCLK | 150 | 171.88 | 180.12 | stopped | 184.74 |

The distributor box gave the only placement of the 0x0103 netlist in which the committed seed met every clock, but it cost the tx clock on two of the three seeds that routed.

### Best figure of each SUM seed with the word 0x0103

Four attempts missed the aim, and none of them met the requirements' bar for SUM, which needs the committed seed and one other. The best result of each seed and the cause of its miss:

| Seed | Best result | Attempt | Cause of the miss in the others |
|---|---|---|---|
| 1 | every clock met (sort 130.33, tx 126.94 MHz) | 4, distributor box | free: link A's back end drawn into link B's sort network, router stops converging; halves: shared acknowledgement reset across the die and the framer along the host strip |
| 2 | every clock met (sort 138.35 MHz) | 1 (as the candidate) | halves and the box: the same two structures, tx 113.60 to 119.25 MHz |
| 3 | every clock met (sort 139.70 MHz) | 1 (as the candidate) | halves: the same two structures; box: router stopped converging |
| 4 | every clock met (sort 139.31 MHz) | 1 (as the candidate) | halves and the box: the same two structures, tx 107.76 to 118.18 MHz |

No single placement rule gave both the committed seed and another seed. The two structures that the regions expose are in the core's RTL (the merged reset of the acknowledgement crossings) and in the result framer's byte select, and a fix of either is a core change that needs its own run. COUNT met every clock on all four seeds in every attempt, with the same figures as the candidate.

## The head after the attempts

None of the four attempts met the requirements' bar for SUM with the word 0x0103, so commit 2fd22b4 returns the core release word to 0x0102 and SUM's floorplan to that of 9606f6d (no distributor box). The new floorplan options of attempts 3 and 4 stay in `flow/floorplan.py` unused, and without them it writes the same pre-place script as before, byte for byte. In a clean clone of 2fd22b4, `make shell`, `make synth` and the floorplan step gave the shell netlist of hash a4d22139, COUNT and SUM netlists equal to those of the 9606f6d run once the source line attributes are left out, and pre-place scripts equal to that run's but for the line that names the clone's flow folder. nextpnr gave the same result for the same netlist and pre-place script in every case we compared (*The head after the candidate*), so the head's place-and-route figures are those of the 9606f6d run. Place and route itself was not repeated at the head.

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

The same commands ran again in clean clones of 1501b44 (from 14:49, beside attempt 1) and 94ee75e (from 16:01, beside attempts 3 and 4), whose RTL, testbenches and host utility are those of c4e58dd, with the same results: full-rate runs 13 of 13, line coverage 96.4 % (2,775 of 2,878) over 49 of 49 cases, netlist smoke of both variants, the four-state run, proofs 16 of 16 (`lane_sum_prove` in 894 and 1,829 s), end-to-end runs 34 of 36 with the two `golden_late_program` runs failing on the listed hazard, and the update at a window of 1. The head's RTL differs from these commits only in the core release word, and these checks were not repeated at the head.

The first four-state run, at 570557e, failed to build. Icarus rejected the nested assignment pattern that tied off COUNT's copied read indices (`pair_distributor.sv:202: syntax error`), which Verilator, Yosys and CI had accepted, and c4e58dd ties them off with continuous assignments. That change moved COUNT's netlist, so the candidate run was started again from c4e58dd.

## Not run or not checked

- No SUM bitstream or flash image with the core release word 0x0103 met the requirements' bar, so release 1.3 has no images and no SHA-256 is given. The images of attempts 3 and 4 were not built, because both runs failed or were stopped in SUM's place and route.
- A second `make release` in a fresh clone of c4e58dd was started and stopped after an hour, to give the first one the machine.
- Out of context, SUM seed 1 was stopped after two hours of routing (19,622 arcs still to route at 441,000 iterations), so only seed 2 gives a SUM figure (*Out-of-context runs of the sort network*, Rerun for release 1.3).
- A placement of the candidate's SUM seed 1 alone (`--no-route`) gave a wire-demand estimate from its net boxes no worse than that of seed 4 (worst 6 by 6 window 4,779 against 4,954), so that estimate missed the band that router2's congestion map showed (*Cause of the committed seed's slow routing*).
- Attempt 1 ran with `PNR_TIMEOUT` at 14,400 s, and we stopped it by hand at 16:00, after 4,791 s of routing, because its committed seed had stopped converging. Attempt 4's seed 3 was stopped by hand the same way. Neither was left to reach the time-out.
- Attempt 2 was one four-seed SUM run in a worktree of 1501b44 with the Makefile changed, not a `make release`, and built no images.
- The merged reset of the two acknowledgement crossings and the result framer's byte select, which the region attempts exposed, were not changed. Both are core changes that need their own run.

## The release run (fb71d53)

`make release` ran in a clean clone of fb71d53 with an empty build folder, beside the sign-off simulations of e170859 (the same RTL) and one CI run, on the 15-core machine (load average 10 to 20). It passed on its first try in 88 minutes: COUNT's four seeds took 39 minutes, SUM's 85, and the golden image and both flash images three more.

| Clock | Target (MHz) | COUNT 1 | COUNT 2 | COUNT 3 | COUNT 4 | SUM 1 | SUM 2 | SUM 3 | SUM 4 |
|---|---|---|---|---|---|---|---|---|---|
| sort | 125 | 131.10 | 128.01 | 126.90 | 121.65 | 136.00 | 123.17 | 132.96 | 121.60 |
| bin | 93.75 | 122.71 | 118.62 | 108.46 | 123.61 | 108.90 | 110.50 | 111.07 | 113.87 |
| ctrl | 50 | 86.48 | 97.16 | 92.06 | 88.93 | 98.20 | 98.31 | 97.65 | 75.12 |
| tx | 125 | 141.96 | 138.91 | 140.75 | 145.71 | 129.85 | 144.40 | 143.66 | 142.98 |
| rx | 125 | 192.20 | 196.23 | 191.83 | 194.10 | 192.79 | 192.16 | 192.20 | 195.08 |
| link A SCLK | 150 | 194.14 | 194.14 | 194.10 | 194.14 | 194.14 | 194.10 | 194.14 | 194.10 |
| link B SCLK | 150 | 187.16 | 196.27 | 190.95 | 186.08 | 187.20 | 187.41 | 191.64 | 175.56 |

```
COUNT  seed1 pass  seed2 pass  seed3 pass  seed4 FAIL (clocks, log, exit)
SUM    seed1 pass  seed2 FAIL  seed3 pass  seed4 FAIL (clocks, log, exit)
check_cdc: PASS (132 crossings measured, 0 problems)                      every seed
check_inputs: PASS (3216 primitives of the routed netlist ...)            every seed
shell_lock: 17264 shell cells of build/<variant>/seed<n>/routed.json on their locked BELs   every seed
shell_lock: none of 55617 (COUNT) / 67573 (SUM) core cells ... is placed in a shell region  every seed
hold: nextpnr lists no hold violation                                     every seed
build/golden/seed1/gisors.bit: OK
```

Both variants meet every clock on the committed seed and on two of the three others, so the requirements' bar holds. The three seeds that miss, miss sort only:

| Seed | Sort (MHz) | Worst path | Routing |
|---|---|---|---|
| COUNT 4 | 121.65 | link A's window select to the distributor's lane push | 6.20 of 8.22 ns |
| SUM 2 | 123.17 | one compare level of link A's sorter (stage 0 data) | 6.64 of 8.12 ns |
| SUM 4 | 121.60 | a flip-flop of link A's acknowledgement crossing reset to the clock enable of link B's held data, the kind of path that the attempts above missed on | 7.47 of 8.22 ns |

COUNT packs to 41,053 LUT cells, 31,168 flip-flops and 144 block RAMs, SUM to 44,736, 39,371 and 120. The router took 828 to 947 s on COUNT and 2,140 to 3,602 s on SUM. The SHA-256 of the five images:

```
f30c13ce968fcaba3fb4b32f4b64753d1b7aea77360d8b2928759f929d9a7b04  build/count/seed1/gisors.bit
ad7d11cf947ec1441a04964b677dce3d147243315c57712d7dd81392ad269cee  build/sum/seed1/gisors.bit
d55ce50319727a6ad7b2878672a7e1c180b3733c06059ee7ee907fe033163b5d  build/golden/seed1/gisors.bit
5a23f0e87d2ecd5fea17c1bf7f7d2a1ad7392e4b381df1e55121f92a746e3313  build/count/flash/gisors_count_flash.bin
674ba4b982e9992584be10a132e0e9436a8965b8b309f47b5f2daa3424a2048a  build/sum/flash/gisors_sum_flash.bin
```

Both flash images passed the layout check. The placements of the committed seeds are `release-1.3-final-count.png` and `release-1.3-final-sum.png`.

The simulation checks ran at e170859, whose RTL is that of fb71d53 (the later commit changed only the lock, the golden pre-place and the lock script), in a clean clone:

| Check | Result | Wall clock |
|---|---|---|
| top-level cases with line coverage (`make -C tb/top coverage-all`) | 57 of 57 pass, 96.4 % of the RTL's lines (2,811 of 2,917) | 6,956 s |
| full-rate runs (`tb/rate/rates.py`) | 13 of 13 | 3,372 s |
| four-state run in Icarus (`make -C tb/top smoke`) | passes, no unknown control output after each reset | 533 s |
| netlist smoke test, COUNT and SUM | both pass | 2,001 and 2,259 s |
| proofs (`bash formal/run.sh`) | 16 of 16 tasks | 2,184 s |
| end-to-end runs (`make -C tb/top e2e`) | 34 of 36 pass, both runs of `golden_late_program` fail on the listed hazard with the flash equal to the file | 3,043 s |
| update at a window of 1 | passes | 573 s |

CI passed 21 of 21 stages in a clean clone of fb71d53 with an empty HOME in 878 s. Not run for this release: the protocol models (`make model`, no message changed) and the out-of-context unit runs.
