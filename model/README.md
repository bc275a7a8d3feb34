# gisors-hist reference model

The model is a plain Python 3.11 package (`gisors_model`, standard library only) that states what the device must produce for a given stimulus. It computes the frame CRC, the keys that the range filter removes, the contents of every bin of both variants, the batch record, the result packets and the outcome of every batch command. Where a reset makes exact contents impossible to state (pairs in flight when the sort or bin domain is reset), it states bounds instead, and the checker tests the bounds and the flags.

| module | contents |
|---|---|
| `frame.py` | header, CRC-32, frames, training period, event word, alignment-loss rule on CRC errors |
| `bins.py` | range filter, bin map and the saturating table of each variant |
| `packets.py` | result payloads, register request and response payloads |
| `record.py` | batch record layout, encoding and decoding |
| `batch.py` | batch command state machine, its recoveries and what each domain's reset does to it |
| `registers.py` | the shell and core windows of the register map and the shell's register access rules |
| `scenario.py` | scenario validation, frame generators, frame words for the testbench |
| `device.py` | observations of an ideal device, used to test the checker. From Python it can also lose, overflow, cut or defer chosen frames, hold chosen frames back until the next reset (`late`, as frames still queued at the sender), and hold the recovery after a bin or ctrl reset or the button until the next `wait` or `wait_read` step, or a `poll` step that waits for another state. |
| `check.py` | the checker |

Run the tools with `model` on `PYTHONPATH`:

```
python3 -m gisors_model.check --scenario S.json --observed O.json   # 0 pass, 1 mismatch, 2 bad input
python3 -m gisors_model.scenario S.json --expand S_full.json --wire DIR
python3 -m gisors_model.device S.json -o O.json [--in-flight lost|kept]
```

`--wire` writes `link_a.hex` and `link_b.hex` (one word a line, every frame that is not dropped, back to back) and `link_a.idx` and `link_b.idx` (one line a frame: list index, seq, first line in the hex file or -1, corrupted flag). The tests run from the repository root with `python3 -m pytest -q model/tests` and need only pytest. They check each module against hand-worked examples (the CRC is also cross-checked against zlib), run every scenario in `tests/cases/model` and the filter cases of `tests/cases/top` through the ideal device and the checker, and feed the checker wrong observations, which must exit 1, and malformed files, which must exit 2. With the filter off, the result payloads and record words of the release 1.0 scenarios must match digests taken from the release 1.0 model. Note that the ideal device and the checker follow the same model, so their agreement shows consistency only. The hand-worked cases are what tie the model to the rules below.

## Scenario file

A scenario is one JSON object. Numbers are JSON integers. Unknown keys are an error, so a misspelt field is never ignored.

| key | type | meaning |
|---|---|---|
| `format` | string | exactly `"gisors-scenario/1"` |
| `name` | string | scenario name, copied into the observations |
| `variant` | string | `"COUNT"` or `"SUM"` |
| `frame_words` | int | words per frame including header and CRC, a power of two, at least 16 |
| `links` | object | `"a"` and `"b"`, each a link object |
| `steps` | list | the schedule, run in order by the testbench |
| `description` | string | optional. What the case checks and what it assumes, for the reader only |

A link object holds either `frames` (an explicit list) or `generate` (a pattern that `scenario.py` expands into that list). A frame object:

| key | type | meaning |
|---|---|---|
| `seq` | int | 16-bit sequence number put in the header |
| `payload` | list of int | `frame_words - 2` words (COUNT keys, or SUM key, value, key, value ...) |
| `type` | int | header type, optional (default 1 for COUNT, 2 for SUM) |
| `corrupted` | bool | optional. The frame is sent with bit 0 of its CRC word inverted, so the receiver must count a CRC error and drop it. |
| `dropped` | bool | optional. The sender leaves the frame out, which makes a sequence gap. |

