# Host utility against the top level in simulation

We run the host utility `host/gisors_host.py` against `gisors_top` in Verilator with only a UDP socket between them. `tb/top/udp_bridge.cpp` opens a socket on 127.0.0.1 through DPI-C, and `tb/top/bridge_host.sv` polls it every 250 ns of simulated time. A register request from the utility goes to the device as an RGMII frame built by `rgmii_host`, and every UDP payload the device sends (register responses and result packets) goes back to the utility. The simulation runs on while the socket is idle, so the utility's own wall-clock time-outs work as against a board. The bench top is `tb/top/tb_e2e.sv`, and `tb/top/e2e.py` builds it, starts it, runs the utility's commands as separate processes and checks the outcome:

```
make -C tb/top e2e                                    # both runs, E2E_UTILITY=<path> for another copy
python3 tb/top/e2e.py count --utility <path>          # one run
python3 tb/top/e2e.py --check-only                    # the checks again on the last outputs
```

The utility runs with `--device 127.0.0.1 --timeout 5 --retries 10 --wait-limit 600`. Every utility process reaches the device from the one source IP and port of the RGMII host model, so the device's replay rule would mix the tags of two processes. The bridge therefore gives each new (socket, tag) pair its own device tag and a resend the same one. Before each run the runner reads the ID and variant through the bridge with a client of its own, so a failure of the bridge is not taken for one of the utility.

## Runs

| Run | Utility commands | Checked |
|---|---|---|
| COUNT (`VARIANT` 0, 32-word frames) | `info`, `map --shift 17 --mask 0x5ff7`, `swap`, `wait-sealed 1`, `clear 1`, `swap --batch 2`, `wait-sealed 2`, `record`, `read-clear 2`, `info` | the table file, bin by bin, against the model's `table()` of the 80 frames; the record's batch, map, flags, frames accepted and first and last sequence numbers of both links; `info` before and after; every frame committed once, in order, after SWAP 1 |
| golden (`VARIANT` 15, `GISORS_GOLDEN`) | `info`, `update flash.bin --no-wait` (`image.bit` with `--raw` in the first runs) | one accepted reboot write of 0x5A01; PROGRAMN falls between the write's request plus 65,536 ctrl cycles and its answer plus 65,538 and stays low 1,024 cycles within 1 ns; no program or erase outside block 0; the flash model's first 128 KB equal to 256 bytes of 0xFF, the image and 0xFF |

The link senders of the COUNT run hold their frames until the bench sees SWAP 1 answered with status 0, so every frame lands in batch 2 with the new map. Link A sends 40 frames of uniform 32-bit keys (sequence 100 to 139) and link B 40 frames of Zipf keys below 2^20 (sequence 65,520 wrapping to 23), both from `tests/cases/e2e/count.json`. The bench logs `links idle` once both senders are done and 15 us have passed without a commit, and the runner sends SWAP 2 only then. Our first sequence left out `clear 1`, and SWAP 2 was refused with status 1, as it must be while the retired batch is sealed and not clean:

```
FAIL count: utility swap --batch 2 exit 1, expected 0: gisors_host: refused: SWAP 2 answered status 1 (refused), 38 s
```

The update image of the golden run is a whole 16 MB flash file, 0xFF except for a variant image of 5,000 bytes at 0x000100. The variant image is 5,000 bytes from the model's xorshift generator, starting with FF FF BD B3 and with its seventh page all 0xFF (`tests/cases/e2e/golden.json`). Before the run the flash holds an older image of 9,000 bytes at 0x100, which must be erased, and the golden image's head at 0x800100.

## Results

Verilator 5.046 and Python 3.11.7 on a shared machine with a load average of about 6 on 15 cores, on commit 7f72345 with the bench files of this record added and `rtl/` unchanged. The utility was run from a copy beside a copy of `model/`, as it stood before its first commit (SHA-1 cccfab2d for the final run, 57502d8b for the earlier ones).

