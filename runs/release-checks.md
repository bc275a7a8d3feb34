# Checks added for release 1.0

Release 1.0 changes no RTL. Several weaknesses in the known issues rested on reasoning alone, so each now has a check, and every check was seen failing once on a bad input before it was taken. The host utility got its own tests. This record lists each check, its bad input and what the failure looked like, and the runs of the full top-level set with the checks active.

## Checks and their bad inputs

| Check | Where | Bad input | Seen failing |
|---|---|---|---|
| framer never commits to the link FIFO without `wr_ready` (outside a write reset) | `tb/top/design_checks.sv`, `tb/unit/link/tb_link.sv` | a copy of `link_framer.sv` whose frame-good term no longer waits for `fifo_ready` | tb/unit/link `frame32:sortreset` and `random_sync:sortreset` fail (10 passed, 2 failed) with `commit offered to the link FIFO with wr_ready low`, then a stale-word error; tb/top `reset_sort` on that copy fails with four such lines and model mismatches |
| the same check does not fire on a legal commit cut by a sort reset | throwaway bench | a sort reset 1 ns into a commit cycle | the check passes (11 passed, 0 failed), while the plain rule "commit implies ready" fails |
| no link holds more markers than the tag queue | `tb/top/design_checks.sv` | the bound lowered to 0 in a throwaway copy | `basic_count` (Verilator) and `smoke` (Icarus) fail with `link a marker count 1 is outside 0 to 8 (tag queue size)` |
| kept bank copies are not merged | `flow/check_kept_copies.py` in `make synth`, `tests/flow/test_check_kept_copies.py` | the COUNT netlist with `keep` removed and `opt_merge -share_all` run over it; a JSON edit moving bank 3's `bank_table` loads onto bank 2's flip-flop | 8 of 10 groups merged, 8 problems reported; `banks 2, 3 share the flip-flop u_core.g_bank[2].u_port.bank_table_TRELLIS_FF_Q`, and `make synth` stops and removes `gisors.json` |
| record counters stop at exactly their maximum with the flag clear, and one past sets it | `tb/unit/datapath` (per-link counters), `tb/unit/batch` (`pause_us`) | RTL copies that set the flag on reaching all ones, that set it only two past, and that never set the pause flag | 12 at-limit checks; 12 one-past checks and 2 older ones; 8 pause checks each time |
| no beat taken in the cycle after a REMARK | `tb/unit/datapath` `beat_after_remark`, `head_after_remark` | the committed RTL | the four `*_after_remark_not_taken` checks fail and are listed in `tb/unit/datapath/known_misses.txt`; on an RTL copy that closes the take after a REMARK all 396 checks pass and the list reports `known miss no longer fails` four times |
| a listed top-level miss must keep failing | `tb/top/run.py`, `tests/cases/top/known_failures.txt` | `basic_count` listed; `f2_ctrl_reset_swap` on a key extract copy that keeps the pending SWAP | `listed miss now passes` and exit 1 in both |
| `update` refuses a file that is not a whole flash image without `--raw` | `host/gisors_host.py`, `host/tests` | a utility copy without the size check | `test_update_refuses_a_raw_bitstream_without_raw` fails |

The host utility's tests were run on seven broken copies of the utility. Each failed: the tag check removed (2 tests), the gap recovery removed (10), READ sent with resend (8), a fresh tag on each retry (5), the read-back compare removed (1), the READ-AND-CLEAR missing-bin check removed (2), and a stand-in device without its replay rule (5). The end-to-end runs' own checks and their bad inputs are in *Host utility against the top level in simulation*.

## F2 in the RTL

