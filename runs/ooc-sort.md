# Out-of-context runs of the sort network

The sorter must reach 166 MHz on its own so that it keeps margin for the 125 MHz sort clock once it is placed with the rest of the core. We place and route it out of context with a small harness (`flow/ooc/ooc_sort_top.sv`) that registers the window inputs, so the first compare-exchange level is timed from a flip-flop as it is in the core. Every run uses the same commands:

```
flow/ooc/ooc_sort.sh <variant> <seed>
  yosys:   read_slang -G VARIANT=<variant>, synth_ecp5 -nowidelut
  nextpnr: nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 166 --seed <seed>
  check:   flow/ooc/ooc_fmax.py report.json 166
```

`ooc_fmax.py` exits non-zero when any clock misses the target, when the report has no clock, and when the report cannot be read. Each of those three cases was tried once on a deliberately bad input (a missing file, an empty JSON object, and a target of 300 MHz) and failed as it should.

## First version

The first sorter swapped whole elements at every level. For COUNT that is 16 bits, and every seed passed easily. For SUM the element is 46 bits (key and 32-bit value), so each compare result drives 92 multiplexers spread over a wide area. Seed 1 missed the target:

```
Info: Max frequency for clock 'clk': 164.04 MHz (FAIL at 166.00 MHz)
Info:    routing  2.30  5.80 Net u_sort.g_level[0].exchanged_LUT4_Z_20_D[3] (17,17) -> (46,11)
Info: 1.29 ns logic, 4.80 ns routing
```

The path is a four-LUT comparator followed by one long route to a far multiplexer, so most of the delay is the fanout of the compare result and not the logic.

## Fix

For SUM the network now carries only the 14-bit key and a 3-bit tag that names the slot the element came from. The values wait in a plain delay line next to the network, and one extra stage after the last level gathers each slot's value by its tag. A compare result then drives 34 multiplexers instead of 92. The cost is one cycle of latency (SUM goes from 6 to 7 cycles, COUNT keeps 10) and a few more LUTs for the 8:1 gather, while the value multiplexers in the network go away. COUNT is built exactly as before because it has no value to carry.

## Results

| Variant | Version | Seed 1 | Seed 2 | Seed 3 | LUT4 | FF | CCU2C |
|---|---|---|---|---|---|---|---|
| COUNT | first | 240.0 MHz | not run | not run | 2,560 | 2,849 | 640 |
| COUNT | final | 253.2 MHz | 256.7 MHz | 251.4 MHz | 2,560 | 2,849 | 640 |
| SUM | first | 164.0 MHz (fail) | 183.8 MHz | 178.5 MHz | 2,557 | 2,597 | 168 |
| SUM | final | 193.1 MHz | 199.5 MHz | 196.0 MHz | 2,637 | 3,080 | 168 |

The cell counts come from the Yosys `stat` after `synth_ecp5 -nowidelut` and include the harness input registers (259 flip-flops for COUNT, 371 for SUM). The COUNT network is the same in both versions. Its seed-1 figure moved because the restructured source gives the cells different names, and placement follows the names. The final SUM critical path on seed 1 is 1.48 ns of logic and 3.70 ns of routing.

## Whole sort-domain data path

We also placed the whole sort-domain data path (`sort_domain`, both link paths, the distributor and the eight bank FIFOs) out of context with `flow/ooc/ooc_datapath.sh <variant> <seed>`, using plain `synth_ecp5` and `--freq 125`, which holds the bin clock to 125 MHz too. These runs are not a target of the sorter. They were made to find the long paths early, and the target is not met yet.

| Run (COUNT, seed 1) | Change before the run | clk_sort | Critical path |
|---|---|---|---|
| 1 | first complete version | 69.2 MHz | window buffer read, distributor, window pop, credit count in the assembler (14.45 ns, 11.10 ns of it routing) |
| 2 | head window register, window pop from registers only | 111.8 MHz | not inspected |
| 3 | per-bank pending masks kept beside the head window | 88.9 MHz | assembler ready through the extract's SWAP logic to the acknowledge register (11.25 ns, 9.42 ns routing) |
| 4 | two-entry skid buffer at the assembler input | 113.2 MHz | pending mask, borrow chain, 16-way pair multiplexer into a lane queue (8.83 ns) |
| 5 | lowest pending slot kept one-hot in a register | 99.8 MHz | window buffer read, bank decode and borrow chain into that register (10.02 ns, read pointer fanout 2.21 ns) |
| 6 | next window read ahead into registers with its masks decoded | 111.3 MHz | 128-bit pending reduction to the window-done flag, then the load enable of the head registers (8.98 ns, 7.15 ns routing) |
| 7 | each bank's clear flag registered beside its pending mask | 93.0 MHz | assembler group count through the window-close decision to the enable of the 256 held-window flip-flops (10.76 ns, 8.92 ns routing) |

Run 7 moved the critical path out of the distributor and back into the assembler, where the close decision drives the enable of the whole held window. Run-to-run spread is large because the placer spreads about 15,000 LUTs with no I/O to anchor them, and most of each path is routing. The data path therefore misses 125 MHz out of context, best 113.2 MHz, and the next step is to register the close decision in the assembler and to run several seeds per change.

SUM was started five times on earlier versions and never passed placement above 73 MHz on the sort clock. None of those runs was followed to a routed critical path, so the cause is open. Synthesis gives 17,303 LUT4, 15,319 flip-flops and 16 DP16KD for SUM and 14,806 LUT4, 12,405 flip-flops and 8 DP16KD for COUNT (first version), which matches one EBR per bank FIFO for COUNT and two for SUM.

## Second round on the data path

From run 8 on, every change was placed and routed on seeds 1 and 2 side by side with `flow/ooc/ooc_datapath.sh 0 <seed>`, each run on a frozen copy of the sources so that editing could go on meanwhile. Run 8 is the version with the marker tags and no timing change, so it is the reference for this round. The changes are cumulative.