| Run | Utility | Requests | Simulated | Simulation (wall clock) | Run (wall clock) | Result |
|---|---|---|---|---|---|---|
| COUNT, without `clear 1` | 57502d8b | | | | 38 s | FAIL, SWAP 2 refused as above |
| COUNT | 57502d8b | 90 | 1,902 us | 95 s | 96 s | PASS |
| golden, with its build | 57502d8b | 19,045 | 107.1 ms | | 238 s | PASS |
| COUNT, `make -C tb/top e2e` | 57502d8b | 90 | 1,866 us | | 113 s | PASS |
| golden, `make -C tb/top e2e` | 57502d8b | 19,181 | 94.8 ms | 302 s | | lost log lines, below |
| golden, with its build | 57502d8b | 19,301 | 95.2 ms | | 387 s | PASS |
| COUNT, `make -C tb/top e2e`, final, with its build | cccfab2d | 90 | 1,961 us | 71 s | 88 s | PASS |
| golden, `make -C tb/top e2e`, final, with its build | cccfab2d | 19,154 | 100.6 ms | 284 s | 295 s | PASS |

The final `make -C tb/top e2e` took 6 min 23 s and printed:

```
PASS count: 2400 keys in 1119 bins equal the model, record, info and commits checked, 1961 us simulated, 88 s
PASS golden: 5000-byte image, 1 block erase and 19 page programs, flash equal over 131072 bytes, PROGRAMN 65581 ctrl cycles after the write and 1024 low, 100611 us simulated, 295 s
2 passed, 0 failed
```

The COUNT case's watchdog was then cut from 400 ms to 20 ms of simulated time, and the COUNT run passed again (1,839 us simulated, 75 s). With the new files in the tree, `make test-golden` passes 24 of 24 and `make -C tb/top test` 5 of 5.

The simulated time of a run depends on how fast the utility answers, because the simulation runs on between datagrams. The COUNT run spends most of its time in the READ-AND-CLEAR (103 result packets, 55 to 92 s of wall clock at 20 to 28 us a second). The golden run simulates about 350 us a second, and 16,384 of its 19,154 requests are page-buffer reads of the read-back, which covers the whole 64 KB block although the image fills 21 pages. The reboot write was answered 1.6 us after its request, PROGRAMN fell 65,581 ctrl cycles after the request and rose 20,480 ns later.

## Rerun at commit 4e0801b

The utility's `update` now takes only a whole flash image unless `--raw` is given, so the golden run passes a 16 MB file with the short variant image at 0x000100, and the utility programs its variant range. Both runs passed with `make -C tb/top e2e` at commit 4e0801b (utility and bench as committed there):

```
PASS count: 2400 keys in 1119 bins equal the model, record, info and commits checked, 1908 us simulated, 109 s
PASS golden: 5000-byte image, 1 block erase and 19 page programs, flash equal over 131072 bytes, PROGRAMN 65581 ctrl cycles after the write and 1024 low, 104207 us simulated, 274 s
2 passed, 0 failed
```

## Failing on bad inputs

Each check was seen to fail. The first three rows are whole runs, the others rerun the checks (`--check-only`) on an edited copy of a passing run's outputs.

| Bad input | Result |
|---|---|
| utility copy whose table file adds 1 to bin 5 | `FAIL count: 1 bins differ from the model, first bin 5: 17, expected 16` |
| utility copy that flips bit 0 of the tenth byte of the page at 0x300 and skips its own read-back compare | `FAIL golden: flash differs from the image in 1 bytes, first at 0x000309: 0xd0, expected 0xd1` |
| the simulation killed with SIGTERM during the READ-AND-CLEAR | `FAIL count: utility read-clear 2 ... exit 3, expected 0: gisors_host: no answer: no answer to the read of 0x1001 after 11 tries (the simulation had ended with exit -15)` |
| no utility at the given path | `FAIL count: no utility at .../host/gisors_host.py` |
| table file with bin 0 one higher | `FAIL count: 1 bins differ from the model, first bin 0: 1016, expected 1015` |
| record with `frames_accepted_a` 39 | `FAIL count: record of batch 2: frames_accepted_a 39, expected 40` |
| log without the eighth commit of link B | `FAIL count: link b: the commits do not match the frames sent after the first SWAP` |
| PROGRAMN rise 20 ns later | `FAIL golden: PROGRAMN pulse 20500 ns long, expected 20480 ns` |
| PROGRAMN fall 1 us later | `FAIL golden: PROGRAMN fell at 95060880 ns, outside 95058969 to 95060642 ns` |
| flash dump with one bit flipped at 0x1005 | `FAIL golden: flash differs from the image in 1 bytes, first at 0x001005: 0x4b, expected 0x5b` |
| outputs without the utility's results | `FAIL count: no results of the run: ...` |

## Lost log lines

