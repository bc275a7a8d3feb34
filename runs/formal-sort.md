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