`f2_ctrl_reset_swap` strides both links into bank 0 on 256-word COUNT frames, so a frame takes about 4.1 us to pass key extract. The SWAP is accepted about 1 us into a frame, the ctrl reset lands 1.7 us later, and its RELOAD reaches key extract 2.1 us after the SWAP, about 1 us before the frame boundary. A probe showed the RELOAD replacing the pending SWAP on both links mid-frame and the SWAP never acting. The checker finds 29 mismatches in 1,555 items, all of them record ranges ("sent before the SWAP of step 11 but counted in batch 1") and table bins, and the renumbered batch's record reads flags 0x40 with link A's sequence 0 to 39. With a key extract that keeps the pending SWAP, the same case passes. The case depends on about 1 us of margin on each side, so a change of host latency would show up as `listed miss now passes`, not pass unseen.

## Runs with the checks active

At commit d11f6f7 all 40 top-level cases (the CI set, the long set and `f2_ctrl_reset_swap`) ran in Verilator with `design_checks.sv` bound in:

```
39 passed, 0 failed, 1 listed miss (f2_ctrl_reset_swap)
link a marker check: at most 1 of 8 markers in flight     (40 of 40 runs, and the same for link b)
link commit check: 0 commits without wr_ready              (80 of 80 link runs)
```

The Icarus four-state smoke run and the netlist smoke run of COUNT passed with the new bench (the netlist run with the empty `design_checks`), tb/unit/link passed 44 of 44, tb/unit/datapath 392 with 4 listed misses, tb/unit/batch 238, and `tests/flow` 24. `make synth` passed the kept-copy check on both variants (ten groups of eight flip-flops), and both netlists are byte-identical to those before the check was added.

Not checked here: SUM's netlist smoke run with the new bench (it passed later at 73b2ebe, *Release run of 1.0*). The Icarus run covers only the `smoke` case.

## Block RAM check per group

`flow/check_ebr.py` checked the total against 146 and each bin table against its EBR count, so any other memory of the wrong size was seen only through the total. To test this we copied the current joined netlists of both variants and gave link B's FIFO two more DP16KD (`g_ram[2]` and `g_ram[3]`, a 512 x 72 FIFO mapped as four EBR). The old check passed both, COUNT at exactly the limit:

```
 146  total (limit 146)
check_ebr: PASS, 146 EBR, 8 banks of 2 tables at 8 EBR each
 122  total (limit 146)
check_ebr: PASS, 122 EBR, 8 banks of 2 tables at 6 EBR each
```

The check now takes `--variant` and counts every EBR in one of five groups (link FIFOs, bank FIFOs, bin tables, readout, MAC buffers), with the variant's figures of the Block RAM map of *gisors-hist specification*. It fails when a group or any one unit of it (a link's FIFO, a bank's FIFO, a table) holds more or fewer EBR than expected, when a group has too few or too many units, when a bank has other than two tables, and when an EBR falls in no group. The Makefile passes `--variant $(VARIANT)`. On the edited netlists it fails both variants:

```
check_ebr: link FIFOs: 6 EBR, expected 4 (2 of 2)
check_ebr: link b FIFO: 4 EBR, expected 2
check_ebr: FAIL, 2 problems
```

| Netlist | Before | After |
|---|---|---|
| COUNT, current | PASS, 144 | PASS, 144 (4, 8, 128, 2, 2) |
| SUM, current | PASS, 120 | PASS, 120 (4, 16, 96, 2, 2) |
| COUNT, link B FIFO of four EBR | PASS, 146 | FAIL, link FIFOs 6 |
| SUM, link B FIFO of four EBR | PASS, 122 | FAIL, link FIFOs 6 |

`make synth VARIANT=count` and `make synth VARIANT=sum` ran the new check in the flow and passed, and their netlists hold the same cells as the ones we copied. `tests/flow/test_check_ebr.py` (16 tests, in the `flow-tests` stage) builds small netlists with the real memory names. Its link FIFO test adds two EBR to link B's FIFO in SUM and expects exactly the two lines above. On a copy of the check that skipped the link FIFO counts, that test and the one with a one-EBR link FIFO failed (2 failed, 14 passed). `tests/flow` passed 52 of 52.