| Run | Change before the run | Seed 1 | Seed 2 | Worst path on the slower seed |
|---|---|---|---|---|
| 8 | none (marker tags added since run 7) | 131.2 MHz | 102.6 MHz | link input buffer read, head take in the extract, enables of the open record 4.56 ns away (9.74 ns, 8.24 ns routing) |
| 9 | assembler loads the held window whenever it is free and writes the free group of the open window unconditionally | 128.3 MHz | not run | bank FIFO full decode through the write enable to the lane pop (7.79 ns, 5.60 ns routing) |
| 10 | bank FIFO full registered and raised one entry early | 111.3 MHz | 117.5 MHz | head take to the open record enables (8.98 ns, 7.48 ns routing) |
| 11 | record updated a cycle after the head take, head-idle and next-free flags kept in registers | 132.9 MHz | 117.9 MHz | assembler skid count through the SWAP decision to the open record (8.48 ns, 7.55 ns routing) |
| 12 | bank mask of each slot decoded before the window buffer, first pair found as the head loads | 131.1 MHz | 122.7 MHz | inside the async FIFO of bank 7, gray decode of the synchronized read pointer, used count and full to the write accept and the block RAM (8.15 ns, 5.94 ns routing) |
| 13 | SWAP reaches the record a cycle later, with its acknowledge | 140.9 MHz | 138.0 MHz | inside the async FIFO of bank 2, read pointer decode through full to the write accept and the block RAM (7.25 ns, 4.85 ns routing) |

The figures are clk_sort after routing. The cell counts barely moved (run 8 has 14,979 LUT4 and 14,503 flip-flops, run 13 has 14,451 and 14,289), so every gain comes from shorter decision paths and not from a smaller design.

Run 8 had two problems. On seed 1 the bank FIFO's full flag is decoded from the synchronized gray pointer in the same cycle, and it gates the write, the lane pop and the round-robin state in the distributor. On seed 2 the extract's head take drove the enables of the record, which the placer puts far from the extract because out of context nothing anchors the record outputs:

```
Info:      logic  0.18  4.25 Source u_path_b.u_extract.take_head.F
Info:    routing  4.56  8.81 Net u_path_b.u_extract.do_reload[3] (5,20) -> (97,4)
Info:      setup  0.00  9.74 Source u_path_b.u_extract.open.CE
```

The fixes follow one pattern. A decision is registered once and the register then drives the wide enable or the far load. The window assembler no longer gates the held window and the open window with its close decision, because loading them without a close is harmless (nothing reads a group past the filled ones, and a held window loaded without a close is never valid). The bank FIFO wrapper registers full and raises it at 1,023 entries (511 for SUM), which is safe because at most one write lands between the sample and its use. The record now takes a head and a SWAP one cycle after they happen, from registers, and the SWAP acknowledge is delayed with it so the acknowledge still samples the finished record. The head-idle and next-free flags of the window buffer are computed from the next state and kept in registers, and the owed-bank mask of each slot is decoded before the window buffer write, so the read ahead is a plain register load. The lowest pending slot of the next window is found as the head loads.

Every change keeps the window rate. The datapath unit testbench gives the same cycle counts before and after in all twelve scenarios, except that the SUM scenario with a sequence gap, a link loss and a REMARK takes two cycles longer because of the delayed SWAP acknowledge. In the stride scenario the uniform link still never reaches the pause point (peak backlog 0 beats against 256).

Run 13 meets 125 MHz on both seeds, with 10% margin on the slower one. On seed 1 the worst path is now the distributor's 16-way pair multiplexer, fed from a head window register 3.58 ns away (7.10 ns in all). On seed 2 it lies inside the async FIFO itself, where the write accept still waits for the gray decode of the synchronized read pointer and the used count in the same cycle. The wrapper cannot reach that logic, so the next step there is a registered read pointer in the FIFO's write side, which is safe because a late read pointer only makes full conservative. Only two seeds were run for this version, and the full-chip placement was not repeated.

The clk_bin figures are not part of the goal (the bin clock runs at 93.75 MHz), but the script holds it to 125 MHz too. On every routed run it passed (130.8 to 169.0 MHz). Its worst path lies inside the async FIFO's read side (empty decode to the block RAM clock enable, 6.97 ns on run 9).

SUM was placed once with the run 11 sources (seed 1). Placement estimated clk_sort at 72.0 MHz and clk_bin at 126.5 MHz with 16,130 LUT4 and 17,435 flip-flops after synthesis. Routing was stopped after 14 minutes with about 74,000 of 88,000 arcs still to route, so there is still no routed SUM path and the cause of the low estimate is open.

## Not covered

These figures are out of context. They say nothing about the routes from the window assembler into the sorter or from the sorter into the collapse once the whole core is placed, and nextpnr-ecp5 does not report hold for these runs. Only seeds 1 to 3 were run for the sorter and seeds 1 and 2 for the data path.

Two changes were tried against the datapath testbench on deliberately broken copies. A bank FIFO wrapper that raised full only at 1,024 entries failed four checks (the counts of the stride and the full-lane scenarios in both variants), as it should. An assembler that put the arriving entry into the last group even when that entry closes the window passed all 80 checks, because no scenario brings a marker or an epoch change while the open window is one group short of full. That case is therefore not covered by the testbench. A pair written in the first cycle of a bin reset is now lost with the FIFO contents, because the registered full flag rises one cycle after the reset.

## Sorter and collapse against 166 MHz

The collapse had not been placed on its own before. We placed it with a harness in the scratch area that registers its inputs and outputs, with the commands of the sorter above (`synth_ecp5 -nowidelut`, `--out-of-context --freq 166`), and repeated the sorter on seed 1 with `flow/ooc/ooc_sort.sh`. Neither unit was changed, so these figures stand for both before and after.

| Unit | Variant | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| `bitonic_sort` | COUNT | 253.2 MHz | not rerun | not rerun |
| `bitonic_sort` | SUM | 193.1 MHz | not rerun | not rerun |
| `run_collapse` | COUNT | 286.5 MHz | 297.3 MHz | 271.8 MHz |
| `run_collapse` | SUM | 241.8 MHz | 240.2 MHz | 227.3 MHz |

Through `make ooc` with the corrected variant selection (below), whose wrapper folds the outputs into one XOR tree, the SUM sorter reaches 183.2 MHz and the SUM collapse 198.7 MHz, both with a 125 MHz target. The COUNT wrappers at 166 MHz give 202.2 MHz for the sorter (a compare level) and 215.4 MHz for the collapse (the fold). The collapse harness is not part of the repository.

## Cause of the low SUM sort-clock estimate

The SUM data path was placed again at commit 80f17e9 with `flow/ooc/ooc_datapath.sh 1 1`. Synthesis gives 15,991 LUT4, 17,593 flip-flops, 280 TRELLIS_DPR16X4 and 16 DP16KD, and placement again estimates clk_sort far below the target:

```
Info: Max frequency for clock  'clk_bin': 185.60 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock 'clk_sort': 79.96 MHz (FAIL at 125.00 MHz)
```

