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

## Release 1.3: field operations under faults

The field update and READ-AND-CLEAR are the two operations that can least afford a lost datagram, so we ran both against the RTL with the bridge's faults aimed at them. An update from a running SUM image joins `update_count`, the update runs from the golden image and from both running variants under faults, two cases hold back a copy of a program or an erase until the device runs it a second time, and eight cases read with READ-AND-CLEAR while the bridge loses or copies the command, its answer or a result packet. Every fault case runs on two seeds. The runs found one fault of the utility, one hazard of the protocol that the utility can repair but not prevent, and one fault of the runner's own checks.

### Bridge

The bridge now sorts every datagram into a kind before it decides its fate. An answer takes the kind of the request it answers, which the bridge keeps with the request's device tag.

| Kind | Datagrams |
|---|---|
| `page_write`, `page_read` | writes and reads of 0x020 to 0x05F |
| `program`, `erase`, `write_enable`, `flash_read`, `flash_command` | writes of 0x010 by opcode (0x02, 0xD8 or 0x20, 0x06, 0x03, any other) |
| `length`, `flash_status`, `reboot` | writes of 0x011, reads of 0x012, writes of 0x060 |
| `swap`, `read`, `read_clear`, `clear`, `command` | writes of core 0x000 by opcode |
| `core_read`, `core_write`, `shell_read`, `shell_write` | every other request |
| `result` | result packets |

A schedule can aim its random faults at some kinds (`aim`) or keep them off some (`spare`), and an event aims one fault at the n-th datagram of a kind in one direction. Every event counts every datagram of its kind, whether another event acted on it or not, so one event never shifts another.

| Event | Effect |
|---|---|
| `loss` | the datagram is lost |
| `duplicate` | the datagram is passed on twice at once |
| `late_writes:N` | the datagram is passed on, and a copy is held until N newer writes have reached the device, then sent right behind the last of them |
| `late_answered:N` | as `late_writes`, but the copy waits until the device has answered the N-th write |
| `late_results:N` | the datagram is passed on, and a copy is held until N result packets have gone to the host |

A newer write counts once however often the utility resends it, so the place where a late copy lands depends only on the utility's order of requests. The schedule and every decision go to `bridge.log` as before, for example for the late copy of `golden_late_program`:

```
schedule event to_device program 2 late_answered 66
to_device 201 late register tag a5ab op 02 addr 0010 data 02000200 port 49425 sim 4866221 wall 17850.5
to_device 293 pass register tag a601 op 02 addr 0010 data 06000000 port 49425 sim 6366091 wall 23425.6
to_device 201 released late register tag a5ab op 02 addr 0010 data 02000200 port 49425 sim 6367722 wall 23431.7
```

A case file can give `"seeds": [a, b]` in place of one seed, and the runner makes a run of each, named `case@seed` with its outputs in `build/e2e/<case>@<seed>/`. `make -C tb/top e2e` runs every run of every case, `E2E_JOBS` (12 by default) side by side with the update cases first, and `make -C tb/top e2e-<case>` runs the seeds of one case.

### Cases

| Case | Image at the start | Operation | Faults | Seeds |
|---|---|---|---|---|
| `update_sum` | SUM | `update` | none | |
| `golden_faults` | golden | `update --no-wait` | update schedule | 2101, 2102 |
| `update_count_faults` | COUNT | `update` | update schedule | 2201, 2202 |
| `update_sum_faults` | SUM | `update` | update schedule | 2501, 2502 |
| `golden_late_program` | golden | `update --no-wait` | update schedule, and a copy of the second program request held back for 66 newer writes and until the last is answered | 2301, 2302 |
| `golden_late_erase` | golden | `update --no-wait` | update schedule, and a copy of the second erase request held back for 200 newer writes and until the last is answered | 2401, 2402 |
| `count_faults`, `sum_faults` | COUNT, SUM | READ, then CLEAR | as in release 1.2 | 1101, 1103 and 1202, 1204 |
| `count_rac_answer`, `sum_rac_answer` | COUNT, SUM | READ-AND-CLEAR | READ-AND-CLEAR schedule, and the command's answer lost | 3101, 3102 and 3201, 3202 |
| `count_rac_packet`, `sum_rac_packet` | COUNT, SUM | READ-AND-CLEAR | READ-AND-CLEAR schedule, and the 40th result packet lost | 3111, 3112 and 3211, 3212 |
| `count_rac_copy`, `sum_rac_copy` | COUNT, SUM | READ-AND-CLEAR | READ-AND-CLEAR schedule, the command sent twice and the first answer lost | 3121, 3122 and 3221, 3222 |
| `count_rac_late_copy`, `sum_rac_late_copy` | COUNT, SUM | READ-AND-CLEAR | READ-AND-CLEAR schedule, a copy of the command held back until the last result packet (103 in COUNT, 74 in SUM) and the first answer lost | 3131, 3132 and 3231, 3232 |