Not checked here: the full CI run with the new check, and an EBR in no group or a wrong bank FIFO in a real netlist (both were seen failing only on the small netlists of the tests). The planted-fault table has no row on this check.

## Data-path bench: three checks seen failing and two rules driven

Three checks of tb/unit/datapath had passed on every fault tried, and two rules of key extract and the link path were driven only by top-level cases. Each check below was run on a bad input. The faults are copies of one RTL file with one or two lines changed, kept in the build folder and compiled in place of the committed file through `REPLACE` in `tb/unit/datapath/run.sh`, for example

```
BUILD_DIR=build/faults/run-f1 JOBS=2 REPLACE=build/faults/f1/key_extract.sv bash tb/unit/datapath/run.sh
```

No file in `rtl/` was changed.

| Fault | File | Change |
|---|---|---|
| E1 | `key_extract.sv` | `!in_frame` taken out of `do_swap`, so a SWAP acts at once inside a frame |
| E2 | `key_extract.sv` | `can_load` taken out of `do_swap` and `do_remark`, so a marker is made while the skid entry is full and is lost |
| E3 | `key_extract.sv` | `keep_swap` tied to 0, so a RELOAD replaces a waiting SWAP of its own epoch and tag |
| E4 | `link_path.sv` | `TAGS = 8`, a marker tag queue one entry short |

### The two `*_in_swap_act_cycle_met` checks

The check asked only that the SWAP act on both links in the same cycle within 100 cycles. The previous bench, built on E1, passed both checks in scenario 15 although the SWAP acted inside the frame with a payload beat waiting, so neither late command met a SWAP at a frame's end. The probe now records, for every marker, whether a head beat waited in the extract's input buffer in the cycle the marker was sent and which command arrived in that cycle. The check requires a head on both links and the late RELOAD or REMARK. On E1 it fails in both variants:

```
FAIL datapath_count_command_take_reload_in_swap_act_cycle_met
FAIL datapath_count_command_take_remark_in_swap_act_cycle_met
```

### `remark_waited_with_beats_waiting`

The check summed the REMARK waiting cycles of the whole scenario. The REMARK sent in the cycle a SWAP acts waits out the SWAP's two settling cycles with the next head waiting, so the sum could not be zero while that case ran. The previous bench on E2 printed `note: remark_waits 4 cycles, 4 with a beat waiting, 0 taken` and passed, although the REMARK sent into the stalled path acted at once. The stalled REMARK is now counted alone. On the committed RTL it waits with 37 beats waiting in COUNT and 5 in SUM, and on E2

```
note: stalled remark waited with 0 beats waiting
FAIL datapath_count_command_take_remark_waited_with_beats_waiting
```

### RELOAD with a waiting SWAP (scenario 17, `reload_keeps_swap`)

A SWAP is driven inside a frame and not waited for, as happens when ctrl is reset soon after a SWAP. A RELOAD with the same epoch, tag, map and filter follows, two cycles later in the first case and in the cycle of the frame's last take in the second. Each case checks that the SWAP still waited when the RELOAD arrived, that it acted with the next head waiting on both links, one acknowledgement per SWAP, the handed records split at that boundary, the markers and the counts. The take probe follows the same rule, so a RELOAD that leaves a SWAP in place is not counted as a waiting RELOAD. The committed RTL passes all 23 checks in both variants.

On E3 the RELOAD acts inside the frame, no marker is sent and the acknowledgement hands over no record:

```
note: link a got seq 0 to 0, any 0, accepted 0, dropped 0, crc 0, retrains 0, overflow 0, removed 0, gap 0, incomplete 0, saturated 000000
note: link a expected seq 100 to 101, any 1, accepted 2, dropped 2, crc 1, retrains 0, overflow 1, removed 18, gap 0, incomplete 0, saturated 000000
FAIL datapath_count_reload_keeps_swap_inside_frame_records
FAIL datapath_count_reload_keeps_swap_inside_frame_markers
FAIL datapath_count_reload_keeps_swap_inside_frame_counts
```