A `generate` object has `pattern` (`uniform`, `zipf`, `hot`, `stride`), `frames` and `seed`, and optionally `first_seq` (default 0), `keys` (key range of `uniform` and `zipf`, default the bin count), `key` (the `hot` key, default 5), `stride` (default 8, so every key of a zero shift lands in bank 0), `offset` (added to every key modulo 2^32, default 0, so `uniform` with `keys` 32 and `offset` 0xFFFFFFF0 draws from 0xFFFFFFF0 to 0xF and reaches both ends of the key range), and `corrupt` and `drop` (lists of frame indices). Zipf draws key k with weight floor(2^32 / (k + 1)). For SUM each value is the next 32-bit draw of the same generator. The generator is an integer xorshift, so the expansion is the same on every machine.

Each step is an object with a `do` key:

| `do` | other keys | what the testbench does |
|---|---|---|
| `send` | `link`, `count` | queues the next `count` frames of that link's list (a dropped frame is skipped by the sender). The next step starts at once. |
| `wait_idle` | | waits until both senders have sent every queued frame and every committed frame has been binned |
| `write` | `addr`, `data`, `expect` and `host` (optional) | one register write to word address `addr` (0x1000 to 0x1FFF is the core, and an address above 0x1FFF answers 2) |
| `read` | `addr`, `expect`, `expect_data` and `host` (optional) | one register read |
| `command` | `op` (`SWAP`, `READ`, `READ_AND_CLEAR`, `CLEAR`), `batch`, `expect` and `host` (optional) | a write of the command register 0x1000 |
| `poll` | `state` (`clean`, `sealing`, `sealed`, `reading`, `read_clearing`, `clearing`), `host`, `every_ns`, `limit_us` (optional) | reads batch status until its state code is the one named, and the last read is the step's response |
| `wait_sealed` | | waits until the retired batch is sealed |
| `wait_read` | | waits until the running read or clear, or the internal clear after a bin or ctrl reset, has finished |
| `read_record` | | reads the batch record, words 0x1010 to 0x103F |
| `reset` | `domain` | pulses the reset of one domain (`linka`, `linkb`, `sort`, `bin`, `rx`, `tx` or `ctrl`), or of a list of distinct domains in one write |
| `button` | `ns` | holds the reset button for `ns`, a system reset of every domain |
| `link_loss` | `link`, `kind` (`stop`, `dropout`, `glitch`) | disturbs that link's forwarded clock until the link is lost, then lets it retrain |
| `preload` | `bins`, a list of `[bin, count, sum]` | writes these values straight into the active table (a simulation backdoor, needed only to reach saturation) |
| `wait` | `ns` | plain delay |

`expect` is a status (0 ok, 1 refused, 2 bad address, 3 not ready) or a list of allowed statuses. Where the model predicts a status the observed one must also match the model. `host` is `"a"` (the default) or `"b"`, two hosts with their own MAC and IP addresses and ports.

## Observed file

The testbench writes one JSON object. Every entry carries `t`, the simulation time in ns, and entries made by a step carry `step`, that step's index in the scenario (from 0).

| key | type | contents |
|---|---|---|
| `format` | string | exactly `"gisors-observed/1"` |
| `scenario` | string | the scenario's `name` |
| `variant` | string | `"COUNT"` or `"SUM"` |
| `commits` | object | `"a"` and `"b"`, each the list of frame-head beats seen at the shell to core link port, in order: `{"t", "seq", "event"}`, with `seq` the header bits 15:0 and `event` the event word of the beat |
| `responses` | list | one entry per `write`, `read` and `command` step: `{"t", "step", "status", "rdata"}`. A request with no answer has `"status": null`. |
| `records` | list | one entry per `read_record` step: `{"t", "step", "words"}` with the 48 words from 0x1010 on, or `{"t", "step", "status"}` if a read failed (`null` for no answer) |
| `payloads` | list | every result UDP payload received, in order: `{"t", "hex", "host"}`, with `host` the host it was addressed to (optional, default `"a"`) |
| `events` | list | one entry per `reset`, `link_loss`, `preload` and `button` step: `{"t", "step"}`, with `t` the time the reset was asserted, the disturbance began or the button was pressed |

