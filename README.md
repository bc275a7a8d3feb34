# gisors-hist

Two histogram products for the Lattice LFE5U-85F (speed grade 8, caBGA756), built from one
SystemVerilog source. Both bin two LVDS key streams (eight pairs at 600 Mb/s each, plus a
forwarded clock and a pause pair per link) into double-buffered block-RAM tables, and the host
swaps the tables and reads the retired one over gigabit Ethernet.

| Variant | `VARIANT` | Bins | Table word |
|---|---|---|---|
| COUNT | 0 | 32,768 | 36-bit count |
| SUM | 1 | 8,192 | 36-bit count and 64-bit sum |

The shell (both link receivers, the MAC and register bus, clocking, reset and the flash
controller) is shared by both variants. The variant core owns the middle of the die.

## Layout

| Directory | Contents |
|---|---|
| `rtl/common` | package and clock-crossing primitives |
| `rtl/shell` | link receivers, host interface, clocking and reset, `shell` |
| `rtl/core` | the variant core |
| `rtl/top` | `gisors_top`, pins to shell and core |
| `sim/ecp5` | behavioural models of the ECP5 primitives, for simulation only |
| `tb` | unit testbenches (`tb/unit/<unit>/run.sh`) and the top-level testbench |
| `model` | Python reference model and its tests |
| `host` | host utility `gisors_host.py` for the query host and field service, and its tests against a stand-in device |
| `murphi` | protocol models |
| `flow` | pin plan generator, LPF, Yosys scripts, the frozen shell's hash and placement lock, and report checks |
| `doc` | specification, interface, pin plan and run records |

## Tools

Yosys with the slang frontend, nextpnr-ecp5 0.11, ecppack, Verilator 5, Icarus Verilog,
Python 3 with pytest, and the Project Trellis database. `flow/pinplan.py` reads the Trellis
I/O database from `/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json`, or from the
file named by `GISORS_IODB`.

## Building and testing

The whole CI run is

    bash .ci/run

It lints, runs the model tests, the host utility tests, the unit testbenches and the top-level testbench, synthesizes
COUNT, checks the pins against the netlist and packs for the device. It ends with a line
`N passed, M failed` and exits non-zero on any failure.

| Target | What it does |
|---|---|
| `make lint` | Verilator `--lint-only -Wall` of both variants, with the models in `sim/ecp5` |
| `make pins` | regenerates the LPF and `doc/pinplan.rst` and fails if they differ from the committed files |
| `make synth VARIANT=count` | Yosys synthesis of the shell into `build/shell/` and of the top and core into `build/count/`, joined into one netlist, with the frozen-shell and block-RAM checks |
| `make shell-check` | fails when the shell netlist differs from the frozen one recorded in `flow/shell_frozen.txt` |
| `make shell-freeze` | records the current shell netlist as the frozen one, only at the freeze |
| `make shell-lock SEED=<n>` | writes the shell placement of a routed COUNT seed into `flow/shell_lock.txt`, only at the freeze |
| `make pins-check` | every port of the netlist has a ball and I/O standard, one VCCIO per bank |
| `make pack-only` | nextpnr packing with the LPF |
| `make pnr VARIANT=count SEED=1` | place and route with the floorplan and the shell locked from `flow/shell_lock.txt` (both on by default, `FLOORPLAN=0` and `LOCK=0` turn them off), then the clock, crossing and lock checks. The floorplan keeps core cells out of the shell regions, and the lock check fails on a core cell anywhere in a shell region (`KEEP_OUT=regions`, the default) or, with `KEEP_OUT=tiles`, only in a tile that holds a shell cell |
| `make bit` | bitstream from the routed design |
| `make test-units`, `make test-top` | unit testbenches (four side by side, `UNIT_JOBS`) and top-level testbenches |
| `make model` | protocol models (outside CI) |
| `make golden-pnr`, `make test-golden` | the golden image placed and routed with the shell locked, and its smoke bench |
| `make flash VARIANT=count`, `make flash-check-test` | the multiboot flash image with its layout check, and the check on twelve bad images |
| `make -C tb/top smoke`, `make -C tb/top netlist-smoke VARIANT=count` | the four-state Icarus run, and the smoke case on the synthesized netlist |
| `python3 -m pytest host/tests` | the host utility against its stand-in device (in CI) |
| `make -C tb/top e2e` | the host utility against the RTL top level through a UDP bridge, every case of `tests/cases/e2e/`: COUNT and SUM batch cycles with the range filter, each also with the bridge losing, duplicating, delaying and reordering datagrams on a seeded schedule, a field update from the golden image and one started from a running COUNT image (outside CI; `make -C tb/top e2e-<case>` runs one) |
| `python3 tb/rate/rates.py` | the full-rate runs of both variants (outside CI) |
| `bash formal/run.sh` | the bank forwarding, head state and lane queue proofs (outside CI) |
| `make full` | synthesis and place and route on the committed seed and three others, with a summary (`LOCK` and `FLOORPLAN` as for `make pnr`) |
| `make release` | every release result from committed files: `make full` for COUNT and SUM side by side, the golden image, `make flash` for both variants, and the SHA-256 of the five images in `build/release/SHA256SUMS`. It fails unless the golden image equals that of release 1.0. No two of its jobs write one file (*gisors-hist specification*, Runs side by side) |
| `make ooc UNIT=<module>` | out-of-context place and route of one module, wrapped in registers (`OOC_MHZ` for a plain `clk`) |

