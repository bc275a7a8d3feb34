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

It lints, runs the model tests, the host utility tests, the unit testbenches and the top-level testbench, plants
the listed faults, synthesizes COUNT, checks the pins against the netlist and packs for the device. After the pins
and lint, five lanes of stages run side by side (checks, unit testbenches, top-level testbench, planted faults,
synthesis), and the report lists every stage in a fixed order. It ends with a line `N passed, M failed, T s in all`
and exits non-zero on any failure.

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
| `make -C tb/top e2e` | the host utility against the RTL top level through a UDP bridge, every case of `tests/cases/e2e/` and every seed of a case with a seed list, `E2E_JOBS` (12) side by side: COUNT and SUM batch cycles with the range filter, read with READ then CLEAR and with READ-AND-CLEAR while the bridge loses, duplicates, delays and reorders datagrams on a seeded schedule, field updates from the golden image and from running COUNT and SUM images with and without faults, and late copies of a page program and a block erase (outside CI; `make -C tb/top e2e-<case>` runs the seeds of one case) |
| `python3 tb/rate/rates.py` | the full-rate runs of both variants (outside CI) |
| `bash formal/run.sh` | the bank forwarding, head state and lane queue proofs (outside CI) |
| `make full` | synthesis and place and route on the committed seed and three others, with a summary (`LOCK` and `FLOORPLAN` as for `make pnr`) |
| `make release` | every release result from committed files: `make full` for COUNT and SUM side by side, the golden image, `make flash` for both variants, and the SHA-256 of the five images in `build/release/SHA256SUMS`. It fails unless the golden image is byte-identical to the one whose SHA-256 `flow/release.mk` holds. No two of its jobs write one file (*gisors-hist specification*, Runs side by side) |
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

Release 1.2 is commit 81857b3 (81857b34067d139632c9afc60832e97a9abb35fc) and stays the current release, with its notes *gisors-hist release 1.2* (`doc/release_1.2.rst`). Releases 1.1 (9aa5eb4) and 1.0 (73b2ebe) keep their notes. Release 1.3 is not made.

The head carries repairs that change the shell, so it has no layout yet. A READ or READ-AND-CLEAR now ends only when its last packet has left the device (the shell reports each sent payload as `result_sent`), a system reset starts batch 1 with the reset map, filter, flags and pause time while a core ctrl reset keeps them (`rst_system`), every command word answers status 3 during a recovery including its final clear, a sort or bin reset written together with the core ctrl reset is recorded, and each lane's DELAYF DIRECTION is driven to 0. A system reset also clears each link's `lost` bit. The shell is frozen again at hash 932ca36a (`flow/shell_frozen.txt`), and the core release word is 0x0103. `flow/shell_lock.txt` is the new shell's lock (17,264 cells), exported from seed 4 of a free-shell COUNT run at e170859 in which seeds 2 to 4 met every clock and passed every check (`runs/shell-refreeze.md`, Second freeze). COUNT, SUM and the golden image have not been placed and routed with it. The release checks are stricter: `make full` counts a seed only when every check passed, the golden image runs the crossing check, memory reads across clocks are exempt only inside the listed FIFOs, and `flow/check_inputs.py` fails any undefined or unrouted primitive input.

`flow/check_inputs.py` found that nextpnr leaves a promoted global clock unrouted, without an error, when more than eight of them feed block RAM, PLL or edge clock inputs. With the new shell and eleven promoted clocks it left `clk_sort` and `clk_bin` unrouted on all four COUNT seeds of a free-shell run at 989dbb0, while the timing report still gave figures for them (`runs/shell-refreeze.md`), and it found link A's SCLK unrouted in the golden image of release 1.0. The joined netlist now keeps the oscillator and both forwarded clocks off the global network (`flow/synth_join.tcl`), which leaves eight. The released 1.0 to 1.2 layouts were not checked for this here, so their figures below stand only for the nets that were routed (known issues).

The figures under Met are those of 9606f6d, with the previous shell and RTL. They are not figures of the head.

The top-level cases written for the repairs ran once at bc42481 in Verilator: `read_destination`, `sum_read_clear_destination`, `sum_read_clear_tx_reset`, `recovery_not_ready`, `reset_sort_bin_ctrl` and `sum_reset_sort_bin_ctrl` pass, and each failed at 2229c36 for the reason of its fault. `button_batch_one` and `sum_button_batch_one` failed there on `link_lost_a`, because each link's `lost` bit had no reset, and pass since the shell's ctrl reset (the system reset) clears it. The unit benches, the flow tests (87) and the model and host tests passed at 989dbb0 and bc42481.

