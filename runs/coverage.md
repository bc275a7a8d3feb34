# Line coverage of the top-level testbench

We measured which lines of the RTL the top-level testbench executes, so that the units the cases never reach are named. Every case of the CI and long sets was run on both variants with Verilator line coverage, and the data was merged into one figure per file. Of the 2,653 lines Verilator counts in `rtl/`, 2,544 were executed (95.9 %). Every uncovered line is listed below with its reason.

## How it was run

```
make -C tb/top coverage-all
```

The target runs `tb/top/run.py --coverage` over the 39 cases of `CI_CASES` and `LONG_CASES`, which builds the bench with `--coverage-line` once per variant and frame length (COUNT and SUM with 32-word frames, COUNT with 256-word frames) and merges every case's `coverage.dat` with `verilator_coverage --write-info`. We ran the cases in three parallel streams into one work folder and merged them afterwards with

```
python3 tb/top/run.py --coverage --report-only --work <work> <the 39 cases>
```

which reads the data of earlier runs and fails if any case has none. It also writes the uncovered lines, file by file, to `<work>/uncovered.txt`. The RTL was that of commit 80f17e9 with the testbench and cases of this revision, and Verilator was 5.046.

Only files under `rtl/` are counted. The behavioural primitive models in `sim/ecp5` and the testbench files are compiled into the same binary but left out of the figure, and `rtl/golden` is not part of the top-level build. Files that hold no executable line (`gisors_pkg`, `core_pkg`, `sort_domain`, `link_phy`, `link_rx`) do not appear. A line counts as covered when any of its coverage points was hit in either variant.

## Result

| File | Lines hit | Lines | Coverage |
|---|---|---|---|
| `rtl/common/async_fifo.sv` | 52 | 52 | 100.0 % |
| `rtl/common/cdc_handshake.sv` | 18 | 18 | 100.0 % |
| `rtl/common/reset_sync.sv` | 3 | 3 | 100.0 % |
| `rtl/common/sync_bit.sv` | 3 | 3 | 100.0 % |
| `rtl/core/bank_fifo.sv` | 3 | 3 | 100.0 % |
| `rtl/core/bank_table.sv` | 7 | 7 | 100.0 % |
| `rtl/core/batch_ctrl.sv` | 218 | 236 | 92.4 % |
| `rtl/core/bin_bank.sv` | 126 | 130 | 96.9 % |
| `rtl/core/bitonic_sort.sv` | 32 | 46 | 69.6 % |
| `rtl/core/core.sv` | 27 | 27 | 100.0 % |
| `rtl/core/core_regs.sv` | 55 | 55 | 100.0 % |
| `rtl/core/key_extract.sv` | 119 | 123 | 96.7 % |
| `rtl/core/link_input.sv` | 26 | 26 | 100.0 % |
| `rtl/core/link_path.sv` | 59 | 59 | 100.0 % |
| `rtl/core/pair_distributor.sv` | 44 | 46 | 95.7 % |
| `rtl/core/readout.sv` | 157 | 161 | 97.5 % |
| `rtl/core/result_framer.sv` | 128 | 137 | 93.4 % |
| `rtl/core/run_collapse.sv` | 34 | 34 | 100.0 % |
| `rtl/core/window_assembler.sv` | 41 | 41 | 100.0 % |
| `rtl/shell/clock_reset.sv` | 27 | 27 | 100.0 % |
| `rtl/shell/flash_ctrl.sv` | 115 | 116 | 99.1 % |
| `rtl/shell/host_if.sv` | 17 | 17 | 100.0 % |
| `rtl/shell/link_align.sv` | 235 | 242 | 97.1 % |
| `rtl/shell/link_crc.sv` | 0 | 10 | 0.0 % |
| `rtl/shell/link_ctrl.sv` | 76 | 82 | 92.7 % |
| `rtl/shell/link_fifo.sv` | 60 | 60 | 100.0 % |
| `rtl/shell/link_framer.sv` | 140 | 147 | 95.2 % |
| `rtl/shell/link_logic.sv` | 48 | 48 | 100.0 % |
| `rtl/shell/link_monitor.sv` | 32 | 32 | 100.0 % |
| `rtl/shell/link_port.sv` | 44 | 44 | 100.0 % |
| `rtl/shell/mac_crc.sv` | 6 | 6 | 100.0 % |
| `rtl/shell/mac_rx.sv` | 39 | 41 | 95.1 % |
| `rtl/shell/mdio_master.sv` | 32 | 32 | 100.0 % |
| `rtl/shell/net_result_buffer.sv` | 38 | 38 | 100.0 % |
| `rtl/shell/net_rx.sv` | 82 | 82 | 100.0 % |
| `rtl/shell/net_tx.sv` | 117 | 126 | 92.9 % |
| `rtl/shell/regbus.sv` | 116 | 128 | 90.6 % |
| `rtl/shell/rgmii_rx.sv` | 9 | 9 | 100.0 % |
| `rtl/shell/rgmii_tx.sv` | 7 | 7 | 100.0 % |
| `rtl/shell/shell.sv` | 58 | 58 | 100.0 % |
| `rtl/shell/shell_regs.sv` | 93 | 93 | 100.0 % |
| `rtl/top/gisors_top.sv` | 1 | 1 | 100.0 % |
| **all of `rtl/`** | **2,544** | **2,653** | **95.9 %** |