Every stage writes under `build/<variant>/` (the shell under `build/shell/`) and reruns when the content of its inputs changes.
The block-RAM check counts every EBR in one of five groups (link FIFOs, bank FIFOs, bin tables,
readout, MAC buffers) and fails when a group, or any one link FIFO, bank FIFO or table, holds
other than the variant's number, when an EBR falls in no group, or when the total exceeds 146. The clock check fails when any clock misses its target.
The routing is never run with `--timing-allow-fail` or `--lpf-allow-unconstrained`.

## Clocks

| Clock | Frequency | Source |
|---|---|---|
| osc | 25 MHz | oscillator on ball B3 |
| linka, linkb | 150 MHz | CLKDIVF of each link's 300 MHz edge clock |
| sort | 125 MHz | PLL 1 CLKOP (VCO 750 MHz, divide by 6) |
| bin | 93.75 MHz | PLL 1 CLKOS (divide by 8) |
| ctrl | 50 MHz | PLL 1 CLKOS2 (divide by 15) |
| tx, tx90 | 125 MHz, 0 and 90 degrees | PLL 2 (VCO 625 MHz) |
| rx | 125 MHz | PHY receive clock |

## Status

Release 1.1 is commit 9aa5eb4 (9aa5eb4f58b83c6f9de3f95819218dd51c5d1ca3). It adds the programmable range filter to key extract in both variants and fixes the two errata of release 1.0, with the shell netlist (hash a4d22139) and its locked placement unchanged. Its release notes, with the SHA-256 of the five images, are *gisors-hist release 1.1* (`doc/release_1.1.rst`), and the run that made them is `runs/release-1.1.md`. Its tree differs from ab3ed96 only in the Makefile's default for `KEEP_OUT`, and the release figures and images come from a clean clone of ab3ed96 run with `KEEP_OUT=regions`, which gives the same commands and inputs. The commits after 9aa5eb4 change only documents and run records. Release 1.0 is commit 73b2ebe, and *gisors-hist release 1.0* (`doc/release_1.0.rst`) keeps its figures and hashes. Figures below name the run record in `runs/` that made them and the commit they were made at.

### Met

Both variants meet every clock, hold included, with the shell locked from the committed placement and no core cell in a shell region, on the committed seed and on at least one of the three others: COUNT on all four seeds and SUM on seeds 1 and 2 (`make full` and `make flash` with `KEEP_OUT=regions` in a clean clone of ab3ed96, `runs/release-1.1.md`). SUM seeds 3 and 4 miss sort (known issues). On every seed the lock check found all 17,172 shell cells on their locked BELs and none of the core cells in the link A, link B or host region, the crossing check passed (129 crossings) and nextpnr listed no hold violation.