In one golden run the bench's log lost whole 4 KB blocks in four places between about 40 and 53 ms of simulated time, 2,356 of 19,181 request lines in all. The first loss cut a line at byte 0xBA000, and the runner stopped there with a Python `ValueError`. The update itself passed, and the disk had 101 GB free. Three later runs, one of them with the free space sampled every second, lost nothing, so we do not know the cause. Other runs on the machine found the root file system full at about the same time, which may be the cause but was not confirmed. The runner now counts the request lines against the bridge's own total, and on that log it fails with `the log holds 16825 bridge requests, the bridge forwarded 19181`.

## Not checked

- The bridge loses, reorders and delays nothing, so the utility's resends, the replay of a resent write, the recovery of missing bins after a READ and the handling of duplicate packets are not exercised. The bridge's tag mapping was checked only by hand, with two sockets writing under one tag.
- SUM was not run. Neither were `update` from a running variant image, the wait for the reboot, `--no-reboot`, `reboot`, or `read` with `--first` and `--count`.
- The configuration engine is not simulated, so only the PROGRAMN pulse is seen, not the image it would load. The PROGRAMN window assumes the nominal 20 ns ctrl period, as the top-level bench does.
- No utility bug was found in these runs. Link status reads 0x8 (bit 3) while a link trains, a bit that the specification's register table does not list and that `info` does not show.

## Release 1.2: range filter, bridge faults and an update from a running image

We added five cases to the two of release 1.0. Both variants now run a batch cycle with the range filter set, each of them once more with the bridge losing, duplicating, delaying and reordering datagrams, and the field update now starts from a running COUNT image. Every case is a file in `tests/cases/e2e/` with a make target of its own, so the whole set can be repeated at any commit with one command:

```
make -C tb/top e2e                          # every case, three side by side
make -C tb/top e2e-sum_faults               # one case
make -C tb/top e2e-count_faults E2E_FLAGS="--fault-seed 7"
python3 tb/top/e2e.py --check-only update_count
```

Outputs go to `build/e2e/<case>/`, where `results.json` holds the utility's answers, `times.json` the device times below and `bridge.log` the fault decisions.

### Cases

| Case | Image | Link A | Link B | Map (shift, mask) | Filter | Read | Faults |
|---|---|---|---|---|---|---|---|
| `count` | COUNT | 40 frames of uniform 32-bit keys | 40 frames of Zipf keys below 2^20 | 17, 0x5FF7 | off | READ-AND-CLEAR | none |
| `count_filter` | COUNT | 40 frames of uniform 32-bit keys (seed 503, sequence 7 on) | 40 frames of Zipf keys below 2^20 (seed 619, sequence 65,500 wrapping) | 4, 0x7FFF | inside [37, 0xA0000000] | READ-AND-CLEAR | none |
| `count_faults` | COUNT | as `count_filter` | as `count_filter` | 4, 0x7FFF | inside [37, 0xA0000000] | READ, then CLEAR | seed 1101 |
| `sum_filter` | SUM | 40 frames of uniform keys below 2^16 (seed 727, sequence 300 on) | 40 frames of Zipf keys below 2^16 (seed 829, sequence 65,530 wrapping) | 3, 0x1FFF | outside [5, 30000] | READ-AND-CLEAR | none |
| `sum_faults` | SUM | as `sum_filter` | as `sum_filter` | 3, 0x1FFF | outside [5, 30000] | READ, then CLEAR | seed 1202 |
| `golden` | golden | silent | silent | | | | none |
| `update_count` | COUNT, golden, COUNT | training only | training only | | | | none |

All frames are 32 words, so a SUM frame carries 15 records. The batch cases run `info`, `map`, `filter set` (when the case has a filter), `swap`, `wait-sealed 1`, `clear 1`, then `swap --batch 2` once the links are idle, `wait-sealed 2`, `record`, the read and `info`. The runner compares the table file bin by bin with the model's `table()` under the case's filter (count and sum for SUM). It compares the record with the model as well: batch, map, flags 0, frames accepted and the first and last sequence numbers of both links, the filter's bounds and mode, and `removed_a` and `removed_b` from the model's `removed()` over each link's frames, with both removed saturation bits clear. The bounds were chosen so that the filter cuts into both links. In `count_filter` the Zipf link sends key 36 three times and key 37 three times, on both sides of the low bound, and bin 2 (keys 32 to 47) keeps only 37 to 47. In `sum_filter` it sends key 4 (kept) 12 times and key 5 (removed) 10 times.

The fault cases read with READ and then CLEAR, because a READ-AND-CLEAR that loses a packet cannot be repeated and the utility then fails by design (*gisors-hist operation*, Lost result packets). Their utility runs with `--timeout 1`, so each loss costs one second of wall clock and not five.

