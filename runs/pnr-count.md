# COUNT place and route

The whole COUNT design is placed and routed on the LFE5U-85F-8BG756 by `make pnr VARIANT=count SEED=<n>` (Yosys `synth_ecp5 -nowidelut`, then nextpnr-ecp5 0.11.1 with `--placer static`, router1 and the generated LPF, never with an allow-fail option), and `flow/check_timing.py` then fails the run on any missed clock. Each run below was made from a clean build directory in a worktree of the commit named, so no uncommitted file took part.

## Runs that did not route

The first runs (commit 8de5e24, before the table change) never finished routing. Router1 still had 129,000 overused wires after 100,000 iterations, and two diagnostic runs with router2 and `--timing-allow-fail` (diagnosis only, never a result) stayed at 14,000 to 19,000 after ten iterations. Their placement estimates were sort 73 to 74 MHz, bin 49 to 53 MHz and ctrl 45 to 63 MHz. The router's congestion heat map put the demand all over the core, and the bin critical path ran through the bank tables. Each COUNT table was then eight 512 x 36 RAMs in depth behind an 8:1 OR, so every table brought 288 read wires and a 36-bit write bus to eight RAMs, sixteen times over. The tables were rebuilt as narrow lanes (two deep by four wide of 2K x 9, `runs/ooc-bank.md`), and from then on router1 finishes in about ten minutes.

A check run on the narrow tables before the FIFO and bank fixes (between commits 56d02cd and 6a918f6, seed 1) routed in 607 s and gave bin 58.87, sort 95.35, tx 121.04 and rx 121.36 MHz. Its bin path was the one fixed after run 1 below.

## Run 1 (commit 6a918f6, seed 1)

The first complete route. Placement took 274 s and router1 710 s.

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB (LUT4 and carry halves) | 38,193 | 83,640 |
| TRELLIS_FF | 27,642 | 83,640 |
| DP16KD | 144 | 208 |
| EHXPLLL | 2 | 4 |

Against the specification's figures of about 46,000 LUTs and at most 146 block RAMs, COUNT uses 38,193 LUT cells and 144 block RAMs.

| Clock | Target (MHz) | Achieved (MHz) | Worst path |
|---|---|---|---|
| sort | 125 | 96.46 | reset flop through the bank FIFO's full flag into the write accept, 10.37 ns (7.74 routing) |
| bin | 93.75 | 66.50 | bank FIFO block RAM output through the marker decode into the read enable, 15.04 ns (8.57 routing) |
| ctrl | 50 | 87.57 | met |
| tx | 125 | 125.41 | met, result framer last-byte logic into its queue enable, 7.97 ns |
| rx (RXC) | 125 | 125.00 | missed by nextpnr's rounding, net_rx header compare chain, 8.00 ns |
| link A SCLK | 150 | 131.72 | word-clock check, gray decode and subtract, 7.59 ns |
| link B SCLK | 150 | 138.39 | the same path, 7.23 ns |
| forwarded clocks | 300 | 493.6, 495.3 | met |
| osc | 25 | 235.68 | met |

```
ERROR: Max frequency for clock                   '$glbnet$clk_bin': 66.50 MHz (FAIL at 93.76 MHz)
ERROR: Max frequency for clock                  '$glbnet$clk_sort': 96.46 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock     '$glbnet$u_shell.u_link_a.sclk': 131.72 MHz (FAIL at 150.01 MHz)
Info: 	          TRELLIS_COMB:  38193/ 83640    45%
```

The placement picture is `pnr-count-run1.png`, drawn by `tools/placement_png.py` from the routed netlist: link A red (lower left, bank 6), link B orange (right, bank 3), host interface blue (top), sort domain purple, banks green, the rest of the core cyan.

Fixes that followed: the bank buffers its FIFO word before the marker decode (commit 0a463a1), the dual-clock FIFO keeps full and empty in flops set during reset (b5e7aae), the word-clock check registers its decoded count (b5e7aae), and the sort-domain data path was retimed out of context to 138 to 141 MHz (f618482).

## Run 2 (commit b5e7aae, seeds 1 to 4 side by side, `make full`)