Routing does not converge. Router1 still had about 93,000 arcs to route after two minutes, and router2 still had 16,538 to 18,134 overused wires after ten iterations (22 minutes), when it was stopped. nextpnr does not report a critical path before routing, so we looked for the cause by taking the data path apart.

`make ooc VARIANT=sum` could not be used as it stood. It looks for a `VARIANT` parameter with a pattern that stops at the first semicolon, and every core unit imports a package before its parameters, so the wrapper was built without the parameter and every "SUM" run was a COUNT run. `flow/ooc.py` now skips the imports before it looks for the parameter, and the figures below were made with that version. The wrapper folds every output into one XOR tree, which for units with wide combinational outputs is itself the worst path, so for the distributor we used a harness in the scratch area that registers each port instead.

| SUM unit, seed 1 | Harness | Placement estimate | Routed clk_sort |
|---|---|---|---|
| `key_extract` | `make ooc`, corrected | | 191.3 MHz |
| `window_assembler` | `make ooc`, corrected | | 205.3 MHz |
| `link_input` | `make ooc` (no variant) | | 202.2 MHz |
| `bitonic_sort` | `make ooc`, corrected, 125 MHz target | | 183.2 MHz |
| `run_collapse` | `make ooc`, corrected, 125 MHz target | | 198.7 MHz |
| `link_path` (input, extract, assembler, sorter, collapse, window buffer) | `make ooc`, corrected | | 166.4 MHz |
| `pair_distributor` | registered ports | 136.5 MHz | 165.5 MHz |
| `pair_distributor` and the eight bank FIFOs | registered ports | 113.6 MHz | 148.5 MHz |
| the same, COUNT | registered ports | 152.6 MHz | 157.8 MHz |
| whole `sort_domain` | `ooc_datapath.sh` | 80.0 MHz | not routed |

Every unit of a link path meets the sort clock with margin on its own, and so does a whole SUM link path. The distributor with its FIFOs also routes to 148.5 MHz, although its placement estimate is 113.6 MHz and its routing took 203 s against 72 s for the COUNT harness (7,957 against 4,427 LUT4). The loss therefore comes only when the two link paths are joined to the distributor, that is, on the head window crossing. The distributor's own worst path shows why that crossing is costly. The one-hot first-pair mask of a bank selects one of the eight slots of the head window, and each mask bit drives an AND-OR over the 49-bit payload, so a mask register must reach 49 gates spread over the gather:

```
Info:   clk-to-q  0.40  0.40 Source r_first_TRELLIS_FF_Q_27.Q
Info:    routing  2.54  2.93 Net r_first[13] (24,20) -> (27,35)
Info:      logic  0.18  5.32 Source u_distributor.lane_in_LUT4_Z_597.F
Info:      setup  0.00  6.04 Source u_distributor.lane_store[0]_TRELLIS_FF_Q_1218.M
Info: 1.12 ns logic, 4.93 ns routing
```

For SUM every head window crosses the core whole, 392 payload bits and 64 mask bits a link, and every payload bit fans out to the gathers of all eight banks. The gathers then feed 52-bit pairs to sixteen block RAMs (two a bank FIFO, at the 72-bit port), which sit in fixed EBR rows. COUNT moves 272 payload bits a link and 18-bit pairs into eight block RAMs. The placer cannot keep the gathers close to both the head windows and the EBR rows, which is what the placement estimate and the router's overuse both show. The sorter, the collapse and the bin bank are not involved, and nothing was changed in them.

A diagnostic build supports this. In a scratch copy of the distributor, each bank took the 36-bit partial sum from one fixed slot of the head window instead of the selected one, which removes the gather for 36 of the 49 payload bits and is of course not correct. The rest of the data path was unchanged.

| SUM data path, seed 1 | LUT4 | Wire length after placement | Placement estimate clk_sort | Router1 arcs left |
|---|---|---|---|---|
| commit 80f17e9 | 15,991 | 173,932 | 80.0 MHz | 95,012 after 58 s |
| partial sum not gathered | 13,229 | 136,795 | 98.5 MHz | 48,172 after 59 s |

The gather of the partial sum alone is worth 18.5 MHz of estimate and a fifth of the wire length. The remaining 13 bits and the masks still cross, so the estimate stays below 125 MHz.

The fix belongs to `rtl/core/pair_distributor.sv` and `rtl/core/link_path.sv`. We propose to do the gather inside each link path, from the head window registers, and to hand the distributor one registered 49-bit payload a bank and link instead of the window and its masks. The distributor then moves eight pairs a link, and the 8:1 select sits next to the registers it reads. The change was not made or measured here, so the cause rests on the elimination above and not on a routed SUM critical path, which we never obtained.

## Third round, 166 MHz

The routed COUNT design missed its sort clock at 102.1 MHz, with 6.9 ns of routing in a 9.8 ns path, so the data path now has to reach 166 MHz out of context, a third above the 125 MHz sort clock. `flow/ooc/ooc_datapath.sh` holds both clocks to `OOC_MHZ`, which is 166 unless set, and `ooc_fmax.py` checks against the same figure. Each run was made on a frozen copy of the sources. The "before" rows are commit 80f17e9 with the script's frequency raised to 166.

Both seeds of the reference miss on the same path, the distributor's 16-way pair multiplexer. It starts at the head window's one-hot first-pair register in the link path and goes through five LUT levels of the AND-OR into a lane queue entry, which the placer puts far from both:

```
Info:   clk-to-q  0.40  0.40 Source u_distributor.lane_in_LUT4_Z_16_B_LUT4_Z_2_A_TRELLIS_FF_Q.Q
Info:    routing  2.09  7.59 Net u_distributor.lane_in[96] (64,21) -> (65,38)
Info:      setup  0.00  7.59 Source u_distributor.lane_store[1]_TRELLIS_FF_Q_411.M
Info: 1.29 ns logic, 6.29 ns routing
```

The changes, cumulative:

| Run | Change before the run |
|---|---|
| A | the multiplexed pair is registered and written into its lane a cycle after the take. Each lane keeps its space count from the take and a second count of the pairs that can be sent. Each bank's arbiter registers the pair and write enable it sends to the bank FIFO, and the FIFO wrapper raises its registered full two entries early instead of one |
| B | the extract takes beats through a two-entry buffer with a registered ready, so the link input's LUT RAM read ends at a register and the bin map shifter starts at one |
| C | the buffer loads every entry that holds no beat, so only the head entry's enable depends on the take |
| D | each lane's space flag is a register of its own, so the take reaches the link path's head state from two flops |
| E | the pair multiplexer is split into two halves of eight (four for SUM), registered apart and merged as the pair is written into its lane |