### Met

At 9606f6d both variants meet every clock, hold included, on all four seeds, with the shell locked from the committed placement and no core cell in a shell region, so the requirements' bar (the committed seed and at least one of three others, all four reported) holds for both (`make release` in a clean clone of 9606f6d, `runs/release-1.3.md`). On every seed the lock check found all 17,172 shell cells on their locked BELs and no core cell in the link A, link B or host region, the crossing check passed (130 crossings) and nextpnr listed no hold violation. The head synthesizes to the same COUNT and SUM netlists as 9606f6d (equal without source line attributes) and writes the same pre-place scripts, so its place-and-route inputs are that run's (`runs/release-1.3.md`, The head after the attempts). With the core release word 0x0103 COUNT met every clock on all four seeds in each of five runs, and SUM did not meet the bar in any (known issues).

| Clock | Target (MHz) | COUNT 1 | COUNT 2 | COUNT 3 | COUNT 4 | SUM 1 | SUM 2 | SUM 3 | SUM 4 |
|---|---|---|---|---|---|---|---|---|---|
| sort | 125 | 134.93 | 127.81 | 127.29 | 134.63 | 128.40 | 133.92 | 137.12 | 137.42 |
| bin | 93.75 | 120.79 | 124.05 | 119.05 | 118.68 | 123.00 | 117.25 | 125.87 | 120.88 |
| ctrl | 50 | 77.01 | 76.10 | 74.56 | 76.10 | 75.01 | 76.09 | 75.38 | 77.26 |
| tx | 125 | 134.64 | 137.74 | 136.69 | 137.12 | 136.87 | 125.66 | 140.00 | 133.33 |
| rx | 125 | 181.26 | 174.06 | 182.92 | 173.58 | 171.44 | 179.08 | 183.86 | 183.18 |
| link A SCLK | 150 | 205.63 | 205.63 | 205.63 | 205.63 | 203.29 | 205.63 | 205.00 | 205.63 |
| link B SCLK | 150 | 184.71 | 179.79 | 182.68 | 177.02 | 186.50 | 186.99 | 176.68 | 186.50 |

All figures are from the run at 9606f6d. SUM's four seeds are those of run F, whose SUM netlist is the same. In the candidate run at c4e58dd COUNT reached sort 127.32, 129.57, 132.33 and 128.55 MHz and SUM 138.35, 139.70 and 139.31 on seeds 2 to 4.

At 9606f6d COUNT uses 29,681 LUT4, 31,127 flip-flops and 144 block RAMs in synthesis and 40,848 LUT cells after packing. SUM uses 33,775 LUT4, 39,330 flip-flops and 120 block RAMs, and 44,524 LUT cells after packing.