The update cases use the image and flash contents of `golden` and `update_count` (`update_sum` a SUM image of its own, seed 67 with pages 2 and 9 blank), and the batch cases the frames, map and filter of `count_filter` and `sum_filter`. The update schedule keeps the rates of release 1.2 in both directions (loss 0.04, duplicate 0.03, delay 0.03 and reorder 0.03, delays of 20 to 600 ms toward the device and 20 to 1,500 ms toward the host, hold 1,500 ms) and aims them at `page_write`, `program`, `erase`, `write_enable`, `length` and `reboot`. Its events lose the first erase request and the first erase answer, send the third program request twice, lose the fifth program answer and lose the first reboot request and the first reboot answer. Each image of an update from a running image runs with a bridge of its own, so the reboot events act on both reboots. The READ-AND-CLEAR schedule keeps the same rates on every kind but `read_clear` and `result`, so that only its events touch the read. The utility runs with `--timeout 1` in every fault case.

The late copies are placed where they do harm. In `golden_late_program` the copy is of the second program datagram, normally the program of page 0x200. The 66 newer writes after it are then the 64 page-buffer writes, the length and the write enable of page 0x300, and the copy reaches the device once the write enable is done and before the utility's own program. In `golden_late_erase` the first erase request is lost, so the second is the one that runs, and the 200 newer writes take the copy past the programs of pages 0x100 and 0x200 to the write enable of page 0x300.

The late copy of a READ-AND-CLEAR must arrive while the utility still waits for the command's answer. On a board the whole table streams in about 1.2 ms and the utility waits 2.2 s (the default `--timeout 0.2` and `--retries 10`), but on the bench the utility's `read-clear` took 67 to 105 s of wall clock, nearly all of it the stream. The two `*_rac_late_copy` cases therefore run the utility with `--retries 200`, which restores the board's order.

### Checks

A READ-AND-CLEAR under faults must end in one of two ways. If the bridge lost no result packet of the batch, the utility must exit 0 and write the model's table. If it lost one, the utility must exit with a nonzero status, write no table file and name exactly the lost bins, which the runner works out from the packets' first bins in `bridge.log`. In every batch case the utility must send exactly one READ-AND-CLEAR or exactly one CLEAR of batch 2 (copies under one device tag are one request), and the device must accept at most one READ-AND-CLEAR. The result line lists the device's answers to the command and its copies with what the bridge did to each.

The update cases keep every check of `golden` and `update_count` and add three. A reboot write that is resent under its device tag and answered from the replay store counts as one reboot. A page that the flash model programmed twice (write enabled and not busy) with no erase of its block in between fails the run, whatever the flash holds at the end. The flash model's complaint of a program or erase without a write enable fails the run unless the bridge released a late copy, because the utility always enables the write first. A run that ends with the flash equal to the file after a page was programmed twice therefore still fails, and its line says that the other checks passed.

### Results

Verilator 5.046 and Python 3.11.7, on commit 089adb5 with the changes of this section in the working tree and `rtl/` unchanged (utility SHA-1 e2a41969, runner ee84aa90, bridge 558bbc08). `make -C tb/top e2e` ran all 36 runs of the 21 cases, 12 side by side, twice. The first time, with a runner (fc4f0f0a) whose result text differed only in wording, it took 14 min 6 s, and the second, with the files as they stand, 16 min 59 s. Other jobs shared the machine both times, and its load average was 23 to 26 during a rehearsal run just before the first and 28.8 halfway through the second. Both runs gave 34 passes and the same two failures. The second printed these lines, which we shorten at the fault counts (given in the table below) and at the table file's path:

```
PASS count: 2400 keys, 0 removed by the filter, in 1119 bins equal the model, record, info and commits checked, batch 2 cleared once, 1803 us simulated, 137 s
PASS count_faults@1101: 2400 keys, 794 removed by the filter, in 1323 bins equal the model, record, info and commits checked, batch 2 cleared once; faults ...; 70 requests sent more than once, 8 writes answered twice under one device tag, 1 of them a SWAP or CLEAR answered 0 both times; read: table.txt: 32768 bins of batch 2 (1 duplicate packets ignored, bins 0-319, 8960-9279, 17600-17919, 19520-19839, 20800-21119, 26240-26559, 31680-32767 read again); batch 2 cleared, 2279 us simulated, 266 s
PASS count_faults@1103: 2400 keys, 794 removed by the filter, in 1323 bins equal the model, record, info and commits checked, batch 2 cleared once; faults ...; 72 requests sent more than once, 8 writes answered twice under one device tag, 0 of them a SWAP or CLEAR answered 0 both times; read: table.txt: 32768 bins of batch 2 (4 duplicate packets ignored, bins 17600-17919, 19200-19519, 21760-22079, 24960-25279, 29440-29759, 31680-32767, 32640-32767 read again); batch 2 cleared, 2146 us simulated, 314 s
PASS count_filter: 2400 keys, 794 removed by the filter, in 1323 bins equal the model, record, info and commits checked, batch 2 cleared once, 1821 us simulated, 135 s
PASS count_rac_answer@3101: 2400 keys, 794 removed by the filter, in 1323 bins equal the model, record, info and commits checked, batch 2 cleared once, READ-AND-CLEAR answered 0 lost; faults ...; 62 requests sent more than once, 1 writes answered twice under one device tag, 1 of them a SWAP or CLEAR answered 0 both times; read: table.txt: 32768 bins of batch 2, 1873 us simulated, 272 s
PASS count_rac_answer@3102: 2400 keys, 794 removed by the filter, in 1323 bins equal the model, record, info and commits checked, batch 2 cleared once, READ-AND-CLEAR answered 0 lost; faults ...; 60 requests sent more than once, 1 writes answered twice under one device tag, 0 of them a SWAP or CLEAR answered 0 both times; read: table.txt: 32768 bins of batch 2, 1888 us simulated, 267 s
PASS count_rac_copy@3121: 2400 keys, 794 removed by the filter, in 1323 bins equal the model, record, info and commits checked, batch 2 cleared once, READ-AND-CLEAR answered 0 lost, 3 passed; faults ...; 61 requests sent more than once, 5 writes answered twice under one device tag, 3 of them a SWAP or CLEAR answered 0 both times; read: table.txt: 32768 bins of batch 2, 1877 us simulated, 266 s
PASS count_rac_copy@3122: 2400 keys, 794 removed by the filter, in 1323 bins equal the model, record, info and commits checked, batch 2 cleared once, READ-AND-CLEAR answered 0 lost, 3 passed; faults ...; 62 requests sent more than once, 1 writes answered twice under one device tag, 0 of them a SWAP or CLEAR answered 0 both times; read: table.txt: 32768 bins of batch 2, 1892 us simulated, 277 s
PASS count_rac_late_copy@3131: 2400 keys, 794 removed by the filter, in 1323 bins equal the model, record, info and commits checked, batch 2 cleared once, READ-AND-CLEAR answered 0 lost, 1 passed; faults ...; 17 requests sent more than once, 2 writes answered twice under one device tag, 1 of them a SWAP or CLEAR answered 0 both times; read: table.txt: 32768 bins of batch 2, 1830 us simulated, 257 s
PASS count_rac_late_copy@3132: 2400 keys, 794 removed by the filter, in 1323 bins equal the model, record, info and commits checked, batch 2 cleared once, READ-AND-CLEAR answered 0 lost, 1 passed; faults ...; 14 requests sent more than once, 1 writes answered twice under one device tag, 0 of them a SWAP or CLEAR answered 0 both times; read: table.txt: 32768 bins of batch 2, 1843 us simulated, 253 s
PASS count_rac_packet@3111: 2400 keys, bins 12480-12799 lost on the wire, read-clear exit 1 naming them and no table file, batch 2 cleared once, READ-AND-CLEAR answered 0 passed; faults ..., 2004 us simulated, 238 s
PASS count_rac_packet@3112: 2400 keys, bins 12480-12799 lost on the wire, read-clear exit 1 naming them and no table file, batch 2 cleared once, READ-AND-CLEAR answered 0 passed; faults ..., 2014 us simulated, 240 s
PASS golden: 5000-byte image, 1 block erase and 19 page programs, flash equal over 131072 bytes, PROGRAMN 65581 ctrl cycles after the write and 1024 low, page-buffer requests 691 ns apart with at most 3 in flight, 68226 us simulated, 429 s
PASS golden_faults@2101: 5000-byte image, 1 block erase and 19 page programs, flash equal over 131072 bytes, PROGRAMN 65580 ctrl cycles after the write and 1024 low, page-buffer requests 2388 ns apart with at most 3 in flight; faults ..., 113026 us simulated, 460 s
PASS golden_faults@2102: 5000-byte image, 1 block erase and 19 page programs, flash equal over 131072 bytes, PROGRAMN 65580 ctrl cycles after the write and 1024 low, page-buffer requests 2291 ns apart with at most 3 in flight; faults ..., 105846 us simulated, 406 s
PASS golden_late_erase@2401: 5000-byte image, 3 block erase and 37 page programs, flash equal over 131072 bytes, PROGRAMN 65581 ctrl cycles after the write and 1024 low, page-buffer requests 4179 ns apart with at most 3 in flight; 1 late copy released (tag e30b op 02 addr 0010 data d8000000) behind tag e408 op 02 addr 0010 data 06000000, 1 program or erase ignored by the flash for want of a write enable; faults ..., 149089 us simulated, 682 s
PASS golden_late_erase@2402: 5000-byte image, 3 block erase and 37 page programs, flash equal over 131072 bytes, PROGRAMN 65581 ctrl cycles after the write and 1024 low, page-buffer requests 3974 ns apart with at most 3 in flight; 1 late copy released (tag 9135 op 02 addr 0010 data d8000000) behind tag 9236 op 02 addr 0010 data 06000000, 1 program or erase ignored by the flash for want of a write enable; faults ..., 147927 us simulated, 672 s
FAIL golden_late_program@2301: page 0x000200 programmed twice with no erase between, the second time at 6535300 ns (1 such programs); the other checks passed: 5000-byte image, 2 block erase and 38 page programs, flash equal over 131072 bytes, PROGRAMN 65581 ctrl cycles after the write and 1024 low, page-buffer requests 4059 ns apart with at most 3 in flight; 1 late copy released (tag a5ab op 02 addr 0010 data 02000200) behind tag a601 op 02 addr 0010 data 06000000, 1 program or erase ignored by the flash for want of a write enable; faults ..., 699 s
FAIL golden_late_program@2302: page 0x000100 programmed twice with no erase between, the second time at 6299880 ns (1 such programs); the other checks passed: 5000-byte image, 2 block erase and 38 page programs, flash equal over 131072 bytes, PROGRAMN 65581 ctrl cycles after the write and 1024 low, page-buffer requests 4127 ns apart with at most 3 in flight; 1 late copy released (tag 7c53 op 02 addr 0010 data 02000100) behind tag 7c96 op 02 addr 0010 data 06000000, 1 program or erase ignored by the flash for want of a write enable; faults ..., 697 s
PASS sum_faults@1202: 1200 records, 702 removed by the filter, in 370 bins equal the model, record, info and commits checked, batch 2 cleared once; faults ...; 40 requests sent more than once, 4 writes answered twice under one device tag, 0 of them a SWAP or CLEAR answered 0 both times; read: table.txt: 8192 bins of batch 2 (2 duplicate packets ignored, bins 2240-2351, 3024-3135, 6720-6831, 7840-8191, 3024-3135 read again); batch 2 cleared, 1691 us simulated, 206 s
PASS sum_faults@1204: 1200 records, 702 removed by the filter, in 370 bins equal the model, record, info and commits checked, batch 2 cleared once; faults ...; 28 requests sent more than once, 3 writes answered twice under one device tag, 0 of them a SWAP or CLEAR answered 0 both times; read: table.txt: 8192 bins of batch 2 (1 duplicate packets ignored, bins 1680-1791, 3696-3807, 6832-6943, 7504-7615, 7728-8191 read again); batch 2 cleared, 1523 us simulated, 181 s
PASS sum_filter: 1200 records, 702 removed by the filter, in 370 bins equal the model, record, info and commits checked, batch 2 cleared once, 1340 us simulated, 102 s
PASS sum_rac_answer@3201: 1200 records, 702 removed by the filter, in 370 bins equal the model, record, info and commits checked, batch 2 cleared once, READ-AND-CLEAR answered 0 lost; faults ...; 29 requests sent more than once, 2 writes answered twice under one device tag, 2 of them a SWAP or CLEAR answered 0 both times; read: table.txt: 8192 bins of batch 2, 1379 us simulated, 177 s
PASS sum_rac_answer@3202: 1200 records, 702 removed by the filter, in 370 bins equal the model, record, info and commits checked, batch 2 cleared once, READ-AND-CLEAR answered 0 lost; faults ...; 17 requests sent more than once, 0 writes answered twice under one device tag, 0 of them a SWAP or CLEAR answered 0 both times; read: table.txt: 8192 bins of batch 2, 1314 us simulated, 157 s
PASS sum_rac_copy@3221: 1200 records, 702 removed by the filter, in 370 bins equal the model, record, info and commits checked, batch 2 cleared once, READ-AND-CLEAR answered 0 lost, 3 passed; faults ...; 31 requests sent more than once, 3 writes answered twice under one device tag, 0 of them a SWAP or CLEAR answered 0 both times; read: table.txt: 8192 bins of batch 2, 1434 us simulated, 169 s
PASS sum_rac_copy@3222: 1200 records, 702 removed by the filter, in 370 bins equal the model, record, info and commits checked, batch 2 cleared once, READ-AND-CLEAR answered 0 lost, 3 passed; faults ...; 26 requests sent more than once, 2 writes answered twice under one device tag, 0 of them a SWAP or CLEAR answered 0 both times; read: table.txt: 8192 bins of batch 2, 1365 us simulated, 161 s
PASS sum_rac_late_copy@3231: 1200 records, 702 removed by the filter, in 370 bins equal the model, record, info and commits checked, batch 2 cleared once, READ-AND-CLEAR answered 0 lost, 1 passed; faults ...; 17 requests sent more than once, 3 writes answered twice under one device tag, 0 of them a SWAP or CLEAR answered 0 both times; read: table.txt: 8192 bins of batch 2, 1381 us simulated, 159 s
PASS sum_rac_late_copy@3232: 1200 records, 702 removed by the filter, in 370 bins equal the model, record, info and commits checked, batch 2 cleared once, READ-AND-CLEAR answered 0 lost, 1 passed; faults ...; 9 requests sent more than once, 3 writes answered twice under one device tag, 2 of them a SWAP or CLEAR answered 0 both times; read: table.txt: 8192 bins of batch 2, 1337 us simulated, 149 s
PASS sum_rac_packet@3211: 1200 records, bins 4368-4479 lost on the wire, read-clear exit 1 naming them and no table file, batch 2 cleared once, READ-AND-CLEAR answered 0 passed; faults ..., 1535 us simulated, 166 s
PASS sum_rac_packet@3212: 1200 records, bins 4368-4479 lost on the wire, read-clear exit 1 naming them and no table file, batch 2 cleared once, READ-AND-CLEAR answered 0 passed; faults ..., 1541 us simulated, 140 s
PASS update_count: COUNT to golden to COUNT, PROGRAMN 65581 and 65581 ctrl cycles after the reboot writes and 1024 low, 1 block erase and 18 page programs, whole flash equal to the image and the golden head, boot ID 0 at the end, 1531 + 74375 + 346 us simulated, page-buffer requests 690 ns apart with at most 3 in flight, 299 s
PASS update_count_faults@2201: COUNT to golden to COUNT, PROGRAMN 65581 and 65581 ctrl cycles after the reboot writes and 1024 low, 1 block erase and 18 page programs, whole flash equal to the image and the golden head, boot ID 0 at the end, 1593 + 107726 + 176 us simulated, page-buffer requests 2410 ns apart with at most 3 in flight; faults ..., 471 s
PASS update_count_faults@2202: COUNT to golden to COUNT, PROGRAMN 65581 and 65581 ctrl cycles after the reboot writes and 1024 low, 1 block erase and 18 page programs, whole flash equal to the image and the golden head, boot ID 0 at the end, 1596 + 104475 + 181 us simulated, page-buffer requests 2288 ns apart with at most 3 in flight; faults ..., 451 s
PASS update_sum: SUM to golden to SUM, PROGRAMN 65581 and 65581 ctrl cycles after the reboot writes and 1024 low, 1 block erase and 18 page programs, whole flash equal to the image and the golden head, boot ID 0 at the end, 1464 + 73686 + 327 us simulated, page-buffer requests 690 ns apart with at most 3 in flight, 297 s
PASS update_sum_faults@2501: SUM to golden to SUM, PROGRAMN 65581 and 65581 ctrl cycles after the reboot writes and 1024 low, 1 block erase and 18 page programs, whole flash equal to the image and the golden head, boot ID 0 at the end, 1523 + 110957 + 139 us simulated, page-buffer requests 2815 ns apart with at most 3 in flight; faults ..., 495 s
PASS update_sum_faults@2502: SUM to golden to SUM, PROGRAMN 65581 and 65580 ctrl cycles after the reboot writes and 1024 low, 1 block erase and 18 page programs, whole flash equal to the image and the golden head, boot ID 0 at the end, 1577 + 102447 + 109 us simulated, page-buffer requests 2217 ns apart with at most 3 in flight; faults ..., 424 s
34 passed, 2 failed
```

