# Batch checks of the top-level testbench

The top-level bench now checks three things in every case that the model's checker left open. The table identity holds the sum of a batch's table counts plus both removed counts against the keys that its accepted frames brought. The record ranges are compared with the bench's view of key extract, so the first frame of each batch is known exactly and every frame is judged by its own batch's filter. A marker probe counts the old-epoch markers on their way to each bank when a bin reset lands. The checks are in `tb/top/observed.py` and the probes in `tb/top/design_checks.sv`, and *Top-level testbench* (`tb/top/README.md`) describes them. A new case, `bin_reset_in_ctrl_recovery`, puts a bin reset into a ctrl reset's recovery with markers in flight. It failed on the design and passes with the fix below.

## Checks and their bad inputs

`observed.py --self-test` runs the batch checks on the ideal device's run of `filter_swap` (with frames 30 to 63 held past the SWAP, as the bench sees them), which passes, and on eight doctored inputs, each of which must be rejected. `run.py` runs it before the first case. Every run below printed `self-test: 8 of 8 doctored inputs rejected, and the ideal run passes`, with these lines among others:

```
rejected, a bin of batch 3 one count high: identity batch 3 of the SWAP in step 32: table 1009 + removed 1032 = 2041, 30 x 68 frames = 2040 does not hold
rejected, batch 3's removed_a one high: identity batch 3 of the SWAP in step 32: table 1008 + removed 1033 = 2041, 30 x 68 frames = 2040 does not hold
rejected, link a's switch one frame late at key extract: link a batch 2 (record of step 23): frame seq 0x001e just after the range was taken under the batch's own tag 1
rejected, the records' boundary on link a one frame late: link a batch 2 (record of step 23): the record's range holds frames of more than one batch tag
rejected, no marker on the sort side at the bin reset: step 13: 0 markers on the sort side at the bin reset, the case needs at least 1
```

The boundary check was also run on a real log. The `filter_swap` log of the final run was copied and its two records were edited so that batch 2 ends one frame later on link A (`last_seq_a` and `frames_accepted_a` of the record at step 23 one higher, `first_seq_a` of the record at step 34 one higher and its `frames_accepted_a` one lower). `observed.py` then exits 3 with seven mismatches, among them

```
mismatch: link a batch 2 (record of step 23): the record's range holds frames of more than one batch tag
mismatch: link a batch 2 (record of step 23): frame seq 0x001a lost 12 keys to the filter at key extract, the batch's filter removes 18
mismatch: link a batch 3 (record of step 34): frame seq 0x001a just before the range was taken under the batch's own tag 3
```

and both identities of the two batches fail as well. The marker check failed on the first two versions of the new case, which are described below.

## Where the switch of filter_swap falls

In the final run the SWAP acted after frame 25 of each link's list, the 22nd of the 60 frames sent after the filter writes. On link A the last frame of batch 2 (seq 0x0019) lost 14 keys, as batch 2's inside filter removes, against 16 under batch 3's outside filter, and the first frame of batch 3 (0x001a) lost 12 against 18. On link B the last frame of batch 2 (0xfff5) lost 19 against 11. The first frame of batch 3 (0xfff6) has exactly 15 of its 30 keys inside the bounds, so it loses 15 under both filters and only the batch tags place it. `expect_split` fails the case when the switch falls outside the 60 frames.

## A bin reset during a ctrl recovery

The case strides both links into bank 0 on 256-word COUNT frames, as `f2_ctrl_reset_swap` does, so a SWAP accepted about 1 us into a frame waits about 3.5 us for its frame boundary. The ctrl reset follows the SWAP with no filler reads behind it, and after a 1.5 us wait the bin reset lands. The first version waited 20 us before the SWAP and kept the eight filler reads. Its bin reset came 6.2 us after the ctrl reset, when both markers of each link had already reached bank 0's FIFO, so the reset destroyed them, the case passed the model and the marker check failed with `0 markers on the sort side at the bin reset`. The second version, without the 1.5 us wait, reset bin 1.3 us after ctrl, before the SWAP had acted, and again saw no marker in flight. The final version logs

```
step 14: markers in flight at the bin reset (266060 ns): link a sort side [2, 2, 2, 2, 2, 2, 2, 2], bank side [0, 0, 0, 0, 0, 0, 0, 0]; link b sort side [2, 2, 2, 2, 2, 2, 2, 2], bank side [0, 0, 0, 0, 0, 0, 0, 0], ctrl recovery running
```

which is the SWAP's and the REMARK's marker of each link, both for the old epoch, still before every bank FIFO.

By the specification the ctrl reset renumbers the active batch 1 and keeps its contents, and the bin reset then clears both tables and gives it `bin_reset` and both incomplete flags. The lost batch's record reads 0, and after the recovery the retired table is clean. The record of batch 1 read `0x63` in word 0x013 (`incomplete_a`, `incomplete_b`, `bin_reset`, `ctrl_reset`) with frames 12 to 39 of link A and 5012 to 5039 of link B, as the model requires, and its bins lay within the model's bounds. Batch 2 is the first batch on the old epoch's table and holds four frames a link. Its table held 11 counts too many:

```
mismatch: identity batch 2 of the SWAP in step 34: table 2043 + removed 0 = 2043, 254 x 8 frames = 2032 does not hold
mismatch: payload 6: bin 784 holds (17, 0), model (16, 0)
mismatch: payload 6: bin 792 holds (18, 0), model (16, 0)
```

A probe build (the bench with an extra module that prints bank 0 and `batch_ctrl` state between 250 and 330 us, kept under `build/`, not in the tree) shows the order of events:

| Time (ns) | Event |
|---|---|
| 261580 | SWAP accepted, ctrl state sealing, active epoch 1 |
| 263280 | ctrl reset: state clearing, `seal_unknown` 1, LOAD and CLEAR pending |
| 265360 | the recovery's CLEAR of epoch 0 goes to the readout, which holds it because bank 0 still shows table 0 live |
| 266060 | bin reset: bank 0 resets, `seal_unknown` falls to 0, the held CLEAR is dropped with the bin command channel |
| 266500 | LOAD with epoch 1 and recover 0 |
| 310161 | bank 0 ends its internal clear and loads epoch 1 with `recovering` 0 |
| 310236 to 310343 | 11 writes of old-epoch pairs into table 0, which is not the active table |
| 310260 | ctrl state clean |
| 310311, 310321 | the old markers of links A and B reach bank 0, which seals epoch 0 at 310353, and ctrl drops the report |

Our reading of the cause is in `batch_ctrl.sv`. The LOAD after a bin reset sets `bin_recover` from `state == SEALING`, and after a ctrl reset the state is clearing, although `seal_unknown` says that the retired epoch may still be sealing. The bin reset edge also clears `seal_unknown`, and `ctrl_clear_pending` is not set again, so the CLEAR that the readout was holding is lost. The banks therefore load with recover clear and write the old epoch's late pairs into the retired table, and ctrl reports that table clean. One fix would be to load with recover set while `seal_unknown` is set and to keep `seal_unknown`, or to send the recovery's CLEAR again after the LOAD. The runs below were made on the RTL before any fix, with the case listed in `tests/cases/top/known_failures.txt`.

### Fix

Commit 6795415 does both. While `seal_unknown` is set, `bin_recover` is set, so the banks drop old-epoch pairs until both links' markers have passed, and the bin reset edge keeps `seal_unknown`, sets `remark_pending` so that markers are sure to come, and sets `ctrl_clear_pending` again, because the bin reset dropped the held CLEAR. With the fix the case passes and batch 2 holds exactly its own frames:

```
note: identity batch 2 of the SWAP in step 34: table 2032 + removed 0 = 2032, 254 x 8 frames = 2032
```

The case was taken off the known failures. `reset_ctrl`, `reset_bin`, `f2_ctrl_reset_swap`, `filter_reset_ctrl`, `sum_reset_bin`, `sum_reset_ctrl`, `filter_reset_bin`, `basic_count` and `filter_swap` passed with the fix. The whole set was run again at the release commit (*Release run of 1.2*).

## Runs

Every top-level case of the CI and long sets (`CI_CASES` and `LONG_CASES` of `tb/top/Makefile`, 48 cases) ran in Verilator 5.046 on the working tree, in two streams on one work folder. The first stream built the three configurations (COUNT with 32-word and 256-word frames, SUM with 32-word frames) before the second started:

```
python3 tb/top/run.py --sim verilator --work build/final --wall-limit 7200 <26 cases>
python3 tb/top/run.py --sim verilator --work build/final --wall-limit 7200 <22 cases>
python3 tb/top/run.py --sim icarus --watch --work build/icarus --wall-limit 3600 tests/cases/top/smoke.json
```

The streams ended `25 passed, 0 failed, 1 listed misses` and `22 passed, 0 failed`, and the Icarus smoke run `1 passed, 0 failed` with one identity held and two record ranges checked. Over the 48 cases the identity held in 60 batches and failed in one (the listed miss). It was skipped in 64 batches: 43 without a final record (mostly the first batch, which each case clears unread, and the batches that a ctrl reset took), 12 whose table was not read whole, 5 with a bin reset, 3 with a sort reset and 1 with saturation. Before this change the same cases checked no identity and no record range against key extract.

