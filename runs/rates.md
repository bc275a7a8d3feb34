# Full-rate runs of both variants

We ran both variants through the top-level testbench at the full line rate to see whether the queues, the banks and the readout hold the figures of the specification (*gisors-hist specification*, Sizes and margins). Every case uses 256-word frames sent back to back, so 254 of every 256 words are payload. Sender A runs at +80 ppm and sender B at -60 ppm, with the bench's default skew and jitter. No case found a rate miss, a dropped frame or a miscounted key.

The runs were made at commit 3d64c5a in a clean worktree, with Verilator 5.046 and three cases side by side on three cores:

```
python3 tb/rate/rates.py --work build/rates/final --jobs 3
```

## Cases

Each case sends its frames, waits 250 us for the queues to settle and then swaps three times while both links keep sending. After each SWAP the retired table is read out whole with READ-AND-CLEAR, and the batch record is read while the packets stream, so every SWAP-to-SWAP period holds a whole read. After the links go idle a fourth SWAP retires the tail, which is read the same way. The reference model's checker compares every bin of the four batches, every record and every commit with the scenario.

| Case | Variant | Link A | Link B | Frames (A, B) | Pause expected |
|---|---|---|---|---|---|
| `count_uniform` | COUNT | uniform | uniform | 2,000, 2,000 | never |
| `count_zipf` | COUNT | Zipf, s = 1.0 over 32K keys | Zipf | 2,000, 2,000 | never |
| `count_hot` | COUNT | key 5 | key 5 | 2,000, 2,000 | never |
| `count_stride` | COUNT | stride 8 into bank 0 | uniform | 1,000, 2,000 | A only |
| `count_stride_both` | COUNT | stride 8 into bank 0 | stride 8 into bank 0 | 800, 800 | both |
| `sum_uniform` | SUM | uniform | uniform | 1,500, 1,500 | never |
| `sum_zipf` | SUM | Zipf, s = 1.0 over 8K keys | Zipf | 1,500, 1,500 | never |
| `sum_hot` | SUM | key 5 | key 5 | 1,500, 1,500 | never |
| `sum_stride` | SUM | stride 8 into bank 0 | stride 8 into bank 0 | 900, 900 | both |

A single SUM link cannot overload a bank (74.4 M records/s against 93.75 M/s), so the SUM stride case strides on both links.

## How the figures are taken

The rate of a link is taken at the shell-to-core port, as (frames committed - 1) x keys per frame over the time from its first commit to its last. The checker passing means that every one of those keys was binned and read back.

`tb/rate/rate_monitor.sv` is bound into the bench and leaves the RTL alone. For a link FIFO it records the framer's own pause measure (`used_words`, the committed entries plus the frame being written), its peak over the run and from 400 us on, and the committed words alone as a cross-check. For a bank FIFO it records the peak of `wr_used`, the sort cycles with `wr_full` asserted after the first write, and the entries written between 400 us and 2.4 ms, while every case still sends on both links. Those entries are the pairs after collapse plus a few epoch markers. Pause is timed on the pins from each link's first commit, which leaves out the bring-up.

The rate script fails a case when the monitor report is incomplete or has an unknown line, when a link that must never be paused sees pause or runs below 99.9 % of its line rate, or when a link FIFO passes 855 words. Each check was seen to fail on a doctored copy of the `count_hot` outputs:

```
monitor: monitor report incomplete                      (bank 3 line removed)
link a: FIFO peak 900 beyond the skid budget            (peak edited to 900)
link a: pause asserted 1 times                          (pause line added)
link b: 147.095 M/s, below 148.679                      (commits of B delayed by 40 us)
monitor: unparsed monitor line 'link a peak 268 at 1 committed_peak 256'   (line in an older format added)
```

## Results

All nine cases pass. The checker counted 155,604 items in each COUNT pattern case, 149,604 in `count_stride`, 141,204 in `count_stride_both`, 51,184 in each SUM pattern case and 43,984 in `sum_stride`.