## What the checker requires

The frames of a batch are found from its record. On each link they are the committed frames, in commit order, from the first commit of `first_seq` after the previous batch's frames, `frames_accepted` of them, ending with `last_seq`. The expected bins are the table of the keys of those frames that pass the batch's filter, under the record's bin map, and every bin of every payload read from that batch must equal it. The record's counters must equal the sums of the event words of its frames. Commits that fall between two batches' ranges are an error unless a batch around them saw a sort reset or was never read. A frame sent after an accepted SWAP's answer must be in a later batch, and a frame sent before a `wait_idle` that precedes the SWAP must be in an earlier one. Between those points the switch may fall at any frame boundary.

Every sent frame that is neither corrupted nor dropped must be committed exactly once, in order. Without a reset or loss of that link (or a sort reset) between two commits, the second commit's event word must show exactly the frames skipped: `crc_errors` the corrupted ones, `overflow` the others, `dropped` both, and `retrains` 0. Four CRC errors in a row, or eight in the last 64 frames, are an alignment loss, and then `retrains` must be at least 1. Frames sent after the last commit must be explained by a later reset or loss.

The commit log is taken where frames leave the link FIFO, so it lags the wire. A frame received whole before a `link_loss` can therefore be committed after the event's `t` with the event word it had before the loss. The checker accepts such commits as long as their words are exact by the rule above, up to 1,024 / `frame_words` + 1 of them (five for 256-word frames, 33 for 32-word frames), which is what the link FIFO and the port registers can hold. The next commit is the first frame after the retrain. Its word must show `retrains` of at least 1 and count the frame cut by the loss in `dropped`. A cut frame is not a CRC error, so `crc_errors` may not exceed the corrupted frames skipped. No field may count more frames than were skipped, and `dropped` is at least `crc_errors` and at least `overflow`.

A reset of link x loses its committed frames that the core had not yet read, and it clears the event counts. The frames missing between the last commit before the reset and the first after it are explained by the reset, and one commit after it may still be a frame that the port had started. The first word after the reset counts only events after it, so `retrains` must be 0 (the bring-up is not a retrain) and the same upper bounds as after a loss apply. The batch in force at the reset gets `link_lost_x` and `incomplete_x`. A sort reset between two commits leaves the second word unchecked except for `retrains` after a loss.

The shell holds `link_x_lost` from a loss or link reset until the first frame after the retrain is committed. A batch that starts after the loss and is retired before that commit is seen must show `link_lost_x` and `incomplete_x`, even if no frame of link x reaches it, as when the sender sends nothing more after the loss. A batch whose SWAP may have been accepted before that commit may show the two flags, unless a `wait_idle` lies between the sending of that frame and the SWAP.

The flags of the record must hold exactly the causes below. Where a loss or link reset falls just before a SWAP, the next batch may also show `link_lost` and `incomplete` of that link, up to the next `wait_idle`.

| flag | set by |
|---|---|
| `incomplete_x` | a sequence gap between two commits of link x, a nonzero event word, `link_lost_x`, a sort or bin reset |
| `link_lost_x` | a `link_loss` or reset of link x, or an alignment loss from CRC errors, while the batch is active, or a link still down at the batch's SWAP |
| `sort_reset` | a sort reset while the batch is active or sealing |
| `bin_reset` | a bin reset while the batch is active |
| `ctrl_reset` | a ctrl reset while the batch is active (the batch is renumbered 1) |
| `table_lost` | a bin or ctrl reset while the batch is retired and not clean, or a tx reset during its READ-AND-CLEAR |

The first commit after power-up or a sort reset has no predecessor, so it shows no gap. A bin's saturation flag is set when the true total exceeds the field's maximum, so a count of exactly 2^36 - 1 reads all ones with the flag clear. Counters and the per-bank flags work the same way.

After a reset the checker uses bounds. Every bin must lie between the table of the frames that were surely counted and the table of every frame that may have been counted, and batches that share candidate frames must not count any frame twice between them.

