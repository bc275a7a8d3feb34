# Forwarding proof of the bin bank

The forwarding proof (`formal/bank_forward.sby`) checks that every word a bank writes equals a plain read-modify-write of the same pairs. Until now it was bounded only. The COUNT check had reached step 30 of 32 and the SUM check step 19 of 24 before their time limits, and `abc pdr` had not converged in 40 minutes. Both variants are now proved unbounded by k-induction on `smtbmc` with z3.

## How it was run

```
bash formal/run.sh count_prove sum_prove count_cover sum_cover
  sby -f -d build/formal/<task> formal/bank_forward.sby <task>
```

`formal/run.sh` runs outside CI. It fails when `sby`, `yosys-smtbmc` or z3 is missing, when a task does not end with `DONE (PASS, rc=0)` (a counterexample, an undecided induction and a time-out all count), and it prints one PASS or FAIL line a task. Every engine in the file is `smtbmc z3`. Yices is not used, because the installed Yices can pass a false property on the 64-bit sum.

## What changed

The bounded check failed to become a proof because the induction starts from an arbitrary state, in which the table, the pipeline and the reference disagree. The harness now asserts four invariants beside the property, so that an arbitrary state that satisfies them for 16 steps is a reachable one as far as the watched word goes:

| Invariant | Statement |
|---|---|
| stored word | outside the internal clear, the watched word in the table equals the last word written to it (`written_word`, kept by the harness) |
| reference | the reference word equals the expected word of the newest watched pair in R, O, M or W, or `written_word` when there is none |
| clear | during the internal clear nothing is in the prefetch buffer or the pipeline, `written_word` is zero, and the watched word is zero once the clear has passed it |
| reset counter | the harness reset counter never exceeds 2 |

The watched word is read from the table's memory arrays by hierarchical name, lane by lane, and for COUNT from the block its top address bit selects.

Both variants now run with two address bits (four words a table). For COUNT that still leaves two blocks in depth of two words each, so the block select and the OR of the blocks are in the proof. The internal clear takes four steps, and the base case of depth 16 therefore reaches writes forwarded from W, H1 and H2. With the earlier four address bits the base case at depth 8 reached no write at all, and a planted bug then showed only as an undecided induction.

The `abc pdr` tasks (`count_pdr`, `sum_pdr`) were replaced by `count_prove` and `sum_prove`. The bounded tasks `count` and `sum` and the cover tasks stay.

## Results

The final run of the committed files through `formal/run.sh` printed:

```
PASS formal_count_prove (Elapsed clock time [H:MM:SS (secs)]: 0:03:03 (183))
PASS formal_sum_prove (Elapsed clock time [H:MM:SS (secs)]: 0:02:31 (151))
PASS formal_count_cover (Elapsed clock time [H:MM:SS (secs)]: 0:00:00 (0))
PASS formal_sum_cover (Elapsed clock time [H:MM:SS (secs)]: 0:00:01 (1))
4 passed, 0 failed
```

Both cover tasks reach a write forwarded from W, H1 and H2 at steps 12, 13 and 14, inside the base case of the proof. The times below vary with the load of the shared machine, over three runs of each task.

| Task | Engine | Depth | Result | Time |
|---|---|---|---|---|
| `count_prove` | smtbmc z3, k-induction | 16 | PASS, proved | 84 to 183 s |
| `sum_prove` | smtbmc z3, k-induction | 16 | PASS, proved | 151 to 409 s |
| `count_prove`, four address bits (earlier harness step) | smtbmc z3, k-induction | 8 | PASS, proved | 37 s |
| `sum_prove`, two address bits (earlier harness step) | smtbmc z3, k-induction | 8 | PASS, proved | about 70 s |

```
SBY  0:30:14 [bank_forward_count_prove] summary: successful proof by k-induction.
SBY  0:30:14 [bank_forward_count_prove] DONE (PASS, rc=0)
SBY  0:31:44 [bank_forward_sum_prove] summary: successful proof by k-induction.
SBY  0:31:44 [bank_forward_sum_prove] DONE (PASS, rc=0)
```

## Planted bugs

Each bug was put into a copy of `bin_bank.sv`, and the prove task was run on the copy with the committed harness.

| Bug | Task | Result |
|---|---|---|
| no forward from H2 (`from_history2` tied to 0) | `count_prove` | FAIL, base case counterexample at step 15 on the word check at W, 36 s |
| no forward from H2 | `sum_prove` | FAIL, base case counterexample at step 15 on the word check at W, 208 s |
| carry of the low 36 sum bits dropped (`high_plus_one` without the +1) | `sum_prove` | FAIL, base case counterexample at step 13 on the word check at W, 30 s |
| no forward from H2, earlier harness at depth 8 | `count_prove`, `sum_prove` | induction counterexample, DONE (UNKNOWN, rc=4) |
| carry dropped, earlier harness at depth 8 | `sum_prove` | induction counterexample, DONE (UNKNOWN, rc=4) |

```
SBY  0:32:45 [bank_forward_count_prove] engine_0.basecase: ##   0:00:34  Assert failed in bank_forward_props: bank_forward_props.sv:122.7-122.45 (_witness_.check_687)
SBY  0:32:46 [bank_forward_count_prove] summary:   failed assertion bank_forward_props._witness_.check_687 at bank_forward_props.sv:122.7-122.45 step 15
SBY  0:37:51 [bank_forward_sum_prove] summary:   failed assertion bank_forward_props._witness_.check_625 at bank_forward_props.sv:122.7-122.45 step 13
```

The line numbers are those of the harness at the time. Two comment labels were moved afterwards, which puts the word check on line 123. The script itself fails on the dropped carry, in a copy of the tree with that bug:

```
FAIL formal_sum_prove (exit 2, see .../sum_prove.log)
  SBY  1:14:28 [.../sum_prove] summary:   failed assertion bank_forward_props._witness_.check_625 at bank_forward_props.sv:123.7-123.45 step 13
0 passed, 1 failed
```

Its first version ran `sby` outside `formal/`, where the relative source paths of the `.sby` file do not resolve, and it reported that as a FAIL of both cover tasks rather than a pass.

## Rerun with the prefetch buffer written in turn (commit 104f7c8)

Commit 104f7c8 replaced the bank's two shifting prefetch words with two entries written in turn and a one-bit read index. The clear invariant named the old valid bits, so it now reads that the entry count and the head flag are zero during the internal clear. Nothing else in the harness changed, and every task passed:

```
PASS formal_count_prove (Elapsed clock time [H:MM:SS (secs)]: 0:00:49 (49))
PASS formal_sum_prove (Elapsed clock time [H:MM:SS (secs)]: 0:04:15 (255))
PASS formal_count_cover (Elapsed clock time [H:MM:SS (secs)]: 0:00:02 (2))
PASS formal_sum_cover (Elapsed clock time [H:MM:SS (secs)]: 0:00:01 (1))
4 passed, 0 failed
```

The planted carry bug was not run again against the new buffer.

## Not covered

The proof watches one word of a four-word table, with `seal_ready` held high, no markers, no recovery load, and no readout or clear of the retired table (`ret_rd_en` and `ret_clr_en` tied low). Sealing, the batch holds and the readout port are covered by the bank testbench and the bank pipeline model only. The invariants name internal signals and the table's memory arrays, so a rename in `bin_bank` or `bank_table` breaks the harness at elaboration, which fails the task rather than passing it. The bounded tasks `count` (depth 32) and `sum` (depth 24) were not rerun with the new table size.