Both failures are `golden_late_program`, and they are the hazard described under Findings, not a fault of the utility that it could fix. On seed 2301 the late copy was of the program of page 0x200, as planned. On seed 2302 the answer to the program of page 0x100 was held back by a reorder and the utility sent that program again, so the second program datagram was the resend, and its copy programmed page 0x100 a second time behind the write enable of page 0x200.

The bridge's decisions in the second run, summed over the images of an update:

| Run | Lost toward the device | Duplicated | Delayed | Reordered | Lost toward the host | Duplicated | Delayed | Reordered |
|---|---|---|---|---|---|---|---|---|
| `count_faults@1101` | 11 | 7 | 4 | 7 | 21 | 11 | 19 | 7 |
| `count_faults@1103` | 8 | 9 | 9 | 4 | 21 | 11 | 10 | 14 |
| `count_rac_answer@3101` | 13 | 11 | 5 | 10 | 8 | 11 | 9 | 9 |
| `count_rac_answer@3102` | 9 | 2 | 7 | 9 | 9 | 12 | 6 | 11 |
| `count_rac_copy@3121` | 2 | 8 | 8 | 8 | 10 | 6 | 8 | 5 |
| `count_rac_copy@3122` | 8 | 8 | 6 | 6 | 11 | 9 | 6 | 7 |
| `count_rac_late_copy@3131` | 6 | 3 | 2 | 3 | 3 | 2 | 5 | 7 |
| `count_rac_late_copy@3132` | 3 | 3 | 2 | 4 | 4 | 8 | 5 | 6 |
| `count_rac_packet@3111` | 7 | 8 | 9 | 8 | 10 | 5 | 10 | 7 |
| `count_rac_packet@3112` | 6 | 7 | 7 | 9 | 14 | 7 | 6 | 6 |
| `golden_faults@2101` | 80 | 52 | 45 | 50 | 63 | 43 | 52 | 53 |
| `golden_faults@2102` | 51 | 54 | 50 | 40 | 69 | 51 | 45 | 45 |
| `golden_late_erase@2401` | 130 | 100 | 96 | 95 | 129 | 87 | 95 | 73 |
| `golden_late_erase@2402` | 141 | 92 | 86 | 88 | 121 | 86 | 92 | 96 |
| `golden_late_program@2301` | 130 | 116 | 88 | 83 | 137 | 97 | 86 | 96 |
| `golden_late_program@2302` | 120 | 84 | 102 | 97 | 132 | 107 | 87 | 78 |
| `sum_faults@1202` | 18 | 8 | 4 | 6 | 10 | 12 | 8 | 10 |
| `sum_faults@1204` | 4 | 7 | 8 | 6 | 9 | 9 | 7 | 9 |
| `sum_rac_answer@3201` | 9 | 6 | 9 | 6 | 12 | 4 | 5 | 2 |
| `sum_rac_answer@3202` | 6 | 5 | 4 | 6 | 3 | 7 | 4 | 4 |
| `sum_rac_copy@3221` | 8 | 6 | 9 | 8 | 12 | 9 | 1 | 10 |
| `sum_rac_copy@3222` | 7 | 6 | 4 | 2 | 10 | 6 | 2 | 5 |
| `sum_rac_late_copy@3231` | 7 | 6 | 1 | 5 | 6 | 1 | 1 | 4 |
| `sum_rac_late_copy@3232` | 4 | 2 | 3 | 1 | 5 | 4 | 4 | 2 |
| `sum_rac_packet@3211` | 13 | 6 | 2 | 7 | 9 | 8 | 3 | 9 |
| `sum_rac_packet@3212` | 12 | 9 | 5 | 2 | 6 | 5 | 3 | 2 |
| `update_count_faults@2201` | 70 | 45 | 56 | 49 | 62 | 50 | 41 | 45 |
| `update_count_faults@2202` | 63 | 41 | 51 | 46 | 52 | 47 | 50 | 46 |
| `update_sum_faults@2501` | 79 | 47 | 49 | 48 | 80 | 32 | 48 | 41 |
| `update_sum_faults@2502` | 64 | 48 | 46 | 57 | 60 | 47 | 43 | 45 |