### Link rate and pause

| Case | A (M/s) | B (M/s) | Pause A | Pause B |
|---|---|---|---|---|
| `count_uniform` | 148.840 | 148.819 | never | never |
| `count_zipf` | 148.840 | 148.819 | never | never |
| `count_hot` | 148.840 | 148.819 | never | never |
| `count_stride` | 75.467 | 148.819 | 331 times, 1,880 us of 3,362 us, longest 6.7 us | never |
| `count_stride_both` | 47.016 | 47.015 | 398 times, 3,028 us of 4,317 us, longest 9.2 us | 398 times, 3,031 us, longest 9.2 us |
| `sum_uniform` | 74.420 | 74.410 | never | never |
| `sum_zipf` | 74.420 | 74.410 | never | never |
| `sum_hot` | 74.420 | 74.410 | never | never |
| `sum_stride` | 46.996 | 47.005 | 223 times, 1,094 us of 2,429 us, longest 5.2 us | 223 times, 1,096 us, longest 5.4 us |

COUNT figures are keys a second and SUM figures are records a second. The line rate is 148.83 M keys/s (74.41 M records/s), which the senders' offsets move to 148.842 for A and 148.821 for B, so the pattern cases run at the line rate to within 0.002 %. In `count_stride` link A gets 75.47 M keys/s against the specification's 75.2. The difference is the queue that fills in front of bank 0 during the run and is still draining after A's last commit. Bank 0 itself takes exactly 93.75 M entries/s, and B needs 18.6 of them.

Every batch record of every case shows `frames_dropped`, `crc_errors`, `overflow` and `retrains` at 0 on both links, and no flag set. The first batch's record shows `pause_us` of 36 and 37 us on links that were never paused after their first commit. That is the pause held during bring-up before the first frame, which the counter includes.

### Link FIFO

| Case | Peak A (words) | Peak B (words) | From 400 us on, A / B | Committed alone, A / B |
|---|---|---|---|---|
| every uniform, Zipf and hot-key case, both variants | 268 | 268 | 268 / 268 | 256 / 256 |
| `count_stride` | 634 | 268 | 634 / 268 | 634 / 256 |
| `count_stride_both` | 678 | 680 | 590 / 590 | 668 / 670 |
| `sum_stride` | 600 | 598 | 600 / 598 | 594 / 592 |

At the full rate the fill peaks at 268 words, which is one committed frame not yet read and 12 words of the next, against "near 263" in the specification. The peak is reached with the first frame and never exceeded in the rest of the run. Pause is asserted at 512 words, and the highest fill seen after it is 680 words, during the start of `count_stride_both`. So 168 words arrived after pause against the 343-word skid budget, and 344 of the 1,024 words stayed free. Note that the bench's sender reacts after exactly 64 words, the budget's assumed figure, so these runs do not show the worst case of the budget.

### Bank FIFO

| Case | Peak per bank (entries) | Entries per second, busiest bank | Specification |
|---|---|---|---|
| `count_uniform` | 12 to 14 | 37.49 M (all eight 36.96 to 37.49 M) | 37.2 M |
| `count_zipf` | 11 to 14 | 43.79 M (bank 0) | 43.7 M |
| `count_hot` | 4 (bank 5) | 18.61 M | 18.6 M |
| `count_stride` | 1,023 (bank 0), 9 | 93.75 M, full for 104,160 sort cycles | 93.75 M |
| `count_stride_both` | 1,023 (bank 0) | 93.75 M, full for 134,112 sort cycles | 93.75 M |
| `sum_uniform` | 9 | 18.70 M (all eight 18.46 to 18.70 M) | 18.6 M |
| `sum_zipf` | 8 to 10 | 24.93 M (bank 0) | 25.0 M |
| `sum_hot` | 4 (bank 5) | 18.61 M | 18.6 M |
| `sum_stride` | 511 (bank 0) | 93.75 M, full for 75,520 sort cycles | 93.75 M |

