# Head state and lane queue proofs

Two state encodings of the sort domain changed for timing in commit 6d65791: the link path keeps whether each bank's head pair is its last in a register (`head_last`, and `next_last` in the read-ahead stage), and the pair distributor frees a lane slot a cycle after its pop (`lane_popped`). `formal/link_head.sby` and `formal/lane_queue.sby` prove both unbounded, for COUNT and SUM, by k-induction on smtbmc z3. The specification's section on the head state and lane queue proofs says what each one asserts.

## How they were run

```
BUILD_DIR=build/formal TMPDIR=/tmp bash formal/run.sh head_count_prove head_sum_prove lane_count_prove lane_sum_prove \
  head_count_cover head_sum_cover lane_count_cover lane_sum_cover
```

The head proof cuts the collapse outputs to free inputs (Yosys `cutpoint`), and a `select -assert-none` line fails unless only the link path's pointers, read-ahead and head registers remain. With the cutpoint removed it fails and lists 99 registers. The window buffer and the word-level cells are mapped to gates, which made the lane base case close in minutes instead of running past 25. Flip-flops stay word-level, because with gate-level flip-flops yosys-smtbmc stops with "operator is applied to arguments of the wrong sort" while it writes an induction counterexample, which would end the task in an error instead of a trace.

| Task | Depth | Result | Time |
|---|---|---|---|
| `head_count_prove` | 8 | PASS, induction at step 8 | 9 to 21 s |
| `head_sum_prove` | 8 | PASS | 3 to 5 s |
| `lane_count_prove` | 10 | PASS, induction at step 10 | 97 to 129 s |
| `lane_sum_prove` | 10 | PASS | 476 s |
| four cover tasks | 8, 10 | PASS, covers reached at steps 4 to 7 | 1 to 6 s |

The depths are chosen so that the base case reaches each planted fault as a counterexample. Every prove task also passes at depth 2. The whole default list of `formal/run.sh`, the bank proof included, passed 12 of 12 in 8 min 28 s with the logic of commit ebbaeb0, when flip-flops were still mapped to gates too. With the flip-flops kept word-level the eight new tasks passed again (10 min 40 s), and the head tasks and the COUNT lane tasks passed once more on the committed files.

## Planted faults

Each fault was put in a copy of the RTL and the script run on it. Every run failed, most with a base-case counterexample.

| Fault | Tasks failing |
|---|---|
| `head_last` not updated on a take | head, both variants |
| `head_first` not moved on a take | head, both variants |
| `next_last` taken from an empty test instead of the tree | head, both variants |
| `clear_after` from the take-ahead flag | head, both variants |
| cutpoint line removed | head COUNT (the register check) |
| `lane_popped` dropped, so the slot frees at the pop | lane, both variants (the count invariant) |
| `lane_popped` never set | lane COUNT |
| a slot freed by the other link's pop | lane, both variants |
| push ignores the space flag | lane COUNT (no write while full) |
| arbiter reads an empty lane | lane COUNT |
| link 1 read pointer stuck | lane COUNT (the watched pair) |
| store written at the next slot | lane, both variants (the watched pair) |
| send multiplexer links swapped | lane COUNT |
| FIFO write enable only for link 0 | lane COUNT |

## Not covered

The lane proof does not cover the pair format, that no pair is sent while `fifo_full` is set, progress, other lane depths, or the full-flag margin. The head proof does not cover the pair select, `head_meta`, the marker tag queue or the credit return. A freeing one cycle early (the previous design) breaks only a helper invariant, not the requested properties, and a late free costs throughput only. Both harnesses name internal signals, so a rename fails elaboration, which fails the task.

The bank forwarding harness declares its free FIFO inputs as `(* anyseq *)` variables, and read_slang leaves each reader of such a variable with a value of its own, so the harness's `fifo_empty` and the bank's are independent there. That proof stays sound, because its model is looser than the design, but its FIFO model is not the one the bank sees. The new harnesses take their free inputs as ports.

## Skid head flags

The window assembler keeps two flags of its input skid's head entry in registers, `head_marker` and `head_same`, loaded from the next-cycle values that it already forms for the last group's load decision. The flush, close, append and marker decisions read the registers instead of the skid's read multiplexer. The flags had been proved equal to the decode of the head entry only on the RTL before that change, with a harness that was not kept. `formal/assembler_head.sby` now proves it on the assembler of commit 81857b3 for COUNT and SUM, unbounded, by k-induction on smtbmc z3. The specification's section on the head state and lane queue proofs says what it asserts.