| Run | Seed 1 clk_sort | Seed 2 clk_sort | Seed 1 clk_bin | Seed 2 clk_bin | Worst clk_sort path, slower seed |
|---|---|---|---|---|---|
| before | 142.55 | 131.84 | 212.86 | 200.24 | distributor pair multiplexer into a lane entry (7.59 ns, 6.29 ns routing) |
| A | 151.54 | not run | 201.37 | not run | link input buffer read through the extract's shifter into `out_elements` (6.60 ns, 5.12 ns routing) |
| B | 166.92 | 148.52 | 205.42 | 189.32 | inside the sorter of link B, a level-7 compare and its exchange multiplexer (6.73 ns, 5.44 ns routing) |
| C | 164.15 | 162.07 | 220.99 | 214.41 | lane space count through the take into the link path's head-idle flag (6.17 ns, 4.66 ns routing). Seed 1: the pair multiplexer into the new pair register (6.09 ns, 4.80 ns routing) |
| D | 153.09 | stopped | 209.95 | stopped | assembler ready through the SWAP decision into the enable of the extract's command and map registers (6.53 ns, 5.24 ns routing) |
| E | 154.42 | 154.85 | 209.73 | 190.08 | the same SWAP decision path as run D, on both seeds (6.48 and 6.46 ns, 5.18 and 5.16 ns routing) |

After run A the multiplexer is gone from the list. Run A's seed 1 path is the extract's bin map, a 32-bit shift by a register value, which started at the LUT RAM read of the link input buffer:

```
Info:   clk-to-q  0.40  0.40 Source u_path_a.u_input.read_ptr_TRELLIS_FF_Q_3.Q
Info:    routing  1.63  2.03 Net u_path_a.u_input.read_ptr[3] (7,27) -> (21,28)
Info:      setup  0.00  6.60 Source u_path_a.u_extract.out_elements_TRELLIS_FF_Q_19.DI
Info: 1.48 ns logic, 5.12 ns routing
```

With run B seed 1 meets 166 MHz. Its worst path runs from the command register through the SWAP decision and the assembler's ready into the enable of the new input buffer (5.99 ns), which run C takes off the second entry. Seed 2 misses inside the bitonic sorter, which reaches 250 MHz on its own but is spread over more than 20 columns here:

```
Info:   clk-to-q  0.40  0.40 Source u_path_b.u_sort.stage_data[0]_TRELLIS_FF_Q_1794.Q
Info:    routing  1.83  2.23 Net u_path_b.u_sort.stage_data[0][2042] (60,4) -> (74,5)
Info:    routing  1.13  6.43 Net u_path_b.u_sort.g_level[7].exchanged_LUT4_Z_143_D[2] (79,6) -> (85,6)
Info:      setup  0.00  6.73 Source u_path_b.u_sort.stage_data[0]_TRELLIS_FF_Q_1989.DI
Info: 1.29 ns logic, 5.44 ns routing
```

Run C's two seeds end 0.1 and 0.3 ns short of 166 MHz, on the two decisions that still cross from the distributor into the link path, which runs D and E address. Run D's seed 2 was stopped to make room for run E. After run E no distributor path is left near the top, and runs D and E miss on the next cause, which is not fixed. The extract's SWAP decision needs the assembler's ready, because the marker leaves on the extract's output, and it enables the command, map and tag registers, which the placer puts far from the assembler:

```
Info:   clk-to-q  0.40  0.40 Source u_path_b.u_assembler.skid.0.7_DO_TRELLIS_FF_Q_1.Q
Info:      logic  0.18  2.04 Source u_path_b.u_extract.do_swap_LUT4_Z.F
Info:    routing  1.84  4.65 Net ack_b_valid_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_C_Z[1] (11,18) -> (18,40)
Info:      setup  0.00  6.48 Source u_path_b.u_extract.do_reload_TRELLIS_FF_CE_Q_TRELLIS_FF_Q.CE
Info: 1.29 ns logic, 5.18 ns routing
```

Loading the map and tags a cycle after the SWAP from a copy of the command, with the take held for that cycle, would take the assembler's ready off those enables. A new command can arrive in the SWAP's own cycle, so the copy is needed.

Runs C to E were made after an equivalent rewrite of two blocks in the window assembler and the link path had been made in the tree, so they contain it and runs A and B do not. The new registers of runs A to E cost 1,046 flip-flops and 222 LUT cells in COUNT (TRELLIS_FF 14,589 to 15,635 and TRELLIS_COMB 20,654 to 20,876 after placement). The added latency is two sort cycles in the distributor and one in the extract, which no interface rule constrains. The bank FIFO full threshold was checked on a broken copy: with the old threshold of 1,023 entries and the new write register, the datapath testbench fails four checks (among them `datapath_sum_swap_full_lane_counts`, where a refused write loses a pair), and with 1,022 it passes all of them.

SUM was placed once on run B (seed 1). Placement estimated clk_sort at 82.84 MHz, and the router still had 39,127 arcs to route after 1,045 s when the run was stopped to free a core for run E. SUM therefore has no routed figure at 166 MHz, and its cause is not known.

The data path misses 166 MHz on every seed of the final version (154.42 and 154.85 MHz). Against the reference (142.55 and 131.84 MHz) that is 8 and 17 % better, and the best single run (run B, seed 1) reached 166.92 MHz. Seeds 3 and higher, SUM and hold were not checked, and the full COUNT design was not placed and routed with these changes.

## Fourth round, both variants against 166 MHz

We made two changes for the two known causes and placed each version on a frozen copy of the sources with `flow/ooc/ooc_datapath.sh <variant> <seed>` at the default 166 MHz. Run E of the third round is the reference.

| Run | Change before the run |
|---|---|
| F | each link path selects every bank's lowest pending pair from its head window and registers it, and the distributor stores that register into the lane a cycle after the take, as it stored its own two half registers before. A SWAP or REMARK only sends its marker in the cycle it acts. The map, tags and acknowledgement are loaded a cycle later from a copy of the command, and the take waits for that cycle after a SWAP |
| G | the take's command and map condition is formed from the next state and kept in one register, so the take is the beat, the assembler's ready and that flag. The output elements load whenever the output is free and the head fields every cycle, so neither enable waits for the take |