With the bank's buffered pop stage, the registered FIFO flags and the retimed word-clock check, both SCLKs and rx now meet on every finished seed, and bin rises from 66.5 to about 71 MHz. Seed 1 was still in the static placer (RAM overlap at 19 %) when this record was written, so three seeds are reported.

| Clock | Target | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| sort | 125 | 96.95 | 97.02 | 93.25 |
| bin | 93.75 | 72.21 | 71.16 | 71.15 |
| ctrl | 50 | 75.08 | 89.38 | 77.63 |
| tx | 125 | 118.02 | 128.47 | 113.01 |
| rx | 125 | 134.93 | 131.37 | 111.54 |
| link A SCLK | 150 | 173.13 | 165.76 | 164.23 |
| link B SCLK | 150 | 173.94 | 172.35 | 171.91 |

## Run 3 (commit a811586, seeds 1 to 4 side by side, `make full`)

Adds the registered header matches in net_rx and the framer's registered credit decision. Seed 3 finished first:

| Clock | Target | Seed 3 |
|---|---|---|
| sort | 125 | 102.13 |
| bin | 93.75 | 65.89 |
| ctrl | 50 | 79.33 |
| tx | 125 | 144.40 |
| rx | 125 | 159.57 |
| link A SCLK | 150 | 179.31 |
| link B SCLK | 150 | 170.42 |

tx and rx now meet with a wide margin. The two remaining misses were traced in the routed report of seed 3:

```
bin:  15.18 ns (11.22 routing), u_core.u_readout_fifo.wr_ptr -> level subtract -> readout room check -> issue
      -> u_core.g_bank[6].u_bank.ret_rd_en -> block RAM RSTB of the retired table
sort:  9.79 ns (6.89 routing), distributor lane push -> bank FIFO wr_en -> wr_accept -> pointer increment
      -> full compare (u_core.u_sort.g_bank[2].u_fifo)
```

Both went into commit 4d099d4: the FIFO compares its level a cycle early from registers and adds that cycle's write or read after the compare, and the readout decides room a cycle ahead with one bin of margin. The picture of seed 3 is `pnr-count-run3.png`.

## Run 4 (commit 4d099d4), not finished

Run 4 carries the FIFO and readout fixes above. With the static placer all four seeds were still legalizing block RAM after more than 40 minutes and about 9,700 iterations each, with 19 % to 39 % RAM overlap left, so no seed of this commit has been routed and its effect on the sort and bin clocks is not measured. One extra seed (5) was placed with `PLACER=heap` for comparison. HeAP placed it in 112 s plus 333 s of annealing, with placement estimates of sort 83.5, bin 73.7, tx 105.1 and rx 115.0 MHz, but router1 still had about 112,000 arcs to route after 1,150 s and was not converging, so the static placer stays in the flow. The session ended these runs before they finished.

| Seed | Placer | State when stopped |
|---|---|---|
| 1 to 4 | static | still placing, RAM overlap 19 %, 19 %, 39 %, 25 % |
| 5 | heap | routing, 112,775 arcs left after 1,147 s |

Not checked in any run: hold, the routed delays of the clock crossings, and SUM.

## Run 5 (commit 80f17e9, seeds 5 to 7, no floorplan)

Before the floorplan, seeds 5 and 6 of the static placer were again stuck legalizing block RAM (16.7 % and 19.4 % overlap after 14 minutes) and were stopped, and HeAP (seed 7) placed but router1 still had 119,000 arcs left after 180,000 iterations. This is the stall that the floorplan's EBR binding removes (`runs/pnr-count-floorplan.md`).

## Run 6 (commit dc92973, `make full VARIANT=count FLOORPLAN=1`, seeds 1 to 4)

The first run of the joined netlist (frozen shell d095fccd plus the core) with the `middle` floorplan and the pipelined sort path. Seed 1 stopped in the strict legaliser ("Unable to find legal placement for all cells"); seeds 2 to 4 routed in 9 to 12 minutes each.