## Uncovered lines

Verilator counts lines that never run after elaboration. The bodies of constant functions run only while the design is elaborated: `build_rows` in `link_crc.sv` (13 to 23, ten lines) and `merge_log2` and `distance_log2` in `bitonic_sort.sv` (34 to 51, 14 lines). The small functions that pack a word from their arguments are inlined into the logic that calls them, and their lines are never marked, although their results are checked on every run. These are `link_word` in `batch_ctrl.sv` (504 to 511), whose words the model compares in every record read, the element packing in `key_extract.sv` (93, 94, 96) and the pair packing in `pair_distributor.sv` (38, 39). Together these are 37 lines.

Ten lines are `default` branches of case statements that already name every state: `flash_ctrl.sv` 228, `link_align.sv` 393, `readout.sv` 305, `result_framer.sv` 257, `regbus.sv` 241, `net_tx.sv` 265, `link_framer.sv` 188 and `link_ctrl.sv` 138 to 140.

The link senders always send clean training, so alignment never fails. The eye-closed, slip-limit and verify failures of `link_align.sv` (300, 334, 375, 376, 381, 391) and the strict training check and word-clock fault paths of `link_framer.sv` (161 to 165, 192, 193) are not reached. Lines 70 to 72 of `link_ctrl.sv` keep a link running when the shell's own ctrl logic leaves reset with the link already up. That logic is reset only by the system reset, which resets the links as well, so the case cannot arise from the pins. The bench never starts a frame on RGMII with a preamble that stops or carries RX_ER, which leaves `mac_rx.sv` 51 and 52.

No case resets sort or bin in the few microseconds between a SWAP and its seal, so the sealing-batch branches of `batch_ctrl.sv` (425 to 429 for sort, 446 to 450 for bin) are not run. The model states the outcome of a sort reset while sealing, so this case can be written. `key_extract.sv` 253 is the saturation of the 32-bit `frames_accepted` counter, which needs 2^32 frames.

Some lines depend on timing the cases did not produce. `bin_bank.sv` 92, 93, 101 and 102 fill the second entry of the bank FIFO's output buffer while the first one waits, which happens only when a marker has to wait for a seal report. `result_framer.sv` 67 to 72 take a FIFO word while two are queued and one leaves, and 203 and 204 abandon a read while the packet count is being divided. `readout.sv` 268, 290 and 295 are a ctrl reset that meets the readout in its START, CLEAR or DONE phase. The ctrl reset in `reset_mid_read` falls in the walk.

`net_tx.sv` 171 and 260 to 262 discard a result payload for which no destination is latched, and 173 asks ctrl again for the destination when a ctrl reset swallowed the answer. 179 and 191 handle an ARP or response FIFO entry that a reset removed under the read, and 228 sends the FCS straight after a header that already fills the minimum frame, which no frame without payload does. `regbus.sv` 169 is the same for the request FIFO. 174 to 176 answer a repeated write from the replay cache, because the bench gives every step its own tag, and 177 to 179 answer an unknown op, which the bench cannot send. 188 and 189 answer status 3 for a core access while the core's ctrl logic is in reset. The reads that follow each reset are taken 12 to 15 ctrl cycles after the release, so none fell inside the 16-cycle pulse. 225 and 226 are the 64-cycle time-out of the core register port, which the core never reached.

## What failed or went unchecked

`busy_commands` fails against the reference model. The device answers status 3 to READ, CLEAR and READ-AND-CLEAR while a READ runs and to READ and SWAP while the bin reset clears the tables, as *gisors-hist interface* (Register transactions) requires, but the model predicts status 0 or 1 for all five. The case stays in and its coverage is counted.

The 39 cases were not all run with the same revision of the bench, because we fixed the bench while the streams ran. The coverage of `mdio` comes from a run that failed one read-back, on an expectation of the case that was wrong (the MDIO data register keeps the last read value after a write). `sum_stride` first expected link B never to be paused, which contradicts the SUM bank load table of *gisors-hist specification*, and was rerun with both links striding. `reset_mid_read` first failed on a frame cut by a tx reset and on a fixed 200 us wait after it, and was rerun once the bench let such a frame pass and polled the status word after the reset. The fixed cases pass on the working tree, and every other case passed in the coverage run. The figure was measured on commit 80f17e9, not on the working tree with the other changes of this revision.

## Rerun at commit 0c793c2

The 39 cases were run again with line coverage on the release commit 0c793c2, in three streams with work folders of their own whose case folders were then merged for `--report-only`. Of the 2,760 lines Verilator now counts in `rtl/`, 2,657 were executed (96.3 %).

The uncovered lines are the ones explained above, at their new line numbers, with two changes. The bank's prefetch entries are now written in turn (commit 104f7c8), so the lines that filled the second entry while the first waited are gone and `bin_bank.sv` is covered in full. In `key_extract.sv` the element packing is now lines 141, 142 and 144, and the `frames_accepted` saturation is line 337. The data-path bench drives that saturation through a preset counter, but no top-level case does. `link_path.sv` (83 lines with the tag queue) and `window_assembler.sv` stay fully covered.