```
BUILD_DIR=build/formal bash formal/run.sh skid_count_prove skid_sum_prove skid_count_cover skid_sum_cover
```

The harness drives `window_assembler` from free ports, resets it for two cycles and then at any time. We cut the held window's free flag (`held_free_flag`) to a free input with a Yosys `cutpoint`, so the decisions can stall or go on in any cycle. The credit count, the held window and the elements then drop out, and a `select -assert-none` line fails unless only the skid, `filled`, `open_epoch`, the two flags and the reset counter remain. With the cutpoint removed it fails and lists `credit_back`, `credit_ok`, `credits`, `held_free` and `held_valid`. Without the cut and the register check, the four tasks pass as well.

| Task | Depth | Result | Time |
|---|---|---|---|
| `skid_count_prove` | 12 | PASS, induction succeeds at step 11 | under 1 s |
| `skid_sum_prove` | 12 | PASS, induction succeeds at step 11 | under 1 s |
| `skid_count_cover`, `skid_sum_cover` | 12 | PASS, all seven covers reached at steps 2 to 10 | under 1 s |

The four tasks took 3.2 to 3.6 s in all. The covers reach a marker placed from the head, a flush on an epoch change, a full window closed (step 10), an append that opens a window of a new epoch, a write into an empty skid, a write that bypasses into the head as the last entry leaves, and a consume from a full skid. Both prove tasks also pass at depth 2. The depth of 12 lets the base case reach a full open window, which the close fault below needs. At depth 8 that fault gave a failed induction with a passing base case (UNKNOWN).

The whole default list of `formal/run.sh`, now 16 tasks, passed 16 of 16 in 28 min 54 s on a shared machine. `lane_sum_prove` took 1,207 s of that, against 476 s in the first table, and 1,443 s with the write assertion of design review row T7, so the script's time-out was raised from 1,800 s to 3,600 s.

The flags also equal the decode while the skid is empty. With the `next_valid` guard taken off the two flag assertions, both prove tasks still pass, because the registers follow whatever entry sits under the read pointer. The specification allows them to be stale there, and the harness asserts only that weaker claim.

### Planted faults

Each fault was put in a copy of the `formal` and `rtl` folders, and both prove tasks were run there with sby. Every fault failed in COUNT and SUM alike.

| Fault | Result, both variants | First failing step |
|---|---|---|
| write bypass removed from the next-flag logic | base case, `head_marker`, `head_same`, `place_marker`, `append` | 3 |
| `same_epoch_next` compared with `open_epoch` instead of `open_epoch_next` | base case, `head_same`, `flush`, `append` | 4 |
| flag pointer advanced on an append only | base case, both flags, `place_marker`, `append` | 4 |
| bypass tested against `skid_read` instead of `read_next` | base case, `head_same` (and `head_marker` in SUM), `flush`, `append` | 4 |
| `append` without `next_valid` | base case, no decision from an empty skid, `append` | 2 |
| `place_marker` without `next_valid` | base case, no decision from an empty skid, `place_marker` | 2 |
| marker term dropped from `same_epoch_next` | base case, `head_same` | 3 |
| `close_full` from `!head_marker` instead of `head_same` | base case, `close_full` | 10 |
| `in_ready` tied high | base case, skid count below 3 | 5 |
| `skid_write` toggled on `in_valid` alone | base case, write pointer invariant | 5 |
| flag pointer held at `skid_read` (consume ignored) | register check error, not an assertion | |
| cutpoint line removed | register check error, five registers listed | |

The consume-ignored fault makes the flag pointer an alias of `skid_read`, and the register check lists the alias `dut.read_next` before any assertion runs. The task fails, but not on the property. The register check matches wire names, so any such alias ends the run in an error.

The cover tasks were run on a copy whose skid takes a write only when empty. Both failed with three covers unreached (the full-window close within depth 12, the bypass as the last entry leaves, and the full skid), while both prove tasks passed on it.

### Not covered

The credit flags `credit_ok` and `held_free` are cut away, so the proof does not show that they equal the decode of the count and the held window. The held window's load and clear registers read the next-cycle values (`keep_next`, `same_epoch_next`) directly and are not checked, nor are `held_meta`, the elements or the window contents. The harness names internal signals, so a rename fails elaboration, which fails the task.

## SUM's write stage