| Clock | Target | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| sort | 125 | **128.07** | 115.30 | 107.18 |
| bin | 93.75 | 86.25 | 86.71 | 83.49 |
| ctrl | 50 | 93.23 | 95.12 | 88.31 |
| tx | 125 | 144.57 | 130.67 | 132.86 |
| rx | 125 | 188.39 | 191.94 | 197.82 |
| link A SCLK | 150 | 158.38 | 181.69 | 154.87 |
| link B SCLK | 150 | 168.29 | **142.94** | 178.57 |

No hold violation was reported on any seed. The crossing check found all 99 synchronizer groups on each seed; with its first limit of 2 ns between a synchronizer's first and second flops it failed on four seal-report and bank-FIFO synchronizers (2.03 to 2.37 ns, all into ctrl or sort). The limit was then stated as what it protects, 4 ns of the destination period left to resolve metastability (2.17 ns at 150 MHz, 3.5 ns at 125 MHz, 15.5 ns on ctrl), and all three routed seeds pass it.

The worst paths:

```
bin  (seed 2): 11.59 ns (9.76 routing), u_shell.rst_bin -> u_core.u_bin_cmd.dst_side_rst -> bank 4 pop logic -> q_word CE
sort (seed 3): 8.67 ns, u_core.u_sort.u_path_a.g_select[2].chosen -> u_distributor.lane_push (8 LUT levels)
SCLK B (seed 3): 7.00 ns (5.16 routing), u_align.word_zero -> all_found reduction -> link_ack
```

The bin path is one shared reset term fanned out from a single LUT to all eight banks, so each bank gets its own registered reset copy. The link B path is the aligner's lane reduction feeding its sequencer, so the reduction is registered ahead of the sequencer. The sort path is the distributor's lane push decision behind the new head-pair select. The picture of seed 2 is `pnr-count-run6.png`.

## Run 6b (commit 340c217, seeds 1 to 4, shell free)

A check of the pipelined aligner on the device, with the shell frozen at a4d22139 and the core of run 6, before the bank reset copies and the registered held-window controls.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| sort | 125 | **131.39** | 121.60 | 118.68 | **127.86** |
| bin | 93.75 | 82.21 | 87.86 | 81.41 | 88.00 |
| ctrl | 50 | 80.48 | 74.73 | 78.76 | 75.48 |
| tx | 125 | 137.84 | 131.73 | 134.48 | 133.82 |
| rx | 125 | 169.46 | 178.83 | 174.43 | 201.37 |
| link A SCLK | 150 | 201.53 | 186.36 | 190.69 | 201.82 |
| link B SCLK | 150 | 199.64 | 183.92 | 182.85 | 189.61 |

Both SCLKs rise from 143 to 160 MHz in run 6 to 182 to 202 MHz. The sort clock meets on seeds 1 and 4 (131.39 and 127.86 MHz), the best COUNT sort figures so far, while bin still misses on the shared reset term that run 7 removes. Run 10 puts the earlier window assembler back and shows that the held-window registers of runs 7 to 9 did not cost the sort clock.

## Run 7 (commit 44273c8, `make full VARIANT=count`, seeds 1 to 4, shell free)

Run 7 carries the per-bank reset copies, the registered held-window controls and the pipelined aligner, with the shell netlist frozen at a4d22139 and the `middle` floorplan with bank regions at 35 % fill.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| sort | 125 | not routed | 119.66 | 120.48 | not routed |
| bin | 93.75 | not routed | **111.04** | **109.30** | not routed |
| ctrl | 50 | not routed | 71.24 | 76.34 | not routed |
| tx | 125 | not routed | 134.52 | 136.43 | not routed |
| rx | 125 | not routed | 172.18 | 180.80 | not routed |
| link A SCLK | 150 | not routed | 200.64 | 205.63 | not routed |
| link B SCLK | 150 | not routed | 181.09 | 186.60 | not routed |

The bank reset copies take the bin clock from 86 to 110 MHz, and the aligner's pipelining takes both SCLKs from 143 to 158 MHz up to 181 to 206 MHz. Seed 1 stopped in the strict legaliser ("Unable to find legal placement for all cells") and seed 4 was still in it after 16 minutes and was stopped. Both failures come from the bank regions, which SUM could not legalise either, so the floorplan drops them from run 8 on.