| reset during the batch | surely counted | may be counted |
|---|---|---|
| bin, while active | frames in the record range committed after the reset | every frame in the record range |
| sort, while active | frames in the record range, which must all be committed after the reset | those and the commits between the previous batch's range and this one |
| sort, while sealing | none | the commits between the neighbouring batches' ranges |

Every accepted READ or READ-AND-CLEAR must be answered by exactly one whole packet series unless a bin, tx or ctrl reset falls while it runs, in which case the series may stop early or be missing. Every packet must reach the host that sent the READ. A read holds its state (reading, or reading and clearing) until its last packet has left the device, so every packet of a read that no reset falls in must arrive before the first answer that shows the read over: a batch status read in another state, or an accepted batch command. An access or record read right after a ctrl reset may be answered status 3 and not executed, and one right after an rx or tx reset may go unanswered. The active batch number in status word 0x1001 bits 15:0 must match the model. Every address is decoded as in the register map, so an address above 0x1FFF answers 2 and is never a core access. Shell accesses are held to the map's status rules (2 unlisted, 1 for a write of a read-only register, 0 with data 0 for a read of a write-only one), and reads of the ID, variant and boot ID words to their values. The flash length, page buffer, flash command, reboot, MDIO command and domain reset writes can also answer 1 or 3, so their status is not predicted, and neither are the contents of the other shell registers.

Some things are not checked. A record read while the batch may still be sealing is noted and skipped, because its counters can still change. The `pause_us` counters are not predicted, only their saturation flags. After a sort reset during sealing, the split of frames between the sealing batch and the next one is free, and only the joint bound holds. The model works by step order and event times, so a reset or loss must fall well clear of a SWAP for the flag rules to apply exactly. The event word after a loss or link reset is held to bounds, not exact counts, because a frame sent while the receiver is not framing is never seen as a frame. The time at which `link_x_lost` clears is taken from the commit log, which lags the FIFO commit, so a batch retired in that gap is held to the flags as if the link were still down. Where the switch falls between those points is free, so a filter case shows a SWAP between two frames of the traffic (and its keys judged on both sides) only if the SWAP reaches key extract while frames still flow.

### Range filter

The model keeps the filter (low, high, mode) of every batch by the rules under Batch commands. Reads of 0x1040 to 0x1042 must give the next filter, and 0x1006 must read 0x00000101. A write of 0x1042 with a value above 2 must answer 1 and leave the mode as it was. 0x1043 to 0x1047 read 0, and a write to them or to 0x1006 answers 2.

A key passes when the mode is off, when `low <= key <= high` for inside, and when `key < low` or `key > high` for outside, all unsigned. For SUM the key word of each record is judged, and a record that fails adds neither its count nor its value. The reset bounds above count only the passing keys of their frames, so the filter narrows both ends alike. Some examples:

| mode | low | high | keys that pass |
|---|---|---|---|
| inside | 7 | 7 | 7 only |
| outside | 7 | 7 | every key but 7 |
| inside | 1 | 0xFFFFFFFE | every key but 0 and 0xFFFFFFFF |
| inside | 9 | 3 | none |
| outside | 9 | 3 | every key |
| outside | 0 | 0xFFFFFFFF | none |

The record's `filter_low`, `filter_high` and `filter_mode` must equal the batch's filter. This is checked on every record read, also while the batch may still be sealing, because the filter is fixed at SWAP accept.

`removed_x` must equal the number of keys (COUNT) or records (SUM) of link x's frames in the record range that fail the batch's filter, saturated at 2^36 - 1 with bit 6 (link A) or bit 14 (link B) of word 0x015 set only when the true total is larger. Dropped frames never reach key extract, so they add nothing. A frame whose keys all fail still counts in `frames_accepted` and moves `first_seq`, `last_seq` and the event counters as any frame does.