| Item | Evidence |
|---|---|
| CI (`bash .ci/run`) | 21 passed, 0 failed in a clean clone of 3df9bba (the head but for the lock, run records and documents) with an empty HOME in 754 s, at 8913c0b in 464 s, at 9606f6d in 415 s beside a release run and at c4e58dd in 638 s (load average about 37), the five lanes side by side |
| Clean-checkout release run | `make release` in a clean clone of 9606f6d with an empty build folder met every clock on all eight seeds and built both bitstreams, the golden image (byte-identical to release 1.0) and both flash images (it passed in 67 minutes, and its images report core release 1.2, so they are not a release). At the candidate c4e58dd SUM seed 1 was still routing after 7,200 s and was stopped, so that run failed, and none of the four attempts with the word 0x0103 that followed met the bar for SUM (three of them `make release` in clean clones of 1501b44, of 94ee75e and of 94ee75e with the back ends held instead, two of these stopped by hand once a SUM seed had stopped converging, and one a four-seed SUM run in a worktree), and a first run at 30d5c65 was stopped when COUNT seed 1 stayed in the strict legaliser (`runs/release-1.3.md`) |
| Release run without shared outputs | `tests/flow/test_release_outputs.py` (in CI) fails if the dry runs of `make full` for the two variants name one build path outside the locked shell folder, and it fails on a shared pin folder; the clean-checkout release runs above passed on their first try |
| SUM loops of release 1.1 and 1.2 | both loops of release 1.1 cut at their cause and SUM's bank 7 send loop of release 1.2 cut by lane flags (design review rows T1 to T7). For release 1.3 SUM forms each bank FIFO write a cycle after the arbiter's decision from copies of its flags, written into the specification first and worked through by a review that had no part in it before the RTL (rows U1 and U2, each covered by a passing test: `lane_sum_prove`, the bank write check of every SUM case and three data-path checks, each assertion seen failing on a planted fault). Run F then met every clock on all four SUM seeds, seed 2 at 133.92 MHz against 79.96 (`runs/release-1.3.md`) |
| Top-level cases | all 49 Verilator cases of the CI and long sets pass against the reference model at c4e58dd and again at 1501b44 and 94ee75e (RTL of the head but for the core release word) (`runs/release-1.3.md`), with the table identity, the record ranges at key extract, the bank write check (two registers of a pair in flight and four pairs a reset in both variants), link FIFO commit and marker checks in every case |
| Unit testbenches | data path 934 checks with no listed miss (the three write-stage checks each seen failing on a planted fault), batch 378, crossing 236 (and 16 listed misses, below), bank 50, DP16KD model 66, host 97, link 44, readout 64 and sort 8 checks and the clock and reset bench (CI of c4e58dd and of the head) |
| Reference model | 357 tests pass (CI) |
| Host utility | 190 tests against a stand-in device, with the window of four page-buffer accesses under lost, duplicated and reordered datagrams, the block repair after a read-back difference and the READ-AND-CLEAR copy rule, and nine broken copies caught (CI) |
| End-to-end runs | at c4e58dd and again at 1501b44 and 94ee75e (RTL of the head but for the core release word), `make -C tb/top e2e` ran 36 runs of 21 cases live and 34 passed: COUNT and SUM batch cycles with the range filter, read with READ then CLEAR and with READ-AND-CLEAR while the bridge loses the answer, a result packet or sends a copy that meets the running read, field updates from the golden image and from running COUNT and SUM images with and without seeded faults, a late copy of an erase, every fault case on two seeds. Both runs of `golden_late_program` fail on the listed hazard with the flash equal to the file. The update at a window of 1 passes (`runs/host-e2e.md`, Release 1.3) |
| Field update time | 82 s on a board for the COUNT image with a window of four and 253 s without, from the measured device time, a stated 200 us round trip and ASSUMED flash times (*gisors-hist operation guide*, Time of an update) |
| Full-rate runs | both variants at 148.8 M keys/s a link (SUM 74.4 M records/s) on uniform, Zipf and hot-key streams with pause never asserted, with the filter off, passing about half the keys and passing none, and strides that pause without a lost or miscounted key, every table checked against the model and the identity, 13 of 13 (`runs/release-1.3.md`, c4e58dd, 1501b44 and 94ee75e, RTL of the head but for the core release word) |
| Line coverage | 96.4 % of the RTL's lines (2,775 of 2,878) over all 49 top-level cases at c4e58dd and again at 1501b44 and 94ee75e (RTL of the head but for the core release word) (`runs/release-1.3.md`) |
| Four-state run | `make -C tb/top smoke` in Icarus passes with no unknown value on the control outputs after each reset (`runs/release-1.3.md`, c4e58dd, 1501b44 and 94ee75e, RTL of the head but for the core release word) |
| Netlist smoke test | the smoke case passes on the synthesized COUNT and SUM netlists (`runs/release-1.3.md`, c4e58dd, 1501b44 and 94ee75e, RTL of the head but for the core release word) |
| Bank forwarding, head state, lane queue and skid head proofs | 16 of 16 tasks, unbounded by k-induction on smtbmc z3 for both variants (`bash formal/run.sh` at c4e58dd and again at 1501b44 and 94ee75e (RTL of the head but for the core release word), `lane_sum_prove` 1,518 s). The lane proofs assert the write stage's copies, its re-formed send and grant and a write two cycles after the send in SUM, and each new assertion fails on one of eleven planted faults (`runs/formal-sort.md`, SUM's write stage) |
| Protocol models | `make model` (`runs/model-bank-pipeline.md`, `runs/model-batch-messages.md`, commit 8379c53); the release adds no message |
| Planted faults | 8 of 8 caught (M1 to M8, renamed so that no design review row shares an ID) in CI |
| Frozen shell | the shell netlist (hash a4d22139 in `flow/shell_frozen.txt`) joins COUNT, SUM and the golden image unchanged (`make shell-check` in CI), and the lock check found its 17,172 cells on their locked BELs on every seed that routed |
| Golden image | byte-identical to release 1.0 in the release run of 1.2, in the candidate run of 1.3 and in the run at 9606f6d (SHA-256 b7050b8e...), every clock met; its smoke bench passes 24 of 24 (CI). Both flash images of 9606f6d pass the layout check |
| Clock crossings | every listed synchronizer group (130) found and within its routed-delay bounds on the seven seeds of the candidate run that routed (`flow/check_cdc.py`) |
| Block RAM | COUNT 144 of 208 and SUM 120, every group (link FIFOs 4, bank FIFOs 8 or 16, bin tables 128 or 96, readout 2, MAC 2) at its expected number (`make synth`); the check fails on a link FIFO of the wrong size |
| Pin plan | every port has a ball and I/O standard, one VCCIO per bank (`make pins-check`, `flow/check_constraints.py`) |