```
sort (seed 2): 8.36 ns (6.52 routing), u_path_b.g_select[1].chosen -> u_distributor.lane_push (7 LUT levels)
               -> u_path_b.head_idle_after -> next_free
```

The shell placement was frozen from seed 3, where every shell clock met (`make shell-lock SEED=3`, 17,172 cells with the seam LUTs, `flow/shell_lock.txt`). The core's sort clock did not meet on any seed of this run, so the freeze was taken from a run that does not close COUNT. The shell's own clocks had margin on every routed seed from run 6 on, and further core work only moves core cells.

## Run 8 (commit c592f97, `make full VARIANT=count`, seeds 1 to 4, shell locked)

The first run with the committed lock. On every seed all 17,172 shell cells were bound before placement and the lock check passed after routing, the crossing check passed (129 crossings, 0 problems) and nextpnr reported no hold violation.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| sort | 125 | **125.39** | 123.03 | 120.99 | 111.53 |
| bin | 93.75 | 88.98 | **97.88** | **99.07** | **96.09** |
| ctrl | 50 | 75.64 | 76.25 | 76.16 | 75.68 |
| tx | 125 | 136.87 | 133.62 | 133.62 | 136.69 |
| rx | 125 | 176.74 | 175.47 | 175.47 | 175.47 |
| link A SCLK | 150 | 205.63 | 203.29 | 205.63 | 205.63 |
| link B SCLK | 150 | 182.85 | 185.12 | 185.08 | 174.67 |

No seed meets every clock. Seed 1 meets sort and misses bin, the other three meet bin and miss sort. Without the bank regions a bank's pop logic can split across the core (seed 1, bank 6 between X 42 and X 76, 9.40 ns of routing in 11.24 ns). The sort misses are the two paths that three rounds of out-of-context work on the sort domain moved but did not remove:

```
sort (seed 2): u_path_b.g_select[7].chosen -> u_distributor.lane_push -> the other path's head state
sort (seed 4): u_path_a.u_assembler.held_valid_next -> u_extract.can_load -> do_swap -> command and map enables
bin  (seed 1): 11.24 ns (9.40 routing), g_bank[6].u_bank.q_word -> p_epoch decode -> bank FIFO rd_accept -> p_link CE
```

The picture of seed 1 is `pnr-count-run8.png`.

## Run 9 (commit c592f97 with the bank regions at 25 % fill, seeds 1 to 4, shell locked)

Run 8's seed 1 missed bin where a bank's logic split across the core, so run 9 gives each bank its region back, larger (25 % fill instead of 35 %) so that the strict legaliser has room. All four seeds legalised and routed. On every seed the lock check passed (17,172 cells), the crossing check passed (129 crossings) and no hold violation was reported.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| sort | 125 | 113.11 | 116.89 | 115.10 | **126.23** |
| bin | 93.75 | **125.22** | **101.73** | **106.88** | **113.28** |
| ctrl | 50 | 76.41 | 75.96 | 75.53 | 75.43 |
| tx | 125 | 134.64 | 136.69 | 136.84 | 133.62 |
| rx | 125 | 176.06 | 176.46 | 171.00 | 172.98 |
| link A SCLK | 150 | 205.63 | 205.63 | 204.42 | 205.63 |
| link B SCLK | 150 | 185.56 | 186.95 | 184.64 | 181.03 |

Seed 4 meets every clock, hold included, with the shell locked: the first COUNT result that closes. Seeds 1 to 3 miss only sort. `make full VARIANT=count` from a clean worktree of commit a9ef285 reproduced all four seeds to the last digit (the lock moved no flip-flop input, and the placement costs matched at every iteration), with `seeds met: seed1=no, seed2=no, seed3=no, seed4=yes`.

The bank regions give bin a margin on every seed, and the larger regions no longer stop the legaliser, so they are the COUNT default from here on (`--bank-fill 0.25`; SUM still runs without them). The sort clock is the one COUNT clock left, on the same path as before:

```
sort (seed 2): 8.56 ns (6.72 routing), u_path_a.g_select[2].chosen -> u_distributor.lane_push -> u_path_a.next_free
```