The `_acks` checks pass on E3, because the RELOAD's own acknowledgement carries the same batch. On E1 the SWAP has acted before the RELOAD arrives, so the RELOAD acts and is acknowledged as well, and `_swap_waiting_at_reload`, `_swap_acts_at_boundary` and `_acks` fail with `note: acknowledged batches a: 2 2 3 b: 2 2 3, expected 2 3`.

### Nine markers held (scenario 18, `nine_markers`)

Bank 0 is not read. Twelve stride frames a link put 720 pairs (COUNT) or 360 (SUM) into its FIFO, and SWAPs between frames then fill the rest of it, each link's lane queue for bank 0 and the path. A marker counts as held from the cycle its extract sends it until its window has been taken into all eight lane queues (`head_meta` and `head_take` in `sort_domain`). The SWAP after the ninth must stay unacknowledged for 2,000 cycles, and once bank 0 is read again every marker must reach every bank with its own tag, in order (the `markers` check). On the committed RTL all 11 checks pass:

```
note: 165 SWAPs sent, the last acknowledged on a 0 and b 0, 9 and 9 markers held      (COUNT)
note: 89 SWAPs sent, the last acknowledged on a 0 and b 0, 9 and 9 markers held       (SUM)
```

On E2 every SWAP acts and the markers made while the skid entry is full are lost. The count of sent markers still grows, so `swap_after_the_ninth_waits`, `nine_markers_held`, `never_more_than_nine_held` and `markers` fail:

```
note: 400 SWAPs sent, the last acknowledged on a 1 and b 1, 245 and 245 markers held
note: bank 1 link 1 marker 156 closes epoch 0 with tag 400, expected epoch 0 tag 157
```

On E4 nine markers are still held, but the ninth tag overwrites the oldest one and only `markers` fails:

```
note: bank 0 link 1 marker 155 closes epoch 1 with tag 164, expected epoch 1 tag 156
FAIL datapath_count_nine_markers_markers
```

`data_left_the_heads` was seen failing with 40 data frames a link (`build/unit-datapath/obj0/datapath_tb +scenario=18 +verilator+seed+25 +data_frames=40`, and `obj1` for SUM). These frames overfill the FIFO, so data windows stay at the heads and the first SWAP waits inside a frame.

### Runs

| Bench | RTL | Result |
|---|---|---|
| previous, scenario 15 only | E1 | both `*_in_swap_act_cycle_met` pass |
| previous, scenario 15 only | E2 | `remark_waited_with_beats_waiting` passes |
| current | as committed | 782 passed, 0 failed, 0 known misses |
| current | E1 | 724 passed, 58 failed |
| current | E2 | 768 passed, 14 failed |
| current | E3 | 762 passed, 20 failed |
| current | E4 | 780 passed, 2 failed (`nine_markers_markers` in both variants) |

The bench has 782 checks, 68 more than before (23 and 11 a variant in scenarios 17 and 18). Not driven: a RELOAD arriving in the SWAP's act cycle or its two settling cycles, and a held set that contains REMARK markers. The previous bench was run on E1 and E2 in scenario 15 only.

## Sort-domain loops: credit loop, stalled REMARK and a bin reset mid-stride

Rows T1 to T4 of *Review of the sort-domain timing change* (*gisors-hist design review*) named three tests, and one check of the data-path bench had become a listed miss with the change. The faults below are copies of one file with a few lines changed, kept in the build folder and compiled in place of the committed file (`REPLACE` in `tb/unit/datapath/run.sh`, `--dut` in `tb/top/run.py`). No file in `rtl/` was changed.

