# SUM place and route

SUM is placed and routed by `make full VARIANT=sum` with the same flow as COUNT (the joined netlist with the frozen shell, the `middle` floorplan, the static placer and router1, never with an allow-fail option). Its banks have 14 block RAMs each (12 table, 2 FIFO), and the floorplan places them on the same EBR rows as COUNT's. SUM did not legalise with bank regions, so it has run without them from the first run.

## Run 1 (commit 44273c8, seeds 1 to 4, shell free)

The first routed SUM. Router1 took 20 to 30 minutes per seed, against about 5 for COUNT.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| sort | 125 | 119.59 | 121.43 | 119.86 | 110.31 |
| bin | 93.75 | 86.72 | 91.12 | 86.44 | **99.84** |
| ctrl | 50 | 79.08 | 83.46 | 77.28 | 86.90 |
| tx | 125 | 139.14 | 136.26 | 135.91 | 135.15 |
| rx | 125 | 188.57 | 181.23 | 194.78 | 198.93 |
| link A SCLK | 150 | 195.12 | 190.44 | 193.12 | 187.76 |
| link B SCLK | 150 | 187.20 | 183.45 | 173.85 | 186.57 |

The placement estimates (sort 72 to 91, bin 67 to 80 MHz) were far below these routed figures, so the 72 MHz estimate of the first SUM placement said little about the routed design. SUM misses on the same two paths as COUNT: the distributor's lane push into a link path's head (sort) and a bank's pop and marker logic split across the core (bin, seed 2 bank 3, 8.96 ns of routing in 10.98 ns). The 64-bit adder in the forwarding loop is not on any seed's worst bin path. The picture of seed 4 is `pnr-sum-run1.png`.

## Run 2 (commit c592f97, seeds 1 to 4, shell locked), did not route

All four seeds stopped with "Failed to find a route for arc 4 of net u_shell.u_link_b.u_logic.link_ack_LUT4_D_1_Z[1]". The lock came from COUNT, and nextpnr had paired that LUT with a different one of the flip-flops it drives in SUM (the aligned flag rather than the link-up enable), so one flip-flop placed beside the LUT took its data through M and another placed elsewhere through DI, which the router cannot reach. The lock now moves each locked flip-flop's data input to DI exactly when its driver sits beside it (commit 83133de).

The crossing check passed on seeds 2, 3 and 4 of run 1 and failed on seed 1: the first-to-second flop net of `u_core.g_ack[0].u_ack` (a sort acknowledgement into the sort clock) was 4.24 ns against its 3.5 ns limit.

## Run 3 (commit 83133de, `make full VARIANT=sum`, seeds 1 to 4, shell locked)

With the lock's data-input fix every seed routed. On every seed all 17,172 shell cells stayed on their locked BELs, the crossing check passed (129 crossings) and no hold violation was reported.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| sort | 125 | 122.19 | 124.97 | 112.21 | 123.29 |
| bin | 93.75 | **94.72** | 91.40 | 87.73 | **94.27** |
| ctrl | 50 | 75.67 | 76.09 | 75.33 | 75.46 |
| tx | 125 | 139.82 | 142.76 | 136.78 | 136.78 |
| rx | 125 | 180.15 | 177.53 | 175.47 | 181.49 |
| link A SCLK | 150 | 205.63 | 205.63 | 205.63 | 205.63 |
| link B SCLK | 150 | 174.67 | 175.01 | 179.69 | 184.64 |

No seed meets every clock. Seed 2 misses sort by 0.03 MHz and bin by 2.35 MHz. The shell's clocks, tx and ctrl meet on every seed. The limiting paths are COUNT's:

```
sort (seed 3): u_distributor.lane_push -> u_path_a.head_idle_after -> next_free
bin  (seed 2): 10.95 ns (8.93 routing), g_bank[3].u_bank.q_word -> p_marker decode -> bank FIFO pop
```

SUM has no bank regions, so its bank logic can spread like COUNT's did in run 8. The 64-bit adder of the forwarding loop is not on the worst bin path of any seed. The picture of seed 2 is `pnr-sum-run3.png`.

## Run 4 (commit 6d65791, `make full VARIANT=sum`, seeds 1 to 4, shell locked)

Run 4 carries the registered last-pair flag and the lane slot freed a cycle after its pop (COUNT run 11 describes both). They remove the loop from a take through the whole pending mask and the eight-bank AND into the idle flag, which led every seed of run 3.

| Clock | Target | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| sort | 125 | **132.17** | **146.93** | **141.30** | **135.56** |
| bin | 93.75 | **97.32** | **97.64** | **95.59** | **98.65** |
| ctrl | 50 | 77.04 | 76.37 | 76.08 | 76.30 |
| tx | 125 | 137.48 | 134.37 | 139.92 | 136.78 |
| rx | 125 | 176.40 | 179.60 | 179.76 | 173.70 |
| link A SCLK | 150 | 205.63 | 203.29 | 205.63 | 205.63 |
| link B SCLK | 150 | 179.08 | 180.54 | 184.64 | 180.18 |

Every seed meets every clock, hold included, with all 17,172 shell cells on their locked BELs and the crossing check passing (129 crossings). The bin clock is the tightest, 0.2 to 0.5 ns of slack, on the same bank path as run 3, where a bank's pop and marker logic spreads across 40 columns without a bank region:

```
bin  (seed 1): 10.27 ns (8.62 routing), g_bank[6].u_bank.q_word -> bank FIFO rd_accept -> o_valid -> p_marker -> p_pair
sort (seed 1): 7.57 ns, g_bank[4].u_fifo write side, synchronized read pointer -> full flag
```

SUM with bank regions at 25 % fill was placed once more on this netlist (seed 1, placement only) and stopped again in the strict legaliser with "Unable to find legal placement for all cells" after the static placer ended at 9.8 % LUT overlap, so SUM stays without bank regions. The picture of seed 2 is `pnr-sum-run4.png`.

## Run 5 (commit a271744, `make full VARIANT=sum`, seeds 1 to 4, shell locked)

Run 5 carries the tree form of the read-ahead flag that closed COUNT in its run 13.

| Clock | Target | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| sort | 125 | **136.18** | **135.15** | **134.93** | **139.35** |
| bin | 93.75 | 84.72 | **97.29** | **96.51** | **105.43** |
| ctrl | 50 | 75.28 | 76.28 | 76.70 | 75.42 |
| tx | 125 | 129.07 | 134.30 | 136.78 | 140.00 |
| rx | 125 | 173.70 | 171.94 | 170.24 | 179.89 |
| link A SCLK | 150 | 205.63 | 205.63 | 203.29 | 205.63 |
| link B SCLK | 150 | 185.12 | 181.92 | 179.79 | 179.28 |

Sort now has 8 to 11 % of margin on every seed, but the committed seed misses bin by 1.1 ns. The bank's pop loop crosses the bank's RAM run three times, because the take drives the enables of both 54-bit prefetch words, which the placer pulls towards the FIFO at one end of the run while the pop decode sits near the tables:

```
bin (seed 1): 11.80 ns (9.97 routing), g_bank[6].u_bank.q_word[0] (x 72) -> p_addr, p_marker decode (x 35) -> p_take -> p_pair (x 73) -> q_word[1] enable (x 37)
```

Commit 104f7c8 writes the prefetch entries in turn whenever one is free and lets the take move only a one-bit read index, so no wide enable waits for the pop decision.

## Run 6 (commit 104f7c8, `make full VARIANT=sum`, seeds 1 to 4, shell locked)

Run 6 adds the tag queue of commit 464bc90 and the prefetch buffer of commit 104f7c8.

| Clock | Target | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| sort | 125 | **145.65** | **140.06** | **142.27** | **138.16** |
| bin | 93.75 | **123.66** | **121.07** | **122.82** | **114.21** |
| ctrl | 50 | 77.12 | 76.16 | 75.15 | 75.56 |
| tx | 125 | 137.61 | 134.37 | 133.62 | 134.46 |
| rx | 125 | 177.78 | 173.34 | 178.28 | 181.26 |
| link A SCLK | 150 | 205.63 | 205.00 | 205.63 | 205.63 |
| link B SCLK | 150 | 186.99 | 180.21 | 180.54 | 180.18 |

Every seed meets every clock, hold included, with all 17,172 shell cells on their locked BELs and the crossing check passing (129 crossings). The bin clock gains 20 to 30 % on every seed, and its worst paths now start at the one-bit read index of the prefetch buffer, which synthesis has put into distributed RAM:

```
bin  (seed 4): 8.76 ns, g_bank[7].u_bank.q_read -> q_word (LUT RAM read) -> p_take
sort (seed 1): 6.87 ns, u_extract.copy_shift -> bin map shifter -> out_elements
```

The 64-bit adder of the forwarding loop is still on no seed's worst bin path.

## Run 7 (commit 0c793c2, `make full VARIANT=sum`, seeds 1 to 4, shell locked)

Run 7 adds key extract's output skid entry (COUNT run 16 gives the cause).

| Clock | Target | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| sort | 125 | **130.99** | **139.30** | **136.86** | **138.81** |
| bin | 93.75 | **112.73** | **124.22** | **116.99** | **110.00** |
| ctrl | 50 | 75.04 | 75.50 | 76.49 | 75.98 |
| tx | 125 | 136.52 | 136.78 | 140.00 | 132.52 |
| rx | 125 | 173.70 | 177.12 | 175.47 | 170.01 |
| link A SCLK | 150 | 205.63 | 205.63 | 205.63 | 205.63 |
| link B SCLK | 150 | 185.15 | 179.12 | 179.44 | 180.93 |

Every seed meets every clock, hold included, with the lock and crossing checks passing, so SUM meets the release target on the committed seed and on all three others. The worst paths are spread over units with no common cause, the tightest being bin on seed 4 (1.58 ns of slack):

```
sort (seed 1): 7.63 ns, g_ack[0].u_ack source-side reset -> held
bin  (seed 4): 9.09 ns, g_bank[7].u_bank.q_read -> q_word (LUT RAM read) -> p_take
```

SUM uses 33,132 LUT4, 37,792 flip-flops and 520 distributed-RAM cells in synthesis, 43,623 LUT cells after packing and 120 block RAMs. The picture of seed 1 is `pnr-sum-run7.png`.