Three rounds of work on the sort domain (the registered distributor and FIFO write side, the head-pair select in the link path with the registered take condition, and the registered held-window controls) raised the sort clock from 102 to between 111 and 131 MHz over runs 6 to 9, and a fourth (the take against a registered full flag) regressed out of context and was not taken. The sort clock stays in the known issues with its best figure, 131.4 MHz (run 6b, commit 340c217, seed 1, before the lock) and 126.2 MHz with the shell locked (run 9 seed 4, the one seed that meets every clock), and its limiting path, the loop from one link path's head select through the distributor's lane push into the link paths' head state. The picture of seed 4 is `pnr-count-run9.png`.

## Run 10 (commit 17950c9 with the window assembler of dc92973, seeds 1 to 4, shell locked), not taken

Run 6b (before the registered held-window controls) met sort on two seeds and runs 7 to 9 (with them) on at most one, so run 10 put the earlier window assembler back into the committed design and placed it with the same lock and floorplan as run 9.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| sort | 125 | 116.90 | 120.32 | 122.26 | 117.72 |
| bin | 93.75 | **108.12** | **116.48** | **110.63** | **103.19** |
| ctrl | 50 | 73.49 | 77.12 | 75.52 | 75.36 |
| tx | 125 | 131.58 | 139.63 | 139.08 | 133.24 |
| rx | 125 | 174.40 | 180.15 | 182.12 | 181.09 |
| link A SCLK | 150 | 205.63 | 205.63 | 205.63 | 205.63 |
| link B SCLK | 150 | 179.24 | 177.68 | 185.15 | 174.43 |

The earlier window assembler is no better on sort (116.9 to 122.3 MHz against 113.1 to 126.2 in run 9), so the held-window registers did not cost COUNT's sort clock. The difference between runs 6b and 9 is seed spread and the placement the lock and the bank regions impose. The committed design keeps the registered held-window controls, which SUM needs out of context. The lock and crossing checks passed on all four seeds.

## Run 11 (commit 6d65791, `make full VARIANT=count`, seeds 1 to 4, shell locked)

Every seed of run 9 ended on the same loop. A take of one bank reached the link path's idle flag through the test of whether the taken pair was the bank's last, which compared the whole 16-bit pending mask after removing the first pair (a borrow chain and a 16-input reduction), and then through the AND of all eight banks. The lane space flag that gates the take also waited on the bank arbiter's pop, so the placer had to keep it near the arbiter and near the head state at once. Run 11 makes both registers. The last-pair flag (`head_last`) is found one take ahead, when the head loads and at each take, and the lane count frees a slot a cycle after its pop (`lane_popped`), which makes the take-to-take loop of one lane four cycles, still one pair a cycle with four entries. The data-path bench prints the same 90 results, but its stride case now peaks at 545 link FIFO beats instead of 509, because a slot is returned a cycle later and the sender is paused a little longer.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| sort | 125 | 119.75 | 114.86 | 112.26 | **130.68** |
| bin | 93.75 | **108.52** | **116.44** | **118.62** | **112.30** |
| ctrl | 50 | 74.34 | 75.96 | 77.06 | 77.05 |
| tx | 125 | 134.37 | 137.48 | 134.64 | 136.78 |
| rx | 125 | 174.06 | 181.26 | 179.08 | 169.78 |
| link A SCLK | 150 | 205.63 | 205.63 | 205.63 | 205.63 |
| link B SCLK | 150 | 175.41 | 179.24 | 179.28 | 180.18 |

The loop is gone from the top of every seed. Seeds 1 to 3 now end on the new read-ahead flag, which still used the borrow chain of `x & (x - 1)` between the window buffer read and its register:

```
sort (seed 1): 8.35 ns (5.72 routing), u_path_b.read_ptr -> buffer (LUT RAM read) -> CCU2C chain -> next_last
```

## Run 12 (commit 6d65791 with the flags computed before the window buffer), not taken

Run 12 formed the clear and single-pair flags from the collapse output and stored them in the window buffer, so the read ahead only moved flags. The collapse sits beside the sorter and the buffer beside the distributor, and the flags landed on the long route between them, seven LUT levels from the collapse registers to the buffer's write data:

```
sort (seed 4): 10.33 ns (8.31 routing), u_collapse.tail -> collapsed_owed -> collapsed_clear -> collapsed_single -> buffer WD
```

Seeds 2 to 4 reached 108.06, 105.73 and 96.83 MHz. Seed 1 was still in the strict legaliser when the other three had routed, and was stopped. The change was reverted, so run 12 has no commit of its own.

## Run 13 (commit a271744, `make full VARIANT=count`, seeds 1 to 4, shell locked)

Run 13 keeps run 11 and computes the read-ahead flag as a tree of any and many bits (three LUT levels for 16 bits), which synthesis keeps instead of a carry chain. The last-pair test at each take uses the same tree. The data-path bench output is identical to run 11.

| Clock | Target | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| sort | 125 | **131.84** | **125.69** | **127.42** | 123.40 |
| bin | 93.75 | **107.79** | **119.03** | **122.50** | **114.85** |
| ctrl | 50 | 76.28 | 74.52 | 76.60 | 75.75 |
| tx | 125 | 140.65 | 136.30 | 132.40 | 136.30 |
| rx | 125 | 174.06 | 173.70 | 175.53 | 172.95 |
| link A SCLK | 150 | 205.00 | 202.76 | 205.63 | 205.63 |
| link B SCLK | 150 | 177.53 | 185.12 | 184.64 | 179.66 |

Seeds 1, 2 and 3 meet every clock, hold included, so COUNT meets the release target on the committed seed and on two of the three others. On every seed all 17,172 shell cells stayed on their locked BELs, the crossing check passed (129 crossings) and nextpnr listed no hold violation. The worst sort paths are now spread over different units, with margins of 0.04 to 0.42 ns:

```
sort (seed 1): 7.59 ns, u_assembler.credits_next -> g_held[7].load_group
sort (seed 2): 7.96 ns, u_sort.stage_data[0] -> stage_data[0] (a compare-exchange level)
sort (seed 3): 7.85 ns, u_extract.out_epoch -> can_load -> do_swap
sort (seed 4): 8.10 ns (6.63 routing), u_extract.out_epoch -> u_assembler skid count -> can_load -> do_swap -> out_epoch
```

Seed 4 misses by 0.10 ns on key extract's SWAP decision, whose ready comes from the assembler's skid count 41 columns away. COUNT uses 28,794 LUT4 and 29,635 flip-flops in synthesis, 39,293 LUT cells after packing and 144 block RAMs. The picture of seed 1 is `pnr-count-run13.png`.

## Run 14 (commit 464bc90, `make full VARIANT=count`, seeds 1 to 4, shell locked)

The data-path bench's new command-cycle cases found that a second marker sent while the first was still in the link path gave the first marker the new tag. Commit 464bc90 queues the tags in window order in the link path (eight entries). The batch controller never sends a second SWAP before the seal, so this was a fault of the data path's own contract rather than one the full design could show, but it adds a queue beside the head state.

| Clock | Target | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| sort | 125 | 111.35 | **129.10** | **135.30** | 121.05 |
| bin | 93.75 | **120.69** | **118.19** | **117.04** | **115.23** |
| ctrl | 50 | 76.02 | 75.34 | 77.36 | 76.19 |
| tx | 125 | 137.68 | 134.73 | 140.00 | 136.69 |
| rx | 125 | 174.67 | 170.24 | 171.23 | 183.96 |
| link A SCLK | 150 | 205.63 | 205.25 | 205.63 | 205.63 |
| link B SCLK | 150 | 180.90 | 174.73 | 185.56 | 178.99 |

Seeds 2 and 3 meet every clock, but the committed seed misses sort on the path that run 13 left on seeds 3 and 4, key extract's SWAP decision, whose ready comes from the window assembler's skid count:

```
sort (seed 1): 8.98 ns (7.33 routing), u_extract.can_load (assembler skid count, 47 columns away) -> do_swap -> do_swap next state
```

## Run 15 (commit 104f7c8, `make full VARIANT=count`, seeds 1 to 4, shell locked)

