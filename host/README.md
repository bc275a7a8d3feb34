# gisors-hist host utility

`gisors_host.py` talks to the device over the UDP register port. It writes the next bin map and range filter, swaps batches, reads retired tables into table files, shows the link and batch status and the batch record, and rewrites the variant image from the golden image in the field. It needs Python 3.9 or later and nothing beyond the standard library, and it imports the packet and record code of the reference model from `model/`, so it is run from a checkout of the repository.

    python3 host/gisors_host.py info
    python3 host/gisors_host.py filter set inside --low 1000 --high 0x1FFF
    python3 host/gisors_host.py swap --wait
    python3 host/gisors_host.py read 7 --out batch7.csv --clear
    python3 host/gisors_host.py update build/count/flash/gisors_count_flash.bin

`update` takes the whole flash image that `make flash` writes and programs its variant range. The file ends with the jump table at 0xFFFF3A, so any file longer than the 8 MB variant range and at most 16 MB is taken as one. A shorter file is taken only with `--raw`, and it must be a variant image as `ecpmulti` writes it, because a plain `ecppack` bitstream lacks the multiboot flag and the golden boot address, and a board updated with one could never reboot into the golden image. The page buffer is filled and read with up to `--window` accesses in flight (1 to 4, default 4), because the device saves the responses of its last four writes and a resent write must still find its own. Program, erase and the other flash commands go alone once the window has drained. After the read-back, a block that differs from the file is erased and programmed again and the whole range is read back once more, up to two times, because a late copy of a program or erase that the device runs again can leave a block wrong. Each such block is named on a line `block 0x000000 written again after a read-back difference at 0x000200`. The rule and the time of an update are in *gisors-hist operation guide* (Field update).

`filter set MODE --low L --high H` writes the next range filter of core release 1.1 (mode `off`, `inside` or `outside`, bounds inclusive, decimal or `0x` hex up to 0xFFFFFFFF), `filter show` reads it and `filter clear` sets it off with the reset bounds. Like the bin map of `map`, the filter takes effect at the next SWAP, in the batch that SWAP starts. A bad bound or mode is refused before anything is sent. `info` reads the core release from core word 0x006, and a core that answers status 2 there is release 1.0, which has no filter, so the filter commands stop on it with exit 1.

The global options (`--device`, `--timeout`, `--retries`, `--wait-limit`, `--json`, `-v`) go before the command, and `--help` lists them. The exit code is 0 when the command is done, 1 when the device refused it or a check failed, 2 for a usage error and 3 when the device did not answer or a wait ran past `--wait-limit`.

A READ whose result packets are lost is completed by further READs of the missing bins, which the output names. A READ-AND-CLEAR cannot be repeated, so when one of its packets is lost no file is written and the missing bins are named. A READ-AND-CLEAR answered with status 1 counts as refused only if none of its packets arrives, because that answer can come from a copy that the network delivered after the read had already cleared the table. The socket asks for a 4 MB receive buffer, and Linux grants it only when `net.core.rmem_max` is at least that large.

## Tests

`python3 -m pytest -q host/tests` runs the utility against a stand-in device, a loopback UDP server built on the reference model's batch controller, tables and record (`tests/standin.py`). The stand-in takes keys per link through the active batch's filter and map, and it can also play a release 1.0 core. With `GISORS_HOST_MODULE` set to another copy of `gisors_host.py` the tests load that copy instead, which is how broken copies of the utility are run through them. `python3 host/tests/broken_copies.py` makes nine broken copies, seven of the page-buffer window, one without the repair after the read-back and one that takes a refused READ-AND-CLEAR copy for the outcome, and fails unless the window, update and table tests fail on each of them and pass on the unchanged utility.

The stand-in can also queue requests in a request FIFO with a service time per request (`request_time`, `queue_depth`), hold every response for a round trip (`response_delay`), and duplicate or reorder requests (`duplicate_request`, `late_request`) besides the response faults. `python3 host/tests/update_requests.py --flash FILE` counts the requests of a field update against it by kind, with window 1 and 4, and `--round-trip 0.0002` times it with 200 us added to every answer.

## Table files

A table file is plain text with LF line ends and no blank line at the end.

| Line | Contents |
|---|---|
| 1 | `# gisors-table/1 variant=COUNT batch=N first=F count=C clear=0` (`clear=1` after READ-AND-CLEAR) |
| 2 | `bin,count` for COUNT, `bin,count,sum` for SUM |
| 3 on | one line per bin from F to F + C - 1 in order, in decimal, for example `17,40` or `17,40,123456` |

## Text and JSON output

`info`, `record` and `filter show` print one `name: value` line a field, or with `--json` one object with the same names. Release 1.1 added these fields, and every earlier field is kept.

| Command | Field | Contents |
|---|---|---|
| `info` | `core_release` | `1.1`, or `1.0` for a core without the release word (JSON null on the golden image) |
| `info` | `link_a`, `link_b` | gain `clock_ok`, status bit 3 (forwarded clock seen at its frequency) |
| `record`, `filter show` | `filter_low`, `filter_high` | bounds of the batch's filter (of the next filter for `filter show`), decimal |
| `record`, `filter show` | `filter_mode` | the mode by name in text, the number 0, 1 or 2 in JSON |
| `record`, `filter show` | `filter_mode_name` | JSON only, `off`, `inside` or `outside` |
| `record` | `removed_a`, `removed_b` | keys (SUM records) of that link that the filter removed, 36 bits |
| `record` | `removed_saturated_a`, `removed_saturated_b` | 1 when that removed count went past 2^36 - 1 (bit 6 of `saturated_a`, `saturated_b`) |