Run F kept the pair timing of run E exactly, so no credit or FIFO threshold moved. The REMARK acknowledgement now leaves one cycle later, and after a SWAP no beat is taken for one cycle. The datapath testbench reports the same cycle counts before and after in all fourteen scenarios.

Run F moved the COUNT path from the SWAP decision to the take. The take then combined the command state, the map state and the assembler's ready in six LUT levels spread over three places, and it drives the enable of the extract's input buffer:

```
Info:   clk-to-q  0.40  0.40 Source u_path_b.u_extract.do_swap_LUT4_Z_A_TRELLIS_FF_Q.Q
Info:      setup  0.00  7.36 Source u_path_b.u_extract.held_beat_TRELLIS_FF_Q_41.CE
Info: 1.29 ns logic, 6.07 ns routing
```

With run G, COUNT passes on seeds 1 and 2. The worst path on both is now the new pair select, from a head register of link A through three LUT levels into its pair register, which the placer puts beside the distributor's lanes and not beside the head window:

```
Info:   clk-to-q  0.40  0.40 Source u_path_a.g_select[5].chosen_LUT4_Z_7_D_LUT4_Z_1_B_TRELLIS_FF_Q.Q
Info:    routing  3.40  3.80 Net u_distributor.lane_push_LUT4_Z_5_C_LUT4_B_Z_LUT4_Z_C[1] (67,19) -> (64,42)
Info:      setup  0.00  5.91 Source u_path_a.head_pairs_TRELLIS_FF_Q_52.DI
Info: 0.94 ns logic, 4.97 ns routing
```

Seed 3 misses on the handover of the link record. The record is a port of the data path, so out of context the placer puts it and the open record in a far corner, and the SWAP flag reaches their enables over 5.40 ns of routing:

```
Info:   clk-to-q  0.40  0.40 Source u_path_a.u_extract.swap_seen_TRELLIS_FF_Q.Q
Info:    routing  5.40  5.80 Net u_path_a.u_extract.do_remark_TRELLIS_FF_DI_Q[1] (8,33) -> (97,2)
Info:      setup  0.00  6.69 Source u_path_a.u_extract.open_TRELLIS_FF_Q_124.CE
Info: 0.57 ns logic, 6.12 ns routing
```

In the core the record goes to the acknowledgement crossing, so this path depends on where the core places that crossing. It was not changed.

| Variant | Run | Seed 1 clk_sort | Seed 2 clk_sort | Seed 3 clk_sort | Seed 1 clk_bin | Seed 2 clk_bin | Seed 3 clk_bin |
|---|---|---|---|---|---|---|---|
| COUNT | E (before) | 154.42 | 154.85 | not run | 209.73 | 190.08 | not run |
| COUNT | F | 135.83 | not run | not run | 194.14 | not run | not run |
| COUNT | G | 170.24 | 169.29 | 149.41 (fail) | 192.60 | 220.12 | 200.88 |
| SUM | E (before) | not routed, estimate 82.84 (run B) | not run | not run | | | |
| SUM | F | 121.49 (fail), estimate 86.63 | not routed, estimate 90.25 | not run | 229.99 | | |
| SUM | G | not run | not routed, estimate 77.28 | not run | | | |

The figures are MHz after routing unless marked as the placement estimate.

| Variant | Run | LUT4 | TRELLIS_FF | DP16KD |
|---|---|---|---|---|
| COUNT | E | 14,606 | 15,635 | 8 |
| COUNT | F | 14,931 | 15,420 | 8 |
| COUNT | G | 15,204 | 15,424 | 8 |
| SUM | E | 17,145 | 19,927 | 16 |
| SUM | F | 16,481 | 19,214 | 16 |
| SUM | G | 16,472 | 19,218 | 16 |

The counts are the Yosys `stat` of `ooc_datapath.sh`. Moving the select removes the distributor's two half registers and their merge, which saves 713 flip-flops and 664 LUT4 in SUM. COUNT gains 325 LUT4 in run F, which we did not look into.

SUM routed for the first time with run F on seed 1, at 121.49 MHz, after 3,183 s in router1 against a placement estimate of 86.63 MHz. Seed 2 of run F and seed 2 of run G were stopped during routing, so run G has no routed SUM figure. The worst path has left the distributor. It now lies in the window assembler of link B, where the credit check and the free flag of the held window drive the set and reset inputs that Yosys made from the empty slots of the held window, 4.52 ns away:

```
Info:   clk-to-q  0.40  0.40 Source u_path_b.u_assembler.fire_LUT4_C_Z_TRELLIS_FF_CE_Q_TRELLIS_FF_Q_CE_TRELLIS_FF_CE.Q
Info:      logic  0.18  2.72 Source u_path_b.u_assembler.held_free_LUT4_Z.F
Info:    routing  4.52  7.94 Net u_path_b.u_assembler.append_LUT4_C_Z_TRELLIS_FF_CE_Q_LUT4_C_2_Z_LUT4_Z_4_C_LUT4_C_Z (29,11) -> (91,43)
Info:      setup  0.29  8.23 Source u_path_b.u_assembler.held_TRELLIS_FF_Q_136.LSR
Info: 1.22 ns logic, 7.01 ns routing
```

The next step for SUM is to take the credit check off the enable of the 368 held flip-flops, for example by keeping the free flag in a register of its own as the link path does for its head, and to route several seeds. SUM does not reach 166 MHz, and only one SUM seed was routed.

Two checks were made on deliberately broken copies with the datapath testbench. A link path that passes the selected pair to the distributor without its register fails 14 of 90 checks, as it should. A take that is allowed in the cycle after a SWAP, and so maps a beat with the old map, passes all 90 checks, so the testbench does not cover that cycle. An acknowledgement that takes the live command instead of its copy also passes all 90, because no scenario sends a command in the cycle a SWAP or REMARK acts. The unit testbenches of the sort network and the bin bank and the five top-level cases pass with run G. Hold, seeds above 3, and the full design placed with these changes were not checked.

## Fifth round, the held window's decisions in registers

Run H changes only the window assembler, and run G of the fourth round is the reference. Each group of the held window now has two registers of its own, a load and a clear flag. They are formed a cycle early from the next state of the credit count, the held flag and the filled groups, and from the skid head of the next cycle. Every held flip-flop takes its clock enable and its set or reset input straight from its group's registers, so the credit check and the free flag no longer reach the 368 held flip-flops of SUM (256 in COUNT) through a LUT. The copies differ in their filled bit, so synthesis cannot merge them. We found that `(* keep *)` on a variable or an `always_ff` block is not passed on by read_slang, and two equal flip-flops with it were still merged in a small test. The held window changes in the same cycles as before, so no latency or credit moved.