| Clock | Target (MHz) | COUNT 1 (committed) | COUNT 2 | COUNT 3 | COUNT 4 | SUM 1 (committed) | SUM 2 | SUM 3 | SUM 4 |
|---|---|---|---|---|---|---|---|---|---|
| sort | 125 | 129.30 | 132.17 | 132.78 | 126.81 | 138.22 | 134.99 | **124.25** | **116.92** |
| bin | 93.75 | 116.40 | 127.06 | 125.63 | 127.67 | 122.96 | 121.20 | 104.50 | 106.97 |
| ctrl | 50 | 76.70 | 75.49 | 75.56 | 77.34 | 74.49 | 74.23 | 77.28 | 77.27 |
| tx | 125 | 133.67 | 134.73 | 134.10 | 136.87 | 134.64 | 134.37 | 136.78 | 137.46 |
| rx | 125 | 170.01 | 185.60 | 180.15 | 173.70 | 176.06 | 176.49 | 174.40 | 171.00 |
| link A SCLK | 150 | 205.63 | 205.00 | 203.29 | 205.63 | 205.63 | 205.63 | 205.63 | 205.63 |
| link B SCLK | 150 | 182.32 | 178.16 | 182.32 | 182.32 | 178.03 | 179.82 | 179.73 | 184.64 |

With the weaker rule (core cells kept out only of the tiles that hold a shell cell) the same commit met every clock on all eight seeds (`make release` in a clean clone of ab3ed96, run C in `runs/release-1.1.md`).

COUNT uses 29,607 LUT4, 30,742 flip-flops and 144 block RAMs in synthesis and 40,790 LUT cells after packing. SUM uses 33,731 LUT4, 39,021 flip-flops and 120 block RAMs, and 44,486 LUT cells after packing.

