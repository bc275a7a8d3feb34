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
Python 3 with pytest, and the Project Trellis database. When the `python3` on the PATH lacks pytest, `.ci/run`
installs it for that interpreter: Debian's `python3-pytest` for Debian's own Python, and pytest 9.2.0 from PyPI for
any other (a pyenv Python, say). `flow/pinplan.py` reads the Trellis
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

Release 1.3 is commit fb71d53 (fb71d53f3e84bb60e8b742eee878cc9385ccab9c), with its notes *gisors-hist release 1.3* (`doc/release_1.3.rst`). Releases 1.2 (81857b3), 1.1 (9aa5eb4) and 1.0 (73b2ebe) keep their notes. Release 1.3 gives SUM's distributor a write stage of its own and repairs five faults: a READ or READ-AND-CLEAR now ends only when its last packet has left the device (the shell reports each sent payload as `result_sent`), a system reset starts batch 1 with the reset map, filter, flags and pause time and clears each link's `lost` bit while a core ctrl reset keeps the active batch (`rst_system`), every command word answers status 3 during a recovery including its final clear, a sort or bin reset written together with the core ctrl reset is recorded, and each lane's DELAYF DIRECTION is driven to 0. The shell is frozen at hash 932ca36a (`flow/shell_frozen.txt`) and locked from seed 4 of a free-shell COUNT run at e170859 (`flow/shell_lock.txt`, 17,264 cells, `runs/shell-refreeze.md`). The core release word is 0x0103.

The release checks are stricter than in release 1.2: `make full` counts a seed only when every check passed, the golden image runs the crossing check on the shell's rows, memory reads across clocks are accepted only inside the listed FIFOs, and `flow/check_inputs.py` fails any undefined or unrouted primitive input (*gisors-hist specification*, Checks of a routed seed). That check found that nextpnr 0.11.1 leaves a ninth global clock that feeds block RAM, PLL or edge clock pins without a route and without a message, while its timing report still gives figures for it. The joined netlist keeps the oscillator and both forwarded clocks off the global network (`flow/synth_join.tcl`), which leaves eight.

### Met

Both variants meet every clock, hold included, on the committed seed and on two of three others, with the shell locked and no core cell in a shell region, so the requirements' bar (the committed seed and at least one of three others, all four reported) holds for both. COUNT's seed 4 and SUM's seeds 2 and 4 miss sort only (known issues). On every seed the lock check found all 17,264 shell cells on their locked BELs, the crossing check passed (132 crossings), the input check passed and nextpnr listed no hold violation. All figures are from `make release` in a clean clone of fb71d53 (`runs/release-1.3.md`, The release run).

| Clock | Target (MHz) | COUNT 1 | COUNT 2 | COUNT 3 | COUNT 4 | SUM 1 | SUM 2 | SUM 3 | SUM 4 |
|---|---|---|---|---|---|---|---|---|---|
| sort | 125 | 131.10 | 128.01 | 126.90 | 121.65 | 136.00 | 123.17 | 132.96 | 121.60 |
| bin | 93.75 | 122.71 | 118.62 | 108.46 | 123.61 | 108.90 | 110.50 | 111.07 | 113.87 |
| ctrl | 50 | 86.48 | 97.16 | 92.06 | 88.93 | 98.20 | 98.31 | 97.65 | 75.12 |
| tx | 125 | 141.96 | 138.91 | 140.75 | 145.71 | 129.85 | 144.40 | 143.66 | 142.98 |
| rx | 125 | 192.20 | 196.23 | 191.83 | 194.10 | 192.79 | 192.16 | 192.20 | 195.08 |
| link A SCLK | 150 | 194.14 | 194.14 | 194.10 | 194.14 | 194.14 | 194.10 | 194.14 | 194.10 |
| link B SCLK | 150 | 187.16 | 196.27 | 190.95 | 186.08 | 187.20 | 187.41 | 191.64 | 175.56 |

At fb71d53 COUNT packs to 41,053 LUT cells, 31,168 flip-flops and 144 block RAMs, and SUM to 44,736 LUT cells, 39,371 flip-flops and 120 block RAMs.

The simulation checks ran at e170859 in a clean clone. Its RTL is that of fb71d53, whose one later change is to the lock, the golden pre-place script and the lock script.