The skid is now read at two addresses, so its two entries are flip-flops instead of LUT RAM. That is most of the 220 flip-flops that SUM gains (160 in COUNT), and the LUT RAM cells fall by 24 (16 in COUNT).

| Variant | Run | Seed 1 clk_sort | Seed 2 clk_sort | Seed 3 clk_sort | Seed 1 clk_bin | Seed 2 clk_bin | Seed 3 clk_bin |
|---|---|---|---|---|---|---|---|
| COUNT | G (before) | 170.24 | 169.29 | 149.41 (fail) | 192.60 | 220.12 | 200.88 |
| COUNT | H | 164.12 (fail) | 169.26 | 167.31 | 211.15 | 218.91 | 207.51 |
| SUM | G (before) | not run | not routed, estimate 77.28 | not run | | | |
| SUM | H | 131.29 (fail), estimate 93.14 | 125.72 (fail), estimate 90.98 | not run | 207.99 | 226.60 | not run |

The figures are MHz after routing unless marked as the placement estimate.

| Variant | Run | LUT4 | TRELLIS_FF | TRELLIS_DPR16X4 | DP16KD |
|---|---|---|---|---|---|
| COUNT | G | 15,204 | 15,424 | 242 | 8 |
| COUNT | H | 15,352 | 15,584 | 226 | 8 |
| SUM | G | 16,472 | 19,218 | 280 | 16 |
| SUM | H | 16,633 | 19,438 | 256 | 16 |

SUM routes on both seeds, in 3,308 and 2,707 s of router1 (run F took 3,183 s), and seed 1 is 8 % faster than run F. The assembler has left the top of the list on both seeds. On seed 1 the worst path runs from the command decision of link A's extract (`do_reload`) into the enable of the acknowledgement register, which is a port out of context and placed in a far corner, as the link record was in run G seed 3:

```
Info:      logic  0.18  1.21 Source u_path_a.u_extract.do_reload_LUT4_Z.F
Info:    routing  4.02  5.23 Net u_path_a.u_extract.do_reload (5,2) -> (62,30)
Info:    routing  2.21  7.62 Net u_path_a.u_extract.do_remark_TRELLIS_FF_DI_Q_LUT4_C_Z_LUT4_C_Z (62,30) -> (79,9)
Info:      setup  0.00  7.62 Source ack_a_batch_TRELLIS_FF_Q_2.CE
Info: 0.75 ns logic, 6.86 ns routing
```

On seed 2 the worst path is the pair select of link A, the SUM form of the path that led COUNT in run G. A one-hot first-pair flag of bank 4 (`head_first`) drives the 49 LUTs that select that bank's payload, and the placer puts it beside the pending logic, 46 columns and 30 rows from the select and its pair register:

```
Info:   clk-to-q  0.40  0.40 Source u_distributor.lane_push_LUT4_Z_7_C_LUT4_B_C_LUT4_C_Z_LUT4_D_Z_LUT4_Z_40_C_TRELLIS_FF_Q_CE_TRELLIS_FF_CE.Q
Info:    routing  6.41  6.81 Net u_distributor.lane_push_LUT4_Z_7_C_LUT4_B_C_LUT4_C_Z_LUT4_D_Z_LUT4_Z_17_C_LUT4_Z_C[3] (37,5) -> (83,35)
Info:      logic  0.18  6.99 Source u_path_a.g_select[4].chosen_LUT4_Z_34_D_LUT4_Z_1_D_LUT4_Z_1.F
Info:      setup  0.00  7.95 Source u_path_a.head_pairs_TRELLIS_FF_Q_240.DI
Info: 0.94 ns logic, 7.02 ns routing
```

The source cell is the flip-flop of `rtl/core/link_path.sv` line 189 (the head pending, first and clear registers), with 49 loads in the select of bank 4. The next step is a second copy of the first-pair flags for the select alone, held in a form that synthesis cannot merge with the first (for example inverted, or as a slot index), so the placer can put it beside the select. An inverted copy was placed once and not kept. It adds 128 flip-flops in SUM and 256 in COUNT, raises the SUM seed 2 placement estimate from 90.98 to 98.30 MHz (not routed), and COUNT seed 1 routes at 159.49 MHz against 164.12 without it, with its worst path in the distributor's lane logic.

COUNT keeps its margin on seeds 2 and 3 and loses it on seed 1, by 0.07 ns. Seed 3 passes, and the link record path that failed it in run G is no longer at the top. Seed 1 misses inside the sorter of link B, where a level-7 compare spreads over 36 columns, as in run B seed 2. Seed 3 ends on the pair select, as run G did:

```
Info:   clk-to-q  0.40  0.40 Source u_path_b.u_sort.stage_data[0]_TRELLIS_FF_Q_1689.Q
Info:    routing  1.90  2.30 Net u_path_b.u_sort.stage_data[0][1937] (45,16) -> (64,15)
Info:    routing  1.51  4.89 Net u_path_b.u_sort.g_level[7].exchanged_LUT4_Z_133_D_LUT4_Z_B (66,15) -> (81,14)
Info:      setup  0.00  6.09 Source u_path_b.u_sort.stage_data[0]_TRELLIS_FF_Q_2011.DI
Info: 1.83 ns logic, 4.26 ns routing
```

The datapath testbench passes all 90 checks with run H. Two broken copies were run against it. A copy that clears the groups of a held window while it waits for a credit fails 6 of 90 checks. A copy that keeps the last group at a flush, whatever the epoch of the next skid head, passes all 90 checks and the six top-level cases sum_basic, sum_read_clear, sum_stride, sum_saturate, basic_count and stall_stride. A flush with exactly W - 1 (SUM) or W - 2 (COUNT) elements open is therefore not covered, and in that case the copy puts the next beat's elements into the closed window. The source was restructured after placement so that Icarus takes it without warnings, and Yosys `equiv_induct` proved it equivalent to the placed version for both variants (1,167 and 1,643 equivalence cells). The same check reports one unproven cell against the broken copy. Hold, seeds above 3 and the full design placed with run H were not checked, and SUM still misses 166 MHz on every routed seed.

## Sixth round, the take against a registered full flag

Run I moves the take decision into the link path. On the full chip the worst sort path ran from a head register of one link path through the distributor's lane push into the head idle flag, eight LUT levels. The push itself was one LUT of two registers, so the depth came from the link path. The take of a bank was combined with a compare of the whole pending mask (is this the last pair?) and then with the other seven banks to form the idle flag, and the take came back from the distributor, so the loop crossed the core twice.