No bank FIFO came near full except under a stride, where bank 0 filled to its depth (1,024 COUNT, 512 SUM, less the early full flag) and the back-pressure reached the links as pause, as intended. The peaks stay well under the 32 entries of two full windows into one bank.

### SWAP-to-SWAP period

| Variant | Shortest SWAP to SWAP with a whole READ-AND-CLEAR, traffic on both links | READ-AND-CLEAR alone, from its answer to the last packet | Specification |
|---|---|---|---|
| COUNT | 1,308.0 us (1,322.7 us in `count_stride`) | 1,273.9 us without the record read, 1,302.7 us with it | 1.247 ms on the wire, shortest batch a little over 1.25 ms |
| SUM | 924.3 us (931.8 us in `sum_stride`) | 889.6 us without the record read, 919.0 us with it | 0.868 ms on the wire |

Every series had all 103 (COUNT) or 74 (SUM) packets. The read is slower than the specification's wire time by 2.2 % (COUNT) and 2.5 % (SUM). Full packets arrive 12.32 us apart against 12.18 us for 1,522 bytes at 1 Gb/s, so 18 byte times are lost between packets, and the first packet comes 24.1 us after the command's answer. The 48 register reads of the batch record share the transmitter with the series and add another 29 us, because each response is sent between two packets. The stride cases are 15 us longer, because the seal waits for bank 0's full FIFO to drain (the table was seen sealed 16.6 us after the SWAP answer, against 1.7 us in the other cases).

### Wall-clock time

| Case | Wall clock from stimulus to check (s) |
|---|---|
| `count_uniform` | 308 |
| `count_zipf` | 287 |
| `count_hot` | 271 |
| `count_stride` | 300 |
| `count_stride_both` | 299 |
| `sum_uniform` | 275 |
| `sum_zipf` | 278 |
| `sum_hot` | 278 |
| `sum_stride` | 257 |

The nine cases took 14 min 57 s on three cores, with one Verilator build per variant. An earlier run of the same cases and monitor gave the same figures to the last digit.

## Rerun at commit 37187e5

The same cases and monitor were run again at commit 37187e5, which pipelines the core's long paths and raises each bank FIFO's full flag two entries early instead of one. All nine pass with the same checker counts. The rates (except 47.019 M keys/s on both links of `count_stride_both`), the pause pattern of the pattern cases, every READ-AND-CLEAR time and every SWAP-to-SWAP period under traffic are unchanged. The queue peaks moved by a few entries:

| Figure | 3d64c5a | 37187e5 |
|---|---|---|
| bank FIFO peaks, `count_uniform` | 12 to 14 | 14 to 16 |
| bank FIFO peaks, `count_zipf` | 11 to 14 | 12 to 16 |
| bank FIFO peaks, SUM uniform and Zipf | 8 to 10 | 8 to 10 |
| bank 0 peak under a stride, COUNT / SUM | 1,023 / 511 | 1,022 / 510 |
| link A FIFO peak, `count_stride` | 634 | 636 |
| link FIFO peaks, `count_stride_both` | 678 / 680 | 678 / 678 |
| link FIFO peaks, `sum_stride` | 600 / 598 | 598 / 600 |
| pause, `count_stride_both`, A / B | 398 / 398 times | 399 / 399 times |

The rerun took 15 min 16 s, with 229 to 329 s a case.

## Rerun at commit 0c793c2