| Fault | File | Change |
|---|---|---|
| L1 | `window_assembler.sv` | the credit return registered twice before it is counted |
| L2 | `link_path.sv` | the assembler given three credits instead of four |
| L3 | `pair_distributor.sv` | lane queues of two entries |
| B1 | `datapath_tb.sv` | one-pair windows with two pairs in each of their banks, and link A at line rate |
| W1 | `async_fifo.sv` | `full_q` reset to 0, so the write port takes writes during a reset |
| W2 | `pair_distributor.sv` | the arbiter reads a second register of the full flag |

### Credit loop (tb/unit/datapath scenario 19, `credit_loop`)

Link A sends 32 frames whose windows hold one pair a bank, then four bursts of 8 frames whose windows hold W distinct bins of bank 0, each burst into an empty path. Link B is idle and every bank is read in every bin cycle. The probes are link A's `u_assembler.fire`, `credits`, `credit_back` and `held_valid`, and `sorted_valid`, `collapsed_valid`, `load_next`, `head_valid`, `head_idle` and `credit_return` in `u_path_a`. The n-th credit return is paired with the n-th fire. A credit counts from the cycle after `credit_back`, and the bench checks the count against that in every cycle. The first window of each part shows the steps of the loop table in *gisors-hist specification* (Window assembly and bitonic sort):

```
note: one pair a bank window fired in cycle 31: sorted +10, collapsed +15, read ahead +16, head owes +18 for 1 cycles, credit_return +20, return register +21, counted +22
note: one bank window fired in cycle 621: sorted +10, collapsed +15, read ahead +16, head owes +18 for 16 cycles, credit_return +35, return register +36, counted +37
```

SUM gives +7, +11, +12, +14, and counts at +18 and +25. All 60 one-pair windows loop in 22 cycles (COUNT) or 18 (SUM). They fire 8 or 9 cycles apart (mean 8.53, because a frame head takes one beat in 16), and the credit count never falls below 1 (COUNT) or 2 (SUM). The first one-bank window of every burst loops in 37 or 25 cycles.

The period check fails in both variants and is listed in `tb/unit/datapath/known_misses.txt`. Once the window buffer has filled, COUNT's one-bank windows fire 17 cycles apart instead of 16, and SUM's credits come back 9 cycles apart instead of 8:

```
note: one bank, settled periods 17 x 40, credit returns apart by 17 x 40          (COUNT)
note: one bank, settled periods 8 x 20, 9 x 20, credit returns apart by 9 x 40    (SUM)
FAIL datapath_count_credit_loop_one_bank_window_period_16
FAIL datapath_sum_credit_loop_one_bank_window_period_8
```

The head spends one cycle with `head_idle` set between two windows. That cycle raises `credit_return` and loads the next window, so a window whose pairs all go to one bank holds the head for D + 1 cycles. The specification says such a window drains in at least 16 cycles (COUNT) or 8 (SUM) and that the drain sets the rate. The rate argument still holds at 17 and 9 cycles, because the loop then needs 37 / 17 = 2.2 or 25 / 9 = 2.8 credits. The miss stayed listed until the text gave D + 1 cycles. The specification now says that a one-bank window holds the head for W + 1 cycles (design review row T5), and the check became `one_bank_head_period_17` and `_9`: the credit returns must come exactly W + 1 cycles apart and no two fires closer than W. Both pass, nothing is listed, and the bench then gave 814 passed, 0 failed, 0 known misses. L3 still fails it.