| Case | Result | Identities held | Record ranges checked | Batches skipped (batch, SWAP step, rule) |
|---|---|---|---|---|
| basic_count | pass | 1 | 4 | 1 (step 1) no final record, 3 (step 23) table not read whole |
| stall_stride | pass | 1 | 2 | 1 (step 1) no final record |
| crc_drop | pass | 2 | 4 | 1 (step 1) no final record |
| reset_sort | pass | 1 | 2 | 1 (step 1) no final record, 2 (step 11) sort reset |
| drift | pass | 1 | 2 | 1 (step 1) no final record |
| filter_modes | pass | 5 | 10 | 1 (step 8) no final record |
| filter_swap | pass | 3 | 6 | 1 (step 4) no final record |
| filter_reset_sort | pass | 1 | 2 | 1 (step 4) no final record, 2 (step 17) sort reset |
| full_read_clear | pass | 2 | 2 | none |
| zipf_hot | pass | 1 | 2 | 1 (step 1) no final record |
| ignore_pause | pass | 1 | 2 | 1 (step 1) no final record |
| loss_stop | pass | 1 | 2 | 1 (step 1) no final record |
| loss_dropout | pass | 1 | 2 | 1 (step 1) no final record |
| loss_glitch | pass | 1 | 2 | 1 (step 1) no final record |
| reset_linka | pass | 2 | 4 | 1 (step 1) no final record |
| reset_linkb | pass | 2 | 4 | 1 (step 1) no final record |
| reset_bin | pass | 1 | 4 | 1 (step 1) no final record, 2 (step 12) bin reset |
| reset_rx | pass | 2 | 4 | 1 (step 1) no final record |
| reset_tx | pass | 1 | 4 | 1 (step 1) no final record, 2 (step 8) table not read whole |
| reset_ctrl | pass | 1 | 4 | 1 (step 1) no final record, 2 (step 25) table not read whole |
| swap_near_drop | pass | 2 | 4 | 1 (step 1) no final record |
| sum_basic | pass | 1 | 2 | 1 (step 1) no final record |
| full_frames | pass | 1 | 2 | 1 (step 1) no final record |
| dead_link_two_swaps | pass | 2 | 3 | 1 (step 1) no final record |
| map_during_seal | pass | 1 | 2 | 1 (step 2) no final record |
| flash_ops | pass | 0 | 0 | none |
| reboot | pass | 0 | 0 | none |
| mdio | pass | 0 | 0 | none |
| registers | pass | 0 | 2 | 1 (step 57) table not read whole, 2 (step 73) table not read whole |
| busy_commands | pass | 1 | 2 | 2 (step 17) bin reset |
| pause_saturate | pass | 1 | 4 | 1 (step 1) no final record, 3 (step 20) table not read whole |
| reset_mid_read | pass | 0 | 2 | 1 (step 3) table not read whole, 2 (step 17) table not read whole |
| sum_read_clear | pass | 2 | 2 | 1 (step 1) no final record |
| sum_saturate | pass | 0 | 4 | 1 (step 1) no final record, 2 (step 9) saturation, 3 (step 25) table not read whole |
| sum_stride | pass | 0 | 2 | 1 (step 1) no final record, 2 (step 8) table not read whole |
| sum_reset_linka | pass | 2 | 4 | 1 (step 1) no final record |
| sum_reset_linkb | pass | 2 | 4 | 1 (step 1) no final record |
| sum_reset_sort | pass | 1 | 2 | 1 (step 1) no final record, 2 (step 11) sort reset |
| sum_reset_bin | pass | 1 | 4 | 1 (step 1) no final record, 2 (step 12) bin reset |
| sum_reset_rx | pass | 2 | 4 | 1 (step 1) no final record |
| sum_reset_tx | pass | 1 | 4 | 1 (step 1) no final record, 2 (step 8) table not read whole |
| sum_reset_ctrl | pass | 1 | 4 | 1 (step 1) no final record, 2 (step 25) table not read whole |
| f2_ctrl_reset_swap | pass | 1 | 2 | 1 (step 1) no final record, 2 (step 11) no final record |
| filter_reset_ctrl | pass | 2 | 4 | 1 (step 4) no final record |
| filter_reset_bin | pass | 1 | 4 | 1 (step 4) no final record, 2 (step 18) bin reset |
| filter_reset_linka | pass | 2 | 4 | 1 (step 4) no final record |
| sum_filter | pass | 2 | 4 | 1 (step 4) no final record |
| bin_reset_in_ctrl_recovery | listed miss | 0, 1 fails | 4 | 1 (step 1) no final record, 2 (step 11) no final record, 1 (step 22) bin reset |

`python3 -m pytest -q model/tests/test_top_filter.py` passes 37 of 37 with the changed `filter_swap.json`, whose scenario is unchanged.

## Not checked

The identity is skipped, by a printed rule, in every batch without a record read after its seal, with a sort or bin reset, with `table_lost`, with saturation, or whose table was not read whole under its mask. The SUM identity covers the counts only. The sums are left to the model's bin check. The probes depend on internal names of key extract, the sort domain, the bin bank and the batch controller, listed in the README, and they are empty on the netlist. The marker check looks only at bin resets named by `expect_markers_at_bin_reset`. The case's timing depends on the host latency and the stride stall, so a change of either shows up as a failed marker check, not as a pass.