### Open

The head has a new shell lock but no layout on it: COUNT, SUM and the golden image still need closing with the lock, and the full sign-off from a clean clone (known issues). Release 1.3 is not made. The sort-domain data path misses its 166 MHz out-of-context aim after four releases of attempts (known issues). The late copy of a page program that the device runs again is a hazard of the shell that the utility repairs but cannot prevent (known issues).

### Known issues

| Item | Reason |
|---|---|
| The head has no layout or sign-off on its lock | the repairs of the read completion, the system reset, the recovery status codes, the combined reset flags and the lane delay direction change the shell, which was frozen again (05a152d7). A partial lock that kept the cells of the old lock that kept their names (54 % of them) stopped in nextpnr on all four COUNT seeds (an assertion at the start of annealing, or an illegal placement), and a free-shell COUNT run at 989dbb0 met every clock on all four seeds but left `clk_sort` and `clk_bin` unrouted (above). With those three clocks kept off the global network, seed 4 of a free-shell COUNT run met every clock and passed every check, and the new lock comes from it. COUNT and SUM were not run with the lock, the golden image was not rebuilt, and the release golden hash in `flow/release.mk` is still that of release 1.0, so `make release` cannot pass at the head, and coverage, netlist smoke, four-state, full-rate, proof and end-to-end runs were not repeated on the head |
| Every earlier layout may hold unrouted clock nets | nextpnr 0.11.1 routes at most eight global clocks that feed non-clock pins and skips the rest without an error. The golden image of release 1.0 has link A's SCLK unrouted. The variant layouts of releases 1.0 to 1.2 were not checked here, so their bitstreams may hold unrouted clocks too |
| SUM misses sort on seed 2 | at 81857b3 SUM met every clock on seeds 1, 3 and 4 and missed sort on seed 2 at 79.96 MHz, on bank 7's lane flags drawn to the RAM. The write stage of release 1.3 removed that cause, and run F met every clock on all four SUM seeds (`runs/release-1.3.md`), as did the run at 9606f6d, whose SUM netlist is run F's and the head's. This row stays until a release shows all four |
| Release 1.3 is not made, because SUM with the core release word 0x0103 met the requirements' bar in none of five runs | the word changes SUM's netlist and so its placement. At the candidate c4e58dd and again with `PNR_TIMEOUT` at 14,400 s (1501b44) SUM seeds 2 to 4 met every clock (138.35 to 139.70 MHz), but the committed seed's distributor pulled link A's collapse and window buffer across the die into link B's sort network and the router stopped converging at about 17,500 arcs. Holding the link paths in halves (whole, or only their back ends) routed every seed and missed sort and tx on all four (sort 96.72 to 129.38, tx 107.76 to 118.62 MHz), on the two links' acknowledgement crossings, whose reset logic synthesis merges into one LUT, and on the result framer's byte select along the host strip. A distributor box met every clock on the committed seed (sort 130.33, tx 126.94 MHz) and missed tx on seeds 2 and 4 (119.25 and 118.18) on the same framer paths, and seed 3 stopped converging. Each seed's best figure and the cause are in `runs/release-1.3.md` (Attempts with the release word 0x0103). A fix of the merged reset or the framer path is a core change that needs its own run. The head keeps the word 0x0102 and reproduces the 9606f6d run, which met every clock on all eight seeds |
| COUNT's strict legaliser could stay on a bank region | at a bank fill of 25 % the static placer's strict legaliser did not finish on COUNT seed 1 of 30d5c65 and seed 3 of run F (and seed 3 of run E in release 1.2). COUNT now sizes its bank regions for 20 %, which legalised both at once and every seed of the candidate run, and any seed past `PNR_TIMEOUT` fails instead of holding the run. The legaliser is nextpnr's, so a later netlist can meet it again |
| The sort-domain data path misses its 166 MHz out-of-context aim | four releases of attempts. At 94bbe63 COUNT reached 154.73 and 136.41 MHz on seeds 1 and 2 and SUM 116.10 and 119.83 MHz. For release 1.3 COUNT reached 145.92 and 136.82 MHz at c4e58dd and 161.63 and 114.74 MHz at 30d5c65 (the best COUNT figure so far), and SUM 110.04 MHz on seed 2 with seed 1 stopped after two hours of routing (`runs/ooc-sort.md`). Each run ends on a short path that the placer stretches with no floorplan to hold it (the window buffer read-ahead and the record hand-over and removed count of key extract). On the device both variants meet the 125 MHz sort clock on every seed that routed |
| SUM places its banks without regions | with bank regions the strict legaliser stopped because core cells closed the bank boxes' tiles to the banks' single flip-flops (6,191 in SUM against COUNT's 2,594). `--reserve-banks` takes the boxes out of the core region and legalises SUM in minutes, but every SUM run with it routed far more slowly than without bank regions (`runs/pnr-sum-regions.md`), so it is not used |
| The golden image's core is not kept out of the shell | the golden image is that of release 1.0, so 5 of its 118 golden-core cells are in shell regions and 6 in tiles that hold a shell cell. Its lock check reports them with `--keep-out none` and does not fail, because rebuilding the image to move them would change it |
| A register access cannot reach the core in the first cycle after a reset from the pins | two request frames arrive at least 25 ctrl cycles apart and a domain reset lasts 16, so the first access after each reset lands 12 to 15 ctrl cycles after the release (49 for rx); tb/unit/crossing makes the first-cycle accesses on every crossing instead |
| The link FIFO takes a commit offered before its write side is ready | in the first write cycle after a link FIFO reset a commit is counted while `wr_ready` is still low. The framer commits only a cycle after it sees ready, and `tb/top/design_checks.sv` (every top-level case) and tb/unit/link fail any run in which it offers one outside a write reset. The fix is in the frozen shell and is not taken, and the 16 checks of tb/unit/crossing that fail on it are listed in `tb/unit/crossing/known_misses.txt` |
| Bank FIFO writes on their way when a bin reset starts are lost | up to four pairs a bank in both variants, as the specification allows; the bank write check of every top-level case fails on more, or on any loss outside a reset |
| Parts of the host utility run only against the stand-in device | the field update (from the golden image and from running COUNT and SUM images) and READ-AND-CLEAR now run against the RTL under seeded faults on two seeds each, and so do the fault cases of release 1.2. `update --no-reboot`, `reboot` on its own and `read --first --count` are run only against the stand-in device of the host tests. The image that a PROGRAMN pulse loads is chosen by the runner, because the configuration engine is not simulated (*Host utility against the top level in simulation*, Release 1.3: field operations under faults) |
| A late copy of a page program can program a page twice | the device runs a copy of a program or erase again once four newer writes have replaced its saved response (*gisors-hist interface*, Retried and late commands). A copy that arrives right behind the write enable of a later page programs its old page a second time with the new page's data, or erases its block again. The utility finds the block wrong in the read-back and writes it again, so the flash ends equal to the file, but it cannot keep the device from running the copy. `golden_late_program` fails on this on both seeds. A late copy of the reboot write that starts an update, delivered to the new variant image, would likewise send the board back to the golden image, which was not run. A fix needs the device to tell a copy from a new request, which the frozen shell does not |
| `reset_bin_mid_stride` runs on COUNT only | its aim (bank 0 written in every cycle before the reset) is read from a note line, because no harness setting can require it |
| The SUM table identity checks counts only | the identity of the top-level checker adds counts, not sums |
| The link receiver's SCLK misses its 200 MHz out-of-context aim on three of four seeds | 185.6 to 200.5 MHz; on the device it reaches 175 to 206 MHz against 150 (`runs/ooc-link-rx.md`) |
| Link bench seed closedeye 7 | the bench's closed lane is clean for a whole window by chance, so the scan runs and the case's expectation fails; the same on the old aligner |
| The configuration engine is not simulated | which image a power-up or PROGRAMN loads follows the multiboot description and cannot be checked here (review row R5); the end-to-end update case chooses the next image by that description |
| The register tag is 8 bits | an answer delayed by exactly a multiple of 256 requests would still match |
| ecpmulti crashes with `--golden` and no `--address` list | the flash rule runs it twice and keeps only the jump table of the second run |

The machine has no vendor tools and no board, so nothing here has run on silicon.