SUM's distributor now forms the bank FIFO write a cycle after the arbiter's decision, from copies of what the arbiter read (`copy_ready_a`, `copy_ready_b`, `copy_full`, `copy_last` and `copy_read`). A pair sent in cycle t is in `fifo_wr_data` in t + 2, where COUNT has it in t + 1. SUM's `write_ready` flag is gone, so we took its assertion out of `formal/lane_queue_props.sv` and added these for SUM:

| Assertion | Line |
|---|---|
| `copy_ready_a` and `copy_ready_b` equal both `lane_ready` flags of the cycle before | 109, 110 |
| `copy_full` equals `full_copy` of the cycle before | 111 |
| `copy_last` equals `last_grant` of the cycle before | 112 |
| `copy_read` equals both `lane_read` indices of the cycle before | 113, 114 |
| `write_valid` equals the send of the cycle before | 116 |
| while `write_valid` is set, `write_grant` equals that cycle's pop of link B | 117 |
| the watched pair, one cycle after its pop, has `write_valid` and the grant of its link | 190 |
| the watched pair, one cycle after its pop, is the pair the stage selects (`send_pair`) | 191 |
| the watched pair, two cycles after its pop, is in `fifo_wr_data` with `fifo_wr_en` set | 194 |
| `fifo_wr_en` equals the send of two cycles before (one in COUNT), cleared by a reset in between | 202 |

The watched pair now passes a state of its own (`STAGED`) in SUM between its pop and `SENT`, so the state takes three bits. Every other assertion is kept as it was. The send register that the old enable assertion used is now followed by a second one (`sent_twice`), and both are cleared by a reset, because a sort reset in flight loses the send.

```
BUILD_DIR=build/formal bash formal/run.sh lane_sum_prove
BUILD_DIR=build/formal bash formal/run.sh lane_count_prove lane_count_cover lane_sum_cover
BUILD_DIR=build/formal-all bash formal/run.sh lane_count_prove lane_sum_prove lane_count_cover lane_sum_cover
```

We first ran the SUM proof on its own, beside the other three, because it is the long one, and then all four in one call. The machine was shared with place-and-route and simulation jobs at a load of 20 to 40, so the times are longer than an idle machine gives.

| Task | Depth | Result | Time, split runs | Time, one call |
|---|---|---|---|---|
| `lane_count_prove` | 10 | PASS, induction at step 9 | 438 s | 238 s |
| `lane_sum_prove` | 10 | PASS, induction at step 9 | 1,593 s | 1,221 s |
| `lane_count_cover` | 10 | PASS, three covers at steps 5 to 7 | 5 s | 5 s |
| `lane_sum_cover` | 10 | PASS, three covers at steps 6 to 7 | 13 s | 10 s |

The call of all four printed `4 passed, 0 failed` after 24 min 37 s. In the first `lane_sum_prove` the induction passed after 172 s, and the base case took the rest, with 6 to 8 minutes for each of steps 7 to 9. Before the stage the task took 1,443 s, so the script's limit of 3,600 s still leaves room.

### Planted faults

Each fault was put in a copy of the `formal` and `rtl` folders under `build/`, and `lane_sum_prove` was run there with that copy's `run.sh`. Every run ended with a base-case counterexample within 33 to 155 s.

| Fault in `pair_distributor.sv` | Failed assertion (line) | Step |
|---|---|---|
| `copy_ready_a` and `copy_ready_b` loaded from the other link's flag | 109, 110 | 5 |
| `copy_full` loaded from the input `fifo_full` instead of `full_copy` | 111 | 3 |
| `copy_last` loaded with the next grant on a send instead of `last_grant` | 112 | 2 |
| link A's `copy_read` one ahead on a pop | 113 | 5 |
| link B's `copy_read` one ahead on a pop | 114 | 5 |
| `write_valid` from the live `full_copy` instead of `copy_full` | 116, 117 | 5 |
| `copy_last` dropped from `write_grant` | 117 | 5 |
| the stage selects the pair at the live `lane_read` instead of `copy_read` | 191 | 5 |
| `fifo_wr_data` registered once more | 194 | 6 |
| `fifo_wr_en` taken from `send`, a cycle early | 202 | 5 |
| link A's `lane_ready` set from `lane_fill` instead of the next fill | 106 | 4 |

Line 190 is implied by lines 116 and 117, so no RTL fault reaches it first. With those two lines deleted from a copy of the harness, the `copy_last` fault and the live `full_copy` fault each failed at that assertion (line 188 of the copy) in step 5.

### Not covered

The harness still leaves out the pair format, the full-flag margin and progress while a FIFO stays full. The copies are named by their paths in `g_write_stage`, so a rename there fails elaboration and with it the task.