Every update under faults took between 406 and 699 s against 297 to 429 s without, and the golden image's stage between 102 and 149 ms of simulated time against 68 to 74 ms, because each lost page-buffer access costs a one-second time-out of the utility while the simulation runs on. The late-copy cases take longest because the repair programs and reads the block a second time.

### Findings

**A refused copy of a READ-AND-CLEAR was taken as its outcome.** When the network delivers a READ-AND-CLEAR twice and loses the first answer, the copy's answer is the only one the utility gets. A copy that arrives after the read has finished finds the table clean and is refused with status 1, and the utility as committed (d69c172b) then stopped with exit 1 although every result packet had arrived, so the table was cleared and lost. The committed utility failed all four `*_rac_late_copy` runs with the final bridge:

```
FAIL count_rac_late_copy@3131: every result packet reached the utility, but read-clear exit 1: gisors_host: refused: READ-AND-CLEAR 2 answered status 1 (refused), 133 s
FAIL count_rac_late_copy@3132: every result packet reached the utility, but read-clear exit 1: gisors_host: refused: READ-AND-CLEAR 2 answered status 1 (refused), 133 s
FAIL sum_rac_late_copy@3231: every result packet reached the utility, but read-clear exit 1: gisors_host: refused: READ-AND-CLEAR 2 answered status 1 (refused), 99 s
FAIL sum_rac_late_copy@3232: every result packet reached the utility, but read-clear exit 1: gisors_host: refused: READ-AND-CLEAR 2 answered status 1 (refused), 92 s
```