### Fault schedule

The bridge numbers the datagrams of each direction from 1, starting when the runner sends it the word `gisors-e2e faults on` after its own bridge check. Datagram n of direction d gets one uniform draw from a hash of (seed, d, n), and the rates, taken in the order loss, duplicate, delay and reorder, split the unit interval into the five outcomes with pass taking the rest. A delayed datagram is held for a second draw between the delay bounds, in wall-clock milliseconds, because the utility's time-outs are in wall clock. A reordered one is held until the next datagram in its direction is passed on and then follows it, or goes alone after `hold_ms`. A duplicate is passed on twice at once. Every decision and every release is a line of `bridge.log` with the datagram, its simulated time and its wall time, for example:

```
to_host 2 loss register tag e64a op 81 addr 0002 data 00000000 port 57263 sim 165658 wall 1449.6
to_device 3 pass register tag e64a op 01 addr 0002 data 00000000 port 57263 sim 177888 wall 2316.1
to_host 3 reorder register tag e64a op 81 addr 0002 data 00000000 port 57263 sim 179498 wall 2436.5
```

Both fault cases use these rates, with seed 1101 for COUNT and 1202 for SUM:

| Direction | Loss | Duplicate | Delay | Reorder | Delay (ms) | Hold (ms) |
|---|---|---|---|---|---|---|
| `to_device` | 0.04 | 0.03 | 0.03 | 0.03 | 20 to 600 | 1,500 |
| `to_host` | 0.04 | 0.03 | 0.03 | 0.03 | 20 to 1,500 | 1,500 |

The decision for a given datagram number is the same in every run, but which datagram gets that number is not, because the utility resends on wall-clock time-outs and result packets and status reads interleave by timing. Two runs with one seed therefore start alike and drift apart, and the final runs below lost other result packets than the earlier ones with the same seeds. Delays toward the device are kept below the utility's one-second time-out on purpose. A request delayed past its own resend and past four newer writes would be executed again (*gisors-hist interface*, Retried and late commands), and a late page-buffer or `read_first` write could then overwrite a newer one. That is a limit of the protocol, and these cases do not exercise it.

The runner parses every line of `bridge.log` and fails on one it cannot read, on a log without its `faults on` or `closed` line, and on a log in a run without a schedule. It also fails when a lost request other than a READ or READ-AND-CLEAR command is never sent again under its tag, and when a result packet was lost but the utility read no bins again. A SWAP or CLEAR that reaches the device twice under one tag and is answered 0 both times was answered from the saved responses, because running it again would be refused, and the runner counts such commands.

### Field update from a running image

The configuration engine is not simulated, so each image is a bench run of its own, and the runner plays the engine between them. What is modelled:

- The utility runs one `update flash.bin` (verbose, with its own wait for the reboot) against all three runs, on one UDP port.
- A run started with `+reboot_ends_run` stops forwarding datagrams at the falling edge of PROGRAMN, as a device does once configuration starts, and ends when the pulse is over. The pulse is checked against the accepted reboot write in every run, as in the golden case.
- At the end of a run the bench writes every flash byte that is not 0xFF, and the next run starts its flash model from that file, so the flash keeps its contents across the reboot.
- The runner picks the next image by the table in the specification (*Flash and reboot*). After a pulse from the variant image it starts the golden bench, and it fails when the golden image's head is missing at 0x800100. After a pulse from the golden image it starts the COUNT bench when the flash below 0x800000 holds exactly the image that the case wrote, and the golden bench again otherwise, as the fallback through the jump table would.
- Each run starts from power-up with the button reset, as a freshly configured device does, so its page buffer is empty and the utility's marker check sees a new image.

What is not modelled: the load itself, the CRC check of the image and the jump table, the time the device is dark (here it is the time to start the next process), the MAC and PHY link going down, and the ARP cache of a real host. The images are stand-ins, 5,000 bytes from the model's generator and a 16-byte golden head, not bitstreams. Simulated time restarts at 0 in every run.

In `update_count` the flash starts with an older image of 9,000 bytes at 0x100 and the golden head at 0x800100. The runner checks one accepted reboot write of 0x5A00 and no program or erase in the COUNT run, one accepted write of 0x5A01 and no program or erase past the covered block in the golden run, the whole flash after the golden run equal to the new image and the golden head, boot ID 0 and variant 0 in the last run, and the utility ending with `variant image running`.