We hold `removed_x` exact even where the bins get bounds, because key extract counts each removal at the take and no reset downstream of it can change the count. After a bin reset the whole record range counts, as `frames_accepted` does, although the surely counted bins are only those of frames committed after the reset. After a sort reset while active the record range holds exactly the frames taken after the reset (the checker already requires every one of them to be committed after it), and the earlier candidate commits were judged before the reset, whose removals were restarted with it. After a sort reset while sealing `removed_x` must read 0 like the other counters.

## Batch record

The record of the retired batch is read at core word addresses 0x010 to 0x03F (host addresses 0x1010 to 0x103F). Unused bits and words read 0. Every counter saturates at all ones and sets its bit in word 0x015. An event word field that arrives as 255 (its own saturation) saturates the record counter, because the true count is then unknown. `first_seq` and `last_seq` read 0 when `frames_accepted` is 0. After power-up or a ctrl reset there is no retired batch and the record reads all zeros.

| word | bits | field | meaning |
|---|---|---|---|
| 0x010 | 15:0 | `batch` | batch number |
| 0x011 | 4:0 | `shift` | bin map shift of the batch |
| 0x012 | 14:0 | `mask` | bin map mask of the batch (12:0 used by SUM) |
| 0x013 | 0 | `incomplete_a` | link A lost data in this batch |
| 0x013 | 1 | `incomplete_b` | link B lost data in this batch |
| 0x013 | 2 | `link_lost_a` | link A was lost during the batch or at its switch |
| 0x013 | 3 | `link_lost_b` | link B was lost during the batch or at its switch |
| 0x013 | 4 | `sort_reset` | a sort reset fell in the batch |
| 0x013 | 5 | `bin_reset` | a bin reset fell in the batch |
| 0x013 | 6 | `ctrl_reset` | the batch was renumbered by a ctrl reset |
| 0x013 | 7 | `table_lost` | the table was cleared before it was read out |
| 0x014 | 7:0 | `count_saturated` | bit b: a count in bank b saturated |
| 0x014 | 15:8 | `sum_saturated` | bit 8 + b: a sum in bank b saturated (SUM only) |
| 0x015 | 6:0 | `saturated_a` | link A counters saturated, bits in the order `frames_accepted`, `frames_dropped`, `crc_errors`, `retrains`, `overflow`, `pause_us`, `removed` |
| 0x015 | 14:8 | `saturated_b` | the same for link B |
| 0x018 | 15:0 | `first_seq_a` | sequence number of link A's first frame in the batch |
| 0x019 | 15:0 | `last_seq_a` | sequence number of link A's last frame in the batch |
| 0x01A | 31:0 | `frames_accepted_a` | frames committed and binned |
| 0x01B | 15:0 | `frames_dropped_a` | frames dropped for any reason (CRC error, overflow, cut by a loss) |
| 0x01C | 15:0 | `crc_errors_a` | frames with a bad CRC |
| 0x01D | 15:0 | `retrains_a` | retrains of the link |
| 0x01E | 15:0 | `overflow_a` | frames dropped because the link FIFO was full |
| 0x01F | 31:0 | `pause_us_a` | time with pause asserted, in microseconds |
| 0x020 to 0x027 | | `..._b` | link B, laid out as 0x018 to 0x01F |
| 0x028 | 31:0 | `filter_low` | low bound of the batch's range filter |
| 0x029 | 31:0 | `filter_high` | high bound of the batch's range filter |
| 0x02A | 1:0 | `filter_mode` | mode of the batch's range filter (0 off, 1 inside, 2 outside) |
| 0x02C | 31:0 | `removed_a` | bits 31:0 of the count of link A's keys (COUNT) or records (SUM) that the filter removed |
| 0x02D | 3:0 | `removed_a` | bits 35:32 of the same count |
| 0x02E, 0x02F | | `removed_b` | link B, laid out as 0x02C and 0x02D |

The counters are kept per epoch by the key extracts, which add each frame's event word when they read it and count the removed keys as they take them, so a sort reset restarts them and a ctrl reset does not touch them. While the filter registers keep their reset values, the record words of release 1.0 are unchanged and the new words read low 0, high 0xFFFFFFFF, mode 0 and removed 0.

