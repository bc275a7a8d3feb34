# Release run of 1.2

The release commit is 81857b3 (81857b34067d139632c9afc60832e97a9abb35fc). `make release` ran in a clean clone of it with an empty build folder and passed on its first try: `make full` for COUNT and SUM side by side (four seeds each, shell locked, floorplan on, `KEEP_OUT=regions`), then the golden image and `make flash` for both. A first release run at 03deea0 missed SUM's committed seed and built no SUM image (*First release run at 03deea0*), and the change that followed is described under *SUM's send and write enable*. CI and the simulation checks ran in further clean clones. All runs used the installed Yosys 0.69+, nextpnr-ecp5 and ecppack on the 15-core machine, which they shared (load average 5 to 37).

## How the core closed

Release 1.1 left SUM seed 3 on link A's window assembler loop (124.25 MHz) and seed 4 on the distributor's bank 7 send and lane pop loop (116.92 MHz). Each was cut at its cause, and two runs of `make full` with four seeds a variant decided what went into the release. Both ran in their own clean worktree with an empty build folder, side by side, on a machine shared with simulation jobs (load average 10 to 34 on 15 cores).

| Run | Commit | COUNT sort, seeds 1 to 4 (MHz) | SUM sort, seeds 1 to 4 (MHz) |
|---|---|---|---|
| A | 8b035b1 (uncommitted tree of 330a306 with the distributor, bank FIFO and assembler changes) | **121.42**, 129.10, 128.97, 128.29 | 125.90, **123.09**, 137.97, 125.93 |
| B | 616a188 (A, each link's own command crossing, the recovery fix) | 130.91, 133.64, 133.24, legaliser not finished | routing not finished, 125.64, **121.37**, **97.69** |

Run A removed both SUM loops of release 1.1. Seed 3 went from 124.25 to 137.97 MHz and seed 4 from 116.92 to 125.93 MHz, with bin at 125.66 and 125.02 MHz. The distributor's send now reads its own copy of the full flag, and the assembler's close decisions start at the registered `held_free` and `credit_ok`.

Run A's COUNT seed 1 then ended on key extract's RELOAD compare (the RELOAD that keeps a waiting SWAP, design review row F2 of release 1.1). The command crossing's destination register fed both links, the floorplan voted it into link B's front box, and a LUT of link A's compare whose name carries link B's path was held there by the naming rule, so link A's compare crossed the core twice:

```
clk-to-q 0.40 0.40 Source u_core.u_sort.u_path_a.u_extract.pending_batch_TRELLIS_FF_Q_1.Q
routing  2.40 2.80 Net u_core.u_sort.u_path_a.u_extract.pending_batch[9] (38,41) -> (87,41)
logic    0.18 2.97 Source u_core.u_sort.u_path_b.u_extract.take_payload_..._LUT4_Z.F
routing  2.42 5.90 Net u_core.u_sort.u_path_b.u_extract.take_payload_..._D (87,41) -> (37,41)
setup    0.00 8.24 Source u_core.u_sort.u_path_a.u_extract.pending_epoch_..._TRELLIS_FF_CE.CE
1.48 ns logic, 6.76 ns routing
```

A first fix registered the command in each link path, which made a command reach key extract a cycle later and broke the data-path bench's commands timed to a SWAP's act cycle (nine checks), so it was not kept. Each link now has a command crossing of its own (`g_extract_cmd[0]` and `[1]`), with the latency of release 1.1, and the kept-copy check fails if synthesis merges the two. Run B closed COUNT's committed seed at 130.91 MHz and seeds 2 and 3 at 133.64 and 133.24 MHz. COUNT seed 4 was still in the strict legaliser after 70 minutes and was stopped.

SUM stayed close to 125 MHz on every seed that routed, each on a different path, and each because the placer spread a local loop over the core:

| Seed | Path | Spread |
|---|---|---|
| A 1 (125.90) | link B's `held_beat` to `out_elements` in key extract | link B's extract output stage placed at X 28 to 35, beside link A |
| A 2 (123.09) | link B's assembler skid state to `load_group` | X 79 to 99, Y 24 to 43 |
| B 2 (125.64) | a lane queue's count to `lane_push` and back | X 103 to 116, Y 45 to 80 |
| B 4 (97.69) | bank 4 FIFO's write side, gray decode of the read pointer to the level | X 103 to 116, Y 67 to 83 |

SUM seed 1 of run B routed for more than 100 minutes (650,000 router iterations against 402,000 in release 1.1) and was stopped. SUM has no regions of its own, and these runs tried three ways of holding it together on run B's netlist. Router2 on seed 1 raised its overused wires from 14,553 to 17,301 over iterations 14 to 18 and was stopped. Reserved bank regions (*SUM place and route with bank regions*) legalise but route far more slowly. Each sort path held to its link's half of the die (`--sort-halves`) is reported under *Sort halves for SUM* below. The assembler's skid head flags (commit de0b75b) came after run B and are in the release netlist only.

### Sort halves for SUM

`flow/floorplan.py --sort-halves` gives each link path a region of its link's half of the die, with a strip in the middle that both may use. On run B's SUM netlist with the release floorplan otherwise, it gave sort 99.12, 124.19, 132.80 and 135.83 MHz on seeds 1 to 4 (bin 116.89, 118.54, 124.58 and 112.46). It fixed the link B extract placed beside link A, but the committed seed fell further, so it was not taken.

## The release candidate and SUM's write register

Commit 94bbe63 (run B, the skid head flags, the reserve option of the floorplan) went into `make release` in a clean clone. COUNT met every clock on all four seeds, but SUM missed on its committed seed: sort 116.28 and bin 86.05 MHz, both on detours around congestion (link B's acknowledgement crossing routed via X 27, Y 17, 8.02 ns of routing on two hops, and bank 4 FIFO's gray decode between Y 54 and Y 80). SUM seeds 2 and 3 met (133.98 and 127.63 MHz), and seed 4 had 6,866 arcs left after 624,000 router iterations when it was stopped. The router table showed the cause common to every SUM run of this release:

| Netlist | SUM router iterations, seeds 1 to 4 |
|---|---|
| release 1.1 (ab3ed96) | 402,192, 441,081, 417,752, 452,946 |
| run A | 673,904, 629,813, 401,102, 614,773 |
| run B | 648,000 (stopped), 425,885, 530,619, 623,812 |
| 94bbe63 | 576,094, 454,506, 611,877, 624,000 (stopped) |
| 03deea0 (run C) | 604,370, 521,477, 497,296, 417,963 |
| 81857b3 (release) | 491,257, 475,747, 471,356, 497,940 |

The largest addition to SUM since release 1.1 was the bank FIFO's write register, 52 bits and an enable in each of eight banks, 416 sort flip-flops among the bin-clock bank logic. An ECP5 tile takes flip-flops of one clock and reset only (*SUM place and route with bank regions*), and the distributor's own output registers were already placed beside the RAMs (X 39 to 117, Y 42 to 93 in run A's seed 3), so the write register bought SUM no shorter route. Commit 03deea0 keeps it for COUNT only. Without it four sends are not yet in the distributor's copy of the full flag, one fewer, and the threshold of DEPTH - 4 leaves one entry spare. A review worked the SUM FIFO through a fill without and with pops, a bin reset mid-stride and a sort reset and found it sound, and found that the bank write check of the top-level bench counted each SUM pair in flight twice (design review row T6), which was fixed with it. The change was placed and routed (run C, four SUM seeds in a clean worktree of its tree) while the review ran, and committed after it.

## First release run at 03deea0

`make release` at 03deea0 and run C (SUM only, a clean worktree of the same tree, started 35 minutes earlier) gave the same figures on every seed, and COUNT gave those of the run at 94bbe63 to the last digit, with a byte-identical bitstream (SHA-256 bb5e645c...), because its netlist did not change. The release run's own summary gave SUM seed 1 the same 120.83 MHz sort as run C.

| Clock | Target (MHz) | COUNT 1 | COUNT 2 | COUNT 3 | COUNT 4 | SUM 1 | SUM 2 | SUM 3 | SUM 4 |
|---|---|---|---|---|---|---|---|---|---|
| sort | 125 | 130.34 | 136.80 | 133.17 | 135.04 | **120.83** | **115.15** | 128.17 | 134.12 |
| bin | 93.75 | 126.04 | 125.06 | 131.13 | 119.35 | 113.93 | 116.12 | 121.97 | 123.06 |
| ctrl | 50 | 75.08 | 76.37 | 75.15 | 77.20 | 76.08 | 76.32 | 75.51 | 77.32 |
| tx | 125 | 140.00 | 133.24 | 136.69 | 140.00 | 139.82 | 136.78 | 132.52 | 134.46 |
| rx | 125 | 173.58 | 175.47 | 171.94 | 173.97 | 175.47 | 185.19 | 174.06 | 173.16 |
| link A SCLK | 150 | 205.63 | 205.63 | 205.63 | 205.63 | 205.63 | 205.63 | 203.29 | 205.63 |
| link B SCLK | 150 | 186.95 | 180.90 | 186.53 | 175.38 | 178.57 | 178.79 | 185.19 | 179.44 |

COUNT met every clock on all four seeds. SUM met on seeds 3 and 4, where release 1.1 missed, and missed sort on its committed seed 1 and on seed 2, so `make full VARIANT=sum` failed its summary and the release target built no SUM image. Seed 1 ends on bank 7's send and lane pop loop again, the distributor's send logic for bank 7 placed beside that bank's RAM run (X 120, Y 81), 7.16 ns of routing in 8.28 ns, and seed 2 on the enable of the held register of link A's acknowledgement crossing (7.93 ns of routing in 8.68 ns). The full-flag copy removed the far input of the send decision, but its outputs (the arbiter's output registers, which the placer puts beside the RAMs) still pull it there on some seeds.

```
check_cdc: PASS (130 crossings measured, 0 problems)                       (COUNT 4 of 4 seeds)
hold: nextpnr lists no hold violation                                       (COUNT 4 of 4 seeds)
shell_lock: 17172 shell cells of build/count/seed1/routed.json on their locked BELs
shell_lock: none of 55424 core cells of build/count/seed1/routed.json is placed in a shell region
seeds met: build/count/seed1/report.json=yes, build/count/seed2/report.json=yes, build/count/seed3/report.json=yes, build/count/seed4/report.json=yes
```

| Stage | Start (UTC) | End (UTC) | Time |
|---|---|---|---|
| COUNT synthesis and four seeds | 01:21:47 | 01:43:49 | 22 min 2 s |
| SUM synthesis and four seeds (side by side with COUNT) | 01:21:47 | 02:57:16 | 95 min 29 s |
| golden image and COUNT flash image | 02:57:16 | 02:58 | about 1 min |

`make flash VARIANT=sum` then found no routed SUM seed 1 and placed it again. That run was stopped, and the target ended with `rc=2`:

```
bb5e645c6c8c0ebba1b50bc75a9f0cebca5f49e4bc0194ed982bfe24a6e071e0  build/count/seed1/gisors.bit
b7050b8ec3927667856a877de32612d76cdfa501764a51d4752343e73d44dca1  build/golden/seed1/gisors.bit
59dd306ced2967bddc115d047ffc264a4337591b8822f6468c7095fae8962712  build/count/flash/gisors_count_flash.bin
build/golden/seed1/gisors.bit: OK
check_flash_image: PASS                                                     (COUNT)
seeds met: build/sum/seed1/report.json=no, build/sum/seed2/report.json=no, build/sum/seed3/report.json=yes, build/sum/seed4/report.json=yes
```

Both variants ran side by side from an empty build folder and neither wrote a file of the other (the shell was built once, under its lock).

The placements of run A's SUM seed 3 and run B's COUNT seed 1 are `release-1.2-run-a-sum.png` and `release-1.2-run-b-count.png`.

## SUM's send and write enable

SUM's committed seed at 03deea0 ended on bank 7's send and lane pop loop with the send LUT at X 120, Y 81, beside bank 7's RAM run. The netlist showed why. The LUT that computes `send[7]` also drives the D input of the bank FIFO's write enable flip-flop, so the packer put the two in one slice, and the FIFO's write pointer logic at the RAM pulled the slice there:

```
u_core.u_sort.u_distributor.send_LUT4_Z_7                              F   X120/Y81/SLICEB.K0
u_core.u_sort.g_bank[7].u_fifo.u_fifo.wr_accept_LUT4_Z_A_TRELLIS_FF_Q  DI  X120/Y81/SLICEB.FF0
u_core.u_sort.u_distributor.lane_pop_LUT4_Z_9                          C   X105/Y65/SLICEC.K0
```

Seed 3 of the same run had the same loop at X 118, Y 80 (128.17 MHz, met by a small margin). The fix gives the arbiter registered lane flags (`lane_ready`, set from each lane's next fill) and the write enable a ready flag of its own per bank (`write_ready`), so the enable is `write_ready & ~full_copy` registered, which equals the registered send, and the send LUT drives nothing at the RAM. No count, threshold or latency moves. The lane proof asserts both flags equal to the fills they stand for, and the data-path bench gave the same 814 results.

Three runs of four seeds each decided the form, each in its own worktree with an empty build folder:

| Run | Form | COUNT sort, seeds 1 to 4 (MHz) | SUM sort, seeds 1 to 4 (MHz) |
|---|---|---|---|
| 03deea0 (first release run) | registered send | 130.34, 136.80, 133.17, 135.04 | **120.83**, **115.15**, 128.17, 134.12 |
| D | flags in both variants | **117.43**, **109.87**, **119.98**, **121.60** | 127.44, 138.62, 128.16 (tx **119.01**), 128.95 |
| E | D with `keep` on the flags | **124.22**, 135.10, stopped in the strict legaliser after 94 min, 130.68 | stopped |
| release (81857b3) | flags in SUM only | 128.97, 133.24, 128.22, 132.56 | 142.15, **79.96**, 129.45, 141.82 |

Run D removed SUM's loop on every seed. SUM's seeds 1, 2 and 4 met every clock, and seed 3 met sort and bin but missed tx on the result framer (119.01 MHz) and the crossing check on one reset synchronizer (bank 5 FIFO's `u_rd_rst_at_wr`, 3.99 ns from the first to the second flop against 3.50). COUNT missed sort on every seed, and always on the same loop. Synthesis had dropped the flags' names, and the new flip-flops were named from bank 0's FIFO full flag (`u_core.u_sort.g_bank[0].u_fifo.wr_full_TRELLIS_FF_DI_Q_..._TRELLIS_FF_Q`), so the floorplan's naming rule held them in bank 0's region at Y 23 to 33 while the lanes were at Y 73 to 79:

```
clk-to-q  0.40  0.40 Source u_core.u_sort.g_bank[0].u_fifo.wr_full_TRELLIS_FF_DI_Q_..._TRELLIS_FF_Q.Q
routing   2.42  3.67 Net u_core.u_sort.u_distributor.send_pair_LUT4_Z_100_D[2] (79,33) -> (79,79)
routing   2.59  6.44 Net u_core.u_sort.u_distributor.fill_next_LUT4_Z_5_B[3] (79,79) -> (81,33)
1.48 ns logic, 7.04 ns routing                                                  (run D, COUNT seed 1, 117.43 MHz)
```

Run E put `keep` on the flags, which kept their names (`u_core.u_sort.u_distributor.lane_ready_TRELLIS_FF_Q` and so on), and COUNT's committed seed then missed by 0.6 % on the lane push loop, the push LUT of one lane placed at X 122, Y 84 (124.22 MHz). Its SUM seeds were stopped once the form below was chosen. COUNT does not need the flags, because its enable feeds the bank FIFO's write register and not the write pointer logic, so nothing pulls its send LUT to the RAM. The release keeps COUNT's registered send (`OWN_WRITE_FLAGS` is set for SUM only). COUNT's netlist still differs a little from that of 03deea0 (29,585 LUT4 against 29,623, the same flip-flops), because the extra code changes the order in which synthesis maps it. A run of this form in a worktree was stopped when the release run started, because both had the same netlist.

SUM's seed 2 now ends on the same bank 7 loop in another shape. The arbiter's grant also selects the data multiplexer in front of the FIFO, and `write_ready`'s input shares the fill logic with the loop, so both were drawn towards bank 7's RAM:

```
clk-to-q  0.40  0.40 Source u_core.u_sort.g_bank[7].u_fifo.wr_full_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1.Q
routing   2.12  2.52 Net u_core.u_sort.g_bank[7].u_fifo.wr_full_TRELLIS_FF_DI_Q[1] (104,50) -> (104,85)
routing   1.97  4.67 Net u_core.u_sort.u_distributor.send_pair_LUT4_Z_100_D[2] (104,85) -> (104,50)
routing   1.88  6.73 Net u_core.u_sort.u_distributor.lane_pop[0] (104,50) -> (111,80)
routing   2.50 12.21 Net u_core.u_sort.g_bank[7].u_fifo.wr_full_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_DI[1] (104,50) -> (112,84)
1.48 ns logic, 11.03 ns routing                                            (release run, SUM seed 2, 79.96 MHz)
```

A next step would be a registered data select for each bank and a `write_ready` found from the lane flags of the cycle before. It was not made in this release. SUM's release netlist routed with 471,000 to 498,000 router iterations on its four seeds, against 418,000 to 604,000 at 03deea0 (run C).

## Release run at 81857b3

`make release` in a clean clone of 81857b3 started at 04:32:23 and passed at 05:25:48 UTC. COUNT met every clock on all four seeds and SUM on seeds 1, 3 and 4, so the requirements' bar (the committed seed and at least one of three others) holds for both variants, and both flash images and the golden image were built.

| Clock | Target (MHz) | COUNT 1 | COUNT 2 | COUNT 3 | COUNT 4 | SUM 1 | SUM 2 | SUM 3 | SUM 4 |
|---|---|---|---|---|---|---|---|---|---|
| sort | 125 | 128.97 | 133.24 | 128.22 | 132.56 | 142.15 | **79.96** | 129.45 | 141.82 |
| bin | 93.75 | 128.62 | 126.25 | 120.44 | 126.25 | 117.95 | 121.62 | 118.26 | 110.17 |
| ctrl | 50 | 75.53 | 77.04 | 76.01 | 74.31 | 74.56 | 77.64 | 76.13 | 75.45 |
| tx | 125 | 140.00 | 136.84 | 134.70 | 136.78 | 136.78 | 139.63 | 134.46 | 131.58 |
| rx | 125 | 175.47 | 176.06 | 173.70 | 183.86 | 178.03 | 175.47 | 176.43 | 174.06 |
| link A SCLK | 150 | 205.63 | 205.63 | 205.63 | 205.63 | 206.70 | 205.63 | 205.63 | 205.63 |
| link B SCLK | 150 | 184.67 | 177.37 | 180.51 | 179.21 | 184.64 | 182.32 | 179.73 | 184.67 |

```
check_cdc: PASS (130 crossings measured, 0 problems)                      (8 of 8 seeds)
hold: nextpnr lists no hold violation                                      (8 of 8 seeds)
shell_lock: 17172 shell cells of build/sum/seed1/routed.json on their locked BELs
shell_lock: none of 67386 core cells of build/sum/seed1/routed.json is placed in a shell region
check_ebr: PASS, 120 EBR of SUM (link FIFOs 4, bank FIFOs 16, bin tables 96, readout 2, MAC buffers 2), limit 146
seeds met: build/sum/seed1/report.json=yes, build/sum/seed2/report.json=no, build/sum/seed3/report.json=yes, build/sum/seed4/report.json=yes
check_flash_image: PASS                                                    (COUNT and SUM)
1eae78c0e53896d4252bb46bd148ddc8097989c63f382fbfceb9178b6404993d  build/count/seed1/gisors.bit
897dcbb514cb478bf8e1a5708b21dafb50bb485922a520539d891959d49b09f8  build/sum/seed1/gisors.bit
b7050b8ec3927667856a877de32612d76cdfa501764a51d4752343e73d44dca1  build/golden/seed1/gisors.bit
07f169608f066e0f7045ff1ca2ccf6eec8c789cf79d82068c0832af2be23f93a  build/count/flash/gisors_count_flash.bin
32ca15c28e15ce1762deceb205688699611ce6c7c8314bca7281b55c9c75ad0e  build/sum/flash/gisors_sum_flash.bin
build/golden/seed1/gisors.bit: OK
```

| Stage | Start (UTC) | End (UTC) | Time |
|---|---|---|---|
| COUNT synthesis and four seeds | 04:32:23 | 05:12:49 | 40 min 26 s |
| SUM synthesis and four seeds (side by side with COUNT) | 04:32:23 | 05:24:29 | 52 min 6 s |
| golden image and both flash images | 05:24:29 | 05:25:48 | 1 min 19 s |

The machine also ran the simulation checks below, two out-of-context runs and the tail of runs D and E (load average 10 to 22).

`make release` ran a second time in a fresh clone of 1d7852e, whose changes after the release commit are documents, run records and proof harnesses, from 06:39:30 to 07:27:04 UTC on a quieter machine (load average 5 to 7). All eight seeds gave the figures above to the last digit, and all five SHA-256 were the same. The placements of the committed seeds are `release-1.2-count.png` and `release-1.2-sum.png`, those of run D's COUNT seed 1, with the flags held in bank 0's region, and run E's COUNT seed 1 are `release-1.2-run-d-count.png` and `release-1.2-run-e-count.png`.

## Checks at the release

Every check below ran at the release commit, each in a clean clone of 81857b3, beside the release run (load average 7 to 22).

| Check | Command | Result |
|---|---|---|
| CI | `bash .ci/run` with an empty HOME | 21 passed, 0 failed in 371 s, the five lanes side by side for 364 s (unit testbenches 319 s, top-level 347 s, planted faults 264 s, synthesis 215 s). At 03deea0, with the stages in turn, it took 1,299 s |
| full-rate runs | `python3 tb/rate/rates.py --work build/rates12 --jobs 3` | 13 passed: every uniform, Zipf, hot-key and filter case keeps 148.8 M keys/s a link (SUM 74.4 M records/s) with pause never asserted and a link FIFO peak of 268 words, the strides pause without a lost or miscounted key (COUNT bank 0 FIFO peak 1,021 pairs of 1,024, SUM 508 of 512), shortest SWAP-to-SWAP period 1,307.9 us (COUNT) and 924.3 us (SUM), every table equal to the model's |
| line coverage | `make -C tb/top coverage-all` | 96.4 % (2,758 of 2,861 lines) over 49 cases, all 49 passing |
| netlist smoke | `make -C tb/top netlist-smoke VARIANT=count` and `VARIANT=sum` | both passed (1,145 and 1,151 items) |
| four-state run | `make -C tb/top smoke` (Icarus) | passed, no unknown control output after each reset (1,145 items) |
| proofs | `bash formal/run.sh` | 12 of 12: bank forwarding (COUNT 81 s, SUM 215 s), head state (40 s, 10 s) and lane queues (359 s, 1,234 s) unbounded by k-induction on smtbmc z3, and their covers |
| end-to-end | `make -C tb/top e2e`, and `update_count` with `--window=1` | 7 of 7, and the window-1 update passed (*Host utility against the top level in simulation*, At the release) |
| out of context | `flow/ooc/ooc_datapath.sh <variant> <seed>` | COUNT 129.89 and 141.40, SUM 104.48 and 115.37 MHz against 166 (*Out-of-context runs of the sort network*, Rerun for release 1.2) |

The lane proof's assertion of design review row T7 (every bank FIFO written exactly in the cycle after a send) was added to the harness after the release commit and changes no RTL. With it `lane_count_prove` passed in 238 s and `lane_sum_prove` in 1,443 s, and both covers passed, on the release RTL. On a copy whose SUM enable leaves out the full copy (`fifo_wr_en <= OWN_WRITE_FLAGS ? write_ready : send`) `lane_sum_prove` failed in the base case at step 5 on the new assertion, where the proof without it had passed.