### Results

Verilator 5.046 and Python 3.11.7 at commit 077ddcc with the bench files of this section added and `rtl/` and `host/` unchanged (utility SHA-1 f4a40ef6), on a shared machine with a load average of 12 to 17 on 15 cores. `make -C tb/top e2e` took 567 s and printed:

```
PASS count: 2400 keys, 0 removed by the filter, in 1119 bins equal the model, record, info and commits checked, 1810 us simulated, 117 s
PASS count_filter: 2400 keys, 794 removed by the filter, in 1323 bins equal the model, record, info and commits checked, 1842 us simulated, 119 s
PASS count_faults: 2400 keys, 794 removed by the filter, in 1323 bins equal the model, record, info and commits checked; faults to_device 3 delay register, 1 duplicate register, 6 loss register, 4 reorder register; to_host 7 delay register, 3 delay result, 8 duplicate register, 1 duplicate result, 9 loss register, 2 loss result, 3 reorder register, 3 reorder result; 19 requests sent more than once, 4 writes answered twice under one device tag, 1 of them a SWAP or CLEAR answered 0 both times; read: .../count_faults/table.txt: 32768 bins of batch 2 (1 duplicate packets ignored, bins 8960-9279, 31680-31999 read again); batch 2 cleared, 2111 us simulated, 138 s
PASS sum_filter: 1200 records, 702 removed by the filter, in 370 bins equal the model, record, info and commits checked, 1348 us simulated, 77 s
PASS sum_faults: 1200 records, 702 removed by the filter, in 370 bins equal the model, record, info and commits checked; faults to_device 2 delay register, 7 duplicate register, 13 loss register, 3 reorder register; to_host 4 delay register, 2 delay result, 4 duplicate register, 5 duplicate result, 6 loss register, 2 loss result, 5 reorder register, 3 reorder result; 27 requests sent more than once, 5 writes answered twice under one device tag, 0 of them a SWAP or CLEAR answered 0 both times; read: .../sum_faults/table.txt: 8192 bins of batch 2 (5 duplicate packets ignored, bins 4032-4143, 5264-5375 read again); batch 2 cleared, 1749 us simulated, 104 s
PASS golden: 5000-byte image, 1 block erase and 19 page programs, flash equal over 131072 bytes, PROGRAMN 65581 ctrl cycles after the write and 1024 low, page-buffer requests 1904 ns apart with at most 1 in flight, 96085 us simulated, 278 s
PASS update_count: COUNT to golden to COUNT, PROGRAMN 65581 and 65581 ctrl cycles after the reboot writes and 1024 low, 1 block erase and 18 page programs, whole flash equal to the image and the golden head, boot ID 0 at the end, 1540 + 97029 + 402 us simulated, page-buffer requests 1881 ns apart with at most 1 in flight, 289 s
7 passed, 0 failed
```

The fault runs scheduled 143 and 243 datagrams (COUNT, to the device and to the host) and 141 and 211 (SUM). The table and the record came out the same as in the runs without faults. The CLEAR of batch 1 in `count_faults` reached the device twice under one tag and was answered 0 both times, so it came from the saved responses, and such a repeated write was answered in 289 to 306 ns against 431 to 448 ns for a core write that runs. Before the final run the same cases had passed once each on an earlier state of the bench and the runner, with other fault counts (COUNT 3 result packets lost and bins 0-319, 29120-29439 and 32320-32639 read again, SUM 3 lost).

### Device time per request

The bench logs every register request at the receive pins and every response at the transmit pins. The device time is from the last nibble of the request frame to the first nibble of the response frame, in simulated time. A response frame takes 576 ns on the wire (72 bytes with the preamble), so a response that follows another one waits for it.

| Request | Case | Count | Min (ns) | Mean (ns) | Max (ns) |
|---|---|---|---|---|---|
| page-buffer write | `update_count` | 1,124 | 350.7 | 357.1 | 366.7 |
| page-buffer read | `update_count` | 16,389 | 350.7 | 357.1 | 366.7 |
| page program command (0x010, opcode 0x02) | `update_count` | 18 | 350.7 | 358.3 | 366.7 |
| block erase command (0x010, opcode 0xD8) | `update_count` | 1 | 358.7 | 358.7 | 358.7 |
| write enable command | `update_count` | 19 | 350.7 | 356.6 | 366.7 |
| flash status read (0x012) | `update_count` | 922 | 350.7 | 357.0 | 366.7 |
| flash length write (0x011) | `update_count` | 274 | 350.7 | 357.0 | 366.7 |
| reboot write | `update_count` | 2 | 358.7 | 358.7 | 358.7 |
| other shell read | `count` | 20 | 347.4 | 357.2 | 369.5 |
| core read | `count` | 66 | 428.6 | 438.6 | 449.4 |
| core write | `count` | 7 | 428.2 | 436.2 | 444.5 |
| core read, with a READ streaming | `count_faults` | 96 | 426.3 | 1,259.0 | 11,807.3 |