| Item | Evidence |
|---|---|
| CI (`bash .ci/run`) | 21 passed, 0 failed in a clean clone of ab3ed96 with an empty HOME, 1,141 s beside run C of `runs/release-1.1.md` (unit testbenches 186 s, top-level 288 s, planted faults 374 s, synthesis 159 s) |
| Clean-checkout release run | `make release` in a fresh clone of 9aa5eb4 in 30 minutes: every figure and all five hashes equal those of the first build (`make full` and `make flash` with `KEEP_OUT=regions` in a clean clone of ab3ed96), both flash images pass the layout check, and the golden image is byte-identical to that of release 1.0 (`runs/release-1.1.md`); CI at 802d481 passed 21 of 21 in 1,133 s beside it |
| Range filter | every mode at the bounds 0, 2^32 - 1, low = high and low > high, SUM records dropped whole, a filter change at a SWAP with the boundary keys on both sides of the bounds (design review row F1), the copy at SWAP accept and its travel with RELOAD, each domain reset in a filtered batch, and removed counts at their maximum and one past from a preset (row F4): tb/unit/datapath scenarios 11 to 16, tb/unit/batch, and the tb/top cases `filter_modes`, `filter_swap`, `filter_reset_sort`, `filter_reset_ctrl`, `filter_reset_bin`, `filter_reset_linka` and `sum_filter` against the reference model |
| Top-level cases | all 47 Verilator cases of the CI and long sets pass against the reference model at ab3ed96, `f2_ctrl_reset_swap` (design review row F2) among them, with the link FIFO commit and marker checks active in all (`runs/release-1.1.md`) |
| Unit testbenches | bank 50, batch 378, crossing 236 (and 16 listed misses, below), data path 714, DP16KD model 66, host 97, link 44, readout 64 and sort 8 checks and the clock and reset bench pass (CI run of ab3ed96); the link bench's seed sweep passes 279 of 280 (`runs/ooc-link-rx.md`, release 1.0, shell unchanged) |
| Reference model | 357 tests pass (CI run of ab3ed96) |
| Host utility | 155 tests against a stand-in device built on the reference model, with the filter commands, the record's filter and removed counts, release detection and lost, late and duplicated responses (CI run of ab3ed96); the end-to-end runs against the RTL top level were made for release 1.0 at 4e0801b (`runs/host-e2e.md`) and not repeated |
| Full-rate runs | both variants at 148.8 M keys/s a link (SUM 74.4 M records/s) on uniform, Zipf and hot-key streams with pause never asserted, with the filter off, passing about half the keys and passing none, and strides that pause without a lost or miscounted key, every table checked against the model (`runs/rates.md`, commit c6f3343, whose key extract logic is that of ab3ed96) |
| Line coverage | 96.4 % of the RTL's lines (2,726 of 2,829) over all 47 top-level cases at ab3ed96, every case passing (`runs/release-1.1.md`); every new line of the filter in key extract, the batch controller and the core registers is covered, and the 103 uncovered lines are of the kinds that `runs/coverage.md` explains (packing functions that Verilator never marks, the 32-bit `frames_accepted` saturation, the sealing-batch reset branches) |
| Four-state run | `make -C tb/top smoke` in Icarus passes with no unknown value on the control outputs after each reset, at ab3ed96 (`runs/release-1.1.md`) |
| Netlist smoke test | the smoke case passes on the synthesized COUNT and SUM netlists of ab3ed96 with Yosys's ECP5 cell models (`runs/release-1.1.md`); the release netlists are the same, because `KEEP_OUT` acts only after synthesis |
| Bank forwarding, head state and lane queue proofs | unbounded by k-induction on smtbmc z3 for both variants at ab3ed96 (`bash formal/run.sh`; `runs/release-1.1.md`), the head-state harness now clearing `keep` before it prunes the path in front of the head |
| Protocol models | `make model` (`runs/model-bank-pipeline.md`, `runs/model-batch-messages.md`, commit 8379c53); the filter adds no message and was not modelled |
| Planted faults | 8 of 8 caught in the CI run of ab3ed96 (`runs/planted-faults.md`) |
| Frozen shell | the shell netlist (hash a4d22139 in `flow/shell_frozen.txt`) joins COUNT, SUM and the golden image unchanged (`make shell-check` in CI), and the lock check found its 17,172 cells on their locked BELs on every seed of the release run |
| Golden image | byte-identical to release 1.0 in the release run (SHA-256 b7050b8e...), every clock met; its smoke bench passes 24 of 24 (CI run of ab3ed96) |
| Clock crossings | every listed synchronizer group (129) found and within its routed-delay bounds on every seed of the release run (`flow/check_cdc.py`) |
| Block RAM | COUNT 144 of 208 with exactly eight per bank table, SUM 120 with six (`make synth`) |
| Pin plan | every port has a ball and I/O standard, one VCCIO per bank (`make pins-check`, `flow/check_constraints.py`) |

### Open

Nothing of the range filter release is unbuilt. SUM misses sort on two of its four seeds with the core kept out of the shell regions (below).

### Known issues