The utility now takes a status 1 answer to READ-AND-CLEAR as a refusal only when no packet of the read arrives, and otherwise collects the packets and writes the table. A status 2 answer, and a refused READ, still stop at once. All four runs pass with the change (above). A copy that meets the running read is answered status 3, which the utility already treated as a read that may have run, and the `*_rac_copy` runs pass with and without the change. Two host tests (`test_read_clear_answered_only_by_its_copy`, running and finished, on both variants) and one for a refusal without packets cover this against the stand-in device.

**A late copy of a program or erase that lands behind a write enable changes the flash.** The device runs a copy again once four newer writes have replaced its saved response (*gisors-hist interface*, Retried and late commands), and the flash carries it out whenever its write enable is set. In `golden_late_program` the copy of the program of page 0x200 reaches the device just after the write enable of page 0x300. The flash programs page 0x200 a second time with page 0x300's data, clears its write enable, and ignores the utility's own program of page 0x300, which arrives while the copy's program is busy and is run once busy clears. The flash model's log of seed 2301 in the second final run:

```
flash 06 000000 1 0 0 4865960
flash 02 000200 260 1 0 5033580
flash 06 000000 1 0 0 6367700
flash 02 000200 260 1 0 6535300
flash 02 000300 260 0 0 6800780
error flash program without write enable
```

In `golden_late_erase` the copy of the block erase lands behind the write enable of page 0x300 and wipes pages 0x100 and 0x200, and page 0x300 is ignored in the same way. The committed utility found the difference in its read-back and stopped with exit 1 and no reboot, with the flash wrong and the golden image running, on all four runs:

```
FAIL golden_late_program@2301: utility update .../flash.bin --no-wait exit 1, expected 0: gisors_host: flash read back 0x30 at 0x000200, image has 0x31, 162 s
FAIL golden_late_program@2302: utility update .../flash.bin --no-wait exit 1, expected 0: gisors_host: flash read back 0x30 at 0x000200, image has 0x31, 164 s
FAIL golden_late_erase@2401: utility update .../flash.bin --no-wait exit 1, expected 0: gisors_host: flash read back 0xff at 0x000102, image has 0xbd, 152 s
FAIL golden_late_erase@2402: utility update .../flash.bin --no-wait exit 1, expected 0: gisors_host: flash read back 0xff at 0x000102, image has 0xbd, 143 s
```

No choice of window, tag or order keeps the device from running the copy, because it is the same datagram as the original. The utility now repairs what the copy did. A block that differs in the read-back is erased and programmed again, and the whole range is read back once more, up to two repairs, before the update reboots. It prints `block 0x000000 written again after a read-back difference at 0x000200`. Both `golden_late_erase` runs now pass with the flash equal to the file. Both `golden_late_program` runs end with the flash equal to the file as well, but they still fail, because page 0x200 was programmed twice with no erase between before the repair, and that cannot be fixed in the utility. We keep the case failing. A fix needs the device to tell a late copy from a new request for longer than four writes, and the shell is frozen. The three host tests `test_update_repairs_a_block_after_a_late_program`, `..._after_a_late_erase` and `test_update_stops_when_a_block_stays_wrong` cover the repair against the stand-in device.

The same change alters two host tests of release 1.2 whose expectation was the old stop on a read-back difference. `test_update_stops_on_read_back_mismatch` (a cell that is wrong on every program) became `test_update_stops_when_a_block_stays_wrong`, which now expects two repairs before the stop, and `test_late_duplicate_past_the_replay_store_is_caught_by_the_read_back` (a late page-buffer write) became `..._is_repaired_after_the_read_back`, which now expects the repair and a reboot.

**The runner counted a replayed reboot answer as a second reboot.** With the first reboot request lost and the first answer lost, the utility's third send reaches the device under the same device tag and is answered from the replay store. The runner's PROGRAMN check counted both status 0 answers as accepted reboots. Run through the check of commit 089adb5, the log of `golden_faults@2101` of our first run of the set gives

```
FAIL expected one accepted reboot write of 0x5a01 and one PROGRAMN pulse, saw ['0x5a01', '0x5a01'] accepted, 1 falls and 1 rises
```

The check now counts one accepted reboot per device tag.

**Where a late copy lands on the bench.** Three earlier versions of the late copy did not reach the flash with its write enable set, and their runs passed without showing the hazard. In our first run of the set, which we stopped part way (`late_writes`, which then counted the original among the newer writes), the copy came one write early, behind the length write, and the flash ignored it for want of a write enable. In the rehearsal run before the final one the copy came right behind the write enable, while the controller was still sending it, and was answered status 3 and not run. A third version sent it 20 us of simulated time after the write enable, where the program's copy met the utility's own program and was answered status 3 as well, and we stopped those two runs. On the bench the utility's own program follows the write enable's answer within about 250 ns of simulated time, so the copy must arrive in that gap. `late_answered` sends it when the device answers the write enable, ahead of the utility's program. On a board the gap is a whole round trip (200 us), so a late copy has far more room there than on the bench.

### Checks seen failing

The first four rows are live runs with the committed utility or a broken copy of it (`tb/top/broken_utility.py`). The broken copies ran with the bridge of our first run of the set, whose losses of an answer or a result packet work as they do now. The others rerun the checks (`--check-only --work <copy>`) on an edited copy of the outputs of `golden_faults@2101` from our first run of the set, or call the runner directly.

| Bad input | Result |
|---|---|
| committed utility, `count_rac_late_copy@3131` | `FAIL count_rac_late_copy@3131: every result packet reached the utility, but read-clear exit 1: gisors_host: refused: READ-AND-CLEAR 2 answered status 1 (refused)` |
| `lost_bins_as_zero` (writes the lost bins as zeros and exits 0), `count_rac_packet@3111` | `FAIL count_rac_packet@3111: the bridge lost result packets of bins 12480-12799, but read-clear exit 0 and a table file was written` |
| `lost_bins_misnamed` (names the lost bins one bin off), `count_rac_packet@3111` | `FAIL count_rac_packet@3111: read-clear exit 1 without naming the lost bins 12480-12799: gisors_host: READ-AND-CLEAR 2 lost bins 12481-12800, which cannot be read again because the table is clean` |
| `clear_after_read_clear` (sends CLEAR after its READ-AND-CLEAR), `count_rac_answer@3101` | `FAIL count_rac_answer@3101: batch 2 cleared more than once or not as the case reads it: the utility sent ['READ-AND-CLEAR', 'CLEAR'], and 1 READ-AND-CLEAR were accepted` |
| log with a fourth program repeated 30 us later | `FAIL golden_faults@2101: page 0x000400 programmed twice with no erase between, the second time at 5756400 ns (1 such programs); the other checks passed: ...` |
| log with the flash model's complaint of a program without write enable | `FAIL golden_faults@2101: error flash program without write enable, and no late copy was released` |
| log with a second accepted reboot write under another device tag | `FAIL golden_faults@2101: expected one accepted reboot write of 0x5a01 and one PROGRAMN pulse, saw ['0x5a01', '0x5a01'] accepted, 1 falls and 1 rises` |
| `python3 tb/top/e2e.py --check-only count_faults@9999` | `FAIL cases: case file .../count_faults.json: 9999 is not one of its seeds` |