Each new check was seen failing on a bad input. L1 fails the three loop checks of each variant and `return_registered_once` (loops of 23, 38, 19 and 26). L2 fails `credit_count_follows_fires_and_returns` in both variants and `one_pair_a_bank_credits_never_0` in COUNT (SUM's 18-cycle loop needs fewer than three credits). L3 fails `one_bank_windows_drain_in_16` and `_8` and both one-bank loops (a COUNT window then drains in 30 or 31 cycles, a SUM window in 14). B1 fails `one_pair_a_bank_windows_drain_in_1`, the one-pair loops and `one_pair_a_bank_window_every_8_cycles` in both variants.

### Stalled REMARK (scenario 15, `command_take`)

`remark_waited_with_beats_waiting` failed on SUM with `note: stalled remark waited with 0 beats waiting`. The cause is the stimulus, not the RTL. Bank 0 was read at 10 %, and the REMARK was sent 20 cycles after both assemblers first refused the extracts' output. That refusal came from the credits running out while the first stride windows drained, long before bank 0's FIFO was full, and it ended at the next credit return. A probe showed the SUM REMARK arriving in cycle 494 with both `key_ready` high and the extract's skid entry free, so it acted at once in cycle 495 without a take, as key extract must. On the RTL before the change the same REMARK arrived three cycles before a credit came back, so it waited a few cycles and the check passed by that margin alone.

The scenario now stops reading bank 0 and waits until the stall has held for 50 cycles: both `key_ready` low, `skid_valid` and `in_valid` set in both extracts and bank 0's full flag set. It then sends the REMARK and reads bank 0 again 200 cycles later. The RELOAD after it goes into a stall made the same way. The REMARK now waits with 479 beats waiting (COUNT) and 865 (SUM), and the check is off the list. On E2 (`can_load` taken out of `do_swap` and `do_remark`, see above) it fails in both variants with `stalled remark waited with 0 beats waiting`.

### Bin reset mid-stride (tb/top `reset_bin_mid_stride`)

Both links stride into bank 0 on 32-word COUNT frames. The bin reset lands 4.9 us after the 100 frames a link are released, while bank 0's FIFO is still filling and is written every cycle. `bank_write_check` in `tb/top/design_checks.sv` runs in every case. Per bank it counts the pairs sent from the lane queues (`u_distributor.send`) that are neither in the arbiter's register (`fifo_wr_en`) or the write register (`write_en`) nor accepted by the FIFO (`wr_accept`). It fails a case when one reset loses more than four pairs in a bank, when a pair is lost outside a reset, or when a write is accepted while `wr_side_rst` or `rd_side_rst` is set. A reset runs from a rise of the sort or bin reset until both sides of every bank FIFO have been out of reset for 16 sort cycles. The case passes, and batch 3, the first after the recovery, is exact:

```
note bank FIFO writes in the reset from 208404, pairs lost/cycles written in a row before it, banks 0 to 7: 4/524 0/0 0/0 0/0 0/0 0/0 0/0 0/0
bank FIFO write check: 1 resets after power-up, at most 4 pairs lost a bank in one, 0 failures
note: identity batch 3 of the SWAP in step 25: table 1200 + removed 0 = 1200, 30 x 40 frames = 1200
```

On W1 the case fails with `bank FIFO write bank 0 accepted a write while its FIFO is in reset at 208404` and seven more such lines, while the model's checker passes it, because the reset flushes those writes anyway. On W2 it fails with `bank 0 lost 5 pairs in the reset from 208404, more than 4` and, once the FIFO fills during the recovery, `bank 0 lost 1 pairs outside a reset`. With the check bound in, the CI set, `reset_bin`, `filter_reset_bin`, `bin_reset_in_ctrl_recovery` (4 pairs lost in bank 0), `busy_commands`, `sum_reset_bin` (at most 1 a bank), `sum_reset_sort`, `sum_stride` and `sum_basic` pass.

### Runs

| Bench | RTL | Result |
|---|---|---|
| datapath, before | as committed | 781 passed, 0 failed, 1 known miss |
| datapath, now | as committed | 812 passed, 0 failed, 2 known misses |
| datapath, now | E2 | 798 passed, 14 failed, 2 known misses |
| datapath, now | L1 | 806 passed, 6 failed, 2 known misses |
| datapath, now | L2 | 805 passed, 7 failed, 2 known misses |
| datapath, now | L3 | 806 passed, 6 failed, 2 known misses |
| datapath, B1 | as committed | 806 passed, 6 failed, 2 known misses |
| tb/top `reset_bin_mid_stride` | as committed | PASS, 3587 items checked |
| tb/top `reset_bin_mid_stride` | W1, W2 | FAIL, observations exit 1 |

The bench has 814 checks, 32 more than before (16 a variant in scenario 19). Not checked: the aim of `reset_bin_mid_stride` (bank 0 written in every cycle before the reset) is read from its note line, because no harness setting can require it. The case runs on COUNT only, the Icarus smoke run was not repeated with `bank_write_check` (the bench compiles with it in Icarus), and the long set was not run whole.

## Bank FIFO writes with SUM's write stage

SUM's distributor now writes its bank FIFOs through a second stage, so a pair sent in cycle t is in the stage's copies (seen as `write_valid`) in t + 1 and in the write register (`fifo_wr_en`) in t + 2. `bank_write_check` counted SUM's pair in `fifo_wr_en` alone and allowed three lost pairs a reset. It now takes the registers of t + 1 and t + 2 in both variants (COUNT: `fifo_wr_en` and the FIFO's `write_en`, SUM: `write_valid` and `fifo_wr_en`) and allows four lost pairs a reset in both. The data-path bench got three checks in every scenario. The distributor's write register must hold the pair popped one sort cycle before in COUNT and two in SUM, the FIFO's RAM must be written with the pair popped two cycles before in both, and no write may reach a full FIFO outside a reset. The popped pair comes from a model of each lane queue built from its loads, so the checks do not read the RTL's read indices.