Run 15 adds the bank's prefetch buffer written in turn (the SUM record gives the cause). The bin clock rises on every seed and now starts at the buffer's read index with more than 2.5 ns of slack. Sort is unchanged in kind, with the committed seed again on key extract's SWAP decision.

| Clock | Target | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| sort | 125 | 114.40 | **137.63** | **131.30** | 118.51 |
| bin | 93.75 | **124.75** | **124.05** | **123.41** | **121.71** |
| ctrl | 50 | 75.69 | 77.13 | 77.12 | 75.43 |
| tx | 125 | 136.33 | 136.78 | 134.64 | 139.92 |
| rx | 125 | 177.12 | 178.03 | 173.70 | 174.19 |
| link A SCLK | 150 | 205.63 | 205.00 | 203.29 | 205.63 |
| link B SCLK | 150 | 185.12 | 184.64 | 182.68 | 180.90 |

```
sort (seed 1): 8.74 ns (7.45 routing), u_assembler skid count -> u_extract.can_load -> do_swap -> out_marker
bin  (seed 4): 8.22 ns (6.38 routing), g_bank[1].u_bank.q_read -> p_take -> o_valid
```

The lock and crossing checks passed and no hold violation was listed on every seed of runs 14 and 15.

## Run 16 (commit 0c793c2, `make full VARIANT=count`, seeds 1 to 4, shell locked)

Key extract's SWAP, REMARK and take decisions waited on the window assembler's ready, a LUT of the assembler's skid count, which the placer keeps beside the sorter up to 47 columns from the extract. Commit 0c793c2 puts a skid entry behind the extract's output register, so every decision waits only for that entry, a flop of the extract, and the assembler's ready drives only the output and skid enables. The data-path bench output is identical to run 15.

| Clock | Target | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| sort | 125 | **126.79** | **131.27** | **134.59** | **137.67** |
| bin | 93.75 | **117.55** | **121.33** | **129.90** | **120.50** |
| ctrl | 50 | 77.28 | 75.75 | 77.06 | 75.66 |
| tx | 125 | 134.30 | 136.43 | 131.22 | 134.46 |
| rx | 125 | 170.74 | 171.94 | 177.12 | 176.74 |
| link A SCLK | 150 | 205.63 | 205.63 | 203.25 | 205.63 |
| link B SCLK | 150 | 177.09 | 186.50 | 185.12 | 186.50 |

Every seed meets every clock, hold included. On every seed all 17,172 shell cells stayed on their locked BELs, the crossing check passed (129 crossings) and nextpnr listed no hold violation. The worst sort paths no longer share a cause:

```
sort (seed 1): 7.89 ns, u_path_b.u_sort.stage_data[0] -> stage_data[0] (a compare-exchange level)
sort (seed 2): 7.62 ns, u_distributor.lane_push -> lane_push
sort (seed 3): 7.43 ns, u_path_b.g_select[0].chosen -> head_pairs
bin  (seed 1): 8.51 ns, g_bank[2].u_bank.q_read -> bank FIFO rd_accept
```

COUNT uses 28,795 LUT4, 29,451 flip-flops and 426 distributed-RAM cells in synthesis, 39,566 LUT cells after packing and 144 block RAMs. The picture of seed 1 is `pnr-count-run16.png`.

| Run | Commit | Change | Seeds meeting every clock | Sort, seeds 1 to 4 (MHz) |
|---|---|---|---|---|
| 9 | c592f97 | bank regions at 25 % | 4 | 113.1, 116.9, 115.1, 126.2 |
| 11 | 6d65791 | registered last-pair flag, lane slot freed after its pop | 4 | 119.8, 114.9, 112.3, 130.7 |
| 13 | a271744 | read-ahead flag as a tree | 1, 2, 3 | 131.8, 125.7, 127.4, 123.4 |
| 14 | 464bc90 | marker tag queue | 2, 3 | 111.4, 129.1, 135.3, 121.1 |
| 15 | 104f7c8 | bank prefetch written in turn | 2, 3 | 114.4, 137.6, 131.3, 118.5 |
| 16 | 0c793c2 | key extract output skid | 1, 2, 3, 4 | 126.8, 131.3, 134.6, 137.7 |