| Item | Evidence |
|---|---|
| CI (`bash .ci/run`) | 21 passed, 0 failed in clean clones of f981ce8 with an empty HOME, the five lanes side by side: in 738 s with a pyenv Python 3.11 as `python3` (pytest 9.2.0 from PyPI) and in 708 s with Debian's Python 3.13 first on the PATH (Debian's pytest 8.3.5). Each route's pytest install ran on a machine without pytest, in an earlier pair of runs of the same change side by side, in which both top-level stages hit their 900 s limit on the shared cores |
| Clean-checkout release run | `make release` in a clean clone of fb71d53 with an empty build folder passed on its first try in 88 minutes and built both bitstreams, the golden image (equal to the hash in `flow/release.mk`) and both flash images (`runs/release-1.3.md`, The release run) |
| Release run without shared outputs | `tests/flow/test_release_outputs.py` (in CI) fails if the dry runs of `make full` for the two variants name one build path outside the locked shell folder, and it fails on a shared pin folder |
| Top-level cases | all 57 Verilator cases of the CI and long sets pass against the reference model at e170859, with the table identity, the record ranges at key extract, the bank write check, link FIFO commit and marker checks in every case. The eight cases of the repairs (`read_destination`, `sum_read_clear_destination`, `sum_read_clear_tx_reset`, `button_batch_one`, `sum_button_batch_one`, `recovery_not_ready`, `reset_sort_bin_ctrl`, `sum_reset_sort_bin_ctrl`) each failed on the RTL before its repair |
| Unit testbenches | data path, batch, crossing (with 16 listed misses, below), bank, DP16KD model, host, link (44 runs, its ctrl-reset case failing on the sequencer before the `lost` repair), readout, sort and the clock and reset bench pass (CI of fb71d53) |
| Reference model | its tests pass (CI of fb71d53) |
| Host utility | its tests against a stand-in device pass, and the broken copies are caught (CI of fb71d53) |
| End-to-end runs | `make -C tb/top e2e` at e170859 ran 36 runs of 21 cases live and 34 passed: COUNT and SUM batch cycles with the range filter, read with READ then CLEAR and with READ-AND-CLEAR while the bridge loses the answer, a result packet or sends a copy that meets the running read, field updates from the golden image and from running COUNT and SUM images with and without seeded faults, a late copy of an erase, every fault case on two seeds. Both runs of `golden_late_program` fail on the listed hazard with the flash equal to the file. The update at a window of 1 passes (`runs/release-1.3.md`) |
| Field update time | 82 s on a board for the COUNT image with a window of four and 253 s without, from the measured device time, a stated 200 us round trip and ASSUMED flash times (*gisors-hist operation guide*, Time of an update) |
| Full-rate runs | both variants at 148.8 M keys/s a link (SUM 74.4 M records/s) on uniform, Zipf and hot-key streams with pause never asserted, with the filter off, passing about half the keys and passing none, and strides that pause without a lost or miscounted key, every table checked against the model and the identity, 13 of 13 at e170859 |
| Line coverage | 96.4 % of the RTL's lines (2,811 of 2,917) over all 57 top-level cases at e170859 |
| Four-state run | `make -C tb/top smoke` in Icarus passes with no unknown value on the control outputs after each reset (e170859) |
| Netlist smoke test | the smoke case passes on the synthesized COUNT and SUM netlists (e170859) |
| Bank forwarding, head state, lane queue and skid head proofs | 16 of 16 tasks, unbounded by k-induction on smtbmc z3 for both variants (`bash formal/run.sh` at e170859) |
| Protocol models | `make model` (`runs/model-bank-pipeline.md`, `runs/model-batch-messages.md`, commit 8379c53); the release adds no message |
| Planted faults | 8 of 8 caught (M1 to M8) in CI |
| Frozen shell | the shell netlist (hash 932ca36a in `flow/shell_frozen.txt`) joins COUNT, SUM and the golden image unchanged (`make shell-check` in CI), and the lock check found its 17,264 cells on their locked BELs on every seed |
| Golden image | placed on the lock with its core out of the shell regions, every clock met, crossing check (58 shell crossings), input check and lock check passed, SHA-256 d55ce503..., built twice byte-identical (`runs/shell-refreeze.md` and the release run); its smoke bench passes in CI. Both flash images of fb71d53 pass the layout check |
| Clock crossings | every listed synchronizer group (132) found and within its routed-delay bounds on all eight seeds of the release run (`flow/check_cdc.py`) |
| Primitive inputs | no undefined, unconnected or unrouted input of a primitive in the shell netlist, on any of the eight seeds or in the golden image (`flow/check_inputs.py`) |
| Block RAM | COUNT 144 of 208 and SUM 120, every group (link FIFOs 4, bank FIFOs 8 or 16, bin tables 128 or 96, readout 2, MAC 2) at its expected number (`make synth`); the check fails on a link FIFO of the wrong size |
| Pin plan | every port has a ball and I/O standard, one VCCIO per bank (`make pins-check`, `flow/check_constraints.py`) |