## Batch commands

After reset the active batch is 1, there is no retired batch (it reads as 0) and the retired table is clean. The map of batch 1 is shift 0 and mask all ones, and its filter is off (low 0, high 0xFFFFFFFF, mode 0, which are also the reset values of the next filter registers). The next map registers (0x002, 0x003) and the next filter registers (0x040 to 0x042) are copied into the new active batch's map and filter when a SWAP is accepted, so a write after the accept only affects the batch after the next SWAP. A ctrl reset keeps the active batch's filter and returns the next filter registers to their reset values, and a sort or bin reset changes neither. read_first and read_count (0x004, 0x005) reset to 0 and the bin count, so a READ with the reset values reads the whole table.

| command | accepted when | effect |
|---|---|---|
| SWAP n | n is the active batch and the retired table is clean | n is retired and sealing, n + 1 is active |
| READ n | n is the retired batch and sealed, read_count is at least 1, and read_first + read_count is within the table | streams bins read_first to read_first + read_count - 1, then sealed again |
| READ-AND-CLEAR n | n is the retired batch and sealed | streams the whole table, zeroing it, then clean |
| CLEAR n | n is the retired batch and sealed (so no read is running) | zeroes the table, then clean |

Anything else, an unknown opcode included, is refused with status 1. Status 3 is answered first, with nothing changed, to every command word while a recovery runs and to READ, READ-AND-CLEAR and CLEAR of any number while a read or clear runs. A SWAP during a read or clear is refused with 1. The recovery after a sort reset ends before a seal in progress, and the one after a bin or ctrl reset ends with the internal clear. A batch that a bin reset lost while sealing then reads as clearing until it has sealed, and commands naming it are refused with 1 as for a sealing batch. Because the model works by step order, the checker allows every status that the state after 0, 1, 2 ... of the pending completions gives, and a read of batch status 0x1001 must show the retired state of one of those outcomes, which then becomes the model's state. The batch number counts modulo 2^16. Result payloads carry flags bit 0 for READ-AND-CLEAR and bit 1 on the last packet of a series, and the other flag bits are 0.

## Resets

| domain | what is lost | effect on the batches |
|---|---|---|
| `linka`, `linkb` | that link's uncommitted frame, its link FIFO contents and the event counts not yet committed | `link_lost` and `incomplete` of that link in the active batch |
| `sort` | link FIFO and bank FIFO contents and pairs in the sort pipeline. Ctrl reloads the active epoch, map and filter, and reissues the markers if a batch is sealing. | `sort_reset` and both `incomplete` in the active batch and in a sealing batch. The counters of both restart (removed counts included), so those of the sealing batch read 0. |
| `bin` | pairs in the bank FIFOs and bank pipelines, and both tables, which are cleared internally | `bin_reset` and both `incomplete` in the active batch. A retired batch that was not clean gets `table_lost`. Batch commands answer 3 until the clear is done. |
| `rx` | the request being received and the replay cache | none |
| `tx` | responses and result payloads in flight. A running READ is abandoned (back to sealed), and a running READ-AND-CLEAR finishes its clear without sending. | `table_lost` after an abandoned READ-AND-CLEAR |
| `ctrl` | the batch state machine and the next map, next filter and read registers | the active batch is renumbered 1 and gets `ctrl_reset`, its contents, map and filter are kept. A SWAP accepted just before the reset still acts at its frame boundary, so the frame in progress stays in the old batch. The retired table is cleared and batch commands answer 3 until that is done. |
| button | everything, as at power-up | batch 1 starts afresh with shift 0, the full mask, the filter off and no flag, and the links come up as after power-up. Both tables are cleared and batch commands answer 3 until that is done. |

Several domains named in one `reset` step act in the order of the table, so a write of sort, bin and ctrl gives the active batch `sort_reset`, `bin_reset`, both incomplete flags and `ctrl_reset`.