The check that a READ-AND-CLEAR must exit 0 when no packet was lost is the one that the committed utility fails in the first row, and the double-program check fails live in both `golden_late_program` runs. The new and changed host tests fail on the committed utility, 8 of the 10 (the two refusals without packets only on the wording of their message, and the copy that meets the running read passes on both utilities, as it should), and `python3 host/tests/broken_copies.py` now makes nine broken copies, the two new ones being a utility without the repair and one that takes a refused READ-AND-CLEAR as its outcome. It caught all nine and passed the unchanged utility.

### Not run or not checked

- A late copy of a reboot write was not run. Each image runs with a bridge of its own, so nothing crosses a reboot. A copy of the 0x5A00 that starts an update, delivered to the new variant image after the update, would find boot ID 0 again, an empty replay store, and a key that matches, and would send the board back to the golden image. The utility cannot prevent that either.
- One late copy a run, placed behind a write enable, was the only late copy of a flash request that we ran. A late page-buffer write runs only against the stand-in device, and a late flash read command was not run at all.
- A READ-AND-CLEAR under random faults on its result packets was not run, because it fails by design. The `*_rac_*` cases lose one chosen packet.
- The utility ran with its default window of four in every case, and no fault case ran with `--window 1`.
- `update --no-reboot`, `reboot` on its own and `read --first --count` were not run against the RTL.
- Each seed ran once in the final run. As in release 1.2, two runs of one seed drift apart once the first resend has happened.
- The image that a PROGRAMN pulse loads is still chosen by the runner, and the configuration engine is not simulated.

### At the release

At the release commit c4e58dd every case ran again, live, in a clean clone with `make -C tb/top e2e E2E_JOBS=5` (five side by side, beside the release run, load average 12 to 38), and `update_count` once more with a window of 1. The set took 41.6 minutes and printed 34 passed and 2 failed, the same verdicts as above. Both failures are again `golden_late_program`, with the flash equal to the file at the end. On both seeds this time the late copy programmed page 0x200 a second time, at 4,578,560 and 4,106,120 ns. The lines, cut at the fault counts:

```
PASS update_sum: SUM to golden to SUM, PROGRAMN 65581 and 65581 ctrl cycles after the reboot writes and 1024 low, 1 block erase and 18 page programs, whole flash equal to the image and the golden head, boot ID 0 at the end, ...
PASS update_count_faults@2201, @2202, update_sum_faults@2501, @2502: whole flash equal to the image and the golden head, boot ID 0 at the end
PASS golden_faults@2101, @2102: 1 block erase and 19 page programs, flash equal over 131072 bytes
PASS golden_late_erase@2401, @2402: 3 block erase and 37 page programs, flash equal over 131072 bytes, 1 late copy released
FAIL golden_late_program@2301: page 0x000200 programmed twice with no erase between, the second time at 4578560 ns (1 such programs); the other checks passed: ... flash equal over 131072 bytes ...
FAIL golden_late_program@2302: page 0x000200 programmed twice with no erase between, the second time at 4106120 ns (1 such programs); the other checks passed: ... flash equal over 131072 bytes ...
PASS count_rac_answer@3101, @3102, sum_rac_answer@3201, @3202: tables equal the model, batch 2 cleared once, READ-AND-CLEAR answered 0 lost
PASS count_rac_packet@3111, @3112: bins 12480-12799 lost on the wire, read-clear exit 1 naming them and no table file, batch 2 cleared once
PASS sum_rac_packet@3211, @3212: bins 4368-4479 lost on the wire, read-clear exit 1 naming them and no table file, batch 2 cleared once
PASS count_rac_copy@3121, @3122, sum_rac_copy@3221, @3222: tables equal the model, batch 2 cleared once, READ-AND-CLEAR answered 0 lost, 3 passed
PASS count_rac_late_copy@3131, @3132, sum_rac_late_copy@3231, @3232: tables equal the model, batch 2 cleared once, READ-AND-CLEAR answered 0 lost, 1 passed
PASS count, count_filter, sum_filter, count_faults@1101, @1103, sum_faults@1202, @1204, golden, update_count
34 passed, 2 failed
PASS update_count (--window=1): COUNT to golden to COUNT, ..., 1542 + 97314 + 324 us simulated, page-buffer requests 1864 ns apart
```

The lines above are grouped by case here, and each run printed a line of its own. The bridge's own client read the ID and variant before every run, as before.