The sort-domain and bank changes of commits 6d65791 to 0c793c2 (the lane slot freed a cycle after its pop, the tag queue, the bank prefetch buffer written in turn and key extract's output skid) change when pairs and beats move, so the nine cases were run again in a clean worktree of 0c793c2 (`python3 tb/rate/rates.py --jobs 3`). All nine pass. Every pattern case keeps the line rate with pause never asserted, a link FIFO peak of 268 words and SWAP-to-SWAP periods of 1,308.0 us (COUNT) and 924.3 us (SUM). The stride cases moved by a few microseconds of pause at most:

| Figure | 3d64c5a | 0c793c2 |
|---|---|---|
| `count_stride`, link A rate | 75.467 M keys/s | 75.467 M keys/s |
| `count_stride`, link A pause | 331 times, 1,880 us | 331 times, 1,882.7 us |
| `count_stride_both`, rates A / B | 47.016 / 47.015 M keys/s | 47.019 / 47.018 M keys/s |
| `count_stride_both`, pause A / B | 3,028 / 3,031 us | 3,029.9 / 3,032.3 us |
| `count_stride_both`, link FIFO peak A / B | 678 / 680 words | 676 / 678 words |
| `sum_stride`, pause A / B | 1,094 / 1,096 us | 1,102.2 / 1,099.6 us |
| `sum_stride`, bank 0 full | 75,520 sort cycles | 75,522 sort cycles |

The checker counted the same items as before in every case, and no key was lost or miscounted.

## Range filter, commit c6f3343

Release 1.1 adds four cases, each uniform on both links at the full rate with the filter written before the first SWAP, so batch 1 runs with the filter off and batches 2 to 4 with it on. `count_filter_half` and `sum_filter_half` pass keys inside [0, 16383] (COUNT) and [0, 4095] (SUM), about half of the uniform keys, and `count_filter_none` and `sum_filter_none` use low 1 and high 0, so inside passes nothing. All thirteen cases were run at commit c6f3343 (`python3 tb/rate/rates.py --work build/rates11 --jobs 3`, 13 passed), whose key extract logic is that of the release (the release commit ab3ed96 only adds a keep attribute for synthesis).

| Case | Link rate A / B | Pause | Link FIFO peak | Bank FIFO entries (M/s, bank 0) | SWAP-to-SWAP |
|---|---|---|---|---|---|
| `count_uniform` (filter off) | 148.840 / 148.819 M keys/s | never | 268 | 37.16 | 1,308.0 us |
| `count_filter_half` | 148.840 / 148.819 M keys/s | never | 268 | 18.65 | 1,307.9 us |
| `count_filter_none` | 148.840 / 148.819 M keys/s | never | 268 | 0.04 | 1,307.9 us |
| `sum_uniform` (filter off) | 74.420 / 74.410 M records/s | never | 268 | 18.54 | 924.3 us |
| `sum_filter_half` | 74.420 / 74.410 M records/s | never | 268 | 9.23 | 924.3 us |
| `sum_filter_none` | 74.420 / 74.410 M records/s | never | 268 | 0.00 | 924.3 us |

The filter does not slow the links. Removed keys still travel as invalid elements, so the window rate is that of the unfiltered stream, and the bank FIFOs see only the passing keys' pairs. With nothing passing they see the epoch markers alone. Every table of every batch, and each batch's removed counts, matched the model. The nine cases of release 1.0 gave the same rates, pause times and periods as at 0c793c2 (`count_stride` link A 75.467 M keys/s, `count_stride_both` 47.019 and 47.018 M keys/s).

## Findings

The only departure from the specification is the readout time. A whole READ-AND-CLEAR takes 1.274 ms (COUNT) and 0.890 ms (SUM) instead of 1.247 and 0.868 ms, and with the record read during the series the shortest batch is 1.308 ms and 0.924 ms. Each full packet takes 18 byte times more than its wire length. We have not traced which transmit states take them, and the specification's figure leaves them out.

## Not checked

- The window buffers and lane queues are not monitored, only the link and bank FIFOs.
- The link FIFO fill is the framer's own measure, cross-checked only against the committed pointer difference and not against the memory.
- Each case ran with one seed and one pair of clock offsets. The sender always reacts to pause after 64 words, so a slower sender and the full 343-word skid were not exercised.
- A SUM case with one link striding and the other uniform was not run, because one SUM link cannot overload a bank.
- The runs are not part of CI. They were made at commits 3d64c5a and 37187e5, repeated at 0c793c2, and repeated with the filter cases at c6f3343.
