# Page-buffer window of the field update

`update` now keeps up to four page-buffer accesses in flight while it fills and reads back each flash page, where it used to wait for every answer before it sent the next request. The interface lets it do so. *gisors-hist interface* (Register transactions) says that "Requests are executed one at a time in the order the MAC receives them, and responses are sent in the same order. A request that finds the request FIFO full [...] is dropped without a response, and the host retries after its own timeout", and *gisors-hist specification* (FIFO depths) gives the request FIFO as "whole requests, committed per frame". Neither asks the host to wait for an answer before the next request. The specification gives no number for the FIFO depth. The shell RTL has eight entries (`u_request_fifo` in `rtl/shell/host_if.sv`, `DEPTH_LOG2(3)`).

The bound of four comes from *gisors-hist specification* (Replay rule): "The register bus keeps four saved responses, keyed by source IP, source port and tag [...] A new saved response replaces the oldest." The utility sends an access only while it lies fewer than W places after the oldest unanswered one. When that oldest write k is sent again, only k + 1 to k + W - 1 can have run after it, so at most W - 1 newer responses were saved, and for W = 4 the entry of k is still there. `--window` takes 1 to 4 and refuses anything else with exit 2. Length, write enable, program, erase and reboot go alone with fresh tags after the window has drained. The write enable now follows the buffer fill instead of going ahead of it. The flash status polls back off from 0.2 ms, doubling to a twentieth of `--timeout`, where they used to sleep a flat 10 ms after every busy answer. The refused-flag read after a program or erase is also the first poll.

## The release flash image was refused

While measuring we built the COUNT flash image with `make flash VARIANT=count` on 077ddcc, with only `host/` changed. Its SHA-256 equals that of the release notes (`3530f0aa...`), and it is 16,777,018 bytes (0xFFFF3A), because `flow/flash.mk` ends the file with the 58-byte jump table at 0xFFFF00. The utility took only files of exactly 16,777,216 bytes as flash images, so `update build/count/flash/gisors_count_flash.bin` stopped with exit 1 on the released image, and the module's `update()` took the file for a raw bitstream and refused it as too large. The tests had used 16 MB files. A flash image is now any file longer than the 8 MB variant range and at most 16 MB. `test_update_from_whole_flash_image[16777018]` failed on the utility at HEAD and passes now:

```
FAILED host/tests/test_gisors_host_update.py::test_update_from_whole_flash_image[16777018]
1 failed, 17 passed in 11.58s
```

## Tests

`host/tests/test_gisors_host_window.py` has 18 cases: the window kept full at 1 to 4 against a stand-in with 2 ms per request, the default of 4, the option, the usage error above 4, lost responses, lost requests, duplicated and reordered requests and responses, status 3 inside the window, a window of 3 and 4 across the end of a full page and of a 56-byte page, a program that must wait for the last write of its page (answer lost, late, request lost, request late), and a copy of a write held past the replay store, which the read-back must catch. Its checks read the stand-in's logs. Every program must arrive after the answer to each write of its page was sent, each word runs once between two programs, no write is sent again after its program, and no more than W accesses are unanswered at once. The stand-in gained a request FIFO with a service time (`request_time`, `queue_depth`), a delay on every answer (`response_delay`), request duplication and reordering (`duplicate_request`, `late_request`) and a log of the answers it sent. It has five new cases of its own. The update tests gained the 0xFFFF3A case and a file of exactly 8 MB that must be refused without `--raw`.

```
python3 -m pytest host/tests -q -p no:cacheprovider
180 passed in 49.86s
```

Python 3.11.7 and pytest 9.2.0. The suite had 155 cases before.

## Broken copies

`python3 host/tests/broken_copies.py` runs the window and update tests (36 cases) on the unchanged utility and on seven broken copies:

| Copy | Failed |
|---|---|
| program sent while the last write of the page is unanswered | 5, among them `test_program_waits_for_the_last_write_of_its_page` ("program of 0x000200 sent before its write of 0x05f was answered") |
| window returns before its last answer | 21 |
| window slides past an unanswered request | 1 (`test_window_with_lost_responses`, the resend ran the write again) |
| each window reuses the tags of the last one | 12 |
| status 3 taken as the answer | 2 |
| default window 1 | 1 (`test_default_window_is_four`) |
| window of 8, past the replay store | 5 |

It ended `broken_copies: PASS`. To see it fail, it was run with `--tests host/tests/test_standin.py`, which never loads the utility. Every copy survived, and it ended `broken_copies: FAIL` with exit 1. The new stand-in cases failed on a stand-in copy without the FIFO limit and without the release of held requests (4 failed), and on one whose response delay never applied (1 failed). The held-duplicate case failed on a utility copy without the read-back compare, and the 8 MB refusal failed on a copy that took 8 MB files as flash images.

## Request counts

`python3 host/tests/update_requests.py` runs a whole update, reboots included, against the stand-in (2 ms busy after every program and erase) and counts the requests by kind. Tags wrap after 65,536 requests, so a resend is told by its tag among the last 64 arrivals.

| File | W | Requests | Datagrams | Page-buffer writes | Page-buffer reads | Flash status |
|---|---|---|---|---|---|---|
| release 1.1 COUNT flash image | 1 | 1,227,833 | 1,227,833 | 565,380 | 573,441 | 44,495 |
| release 1.1 COUNT flash image | 4 | 1,229,759 | 1,229,782 | 565,380 | 573,441 | 46,421 |
| 16 MB, variant range filled to 0x800000 | 1 | 4,543,074 | 4,543,074 | 2,097,089 | 2,097,153 | 184,717 |
| 16 MB, variant range filled to 0x800000 | 4 | 4,531,315 | 4,531,343 | 2,097,089 | 2,097,153 | 172,958 |

Both files program every page but the first (8,835 and 32,767 pages) and cover 35 and 128 blocks. The datagrams beyond the requests are resends after the 0.2 s timeout. In a shorter run of 1 MB that we looked into (13 resends), the stand-in had logged each first copy and its resend within a millisecond of each other, so the stand-in itself had paused for longer than the timeout. It runs in the utility's process and holds millions of log entries by then, and the machine had a load average of 16 to 22. Every update still ended with the flash equal to the image, which the script checks.

With `--round-trip 0.0002` (every answer held 200 us) a synthetic file with the COUNT length took 540.8 s at W = 1 and 182.1 s at W = 4, a ratio of 2.97. The derivation in *gisors-hist operation guide* (Time of an update) gives 253.2 s and 82.3 s for a board, a ratio of 3.08. At W = 1 the stand-in took about 440 us a request, 200 us of it the added delay, so its times are not a board's.

## Not checked

The window has not run against the RTL. The end-to-end bench (`make -C tb/top e2e`) was not run here. The device time per request is a placeholder in the operation guide, and the flash times there are typical figures, not measured ones. The SUM flash image was not built, and its length is taken from the specification.