Every shell request takes the same 351 to 367 ns, whatever it does, because a flash command is only started by its write and busy is then polled. A core request takes about 80 ns more for the trip through the core register port. The batch status reads during a READ wait behind result packets of 1,472 bytes on the transmit side, which gives the 11.8 us maximum. The `golden` case gives the same shell figures within 1 ns.

### Windowed page-buffer writes

The windowed field update was then a version of `host/gisors_host.py` not yet committed, with `update --window N` (1 to 4, default 4). We copied it beside a copy of its `model/` (utility SHA-1 d69c172b) and ran copies of `update_count.json` named `update_window1.json` and `update_window4.json` side by side, with everything else as above:

```
python3 tb/top/e2e.py <cases>/update_window1.json --utility <copy>/host/gisors_host.py --update-option=--window --update-option=1
python3 tb/top/e2e.py <cases>/update_window4.json --utility <copy>/host/gisors_host.py
```

Both passed every check of `update_count`. The golden run is the one that programs and reads back:

| Utility | Window | Golden run (simulated) | Program stage | Read-back | Page-buffer requests apart | Page-buffer device time, mean and max | Whole update (wall clock) |
|---|---|---|---|---|---|---|---|
| repository (f4a40ef6) | none | 97,029 us | | | 1,881 ns | 357.1 ns, 366.7 ns | 286 s |
| windowed (d69c172b) | 1 | 96,062 us | 6,513 us | 87,630 us | 1,878 ns | 357.1 ns, 366.7 ns | 331 s |
| windowed (d69c172b) | 4 | 76,691 us | 5,069 us | 69,080 us | 690 ns | 588 ns, 871 ns | 283 s |

With a window of 4 the page-buffer requests reach the device 690 ns apart, close to the 672 ns that a request frame and its gap take on the wire, and up to 3 are in the device at once. The device time per request rises to a mean of 588 ns because each response now waits for the one before it, so the link and not the device sets the pace. The gain on the golden run is 20 % of its simulated time and 15 % of the utility's wall clock. It is small because the read-back spends most of its time elsewhere. Each of the 256 pages waits 166.7 us from the flash read command to the end of the SPI read and about 54 us more for the utility's busy poll to see it done, which is 57 ms of the 69 ms read-back and does not change with the window. Note that the simulated times depend on how fast the utility answers and on the load of the machine, and each configuration ran once.

### Failing on bad inputs

Each new check was seen to fail. The first three rows are live runs, the next three are direct calls of the runner's image choice, and the rest rerun the checks (`--check-only --work <copy>`) on an edited copy of a passing run's outputs.

