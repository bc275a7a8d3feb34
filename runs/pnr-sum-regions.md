# SUM place and route with bank regions

SUM has been placed without bank regions since its first run, because with them the static placer's strict legaliser stopped with "Unable to find legal placement for all cells" (*SUM place and route*, run 4, and *COUNT place and route with the middle floorplan*). These runs find the cause and give `flow/floorplan.py` an option that removes it. Every run used the release 1.1 SUM netlist (`gisors.json`, SHA-256 9b815f77), the shell lock `flow/shell_lock.txt`, `KEEP_OUT=regions`, the static placer and router1, and never an allow-fail option.

## Cause

We first reproduced the stop with the floorplan that COUNT uses (`--bank-fill 0.25`) on seed 1, placement only:

```
Info: overlap: COMB=9.7%, FF=3.3%, RAM=0.0%, MUL=0.0%
Info: Strict legalising 47824 cells...
ERROR: Unable to find legal placement for all cells, design is probably at utilisation limit.
```

nextpnr prints nothing about the cells it failed on, and `--on-failure` does not run on this error. We therefore ran the same placement from a `--run` script that calls `ctx.pack()`, runs the chained pre-place script (floorplan, then lock), calls `ctx.place()` inside a `try` block and writes the BEL of every cell when it returns. It stopped the same way after 1,358 s, with 8,762 cells unplaced. Every unplaced bank cell was a single cell: 4,427 LUTs that drive no flip-flop beside them and 3,841 flip-flops fed through M. Every carry chain, distributed RAM and LUT and flip-flop pair of the banks had been placed. Banks 6 and 7 were complete.

| Bank | Box tiles | Bank LUT / FF | Placed LUT / FF | LUT / FF of other groups in the box | Tiles without a flip-flop |
|---|---|---|---|---|---|
| 0 | 589 | 1,190 / 1,126 | 496 / 417 | 2,013 / 1,815 | 35 |
| 1 | 589 | 1,190 / 1,127 | 495 / 417 | 1,760 / 1,774 | 40 |
| 2 | 825 | 1,586 / 1,126 | 494 / 417 | 2,999 / 2,638 | 50 |
| 3 | 589 | 1,181 / 1,129 | 498 / 421 | 1,791 / 1,804 | 37 |
| 4 | 594 | 1,185 / 1,126 | 495 / 416 | 2,003 / 1,895 | 39 |
| 5 | 585 | 1,184 / 1,126 | 611 / 831 | 2,076 / 2,137 | 0 |
| 6 | 578 | 1,188 / 1,127 | 1,188 / 1,127 | 2,038 / 1,516 | 12 |
| 7 | 592 | 1,195 / 1,131 | 1,195 / 1,131 | 2,214 / 1,795 | 9 |

Room was not the limit. A box of 589 tiles has 4,712 LUT and 4,712 flip-flop BELs, and a bank needs 149 to 152 tiles for its flip-flops when each tile takes one clock and LSR and each slice one clock enable, and 13 tiles for its distributed RAM write ports. What filled the boxes was the core. In bank 0's box at the stop, 466 of the 589 tiles held flip-flops with a clock or LSR that none of the unplaced bank 0 flip-flops has (175 tiles of sort-clock flip-flops without reset, 70 of tx-clock flip-flops on `rst_tx`, 55 on `rst_sort`), and an ECP5 logic tile can hold flip-flops of one clock and one LSR only.

The legaliser of nextpnr 0.11.1 (`legalise_placement_strict` in `common/place/placer_static.cc`) explains the rest. The solver before it ignores regions, so a cell starts wherever its nets pull it, and the core region covers the bank boxes, so the core's cells legalise into a box wherever the solver left them. Clusters go first, largest first, and a placed cluster is bound strongly and never ripped up. A single cell searches a square around its solver position that grows until it reaches its region, and once the square is wider than the rip-up radius it takes the first legal BEL it finds and evicts the single cell there. By the time the bank's single cells came, the boxes were full of core pairs in other clock domains, so nearly every legal BEL left for a bank flip-flop held another single cell. Each placement evicted another cell that had the same problem, and the queue never drained before the legaliser reached its limit of eight placements per cell of the design.

COUNT legalises with the same boxes because it has far fewer single cells. Counted from the packed designs:

| Cells | COUNT | SUM |
|---|---|---|
| Single flip-flops in the banks | 2,594 | 6,191 |
| Single LUTs in the banks | 3,295 | 6,024 |
| Single flip-flops in the core region | 6,314 | 13,701 |
| Bank box, tiles | 373 to 400 | 578 to 825 |

SUM's 14-RAM runs are narrower than COUNT's 17, so its boxes are taller and overlap one another (banks 3 to 7 share rows 73 to 80, banks 0 and 2 rows 34 to 42). They take in more of the core, and they are no help to each other.

## Fix

`flow/floorplan.py --reserve-banks` leaves the bank boxes out of the core region, so only the bank's own cells are placed in them. The boxes must then be smaller, because every tile they hold is lost to the core. The generator stops when the core region would be more than 80 % full, as it already does for the other regions. Without `--reserve-banks` the generated script and report are unchanged.