Each link path now forms its own take from its clear flag and a registered full flag per lane queue (`lane_full`), and sends the take to the distributor, which only uses it to push. The distributor registers the full flag from the count after the current cycle's take and send, exactly as it registered the space flag before, so a queue with room still accepts a pair every cycle and no lane depth changes. Whether the current first pair is a bank's last is a register of its own (`head_last`), found when the head loads and at each take, so the take reaches the idle flag through two LUT levels. The pair select reads an inverted copy of the first-pair flags (`head_skip`). A COUNT synthesis with the select pointed back at `head_first` has 256 flip-flops fewer (15,658 against 15,914), which is exactly the copy, so synthesis keeps it. Every take, pair and idle cycle is the same as in run H, and the datapath testbench prints the same 90 results and the same cycle counts as for run H.

Run I removes the take from the top of the list, but COUNT gets slower on both routed seeds. The worst path is now the command decision of key extract, from the pending command registers near the command port through `do_reload` to the enables of the acknowledgement or the copy registers, over 81 columns on seed 2:

```
Info:   clk-to-q  0.40  0.40 Source u_path_b.u_extract.kind_after_TRELLIS_FF_DI.Q
Info:    routing  4.98  6.17 Net u_path_b.u_extract.do_reload (7,4) -> (88,38)
Info:    routing  1.72  8.07 Net u_path_b.u_extract.do_remark_TRELLIS_FF_DI_Q_LUT4_C_Z_LUT4_C_Z (88,38) -> (55,39)
Info:      setup  0.00  8.07 Source ack_b_batch_TRELLIS_FF_Q_3.CE
Info: 0.75 ns logic, 7.31 ns routing
```

This is the path that led SUM seed 1 in run H. Run J adds three registers to key extract (`swap_due`, `remark_due`, `reload_due`). They hold the decoded kind of the pending command a cycle ahead, formed from its next state, so every command enable starts at a flip-flop. The commands act in the same cycles as before, and the datapath testbench output is again identical to run H.

Run J does not recover COUNT. On seed 1 the worst path stays in key extract and now runs from the output register's ready through `can_load` and the SWAP decision into the next state of the new flags, five LUT levels over 76 columns:

```
Info:      logic  0.18  1.30 Source u_path_a.u_extract.can_load_LUT4_Z.F
Info:    routing  1.72  6.00 Net u_path_a.u_extract.do_swap_LUT4_C_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_CE_TRELLIS_FF_CE_DI (51,18) -> (15,20)
Info:    routing  1.90  8.08 Net u_path_a.u_extract.do_swap_LUT4_C_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_CE_TRELLIS_FF_CE_DI_LUT4_D_Z (15,20) -> (53,19)
```

The next state of the flags depends on `do_swap`, and so on the ready, which puts a longer chain in front of them than the decode they replaced. The next step is to form them without the ready, for example by clearing them in the cycle after a SWAP or REMARK acts, which `settling` already marks.

| Variant | Run | Seed 1 clk_sort | Seed 2 clk_sort | Seed 3 clk_sort | Seed 1 clk_bin | Seed 2 clk_bin | Seed 3 clk_bin |
|---|---|---|---|---|---|---|---|
| COUNT | H (before) | 164.12 (fail) | 169.26 | 167.31 | 211.15 | 218.91 | 207.51 |
| COUNT | I | 130.14 (fail) | 123.93 (fail) | not run | 215.01 | 212.09 | not run |
| COUNT | J | 123.78 (fail) | not run | not routed, estimate 137.53 | 222.87 | not run | not routed |
| SUM | H (before) | 131.29 (fail), estimate 93.14 | 125.72 (fail), estimate 90.98 | not run | 207.99 | 226.60 | not run |
| SUM | I | not routed, estimate 95.90 | not routed, estimate 108.85 | not run | | | |
| SUM | J | not run | not run | not run | | | |

The figures are MHz after routing unless marked as the placement estimate. The SUM runs of run I and seed 3 of run J were stopped during routing, and the run H figures are taken from the fifth round and were not run again.

| Variant | Run | LUT4 | TRELLIS_FF | TRELLIS_DPR16X4 | DP16KD |
|---|---|---|---|---|---|
| COUNT | H | 15,352 | 15,584 | 226 | 8 |
| COUNT | I | 15,861 | 15,914 | 226 | 8 |
| COUNT | J | 15,758 | 15,918 | 226 | 8 |
| SUM | H | 16,633 | 19,438 | 256 | 16 |
| SUM | I | 16,958 | 19,640 | 256 | 16 |

The copy of the first-pair flags accounts for 256 flip-flops in COUNT and 128 in SUM, and `head_last` for 16. The other 58 flip-flops that both variants gain in run I were not traced.

The full COUNT design with run I (shell, core and the `middle` floorplan, seed 2) stopped in the strict legaliser with "Unable to find legal placement for all cells", as seed 1 of run 6 did, so run I has no full-chip figure. The datapath testbench passes all 90 checks with runs I and J, the sort network and bin bank testbenches pass 8 and 50 checks with run I, and the five top-level cases and sum_basic, stall_stride and sum_stride pass with run J. Hold, SUM after routing and the full design were not checked. COUNT is slower out of context after this round on every routed seed, so runs I and J should not replace run H until the extract path is fixed and the seeds are routed again.

Runs I and J were not committed. The RTL stays at run H, and the sort clock on the full chip is recorded with that RTL in the COUNT place-and-route record.

## Rerun at commit 0c793c2