| Bad input | Result |
|---|---|
| `count` with `--faults seed=3,to_host.loss=0.7,to_host.delay=0.5` (rates above 1, which only the bridge checks) | `FAIL count: the bridge did not open its socket: error bridge faults: fault rates of to_host add up to more than 1 or its delay range is empty` |
| `count` with `--faults seed=3,to_device.lose=0.1` | `FAIL count: fault item 'to_device.lose=0.1': expected seed=N or <to_device\|to_host>.<loss\|...>=X` |
| `count` with `--faults seed=x` | `FAIL count: fault item 'seed=x': expected seed=N or ...` |
| flash of a COUNT run without the golden head at 0x800100 | `the flash holds no golden image head at 0x800100 for the PROGRAMN pulse to load` |
| flash after the golden run with one byte changed at 0x200 | the golden image is chosen again, not COUNT |
| the good flash files of `update_count` | golden after COUNT, COUNT after golden |
| SUM table file with one sum 1 higher | `FAIL sum_filter: 1 bins differ from the model, first bin 0: 114,260310491806, expected 114,260310491805` |
| record with `removed_b` 1 lower | `FAIL count_filter: record of batch 2: removed_b 331, expected 332` |
| record with `filter_mode` 0 | `FAIL sum_filter: record of batch 2: filter_mode 0, expected 2` |
| fault log without its `closed` line | `FAIL count_faults: the fault log lacks its 'faults on' or 'closed' line` |
| fault log with `pass` misspelt on one line | `FAIL count_faults: fault log: unparsed line 'to_device 3 passed register tag 2e10 ...'` |
| fault case without its fault log | `FAIL sum_faults: no fault log of the bridge: [Errno 2] No such file or directory: ...` |
| fault log in a case without a schedule | `FAIL count: the bridge wrote a fault log although the run had no schedule` |
| read output without the re-read | `FAIL count_faults: 3 result packets were lost, but the utility read nothing again: 'table.txt: 32768 bins of batch 2'` |
| a lost request added to the fault log, never sent again | `FAIL count_faults: the request with tag beef to 0x1002 was lost and never sent again` |
| the first `pin request` line removed | `FAIL count: response at the pins to no request: 'pin response 0001 82 00 1004 159266.0 159834.0'` |
| flash after the golden run with one bit flipped at 0x12A | `FAIL update_count: flash after the update differs from the image in 1 bytes, first at 0x00012a: 0x14, expected 0x04` |
| results naming COUNT for the second run | `FAIL update_count: images ran in the order ['COUNT', 'COUNT', 'COUNT'], expected ['COUNT', 'golden', 'COUNT']` |
| a PROGRAMN fall added to the last run's log | `FAIL update_count: the last image pulsed PROGRAMN` |
| a page program added to the COUNT run's log | `FAIL update_count: the variant image's run programmed or erased the flash` |
| utility output without its last line | `FAIL update_count: the utility did not end with 'variant image running': [...]` |

The runner's parser of fault items on the command line was tightened after the final run (a value that is not a number gave a Python traceback), and `python3 tb/top/e2e.py --check-only` passed all seven cases after that change. The last row of the table failed only after a fix. The first version of that check looked for the words anywhere in the output and passed, because the verbose line `variant image running, rebooting into the golden image` holds them too. Two runs of `update_count` failed before the final one. In the first the bench wrote the PROGRAMN rise after its `done` line, and `FAIL update_count: the log does not end with a done line` followed. The bench now waits 1 ns after the rise. In the second the runner expected the golden head's two 0xFF bytes in the flash file, which holds only bytes other than 0xFF (`flash after the update differs from the image in 2 bytes, first at 0x800100: 0xff, expected 0xff`).

### Not run or not checked

- The field update and the golden case were not run with faults, and neither was a READ-AND-CLEAR. A request delayed past its resend and four newer writes was kept out of the schedule, as explained above.
- Only one seed of each fault case was run to the end. The fault counts differ between runs of one seed once the first resend has happened.
- `update` from a running SUM image, `--no-reboot`, `reboot` on its own and `read` with `--first` and `--count` were not run.
- The load of an image, its CRC and the fallback through the jump table are chosen by the runner, not simulated, and the PROGRAMN window assumes the nominal 20 ns ctrl period.
- The windowed utility was a version not yet committed, run once per window size. The committed one was run again at the release (below).

## At the release

At the release commit 81857b3 every case ran again, live, in a clean clone with `make -C tb/top e2e`, and `update_count` once more with a window of 1. All seven cases and the window-1 update passed, the fault cases included, on the seeded schedules written above:

```
PASS count: 2400 keys, 0 removed by the filter, in 1119 bins equal the model, record, info and commits checked, 1786 us simulated, 129 s
PASS count_filter: 2400 keys, 794 removed by the filter, in 1323 bins equal the model, record, info and commits checked, 1745 us simulated, 131 s
PASS count_faults: 2400 keys, 794 removed by the filter, in 1323 bins equal the model, ...; 33 requests sent more than once, 3 writes answered twice under one device tag, 1 of them a SWAP or CLEAR answered 0 both times; ... (2 duplicate packets ignored, bins 0-319, 6720-7039, 32320-32767 read again); batch 2 cleared, 2196 us simulated, 179 s
PASS sum_filter: 1200 records, 702 removed by the filter, in 370 bins equal the model, record, info and commits checked, 1269 us simulated, 115 s
PASS sum_faults: 1200 records, 702 removed by the filter, in 370 bins equal the model, ...; 39 requests sent more than once, 5 writes answered twice under one device tag, ...; (4 duplicate packets ignored, bins 3248-3359, 5040-5151, 5264-5375, 6496-6607, 7504-7615, 7728-8191 read again); batch 2 cleared, 1779 us simulated, 184 s
PASS golden: 5000-byte image, 1 block erase and 19 page programs, flash equal over 131072 bytes, PROGRAMN 65581 ctrl cycles after the write and 1024 low, page-buffer requests 697 ns apart with at most 3 in flight, 71176 us simulated, 320 s
PASS update_count: COUNT to golden to COUNT, ..., boot ID 0 at the end, 1527 + 70859 + 177 us simulated, page-buffer requests 695 ns apart with at most 3 in flight, 326 s
PASS update_count (--window=1): ..., 1534 + 92930 + 519 us simulated, page-buffer requests 1893 ns apart with at most 1 in flight, 451 s
```

In `count_faults` the bridge lost 8 requests and 14 answers (12 register answers and 2 result packets) and duplicated, delayed and reordered others, and in `sum_faults` it lost 18 requests and 10 answers. The utility sent 33 and 39 requests again and read the lost result ranges again, and both tables equal the model's. The device times at window 1 were 350.7 to 366.7 ns (mean 357.0 ns) for the 3,578 flash status reads and every other shell request, and 430.7 to 446.7 ns for core reads, as at 94bbe63. The machine ran the release run beside it (load average 10 to 22).

### The run at 94bbe63

Every case was run in a clean clone of 94bbe63, whose utility and bench are those of the release commit and whose RTL differs from it only in the SUM distributor and bank FIFO, with `make -C tb/top e2e`, and `update_count` once more with a window of 1 (`python3 tb/top/e2e.py --utility host/gisors_host.py --work build/e2e_window1 --update-option=--window=1 update_count`). The machine ran the release run and CI beside it (load average 16 to 37).

```
PASS count: 2400 keys, 0 removed by the filter, in 1119 bins equal the model, record, info and commits checked, 1731 us simulated, 219 s
PASS count_filter: 2400 keys, 794 removed by the filter, in 1323 bins equal the model, record, info and commits checked, 1836 us simulated, 232 s
FAIL count_faults: the request with tag ed27 to 0x1001 was lost and never sent again, 305 s
PASS sum_filter: 1200 records, 702 removed by the filter, in 370 bins equal the model, record, info and commits checked, 1312 us simulated, 163 s
FAIL sum_faults: the request with tag 9a4c to 0x1001 was lost and never sent again, 244 s
PASS golden: 5000-byte image, 1 block erase and 19 page programs, flash equal over 131072 bytes, PROGRAMN 65581 ctrl cycles after the write and 1024 low, page-buffer requests 698 ns apart with at most 3 in flight, 68940 us simulated, 416 s
PASS update_count: COUNT to golden to COUNT, ..., 1521 + 72463 + 507 us simulated, page-buffer requests 694 ns apart with at most 3 in flight, 340 s
```

The two fault cases failed on the runner's check and not on the device. The bridge log of `count_faults` shows the batch status read with tag ed27 sent three times. The first copy's answer was held back by a reorder, the third copy was lost, and the held answer then reached the utility, which had no reason to send the request again:

```
to_device 130 pass register tag ed27 op 01 addr 1001 ...
to_host 145 reorder register tag ed27 op 81 addr 1001 data 30000003 ...
to_device 131 pass register tag ed27 op 01 addr 1001 ...
to_device 132 loss register tag ed27 op 01 addr 1001 ...
to_host 145 released behind register tag ed27 op 81 addr 1001 data 30000003 ...
to_host 147 pass register tag ed27 op 81 addr 1001 data 30000003 ...
```

The check now also accepts a lost request whose tag was answered (commit 6faca16). Both cases then passed on their own logs with `--check-only`, their tables equal to the model's, with 20 requests lost towards the device in `sum_faults` and the result ranges read again in both. A bridge log of `count_faults` with every answer to ed27 removed still fails with the message above. The fault cases were not run live again after that change.

| Update from COUNT | Golden run (simulated) | Page-buffer requests apart | In flight at most | Whole run (wall clock) |
|---|---|---|---|---|
| window 1 | 92,413 us | 1,894 ns | 1 | 515 s |
| window 4 (default) | 72,463 us | 694 ns | 3 | 340 s |

The device times of `update_count` at window 4 were 350.7 to 366.7 ns (mean 357.1 ns) for the 3,663 flash status reads, 274 length writes, 256 read commands, 19 write enables, 18 page programs and the block erase, 430.7 ns for core reads, and 350.7 to 870.7 ns (mean 544 and 565 ns) for page-buffer writes and reads, which wait behind the response before them.
