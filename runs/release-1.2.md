# Release run of 1.2

The release commit is 03deea0 (03deea09542cf7385d69f17710e71567cdffd44f). `make release` ran in a clean clone of it with an empty build folder: `make full` for COUNT and SUM side by side (four seeds each, shell locked, floorplan on, `KEEP_OUT=regions`), then the golden image and `make flash` for both. A first start of that run was stopped by hand 40 seconds in, before any stage had finished, by a kill meant for an older run, and the clone was made again. The same target had run before in a clean clone of 94bbe63 (SUM with the bank FIFO write register). CI ran beside them in clean clones with an empty HOME, and the simulation checks ran in two more clones. All used the installed Yosys 0.69+, nextpnr-ecp5 and ecppack on the 15-core machine, shared by all these runs (load average 7 to 37).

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

The largest addition to SUM since release 1.1 was the bank FIFO's write register, 52 bits and an enable in each of eight banks, 416 sort flip-flops among the bin-clock bank logic. An ECP5 tile takes flip-flops of one clock and reset only (*SUM place and route with bank regions*), and the distributor's own output registers were already placed beside the RAMs (X 39 to 117, Y 42 to 93 in run A's seed 3), so the write register bought SUM no shorter route. Commit 03deea0 keeps it for COUNT only. Without it four sends are not yet in the distributor's copy of the full flag, one fewer, and the threshold of DEPTH - 4 leaves one entry spare. A review worked the SUM FIFO through a fill without and with pops, a bin reset mid-stride and a sort reset and found it sound, and found that the bank write check of the top-level bench counted each SUM pair in flight twice (design review row T6), which was fixed with it. The change was placed and routed (run C, four SUM seeds in a clean worktree of its tree) while the review ran, and committed after it.

## Release run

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

The placement of COUNT's committed seed is `release-1.2-count.png`, and those of run A's SUM seed 3 and run B's COUNT seed 1 are `release-1.2-run-a-sum.png` and `release-1.2-run-b-count.png`.

## Checks at the release

| Check | Command | Commit | Result |
|---|---|---|---|
| CI | `bash .ci/run` in a clean clone with an empty HOME | 03deea0 | 21 passed, 0 failed in 1,299 s beside the release run (unit testbenches 288 s, top-level 328 s, planted faults 382 s, synthesis 139 s); at 79897de 21 passed in about 1,320 s, and at 94bbe63 19 passed with the batch bench and planted fault M3 failing on the batch bench's expectation of the release 1.1 word, fixed in 4af2f14 |
| full-rate runs | `python3 tb/rate/rates.py --work build/rates12 --jobs 3` | f72930c | 13 passed: every uniform, Zipf, hot-key and filter case keeps 148.8 M keys/s a link (SUM 74.4 M records/s) with pause never asserted and a link FIFO peak of 268 words, the strides pause without a lost or miscounted key (COUNT bank 0 FIFO peak 1,021 pairs, under its 1,024), shortest SWAP-to-SWAP period 1,307.9 us (COUNT) and 924.3 us (SUM), every table equal to the model's |
| line coverage | `make -C tb/top coverage-all` | bf76594 | 96.4 % (2,745 of 2,848 lines) over 49 cases, 48 passing; `registers` failed on its own expectation of the release 1.1 word 0x0101, and with the expectation of commit 79897de its logs pass `run.py --checks-only` |
| netlist smoke | `make -C tb/top netlist-smoke VARIANT=count` and `VARIANT=sum` | bf76594 | SUM passed (1,146 items). COUNT failed on the new record-range check, which the netlist cannot feed because it has no probes. The check now skips by a printed rule when key extract logs no frame, and COUNT's logs then pass with `--checks-only` (1,145 items) |
| four-state run | `make -C tb/top smoke` (Icarus) | 94bbe63 | passed, no unknown control output after each reset (1,145 items) |
| proofs | `bash formal/run.sh` | 94bbe63 | 12 of 12: bank forwarding (COUNT 83 s, SUM 214 s), head state (47 s, 16 s) and lane queues (426 s, 1,203 s) unbounded by k-induction on smtbmc z3, and their covers |
| end-to-end | `make -C tb/top e2e` | 94bbe63 | see *Host utility against the top level in simulation*, At the release |
| out of context | `flow/ooc/ooc_datapath.sh <variant> <seed>` | 94bbe63 | COUNT 154.73 and 136.41, SUM 116.10 and 119.83 MHz against 166 (*Out-of-context runs of the sort network*, Rerun for release 1.2) |

The commits from 94bbe63 to 79897de change no RTL and no flow setting. They fix test expectations (the release word in the batch bench and two top-level cases), the rate runner's options, the end-to-end fault check and the netlist smoke run's record-range rule. The release commit 03deea0 then changes SUM's bank FIFO only, so the COUNT figures above stand for it. For SUM at 03deea0 the twelve SUM top-level cases (`python3 tb/top/run.py <the sum_*.json cases>`, 12 passed), the six SUM full-rate cases (6 passed) and the data-path bench (814 passed) were run again, and so was the SUM netlist smoke run (passed); the out-of-context SUM runs were not.