The whole sort-domain data path was placed and routed again out of context at the release commit (`flow/ooc/ooc_datapath.sh <variant> <seed>`, 166 MHz on both clocks), after the changes that closed both variants on the device (the registered last-pair flag, the lane slot freed after its pop, the tag queue and key extract's output skid).

| Variant | Seed 1 clk_sort | Seed 2 clk_sort | Before (run H) |
|---|---|---|---|
| COUNT | 150.78 (fail) | **171.61** | 164.12, 169.26 |
| SUM | 132.87 (fail) | 146.18 (fail) | 131.29, 125.72 |

SUM reaches 132.9 and 146.2 MHz, still short of the 166 MHz aim. COUNT seed 1 now ends on the assembler's ready inside key extract, which drives the output and skid enables of 34 bits, and both SUM seeds on the head-pair select of link A:

```
COUNT seed 1: 6.63 ns (5.13 routing), u_path_b.u_extract.out_free -> out_elements
SUM seed 2:   6.84 ns (5.91 routing), head first-pair flags -> u_path_a.head_pairs
```

On the device both variants meet the 125 MHz sort clock on every seed, so the out-of-context aim stays in the known issues with these figures.

## Rerun with the range filter, commit c6f3343

The sort-domain data path was placed and routed again out of context with the range filter in key extract (`flow/ooc/ooc_datapath.sh <variant> <seed>`, 166 MHz on both clocks). Commit c6f3343 still let synthesis merge the two links' key extract command registers, which ab3ed96 keeps apart (*Release run of 1.1*), so these figures are of the merged netlist.

| Variant | Seed 1 clk_sort | Seed 2 clk_sort | Release 1.0 (0c793c2) |
|---|---|---|---|
| COUNT | 152.72 (fail) | 140.21 (fail) | 150.78, 171.61 |
| SUM | 122.70 (fail) | 125.72 (fail) | 132.87, 146.18 |

The aim stays missed. COUNT seed 1 ends on the window buffer's read-ahead of link B, which the filter does not touch. COUNT seed 2 ends on the record hand-over flag `hand_seen` of link B's extract, which clears the open record, SUM seed 1 on a distributor flop into link A's head-pair select, and SUM seed 2 on the distributor's marker flag into a lane queue:

```
COUNT seed 1: 6.55 ns (5.24 routing), u_path_b.read_ptr -> u_path_b.next_last
COUNT seed 2: 7.13 ns (6.56 routing), u_path_b.u_extract.hand_seen -> u_path_b.u_extract.open
SUM seed 1:   8.15 ns (7.39 routing), u_distributor lane flop -> u_path_a.head_pairs
SUM seed 2:   7.95 ns (7.38 routing), u_distributor.g_link[1].marker -> u_distributor.lane_store[1]
```

On the device COUNT meets the 125 MHz sort clock on every seed of the release run and SUM on its committed seed and seed 2 (*Release run of 1.1*).

## Rerun for release 1.2

The sort-domain data path was placed and routed again out of context with the release 1.2 RTL (`flow/ooc/ooc_datapath.sh <variant> <seed>`, 166 MHz on both clocks, in a clean clone of 94bbe63, beside the release run at a lower priority).

| Variant | Seed 1 clk_sort | Seed 2 clk_sort | Release 1.1 (c6f3343) |
|---|---|---|---|
| COUNT | 154.73 (fail) | 136.41 (fail) | 152.72, 140.21 |
| SUM | 116.10 (fail) | 119.83 (fail) | 122.70, 125.72 |

The aim stays missed, and this is the third release in which it has. COUNT seed 1 ends on link A's window buffer read-ahead (`read_ptr` to `next_last`, 6.46 ns, 5.16 ns of it routing) and seed 2 on link A's record hand-over flag `hand_seen` into the wide `open` record (7.33 ns, 6.76 ns routing), the two paths of release 1.1. SUM seed 1 ends on link A's take loop in key extract (`take_payload` back to its own clock enable, 8.61 ns, 7.32 ns routing). Every one of these is a short path stretched by the placer: out of context the data path has no floorplan and no shell to hold it, and the release 1.2 changes cut the two loops that limited SUM on the device, not these. On the device both variants meet the 125 MHz sort clock on the seeds given in *Release run of 1.2*.

SUM was placed and routed again at the release commit 81857b3, whose SUM distributor has the registered lane flags, in a clean clone at a lower priority beside the release run. It reached 104.48 and 115.37 MHz on seeds 1 and 2, both on link A's SWAP decision in key extract, whose command register the placer put at the corner of the die (`cmd_epoch_..._TRELLIS_FF_CE_Q[2] (15,14) -> (62,37)`, 8.28 ns of routing on seed 1). Out of context the command input has no pin or neighbour to hold it. COUNT, whose distributor logic is that of 94bbe63 but whose netlist synthesis maps a little differently, reached 129.89 and 141.40 MHz on seeds 1 and 2 at 81857b3, both on link A's record hand-over flag `hand_seen` into the wide `open` record (7.12 and 6.50 ns of routing), the path of seed 2 at 94bbe63.

| Variant | Seed 1 clk_sort | Seed 2 clk_sort | Commit |
|---|---|---|---|
| COUNT | 129.89 (fail) | 141.40 (fail) | 81857b3 |
| SUM | 104.48 (fail) | 115.37 (fail) | 81857b3 |

The best figures of release 1.2 stay those of 94bbe63 (COUNT 154.73, SUM 119.83 MHz).

## Rerun for release 1.3

The sort-domain data path was placed and routed out of context again for release 1.3 (`flow/ooc/ooc_datapath.sh <variant> <seed>`, 166 MHz on both clocks, at a lower priority beside the candidate run). COUNT ran in a clean clone of the release 1.3 candidate c4e58dd, whose RTL differs from the head's only in the core release word. SUM ran in a clean clone of 30d5c65, whose SUM logic is that of the candidate: the one RTL change between them ties off COUNT's copied read indices, and the synthesized SUM data path of both commits is the same netlist once the source line attributes are left out.

| Variant | Seed 1 clk_sort | Seed 2 clk_sort | Commit |
|---|---|---|---|
| COUNT | 145.92 (fail) | 136.82 (fail) | c4e58dd |
| SUM | stopped after 2 hours of routing | 110.04 (fail) | 30d5c65 |

The aim stays missed, and it is not asked for again in this release. COUNT seed 1 ends on link B's removed count in key extract, a carry chain into the clock enable of the wide `open` record (6.85 ns, 4.64 ns of it routing), and seed 2 on link A's window buffer read-ahead (`read_ptr` to the buffer's distributed RAM, 7.31 ns, 6.00 ns routing), the paths of releases 1.1 and 1.2. The COUNT netlist of 30d5c65, whose logic is the same but which synthesis maps a little differently, reached 161.63 and 114.74 MHz, the best and the worst COUNT figures so far, seed 2 on link B's record hand-over flag `hand_seen` routed across the die (3.28 and 4.86 ns on two hops). SUM seed 2 ends on link B's `hand_seen` too, routed from X 100 to X 8 and back into the `open` record (9.09 ns, 8.51 ns of it routing). SUM seed 1 still had 19,622 arcs to route after 441,000 router iterations and 6,278 s, when it was stopped. On the device COUNT meets the 125 MHz sort clock on all four seeds of the release candidate and SUM on the three that routed, and both meet it on all four seeds at 9606f6d (*Release runs of 1.3*).