### Open

Three of the eight seeds miss the sort clock, so not every seed meets although the bar holds (known issues). The sort-domain data path misses its 166 MHz out-of-context aim after four releases of attempts (known issues). The late copy of a page program that the device runs again is a hazard of the shell that the utility repairs but cannot prevent (known issues).

### Known issues

| Item | Reason |
|---|---|
| Earlier released layouts may hold unrouted clock nets | nextpnr 0.11.1 routes at most eight global clocks that feed block RAM, PLL or edge clock pins and skips the rest without an error. The golden image of release 1.0, which boards programmed with releases 1.0 to 1.2 still carry, has link A's SCLK unrouted. The variant layouts of releases 1.0 to 1.2 were not checked here. A field update writes only the variant range, so a board gets the golden image of release 1.3 only when its whole flash is programmed |
| Three of the eight seeds miss the sort clock | in the release run COUNT's seed 4 reached 121.65 MHz (link A's window select to the distributor's lane push, 6.20 of 8.22 ns routing), SUM's seed 2 123.17 MHz (a compare level of link A's sorter) and SUM's seed 4 121.60 MHz (link A's acknowledgement crossing reset to the clock enable of link B's held data, 7.47 of 8.22 ns routing). Each variant meets on the committed seed and two others, so the bar holds, but not on every seed (`runs/release-1.3.md`, The release run) |
| COUNT's strict legaliser could stay on a bank region | at a bank fill of 25 % the static placer's strict legaliser did not finish on COUNT seed 1 of 30d5c65 and seed 3 of run F (and seed 3 of run E in release 1.2). COUNT now sizes its bank regions for 20 %, which legalised both at once and every seed of the candidate run, and any seed past `PNR_TIMEOUT` fails instead of holding the run. The legaliser is nextpnr's, so a later netlist can meet it again |
| The sort-domain data path misses its 166 MHz out-of-context aim | four releases of attempts. At 94bbe63 COUNT reached 154.73 and 136.41 MHz on seeds 1 and 2 and SUM 116.10 and 119.83 MHz. For release 1.3 COUNT reached 145.92 and 136.82 MHz at c4e58dd and 161.63 and 114.74 MHz at 30d5c65 (the best COUNT figure so far), and SUM 110.04 MHz on seed 2 with seed 1 stopped after two hours of routing (`runs/ooc-sort.md`). Each run ends on a short path that the placer stretches with no floorplan to hold it (the window buffer read-ahead and the record hand-over and removed count of key extract). On the device both variants meet the 125 MHz sort clock on every seed that routed |
| SUM places its banks without regions | with bank regions the strict legaliser stopped because core cells closed the bank boxes' tiles to the banks' single flip-flops (6,191 in SUM against COUNT's 2,594). `--reserve-banks` takes the boxes out of the core region and legalises SUM in minutes, but every SUM run with it routed far more slowly than without bank regions (`runs/pnr-sum-regions.md`), so it is not used |
| The shell version word reads 1.0 | shell 0x001 is frozen at 1.0 although the shell changed in release 1.3. A host tells releases apart by the core release word (0x0103), and changing the version word would change the shell again |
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
| The top-level CI stage uses most of its time limit | its eight cases run one after another and took 696 and 729 s of the stage's 900 s in the two CI runs of f981ce8, so a slower host, or two CI runs on one machine (seen here), fails the stage on time alone |
| ecpmulti crashes with `--golden` and no `--address` list | the flash rule runs it twice and keeps only the jump table of the second run |

The machine has no vendor tools and no board, so nothing here has run on silicon.