| Item | Reason |
|---|---|
| SUM misses sort on seeds 3 and 4 with the core out of the shell regions | 124.25 and 116.92 MHz against 125, while the committed seed and seed 2 meet (138.22 and 134.99). Seed 3 ends on link A's window assembler credit and held-window loop, stretched along the edge of the link A strip (X 20 to 21, Y 52 to 65), and seed 4 on the distributor's bank 7 send and lane pop loop, from beside link B (X 106, Y 44) to bank 7's RAM run in the far corner (X 121, Y 87). Three floorplans under this rule on the netlist of release 1.0 had missed a seed of both variants (`runs/pnr-floorplan-1.1.md`), before the two extracts' command registers were kept apart. With core cells kept out only of the 1,858 tiles that hold a shell cell (`KEEP_OUT=tiles`) every seed of both variants meets, the worst sort at 134.50 MHz (run C) |
| The golden image's core is not kept out of the shell | the golden image is that of release 1.0, so 5 of its 118 golden-core cells are in shell regions and 6 in tiles that hold a shell cell. Its lock check reports them with `--keep-out none` and does not fail, because rebuilding the image to move them would change it |
| Some data-path checks were never seen failing | the two `*_in_swap_act_cycle_met` checks and `remark_waited_with_beats_waiting` of tb/unit/datapath passed on every planted fault tried; the RELOAD that leaves a waiting SWAP in place and the nine-entry tag queue are exercised only by the top-level cases (`f2_ctrl_reset_swap` and the marker check in every case, which never saw more than one marker in flight) |
| `filter_swap` cannot show where its SWAP landed | the checker accepts any frame boundary between the last frame sent before the SWAP's answer and the first after it, so the case shows the boundary frames judged by their own batch's filter only when the SWAP falls inside the traffic; the data-path bench's `filter_switch` places the SWAP between two chosen frames |
| A bin reset during a ctrl-reset recovery with old markers still on their way | behaves as in release 1.0 and is not covered by a case |
| A register access cannot reach the core in the first cycle after a reset from the pins | two request frames arrive at least 25 ctrl cycles apart and a domain reset lasts 16, so the first access after each reset lands 12 to 15 ctrl cycles after the release (49 for rx); tb/unit/crossing makes the first-cycle accesses on every crossing instead |
| The link FIFO takes a commit offered before its write side is ready | in the first write cycle after a link FIFO reset a commit is counted while `wr_ready` is still low, and the read side then gets a frame of stale RAM words. The framer commits only a cycle after it sees ready, and `tb/top/design_checks.sv` (every top-level case) and tb/unit/link fail any run in which it offers one outside a write reset; none of the 40 top-level cases did. The fix is in the frozen shell and is not taken, and the 16 checks of tb/unit/crossing that fail on it are listed in `tb/unit/crossing/known_misses.txt` |
| A bank FIFO write in the first sort cycle of a bin reset is lost | the registered full flag still shows room in that cycle, and the write is dropped, as the specification allows for writes on their way when a bin reset starts (tb/unit/crossing exempts that one flag check) |
| The sort-domain data path misses its 166 MHz out-of-context aim | at c6f3343, with the filter and before the extract's command registers were kept apart, COUNT reaches 152.7 and 140.2 MHz on seeds 1 and 2 and SUM 122.7 and 125.7 MHz (`runs/ooc-sort.md`); release 1.0 reached 150.8 and 171.6 (COUNT) and 132.9 and 146.2 MHz (SUM). On the device COUNT meets the 125 MHz sort clock on every seed and SUM on the committed seed and seed 2 (release run) |
| The link receiver's SCLK misses its 200 MHz out-of-context aim on three of four seeds | 185.6 to 200.5 MHz; on the device it reaches 175 to 206 MHz against 150 (`runs/ooc-link-rx.md`) |
| Link bench seed closedeye 7 | the bench's closed lane is clean for a whole window by chance, so the scan runs and the case's expectation fails; the same on the old aligner |
| The end-to-end runs lose no datagram | the UDP bridge of `make -C tb/top e2e` passes every datagram, so the utility's resends, replayed writes and recovery of lost result packets are tested only against the stand-in device of `host/tests`; SUM, an update started from a variant image and the wait for the new image are not run end to end (`runs/host-e2e.md`) |
| A field update is slow | the utility moves the flash through the 64-word page buffer one register request at a time, about 70 requests per 256-byte page for the program and as many for the read-back, so a 2.2 MB variant image takes about 1.2 million requests; its time on a board is not measured (minutes at a round trip of 100 us) |
| The configuration engine is not simulated | which image a power-up or PROGRAMN loads follows the multiboot description and cannot be checked here (review row R5) |
| The register tag is 8 bits | an answer delayed by exactly a multiple of 256 requests would still match |
| ecpmulti crashes with `--golden` and no `--address` list | the flash rule runs it twice and keeps only the jump table of the second run |
| SUM does not legalise with bank regions | the strict legaliser stops with "Unable to find legal placement for all cells" (again on run 4's netlist), so SUM places its banks without regions; its clocks meet without them |

The machine has no vendor tools and no board, so nothing here has run on silicon.