With eight banks of about 1,130 flip-flops and 1,130 LUT cells each, a box at fill f has at least 1,130 / (8 f) tiles, and the core region keeps 7,651 tiles less the eight boxes for its 23,537 LUT cells:

| `--bank-fill` | Bank box tiles | Bank fill | Core region tiles | Core fill |
|---|---|---|---|---|
| 0.4 | 356 to 528 | 37 to 40 % | 4,561 | 65 % |
| 0.5 | 295 to 429 | 46 to 48 % | 5,096 | 58 % |
| 0.6 | 238 to 363 | 53 to 59 % | 5,564 | 53 % |
| 0.7 | 204 to 297 | 61 to 69 % | 5,843 | 50 % |

Bank 2's box is larger than the others because the readout's OR of the eight bank returns (about 500 LUTs) carries bank 2's name and is grouped with bank 2.

## Runs

Each run below is `make pnr-only VARIANT=sum` with its own `BUILD` folder holding the netlist, `FLOORPLAN_CMD` set to the Makefile's SUM command with the fill and `--reserve-banks` shown, and the netlist stages marked up to date (`-o`), so the floorplan, the chained pre-place script, nextpnr and the three checks ran exactly as in the Makefile. They ran three at a time beside other place and route jobs on the machine, so the times say little. The clock figures are nextpnr's estimates after placement, not routed figures.

| Floorplan | Seed | Legaliser | HPWL added by legalising | Estimate sort / bin / tx (MHz) | Router1 |
|---|---|---|---|---|---|
| `--bank-fill 0.25`, shared boxes | 1 | stopped, 8,762 cells unplaced | none | none | none |
| 0.4, reserved | 1 | placed | 662,557 | none | stopped in the annealer to free a slot |
| 0.5, reserved | 1 | placed | 296,864 | 94.17 / 80.33 / 80.25 | stopped with 79,871 arcs left after 2,526 s |
| 0.5, reserved | 2 | placed | 299,226 | 70.97 / 78.76 / 53.98 | stopped with 83,504 arcs left after 2,142 s |
| 0.6, reserved | 1 | placed | 180,387 | 97.75 / 83.23 / 61.04 | still routing, 5,158 arcs left after 5,873 s |
| 0.6, reserved | 2 | placed | 181,406 | 88.00 / 84.10 / 65.89 | stopped with 45,147 arcs left after 2,935 s |
| 0.7, reserved | 1 | placed | 153,340 | 97.75 / 83.66 / 71.58 | still routing, 9,470 arcs left after 2,905 s |

With the boxes reserved every run legalised within minutes, so the cause above is removed. Routing is the new problem. Router1 converged far more slowly than on SUM without bank regions, whose four seeds of release 1.1 were synthesized, placed and routed in 32 minutes in all (*Release run of 1.1*). Smaller boxes route faster, measured as arcs left after 500 s of routing:

| `--bank-fill` | Arcs left after 500 s | Arcs left after 1,800 s |
|---|---|---|
| 0.5 (seeds 1, 2) | 118,667 and 124,927 | 89,404 and 89,437 |
| 0.6 (seeds 1, 2) | 66,422 and 95,514 | 38,273 and 56,726 |
| 0.7 (seed 1) | 56,278 | 27,712 |

At 0.5 the reserved boxes take rows 23 to 32, 40 to 53, 65 to 75 and 77 to 87 between X 15 and X 110, so the core region below the host is left with bands of 1 to 11 rows between them and the columns beside the link strips. We expect the sort paths squeezed into those bands, and their nets across the boxes, to be the congestion, but this was not measured.

## Checks

COUNT's floorplan output did not change. With the COUNT netlist of release 1.1 (`gisors.json`, SHA-256 f0b55ddd) the command of the Makefile wrote the same place script (SHA-256 01b988fa) and report (SHA-256 ada78038) before and after the change, compared with `cmp`. SUM with `--bank-fill 0` also writes the same script and report as before.

The new checks were seen failing on inputs made for them. `--bank-fill 0.2 --reserve-banks` leaves the core region 3,017 tiles at 98 % and stops with `floorplan: regions filled beyond 80%: core` (exit 1), and `--bank-fill 0 --reserve-banks` stops with `--reserve-banks needs bank regions (--bank-fill above 0)` (exit 2). `python3 -m pytest -q -p no:cacheprovider tests/flow` passed (36 tests), and no test covers `--reserve-banks` yet.

## Not met and not checked

No SUM run with bank regions has been routed yet, so the lock check (`flow/shell_lock.py check routed.json --lock flow/shell_lock.txt --keep-out regions`), the crossing check, the clock check and every routed clock figure are still missing for it. Seed 1 at fill 0.6 and seed 1 at fill 0.7 were still in router1 when this record was written, and the other runs were stopped to free their slots for the smaller boxes. Only seed 1 was tried at 0.25, 0.4 and 0.7, and seeds 1 and 2 at 0.5 and 0.6.

The congestion was not located, and fills above 0.7 were not tried. The readout OR that is grouped with bank 2 was left there. The cause rests on the cell placement at the moment the legaliser stopped and on the legaliser's source. The solver positions before legalising were not recorded, so that bank cells started far from their boxes is inferred from the growing search and not measured.