| Check | Bad input | Seen failing |
|---|---|---|
| `bank_write_check`, SUM wiring | the committed bench wiring, `sum_basic` | `bank 0 lost 1 pairs outside a reset at 55540` on every bank, 940 failures |
| `bank_write_check`, lost write | an RTL copy that drops the tenth stage write of bank 3, `sum_basic` | `bank 3 lost 1 pairs outside a reset at 137996`, and the model finds bin 251 of payload 2 empty |
| `write_register_holds_pop_delayed_2`, `fifo_written_with_pop_delayed_2` | SUM's stage selects the pair at the live `lane_read` | both fail in all 20 SUM scenarios (796 passed, 138 failed) |
| the same two | SUM's `fifo_wr_en` taken from `send`, a cycle early | both fail in all 20 SUM scenarios (803 passed, 131 failed) |
| `fifo_written_with_pop_delayed_2` alone | COUNT's FIFO write register left out for the data only | fails in all 20 COUNT scenarios, the register check passes (813 passed, 121 failed) |
| `no_refused_fifo_write` | the FIFO's full flag raised at DEPTH - 3 | fails in the four scenarios that fill a bank FIFO, both variants (918 passed, 16 failed) |

With the fix, the bench gives 934 passed, 0 failed, 0 known misses, of which 120 are the new checks (three in each of 20 scenarios and two variants). These top-level cases pass with the check bound in: the CI set, `sum_basic`, `sum_stride`, `sum_reset_bin` (at most 1 pair a bank), `sum_reset_sort`, `sum_read_clear`, `sum_reset_linka`, `sum_reset_ctrl`, `sum_saturate`, `sum_filter`, `reset_bin`, `reset_bin_mid_stride` and `bin_reset_in_ctrl_recovery` (4 pairs in bank 0 each). `reset_bin_mid_stride` run as SUM (`run.py --variant SUM`) writes bank 0 in every cycle before the bin reset and loses exactly four pairs, which the old limit of three would have failed:

```
note bank FIFO writes in the reset from 141388, pairs lost/cycles written in a row before it, banks 0 to 7: 4/507 0/0 0/0 0/0 0/0 0/0 0/0 0/0
bank FIFO write check: 1 resets after power-up, at most 4 pairs lost a bank in one, 0 failures
```

`bin_reset_in_ctrl_recovery` run as SUM fails its own aim (`0 markers on the sort side at the bin reset`), because its timing is set for COUNT's 256-word frames, while the model's check and `bank_write_check` pass. The Icarus smoke run and the long set were not run.
