#!/usr/bin/env python3
"""Register, readout and field update utility for the gisors-hist device."""

import argparse
import json
import os
import random
import socket
import sys
import time
from dataclasses import dataclass, field

MODEL = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "model")
if MODEL not in sys.path:
    sys.path.insert(0, MODEL)

from gisors_model import bins, packets, record, registers  # noqa: E402
from gisors_model.batch import (  # noqa: E402
    BAD_ADDRESS, COMMAND, FILTER_HIGH, FILTER_LOW, FILTER_MODE, NEXT_MASK, NEXT_SHIFT, NOT_READY, OK,
    OPCODES, READ_COUNT, READ_FIRST, RECORD_FIRST, REFUSED, RELEASE, STATUS, State, command_word)

PROGRAM = "gisors_host"
STATUS_NAMES = {OK: "ok", REFUSED: "refused", BAD_ADDRESS: "bad address", NOT_READY: "not ready"}
STATE_NAMES = {state.value: state.name.lower() for state in State}
VARIANT_NAMES = {0: "COUNT", 1: "SUM", 0xF: "golden"}
GOLDEN = 0xF

# Shell registers
ID = 0x000
VERSION = 0x001
VARIANT = 0x002
BOOT_ID = 0x003
LINK_STATUS = {"a": 0x004, "b": 0x005}
CLOCK_COUNT = {"a": 0x006, "b": 0x007}
FLASH_COMMAND = 0x010
FLASH_LENGTH = 0x011
FLASH_STATUS = 0x012
PAGE_BUFFER = 0x020
PAGE_WORDS = 64
REBOOT = 0x060
REBOOT_KEY = 0x5A00

# Core registers, as host addresses
CORE = registers.CORE_FIRST
CORE_COMMAND = CORE + COMMAND
CORE_STATUS = CORE + STATUS
CORE_RELEASE = CORE + RELEASE

# Range filter
FILTER_MODES = ("off", "inside", "outside")
FILTER_RELEASE = (1, 1)
WORD_MAX = 0xFFFFFFFF

# Flash
FLASH_READ = 0x03
FLASH_WRITE_ENABLE = 0x06
FLASH_PROGRAM = 0x02
FLASH_ERASE_BLOCK = 0xD8
FLASH_BUSY = 0x1
FLASH_REFUSED = 0x2
PAGE_BYTES = 256
BLOCK_BYTES = 0x10000
VARIANT_END = 0x800000
FLASH_BYTES = 0x1000000
IMAGE_OFFSET = 256
FLASH_POLL = 0.0002

# Page-buffer window. The device saves the responses of its last four writes,
# and a write of the window must still find its own when it is resent.
REPLAY_ENTRIES = 4
WINDOW = 4
REPAIRS = 2

RECEIVE_BUFFER = 4 << 20
TABLE_FORMAT = "gisors-table/1"


class GisorsError(Exception):
    pass


class Refused(GisorsError):
    def __init__(self, status, addr, message=None):
        self.status = status
        self.addr = addr
        if message is None:
            message = f"address 0x{addr:04x} answered status {status} ({STATUS_NAMES.get(status, '?')})"
        super().__init__(message)


class NoAnswer(GisorsError):
    pass


class CheckFailed(GisorsError):
    pass


class TableFileError(CheckFailed, ValueError):
    pass


@dataclass
class Result:
    variant: int
    batch: int
    first: int
    count: int
    clear: bool = False
    values: list = field(default_factory=list)
    duplicates: int = 0
    recovered: list = field(default_factory=list)


def bin_ranges(numbers):
    """Sorted bin numbers as (first, count) runs."""
    runs = []
    for number in numbers:
        if runs and runs[-1][0] + runs[-1][1] == number:
            runs[-1][1] += 1
        else:
            runs.append([number, 1])
    return [tuple(run) for run in runs]


def filter_mode_code(mode):
    if mode in FILTER_MODES:
        return FILTER_MODES.index(mode)
    if isinstance(mode, int) and not isinstance(mode, bool) and 0 <= mode < len(FILTER_MODES):
        return mode
    raise ValueError(f"unknown filter mode {mode!r}, expected one of {', '.join(FILTER_MODES)}")


def filter_mode_name(code):
    return FILTER_MODES[code] if 0 <= code < len(FILTER_MODES) else f"unknown ({code})"


def describe_filter(fields):
    return (f"{filter_mode_name(fields['filter_mode'])}, low 0x{fields['filter_low']:08x}, "
            f"high 0x{fields['filter_high']:08x}")


def window_size(window):
    if isinstance(window, bool) or not isinstance(window, int) or not 1 <= window <= REPLAY_ENTRIES:
        raise ValueError(f"window {window!r} is outside 1 to {REPLAY_ENTRIES}, because the device saves "
                         f"the responses of its last {REPLAY_ENTRIES} writes")
    return window


def describe_ranges(ranges):
    return ", ".join(str(first) if count == 1 else f"{first}-{first + count - 1}" for first, count in ranges)


@dataclass
class _Flight:
    index: int
    op: int
    addr: int
    message: bytes
    sends: int = 0
    due: float = 0.0
    pause: float = 0.001


class _Collector:
    """Result packets of one table read and of the READs that recover its gaps."""

    def __init__(self, variant, batch, first, count, clear):
        self.variant = variant
        self.batch = batch
        self.first = first
        self.count = count
        self.clear = clear
        self.per_packet = packets.BINS_PER_PACKET[variant]
        self.reads = []
        self.seen = {}
        self.values = {}
        self.duplicates = 0
        self.accepted = 0

    def expect(self, start, span):
        if (start, span) not in self.reads:
            self.reads.append((start, span))

    def add(self, payload):
        try:
            head, values = packets.parse_payload(self.variant, payload)
        except ValueError as error:
            raise CheckFailed(f"bad result packet: {error}")
        index = head["packet_index"]
        total = head["packet_total"]
        first_bin = head["first_bin"]
        size = head["bin_count"]
        where = f"result packet {index} of {total} (first bin {first_bin})"
        if head["batch"] != self.batch:
            raise CheckFailed(f"{where} is for batch {head['batch']}, expected {self.batch}")
        if bool(head["flags"] & packets.FLAG_CLEAR) != self.clear:
            raise CheckFailed(f"{where} has flags 0x{head['flags']:02x}, but its clear bit should be {int(self.clear)}")
        if first_bin < self.first or first_bin + size > self.first + self.count:
            raise CheckFailed(f"{where} holds bins outside {describe_ranges([(self.first, self.count)])}")

        # Late packets of an earlier READ of this table are taken as well
        faults = [self._mismatch(read, head) for read in self.reads]
        if None not in faults:
            if len(self.reads) == 1:
                raise CheckFailed(f"{where} {faults[0]}")
            raise CheckFailed(f"{where} belongs to none of the READs sent for batch {self.batch}")
        read = self.reads[faults.index(None)]

        key = (read, index)
        if key in self.seen:
            if self.seen[key] != payload:
                raise CheckFailed(f"{where} came twice with different contents")
            self.duplicates += 1
            return
        self.seen[key] = payload
        self.accepted += 1
        for offset, value in enumerate(values):
            number = first_bin + offset
            if self.values.get(number, value) != value:
                raise CheckFailed(f"bin {number} was read twice with different values")
            self.values[number] = value

    def _mismatch(self, read, head):
        start, span = read
        total = -(-span // self.per_packet)
        first_bin = start + head["packet_index"] * self.per_packet
        size = min(self.per_packet, start + span - first_bin)
        if head["packet_total"] != total:
            return f"has packet_total {head['packet_total']}, expected {total}"
        if head["first_bin"] != first_bin:
            return f"should start at bin {first_bin}"
        if head["bin_count"] != size:
            return f"holds {head['bin_count']} bins, expected {size}"
        return None

    def complete(self):
        return len(self.values) == self.count

    def missing(self):
        return bin_ranges(b for b in range(self.first, self.first + self.count) if b not in self.values)


class Device:
    def __init__(self, address="192.168.1.50", port=18249, timeout=0.2, retries=10, local_port=0,
                 wait_limit=30.0, verbose=False, window=WINDOW):
        self.address = address
        self.port = port
        self.timeout = timeout
        self.retries = retries
        self.wait_limit = wait_limit
        self.verbose = verbose
        self.window = window_size(window)
        self.device_ip = socket.gethostbyname(address)
        self.results = []
        self.last_result = 0.0
        self.variant = None
        self.last_sends = 0
        self.last_not_ready = False

        # Start at a random tag, so that a rerun from the same local port does
        # not match responses that the device saved for the previous run.
        self.tag = random.randrange(0x10000)

        self.sock = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        try:
            self.sock.setsockopt(socket.SOL_SOCKET, socket.SO_RCVBUF, RECEIVE_BUFFER)
            if self.receive_buffer() < RECEIVE_BUFFER and sys.platform.startswith("linux"):
                try:
                    self.sock.setsockopt(socket.SOL_SOCKET, getattr(socket, "SO_RCVBUFFORCE", 33),
                                         RECEIVE_BUFFER)
                except OSError:
                    pass
            self.sock.bind(("", local_port))
        except OSError:
            self.sock.close()
            raise

    def close(self):
        self.sock.close()

    def __enter__(self):
        return self

    def __exit__(self, *exc):
        self.close()

    def say(self, message):
        if self.verbose:
            print(message, file=sys.stderr, flush=True)

    def receive_buffer(self):
        return self.sock.getsockopt(socket.SOL_SOCKET, socket.SO_RCVBUF)

    # Datagrams

    def _receive(self, wait):
        """Take one datagram. Result packets are kept in self.results, and a
        register response is returned as a dict."""
        self.sock.settimeout(max(wait, 0.0005))
        try:
            payload, source = self.sock.recvfrom(65536)
        except socket.timeout:
            return None
        except OSError:
            return None
        if source[0] != self.device_ip or len(payload) < 2:
            return None
        magic = int.from_bytes(payload[:2], "big")
        if magic == packets.RESULT_MAGIC:
            self.results.append(payload)
            self.last_result = time.monotonic()
            return None
        if magic != packets.REGISTER_MAGIC:
            return None
        try:
            return packets.parse_response(payload)
        except ValueError:
            return None

    def _await(self, tag, op, addr, wait):
        deadline = time.monotonic() + wait
        while True:
            remaining = deadline - time.monotonic()
            if remaining <= 0:
                return None
            answer = self._receive(remaining)
            if answer is None:
                continue
            if answer["tag"] != tag or answer["op"] != op or answer["addr"] != addr & 0xFFFF:
                self.say(f"dropped a response with tag 0x{answer['tag']:04x}")
                continue
            return answer["status"], answer["data"]

    def _send(self, message):
        try:
            self.sock.sendto(message, (self.device_ip, self.port))
        except OSError as error:
            raise NoAnswer(f"cannot send to {self.address}:{self.port}: {error}")

    def _new_tag(self):
        self.tag = (self.tag + 1) & 0xFFFF
        return self.tag

    # Register layer

    def request(self, op, addr, data=0, resend=True):
        tag = self._new_tag()
        message = packets.request(tag, op, addr, data)
        deadline = time.monotonic() + self.wait_limit
        pause = min(0.001, self.timeout)
        self.last_sends = 0
        self.last_not_ready = False
        while True:
            answer = None
            if resend:
                for _ in range(self.retries + 1):
                    self._send(message)
                    self.last_sends += 1
                    answer = self._await(tag, op, addr, self.timeout)
                    if answer is not None:
                        break
            else:
                # A READ is never sent twice, so its one answer gets the whole retry span.
                self._send(message)
                self.last_sends += 1
                answer = self._await(tag, op, addr, self.timeout * (self.retries + 1))
            if answer is None:
                kind = "read" if op == packets.OP_READ else "write"
                raise NoAnswer(f"no answer to the {kind} of 0x{addr:04x} after {self.last_sends} tries")
            status, value = answer
            if status != NOT_READY or not resend:
                return status, value
            self.last_not_ready = True
            if time.monotonic() + pause > deadline:
                raise NoAnswer(f"0x{addr:04x} still answers status 3 (not ready) after --wait-limit")
            time.sleep(pause)
            pause = min(pause * 2, self.timeout)

    def read(self, addr):
        status, value = self.request(packets.OP_READ, addr)
        if status != OK:
            raise Refused(status, addr)
        return value

    def write(self, addr, data):
        status, _ = self.request(packets.OP_WRITE, addr, data)
        if status != OK:
            raise Refused(status, addr)

    def _poll(self, addr):
        """One read with one short timeout, for waits that expect silence."""
        tag = self._new_tag()
        self._send(packets.request(tag, packets.OP_READ, addr))
        return self._await(tag, packets.OP_READ, addr, self.timeout)

    def run_window(self, requests, window=None):
        """(status, value) of each (op, addr, data) request, in order, with up
        to window requests in flight. A request is sent only while it lies
        fewer than window places after the oldest one still unanswered, so the
        device has saved at most window - 1 newer responses when that one is
        resent, and it still holds its own."""
        window = window_size(self.window if window is None else window)
        answers = [None] * len(requests)
        flight = {}
        oldest = 0
        following = 0
        deadline = time.monotonic() + self.wait_limit
        while oldest < len(requests):
            while following < len(requests) and following < oldest + window:
                op, addr, data = requests[following]
                tag = self._new_tag()
                flight[tag] = _Flight(following, op, addr, packets.request(tag, op, addr, data),
                                      pause=min(0.001, self.timeout))
                following += 1

            now = time.monotonic()
            for entry in flight.values():
                if entry.due > now:
                    continue
                if entry.sends > self.retries:
                    kind = "read" if entry.op == packets.OP_READ else "write"
                    raise NoAnswer(f"no answer to the {kind} of 0x{entry.addr:04x} after {entry.sends} tries")
                self._send(entry.message)
                entry.sends += 1
                entry.due = now + self.timeout

            answer = self._receive(min(entry.due for entry in flight.values()) - time.monotonic())
            if answer is None:
                continue
            entry = flight.get(answer["tag"])
            if entry is None or answer["op"] != entry.op or answer["addr"] != entry.addr & 0xFFFF:
                self.say(f"dropped a response with tag 0x{answer['tag']:04x}")
                continue

            # Status 3 is never saved, so the same tag runs again after a pause
            if answer["status"] == NOT_READY:
                now = time.monotonic()
                if now + entry.pause > deadline:
                    raise NoAnswer(f"0x{entry.addr:04x} still answers status 3 (not ready) after --wait-limit")
                entry.sends = 0
                entry.due = now + entry.pause
                entry.pause = min(entry.pause * 2, self.timeout)
                continue

            answers[entry.index] = (answer["status"], answer["data"])
            del flight[answer["tag"]]
            while oldest < len(requests) and answers[oldest] is not None:
                oldest += 1
        return answers

    def _checked_window(self, requests):
        answers = self.run_window(requests)
        for (_, addr, _), (status, _) in zip(requests, answers):
            if status != OK:
                raise Refused(status, addr)
        return [value for _, value in answers]

    # Identity and status

    def info(self):
        ident = self.read(ID)
        if ident != registers.ID:
            raise CheckFailed(f"device ID is 0x{ident:08x}, expected 0x{registers.ID:08x}")
        variant = self.read(VARIANT)
        result = {"id": ident, "version": self.read(VERSION), "variant": variant,
                  "variant_name": VARIANT_NAMES.get(variant, f"unknown ({variant})"),
                  "boot_id": self.read(BOOT_ID)}
        for link in ("a", "b"):
            word = self.read(LINK_STATUS[link])
            result[f"link_{link}"] = {"up": bool(word & 1), "lost": bool(word & 2), "pause": bool(word & 4),
                                      "clock_ok": bool(word & 8), "retrains": (word >> 8) & 0xFF}
        for link in ("a", "b"):
            result[f"clock_{link}"] = self.read(CLOCK_COUNT[link])

        # The golden core answers every core address with status 2
        if variant == GOLDEN:
            result["core_release"], result["retired_state"], result["active_batch"] = None, None, None
        else:
            result["core_release"] = "{}.{}".format(*self.core_release())
            result["retired_state"], result["active_batch"] = self.batch_status()
        return result

    def core_release(self):
        """(major, minor) of the running core."""
        status, word = self.request(packets.OP_READ, CORE_RELEASE)

        # Release 1.0 has no release word, and the shell version is frozen at 1.0
        if status == BAD_ADDRESS:
            return 1, 0
        if status != OK:
            raise Refused(status, CORE_RELEASE)
        return (word >> 8) & 0xFF, word & 0xFF

    def table_variant(self):
        if self.variant is None:
            variant = self.read(VARIANT)
            if variant == GOLDEN:
                raise CheckFailed("the golden image is running and has no bin table")
            if variant not in packets.BIN_WIDTH:
                raise CheckFailed(f"unknown variant {variant}")
            self.variant = variant
        return self.variant

    def batch_status(self):
        word = self.read(CORE_STATUS)
        code = word >> 28
        if code not in STATE_NAMES:
            raise CheckFailed(f"batch status 0x{word:08x} has an unknown state code {code}")
        return STATE_NAMES[code], word & 0xFFFF

    def record(self):
        words = [self.read(CORE + RECORD_FIRST + index) for index in range(record.WORDS)]
        try:
            fields = record.decode(words)
        except ValueError as error:
            raise CheckFailed(f"batch record: {error}")
        fields["filter_mode_name"] = filter_mode_name(fields["filter_mode"])
        for link in ("a", "b"):
            fields[f"removed_saturated_{link}"] = (fields[f"saturated_{link}"] >> record.REMOVED_BIT) & 1
        return fields

    # Batch commands

    def _command(self, op, batch, resend=True):
        return self.request(packets.OP_WRITE, CORE_COMMAND, command_word(OPCODES[op], batch), resend)

    def set_map(self, shift, mask):
        self.write(CORE + NEXT_SHIFT, shift)
        self.write(CORE + NEXT_MASK, mask)
        got = (self.read(CORE + NEXT_SHIFT), self.read(CORE + NEXT_MASK))
        if got != (shift, mask):
            raise CheckFailed(f"bin map reads back shift {got[0]} mask 0x{got[1]:x}, "
                              f"written shift {shift} mask 0x{mask:x}")

    # Range filter

    def _filter_core(self):
        """Stops unless the running core has the range filter."""
        if self.read(VARIANT) == GOLDEN:
            raise CheckFailed("the golden image is running and has no range filter")
        release = self.core_release()
        if release < FILTER_RELEASE:
            raise CheckFailed("the device runs core release {}.{}, which has no range filter".format(*release))

    def _filter_write(self, addr, value):
        status, _ = self.request(packets.OP_WRITE, addr, value)
        if status == BAD_ADDRESS:
            raise CheckFailed(f"0x{addr:04x} answered status 2, so the device's core release has no range filter")
        if status == REFUSED and addr == CORE + FILTER_MODE:
            raise Refused(status, addr, f"filter mode {value} ({filter_mode_name(value)}) answered status 1, "
                                        "and the next filter is unchanged")
        if status != OK:
            raise Refused(status, addr)

    def _read_filter(self):
        low, high, mode = (self.read(CORE + addr) for addr in (FILTER_LOW, FILTER_HIGH, FILTER_MODE))
        return {"filter_low": low, "filter_high": high, "filter_mode": mode,
                "filter_mode_name": filter_mode_name(mode)}

    def next_filter(self):
        self._filter_core()
        return self._read_filter()

    def set_filter(self, mode, low=0, high=WORD_MAX):
        """Writes and checks the filter that the next SWAP gives the batch it starts."""
        code = filter_mode_code(mode)
        for name, bound in (("low", low), ("high", high)):
            if not 0 <= bound <= WORD_MAX:
                raise ValueError(f"filter {name} bound {bound} is outside 0 to 0x{WORD_MAX:X}")
        self._filter_core()

        # Mode first, so that a refused mode leaves the whole next filter as it was
        self._filter_write(CORE + FILTER_MODE, code)
        self._filter_write(CORE + FILTER_LOW, low)
        self._filter_write(CORE + FILTER_HIGH, high)
        got = self._read_filter()
        written = {"filter_low": low, "filter_high": high, "filter_mode": code}
        if any(got[name] != value for name, value in written.items()):
            raise CheckFailed(f"next filter reads back {describe_filter(got)}, written {describe_filter(written)}")
        return got

    def clear_filter(self):
        return self.set_filter("off")

    def swap(self, batch=None, wait=False):
        if batch is None:
            batch = self.batch_status()[1]
        batch &= 0xFFFF
        status, _ = self._command("SWAP", batch)
        if status != OK:
            # A status 3 may have come from a core that ran the SWAP late, and
            # the retry is then refused because the batch has moved on.
            if not (status == REFUSED and self.last_not_ready and self.batch_status()[1] == (batch + 1) & 0xFFFF):
                raise Refused(status, CORE_COMMAND, f"SWAP {batch} answered status {status} "
                                                    f"({STATUS_NAMES.get(status, '?')})")
        state, active = self.batch_status()
        if active != (batch + 1) & 0xFFFF or state == "clean":
            raise CheckFailed(f"after SWAP {batch} the batch status shows {state} with active batch {active}")
        self.say(f"batch {batch} retired, {state}")
        if wait:
            self.wait_sealed(batch)
        return batch

    def wait_sealed(self, batch):
        batch &= 0xFFFF
        deadline = time.monotonic() + self.wait_limit
        while True:
            state, active = self.batch_status()
            if active == batch:
                raise CheckFailed(f"batch {batch} is still active")
            if active != (batch + 1) & 0xFFFF:
                raise CheckFailed(f"batch {batch} is not retired (active batch {active})")
            if state == "sealed":
                return
            if state == "clean":
                raise CheckFailed(f"batch {batch} is already clean")
            if time.monotonic() > deadline:
                raise NoAnswer(f"batch {batch} is still {state} after --wait-limit")
            time.sleep(self.timeout / 4)

    def clear(self, batch):
        batch &= 0xFFFF
        status, _ = self._command("CLEAR", batch)
        if status != OK:
            late = status == REFUSED and self.last_not_ready
            if not late or self.batch_status() != ("clean", (batch + 1) & 0xFFFF):
                raise Refused(status, CORE_COMMAND, f"CLEAR {batch} answered status {status} "
                                                    f"({STATUS_NAMES.get(status, '?')})")
        deadline = time.monotonic() + self.wait_limit
        while True:
            state, _ = self.batch_status()
            if state == "clean":
                return
            if state != "clearing":
                raise CheckFailed(f"batch status shows {state} after CLEAR {batch}")
            if time.monotonic() > deadline:
                raise NoAnswer(f"batch {batch} is still clearing after --wait-limit")
            time.sleep(self.timeout / 4)

    # Table reads

    def read_table(self, batch, first=0, count=None, clear_after=False):
        variant = self.table_variant()
        size = bins.bin_count(variant)
        if count is None:
            count = size - first
        if first < 0 or count < 1 or first + count > size:
            raise ValueError(f"bins {first} to {first + count - 1} are not inside the table of {size}")
        batch &= 0xFFFF
        self._check_receive_buffer()
        self.wait_sealed(batch)

        collector = _Collector(variant, batch, first, count, clear=False)
        self.results.clear()
        recovered = []
        self._start_read(collector, "READ", first, count)
        deadline = time.monotonic() + self.wait_limit
        while True:
            missing = collector.missing()
            if not missing:
                break
            if time.monotonic() > deadline:
                raise NoAnswer(f"bins {describe_ranges(missing)} of batch {batch} still missing after --wait-limit")
            self.say(f"reading missing bins {describe_ranges(missing)} again")
            for start, span in missing:
                status = self._start_read(collector, "READ", start, span)
                if status == NOT_READY:
                    time.sleep(self.timeout)
                else:
                    recovered.append((start, span))

        result = Result(variant, batch, first, count, False,
                        [collector.values[b] for b in range(first, first + count)],
                        collector.duplicates, recovered)
        if clear_after:
            self.clear(batch)
        return result

    def read_clear(self, batch):
        variant = self.table_variant()
        size = bins.bin_count(variant)
        batch &= 0xFFFF
        self._check_receive_buffer()
        self.wait_sealed(batch)

        collector = _Collector(variant, batch, 0, size, clear=True)
        self.results.clear()
        status, state = self._run_read(collector, "READ_AND_CLEAR", 0, size)

        # Without an answer, the read took place if any packet came or the table is clean
        if status != OK and not collector.accepted and state != "clean":
            if status is None:
                raise NoAnswer(f"READ-AND-CLEAR {batch} got no answer and did not start. "
                               "It is not sent again.")
            raise Refused(status, CORE_COMMAND, f"READ-AND-CLEAR {batch} answered status {status} "
                                                f"and did not start. It is not sent again.")

        # Stragglers get the time of an unanswered request, because a lost packet cannot be read again
        deadline = time.monotonic() + min(self.wait_limit, self.timeout * (self.retries + 1))
        while not collector.complete() and time.monotonic() < deadline:
            self._receive(deadline - time.monotonic())
            for payload in self.results:
                collector.add(payload)
            self.results.clear()
        missing = collector.missing()
        if missing:
            raise CheckFailed(f"READ-AND-CLEAR {batch} lost bins {describe_ranges(missing)}, which "
                              "cannot be read again because the table is clean")
        return Result(variant, batch, 0, size, True, [collector.values[b] for b in range(size)],
                      collector.duplicates, [])

    def _start_read(self, collector, op, start, span):
        """READ of one range. Returns the command status, or None if none came."""
        self.write(CORE + READ_FIRST, start)
        self.write(CORE + READ_COUNT, span)
        return self._run_read(collector, op, start, span)[0]

    def _run_read(self, collector, op, start, span):
        collector.expect(start, span)
        try:
            status, _ = self._command(op, collector.batch, resend=False)
        except NoAnswer:
            status = None
            self.say(f"no answer to {op} {collector.batch}, deciding from batch status")
        # A copy of a READ-AND-CLEAR that the network delivered twice is
        # refused by the read it meets, and its answer can take the place of
        # a lost first answer. The packets decide whether the read ran.
        refused = status in (REFUSED, BAD_ADDRESS)
        if refused and (op != "READ_AND_CLEAR" or status == BAD_ADDRESS):
            raise Refused(status, CORE_COMMAND, f"{op.replace('_', '-')} {collector.batch} answered "
                                                f"status {status} ({STATUS_NAMES[status]})")
        busy = ("read_clearing", "clearing") if op == "READ_AND_CLEAR" else ("reading",)
        deadline = time.monotonic() + self.wait_limit
        settled = False
        while True:
            self._wait_quiet(deadline)
            for payload in self.results:
                collector.add(payload)
            self.results.clear()
            if settled:
                if refused and not collector.accepted:
                    raise Refused(status, CORE_COMMAND, f"READ-AND-CLEAR {collector.batch} answered status "
                                                        f"{status} ({STATUS_NAMES[status]}) and no packet came")
                if refused:
                    self.say(f"READ-AND-CLEAR {collector.batch} answered status {status}, but its packets came, "
                             "so the answer was that of a copy")
                return status, state
            state, _ = self.batch_status()
            settled = state not in busy

    def _wait_quiet(self, deadline):
        """Receive until no result packet has come for one timeout."""
        start = time.monotonic()
        while True:
            now = time.monotonic()
            quiet = now - max(start, self.last_result)
            if quiet >= self.timeout:
                return
            if now > deadline:
                raise NoAnswer("result packets still arriving after --wait-limit")
            if self._receive(self.timeout - quiet) is not None:
                self.say("dropped a late response")

    def _check_receive_buffer(self):
        size = self.receive_buffer()
        if size < RECEIVE_BUFFER:
            print(f"{PROGRAM}: warning: socket receive buffer is {size} bytes, below 4 MB "
                  "(raise net.core.rmem_max)", file=sys.stderr)

    # Flash

    def flash_wait(self, status=None):
        """Polls the flash status until busy clears. The pause between polls
        starts at 0.2 ms, because a page program is done in about a
        millisecond, and doubles up to a twentieth of the timeout for an erase."""
        deadline = time.monotonic() + self.wait_limit
        longest = self.timeout / 20
        pause = min(FLASH_POLL, longest)
        if status is None:
            status = self.read(FLASH_STATUS)
        while status & FLASH_BUSY:
            if time.monotonic() > deadline:
                raise NoAnswer("flash still busy after --wait-limit")
            time.sleep(pause)
            pause = min(pause * 2, longest)
            status = self.read(FLASH_STATUS)
        return status

    def _flash_command(self, opcode, addr=0):
        try:
            self.write(FLASH_COMMAND, (opcode << 24) | (addr & 0xFFFFFF))
        except Refused as error:
            raise Refused(error.status, FLASH_COMMAND, f"flash command 0x{opcode:02x} at 0x{addr:06x} "
                                                       f"answered status {error.status}")

    def _flash_write_command(self, opcode, addr):
        self._flash_command(opcode, addr)
        status = self.read(FLASH_STATUS)
        if status & FLASH_REFUSED:
            raise Refused(REFUSED, FLASH_COMMAND, f"flash command 0x{opcode:02x} at 0x{addr:06x} refused "
                                                  "(flash status bit 1)")
        self.flash_wait(status)

    def flash_read(self, addr, length):
        data = bytearray()
        while len(data) < length:
            size = min(PAGE_BYTES, length - len(data))
            self.write(FLASH_LENGTH, size)
            self._flash_command(FLASH_READ, addr + len(data))
            self.flash_wait()
            reads = [(packets.OP_READ, PAGE_BUFFER + index, 0) for index in range((size + 3) // 4)]
            words = self._checked_window(reads)
            data += b"".join(word.to_bytes(4, "big") for word in words)[:size]
        return bytes(data)

    def flash_erase_block(self, addr):
        self._flash_command(FLASH_WRITE_ENABLE)
        self._flash_write_command(FLASH_ERASE_BLOCK, addr)

    def flash_program(self, addr, data):
        data = bytes(data)
        if not data or (addr % PAGE_BYTES) + len(data) > PAGE_BYTES:
            raise ValueError(f"{len(data)} bytes at 0x{addr:06x} do not lie inside one page")
        padded = data + b"\xff" * (-len(data) % 4)
        writes = [(packets.OP_WRITE, PAGE_BUFFER + index, int.from_bytes(padded[4 * index:4 * index + 4], "big"))
                  for index in range(len(padded) // 4)]

        # The window has drained before the program goes, so a write still
        # being resent can never land after the program has taken the buffer.
        self._checked_window(writes)
        self.write(FLASH_LENGTH, len(data))
        self._flash_command(FLASH_WRITE_ENABLE)
        self._flash_write_command(FLASH_PROGRAM, addr)

    # Reboot and field update

    def reboot(self, wait=True):
        boot_id = self.read(BOOT_ID)
        if boot_id not in (0, 1):
            raise CheckFailed(f"boot ID {boot_id} is neither 0 nor 1")
        self.flash_wait()

        # The page buffer comes up empty after configuration, so a random word
        # left in it tells the old image from the same image loaded again.
        marker = random.randrange(1, 1 << 32)
        self.write(PAGE_BUFFER + PAGE_WORDS - 1, marker)

        try:
            self.write(REBOOT, REBOOT_KEY | boot_id)
        except Refused:
            # A resend that reached the new image is refused for its boot ID
            if not wait or self.last_sends < 2:
                raise
        except NoAnswer:
            if not wait:
                raise
        self.say(f"reboot from boot ID {boot_id} written")
        if not wait:
            return None
        return self._wait_boot(1 - boot_id, marker)

    def _wait_boot(self, want, marker):
        deadline = time.monotonic() + self.wait_limit
        last = None
        while time.monotonic() < deadline:
            answer = self._poll(BOOT_ID)
            if answer is None:
                last = None
                continue
            if answer[0] != OK:
                time.sleep(self.timeout)
                continue
            last = answer[1]
            if last == want:
                self.say(f"device answers with boot ID {want}")
                self.variant = None
                return self.info()
            held = self._poll(PAGE_BUFFER + PAGE_WORDS - 1)
            if held is not None and held[0] == OK and held[1] != marker:
                break
            time.sleep(self.timeout)
        if last is None:
            raise NoAnswer(f"no answer with boot ID {want} within --wait-limit")
        if want == 0:
            raise CheckFailed("device came back with boot ID 1 (golden), so the variant image failed to load")
        raise CheckFailed(f"device answers with boot ID {last} after the reboot, expected {want}")

    def update(self, image, reboot=True, wait=True, window=None):
        if window is not None:
            self.window = window_size(window)
        content = image_content(image)
        covered = -(-len(content) // BLOCK_BYTES) * BLOCK_BYTES
        self.say(f"{self.window} page-buffer accesses in flight")

        # Golden image
        info = self.info()
        if info["boot_id"] == 0:
            self.say("variant image running, rebooting into the golden image")
            info = self.reboot(wait=wait)
            if not wait:
                return {"stage": "golden reboot"}
        if info["boot_id"] != 1 or info["variant"] != GOLDEN:
            raise CheckFailed(f"device runs boot ID {info['boot_id']} variant {info['variant_name']}, "
                              "not the golden image")

        # Erase and program
        blocks = range(0, covered, BLOCK_BYTES)
        pages = self._write_blocks(content, blocks)

        # Read back. A late copy of an erase or program that the device runs
        # again after a write enable leaves a block wrong, so a block that
        # differs is erased and programmed again and the whole range is read
        # once more.
        expected = content + b"\xff" * (covered - len(content))
        repaired = []
        for attempt in range(REPAIRS + 1):
            wrong = self._verify(expected, blocks)
            if not wrong:
                break
            addr, got, want = wrong[0]
            difference = f"flash read back 0x{got:02x} at 0x{addr:06x}, image has 0x{want:02x}"
            if attempt == REPAIRS:
                raise CheckFailed(f"{difference}, after {REPAIRS} repairs")
            for addr, got, want in wrong:
                block = addr & ~(BLOCK_BYTES - 1)
                self.say(f"flash read back 0x{got:02x} at 0x{addr:06x}, image has 0x{want:02x}, "
                         f"so block 0x{block:06x} is written again")
                self._write_blocks(content, [block])
                repaired.append(addr)

        summary = {"stage": "verified", "bytes": len(content), "blocks": covered // BLOCK_BYTES,
                   "pages": pages, "repaired": repaired}
        if reboot:
            self.reboot(wait=wait)
            summary["stage"] = "running" if wait else "rebooted"
        return summary


    def _write_blocks(self, content, blocks):
        """Erases each block and programs its pages that are not all 0xFF.
        Returns the number of pages programmed."""
        pages = 0
        for block in blocks:
            self.say(f"erase 0x{block:06x}")
            self.flash_erase_block(block)
            for addr in range(block, min(block + BLOCK_BYTES, len(content)), PAGE_BYTES):
                chunk = content[addr:addr + PAGE_BYTES]
                if chunk.count(0xFF) == len(chunk):
                    continue
                self.flash_program(addr, chunk)
                pages += 1
        return pages

    def _verify(self, expected, blocks):
        """(address, read, image) of the first difference in each block that differs."""
        wrong = []
        for block in blocks:
            for addr in range(block, block + BLOCK_BYTES, PAGE_BYTES):
                got = self.flash_read(addr, PAGE_BYTES)
                want = expected[addr:addr + PAGE_BYTES]
                if got != want:
                    offset = next(i for i in range(PAGE_BYTES) if got[i] != want[i])
                    wrong.append((addr + offset, got[offset], want[offset]))
                    break
            else:
                self.say(f"verified 0x{block:06x}")
        return wrong


def is_flash_image(image):
    # make flash ends its file with the jump table at 0xFFFF3A, short of 16 MB,
    # and a variant bitstream never reaches past the variant range.
    return VARIANT_END < len(image) <= FLASH_BYTES


def image_content(image):
    """The bytes to place from flash address 0, with trailing 0xFF removed."""
    image = bytes(image)
    if is_flash_image(image):
        content = image[:VARIANT_END]
    else:
        content = b"\xff" * IMAGE_OFFSET + image
    content = content.rstrip(b"\xff")
    if not content:
        raise CheckFailed("the image holds nothing but 0xFF")
    if len(content) > VARIANT_END:
        raise CheckFailed(f"the image needs {len(content)} bytes, more than the variant range of 0x800000")
    return content


# Table files

def write_table(path, result):
    variant = bins.variant_code(result.variant)
    name = VARIANT_NAMES[variant]
    lines = [f"# {TABLE_FORMAT} variant={name} batch={result.batch} first={result.first} "
             f"count={result.count} clear={int(bool(result.clear))}"]
    if variant == bins.SUM:
        lines.append("bin,count,sum")
        lines += [f"{result.first + i},{c},{s}" for i, (c, s) in enumerate(result.values)]
    else:
        lines.append("bin,count")
        lines += [f"{result.first + i},{c}" for i, (c, _) in enumerate(result.values)]
    temporary = f"{path}.partial"
    with open(temporary, "w", newline="\n") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(temporary, path)


def read_table_file(path):
    with open(path, "rb") as handle:
        text = handle.read().decode("ascii", errors="replace")
    if "\r" in text:
        raise TableFileError(f"{path}: line ends must be LF")
    if not text.endswith("\n") or text.endswith("\n\n"):
        raise TableFileError(f"{path}: the file must end with exactly one line end")
    lines = text[:-1].split("\n")

    # Title line
    words = lines[0].split(" ")
    if len(words) != 7 or words[:2] != ["#", TABLE_FORMAT]:
        raise TableFileError(f"{path}: title line is not '# {TABLE_FORMAT} ...'")
    keys = ["variant", "batch", "first", "count", "clear"]
    values = {}
    for word, key in zip(words[2:], keys):
        name, _, value = word.partition("=")
        if name != key:
            raise TableFileError(f"{path}: title line has {word!r} where {key}= belongs")
        values[key] = value
    if values["variant"] not in ("COUNT", "SUM"):
        raise TableFileError(f"{path}: unknown variant {values['variant']!r}")
    variant = bins.variant_code(values["variant"])
    try:
        batch, first, count, clear = (int(values[key]) for key in keys[1:])
    except ValueError:
        raise TableFileError(f"{path}: title line has a field that is not a decimal number")
    if not 0 <= batch <= 0xFFFF or clear not in (0, 1) or first < 0 or count < 1 \
            or first + count > bins.bin_count(variant):
        raise TableFileError(f"{path}: title line fields out of range")

    # Bins
    columns = "bin,count,sum" if variant == bins.SUM else "bin,count"
    if len(lines) < 2 or lines[1] != columns:
        raise TableFileError(f"{path}: second line must be {columns}")
    if len(lines) != count + 2:
        raise TableFileError(f"{path}: {len(lines) - 2} bin lines, expected {count}")
    width = 3 if variant == bins.SUM else 2
    table = []
    for number, line in enumerate(lines[2:], start=3):
        cells = line.split(",")
        if len(cells) != width or not all(cell.isdigit() and cell.isascii() for cell in cells):
            raise TableFileError(f"{path}: line {number} is not {width} decimal numbers")
        cells = [int(cell) for cell in cells]
        if cells[0] != first + number - 3:
            raise TableFileError(f"{path}: line {number} holds bin {cells[0]}, expected {first + number - 3}")
        total = cells[2] if variant == bins.SUM else 0
        if cells[1] > bins.COUNT_MAX or total > bins.SUM_MAX:
            raise TableFileError(f"{path}: line {number} has a value out of range")
        table.append((cells[1], total))
    return Result(variant, batch, first, count, bool(clear), table, 0, [])


# Command line

def _number(text):
    try:
        value = int(text, 0)
    except ValueError:
        raise argparse.ArgumentTypeError(f"not a number: {text!r}")
    if value < 0:
        raise argparse.ArgumentTypeError(f"negative: {text!r}")
    return value


def _bounded(top, complaint):
    def parse(text):
        value = _number(text)
        if value > top:
            raise argparse.ArgumentTypeError(f"{complaint}: {text!r}")
        return value
    return parse


_word = _bounded(0xFFFFFFFF, "does not fit 32 bits")
_batch = _bounded(0xFFFF, "batch numbers are 16 bits")
_port = _bounded(0xFFFF, "not a UDP port")


def _window(text):
    try:
        return window_size(_number(text))
    except ValueError as error:
        raise argparse.ArgumentTypeError(str(error))


def _bound(text):
    hexadecimal = text[:2].lower() == "0x"
    digits = text[2:] if hexadecimal else text
    allowed = "0123456789abcdefABCDEF" if hexadecimal else "0123456789"
    if not digits or any(digit not in allowed for digit in digits):
        raise argparse.ArgumentTypeError(f"not a decimal or 0x hex number: {text!r}")
    value = int(digits, 16 if hexadecimal else 10)
    if value > WORD_MAX:
        raise argparse.ArgumentTypeError(f"bounds are 0 to 0x{WORD_MAX:X}: {text!r}")
    return value


def _seconds(text):
    try:
        value = float(text)
    except ValueError:
        raise argparse.ArgumentTypeError(f"not a number of seconds: {text!r}")
    if not value > 0:
        raise argparse.ArgumentTypeError(f"must be above 0: {text!r}")
    return value


def _parser():
    parser = argparse.ArgumentParser(prog=PROGRAM, description=__doc__)
    parser.add_argument("--device", default="192.168.1.50", help="device IP")
    parser.add_argument("--port", type=_port, default=packets.REGISTER_PORT, help="register port")
    parser.add_argument("--local-port", type=_port, default=0, help="local UDP port (0 any)")
    parser.add_argument("--timeout", type=_seconds, default=0.2, help="seconds to wait for one response")
    parser.add_argument("--retries", type=_number, default=10, help="resends of one request")
    parser.add_argument("--wait-limit", type=_seconds, default=30.0, help="seconds any wait may last")
    parser.add_argument("--json", action="store_true", help="one JSON object on stdout")
    parser.add_argument("-v", "--verbose", action="store_true", help="progress on stderr")
    commands = parser.add_subparsers(dest="command", metavar="COMMAND")
    commands.required = True

    commands.add_parser("info", help="identity, links and batch status")
    commands.add_parser("status", help="batch status")
    command = commands.add_parser("map", help="write and check the next bin map, taken at the next SWAP")
    command.add_argument("--shift", type=_word, required=True)
    command.add_argument("--mask", type=_word, required=True)
    command = commands.add_parser(
        "filter", help="next range filter, taken at the next SWAP",
        description="The next range filter, which like the bin map takes effect at the next SWAP. "
                    "The batch that SWAP starts bins only the keys that pass it, and a batch already "
                    "running keeps its own filter. Needs core release 1.1.")
    actions = command.add_subparsers(dest="action", metavar="ACTION")
    actions.required = True
    action = actions.add_parser("set", help="write and check the next filter",
                                description="Writes the filter that the next SWAP gives the batch it starts. "
                                            "off bins every key, inside only keys with LOW <= key <= HIGH, "
                                            "outside only keys below LOW or above HIGH. Bounds are "
                                            "unsigned 32-bit, decimal or 0x hex.")
    action.add_argument("mode", choices=FILTER_MODES)
    action.add_argument("--low", type=_bound, help="inclusive low bound (0 for off if left out)")
    action.add_argument("--high", type=_bound, help=f"inclusive high bound (0x{WORD_MAX:X} for off if left out)")
    actions.add_parser("show", help="read the next filter")
    actions.add_parser("clear", help="set the next filter off, with the reset bounds")
    command = commands.add_parser("swap", help="retire the active batch")
    command.add_argument("--batch", type=_batch)
    command.add_argument("--wait", action="store_true", help="wait until it is sealed")
    command = commands.add_parser("wait-sealed", help="wait until a batch is retired and sealed")
    command.add_argument("batch", type=_batch)
    command = commands.add_parser("read", help="READ a sealed batch into a table file")
    command.add_argument("batch", type=_batch)
    command.add_argument("--out", required=True)
    command.add_argument("--first", type=_number, default=0)
    command.add_argument("--count", type=_number)
    command.add_argument("--clear", action="store_true", help="CLEAR the batch once the file is written")
    command = commands.add_parser("read-clear", help="READ-AND-CLEAR a sealed batch into a table file")
    command.add_argument("batch", type=_batch)
    command.add_argument("--out", required=True)
    command = commands.add_parser("clear", help="CLEAR a sealed batch")
    command.add_argument("batch", type=_batch)
    commands.add_parser("record", help="batch record of the retired batch")
    command = commands.add_parser("update", help="write a variant image into the flash")
    command.add_argument("image")
    command.add_argument("--raw", action="store_true",
                         help="IMAGE is a variant bitstream as ecpmulti writes it, not a whole flash image")
    command.add_argument("--no-reboot", action="store_true")
    command.add_argument("--no-wait", action="store_true")
    command.add_argument("--window", type=_window, default=WINDOW,
                         help=f"page-buffer accesses in flight, 1 to {REPLAY_ENTRIES} (default {WINDOW})")
    command = commands.add_parser("reboot", help="load the other image")
    command.add_argument("--no-wait", action="store_true")
    return parser


class _Usage(Exception):
    pass


def _show(args, fields, lines):
    if args.json:
        print(json.dumps(fields))
    else:
        print("\n".join(lines))


def _link_text(link):
    return (f"up={int(link['up'])} lost={int(link['lost'])} pause={int(link['pause'])} "
            f"clock_ok={int(link['clock_ok'])} retrains={link['retrains']}")


def _run(device, args):
    if args.command == "info":
        info = device.info()
        lines = [f"id: 0x{info['id']:08x}", f"version: 0x{info['version']:08x}",
                 f"variant: {info['variant_name']}", f"boot_id: {info['boot_id']}",
                 f"link_a: {_link_text(info['link_a'])}", f"link_b: {_link_text(info['link_b'])}",
                 f"clock_a: {info['clock_a']}", f"clock_b: {info['clock_b']}"]
        if info["variant"] == GOLDEN:
            lines.append("batch status: not available, the golden image has no core registers")
        else:
            lines += [f"core_release: {info['core_release']}", f"retired_state: {info['retired_state']}",
                      f"active_batch: {info['active_batch']}"]
        _show(args, info, lines)

    elif args.command == "status":
        state, active = device.batch_status()
        fields = {"retired_state": state, "active_batch": active, "retired_batch": (active - 1) & 0xFFFF}
        _show(args, fields, [f"{key}: {value}" for key, value in fields.items()])

    elif args.command == "map":
        device.set_map(args.shift, args.mask)
        print(f"next bin map: shift {args.shift} mask 0x{args.mask:x}")

    elif args.command == "filter" and args.action == "show":
        fields = device.next_filter()
        _show(args, fields, [f"filter_mode: {fields['filter_mode_name']}", f"filter_low: {fields['filter_low']}",
                             f"filter_high: {fields['filter_high']}"])

    elif args.command == "filter":
        if args.action == "clear":
            fields = device.clear_filter()
        else:
            low = 0 if args.low is None else args.low
            high = WORD_MAX if args.high is None else args.high
            fields = device.set_filter(args.mode, low, high)
        print(f"next filter: {describe_filter(fields)}, taken at the next SWAP")
        if fields["filter_mode"] and fields["filter_low"] > fields["filter_high"]:
            passing = "no key" if fields["filter_mode_name"] == "inside" else "every key"
            print(f"note: low is above high, so {fields['filter_mode_name']} passes {passing}")

    elif args.command == "swap":
        batch = device.swap(args.batch, args.wait)
        print(f"batch {batch} retired{' and sealed' if args.wait else ''}, "
              f"active batch {(batch + 1) & 0xFFFF}")

    elif args.command == "wait-sealed":
        device.wait_sealed(args.batch)
        print(f"batch {args.batch} sealed")

    elif args.command == "read":
        size = bins.bin_count(device.table_variant())
        count = size - args.first if args.count is None else args.count
        if count < 1 or args.first + count > size:
            raise _Usage(f"--first {args.first} --count {count} is not inside the table of {size} bins")
        result = device.read_table(args.batch, args.first, count)
        write_table(args.out, result)
        _report_read(args.out, result)
        if args.clear:
            device.clear(args.batch)
            print(f"batch {args.batch} cleared")

    elif args.command == "read-clear":
        result = device.read_clear(args.batch)
        write_table(args.out, result)
        _report_read(args.out, result)

    elif args.command == "clear":
        device.clear(args.batch)
        print(f"batch {args.batch} cleared")

    elif args.command == "record":
        fields = device.record()
        shown = dict(fields, filter_mode=fields["filter_mode_name"])
        names = list(record.FIELD_NAMES)
        after = names.index("removed_b") + 1
        names[after:after] = ["removed_saturated_a", "removed_saturated_b"]
        _show(args, fields, [f"{name}: {shown[name]}" for name in names])

    elif args.command == "update":
        summary = device.update(args.image_bytes, reboot=not args.no_reboot, wait=not args.no_wait)
        if summary["stage"] == "golden reboot":
            print("rebooting into the golden image, run the update again once it answers")
        else:
            for addr in summary["repaired"]:
                print(f"block 0x{addr & ~(BLOCK_BYTES - 1):06x} written again after a read-back difference "
                      f"at 0x{addr:06x}")
            print(f"{summary['bytes']} bytes written and verified in {summary['blocks']} blocks "
                  f"({summary['pages']} pages)")
            if summary["stage"] == "running":
                print("variant image running")

    elif args.command == "reboot":
        info = device.reboot(wait=not args.no_wait)
        if info is None:
            print("reboot written")
        else:
            print(f"device answers with boot ID {info['boot_id']} ({info['variant_name']})")
    return 0


def _report_read(path, result):
    notes = []
    if result.duplicates:
        notes.append(f"{result.duplicates} duplicate packets ignored")
    if result.recovered:
        notes.append(f"bins {describe_ranges(result.recovered)} read again")
    print(f"{path}: {result.count} bins of batch {result.batch}" + (f" ({', '.join(notes)})" if notes else ""))


def main(argv=None):
    parser = _parser()
    try:
        args = parser.parse_args(argv)
    except SystemExit as stop:
        return stop.code if isinstance(stop.code, int) else 2

    def fail(code, message):
        print(f"{PROGRAM}: {message}", file=sys.stderr)
        return code

    if args.command == "update":
        try:
            with open(args.image, "rb") as handle:
                args.image_bytes = handle.read()
        except OSError as error:
            return fail(2, f"cannot read {args.image}: {error.strerror}")

        # A plain ecppack bitstream lacks the multiboot flag and the golden
        # boot address that ecpmulti sets, and a variant image written from it
        # could never reboot into the golden image. Only the whole flash image
        # is taken unless --raw says the file came from ecpmulti.
        if not is_flash_image(args.image_bytes) and not args.raw:
            return fail(1, f"{args.image} is not a whole flash image, which is longer than the variant range "
                           f"of {VARIANT_END} bytes (make flash writes one); give --raw for a variant image "
                           "written by ecpmulti")

    if args.command == "filter" and args.action == "set" and args.mode != "off" \
            and (args.low is None or args.high is None):
        return fail(2, f"filter set {args.mode} needs --low and --high")

    try:
        device = Device(args.device, args.port, args.timeout, args.retries, args.local_port,
                        args.wait_limit, args.verbose, getattr(args, "window", WINDOW))
    except OSError as error:
        return fail(2, f"cannot reach {args.device} from local port {args.local_port}: {error}")

    with device:
        try:
            return _run(device, args)
        except _Usage as error:
            return fail(2, str(error))
        except NoAnswer as error:
            return fail(3, f"no answer: {error}")
        except Refused as error:
            return fail(1, f"refused: {error}")
        except GisorsError as error:
            return fail(1, str(error))
        except OSError as error:
            return fail(1, f"{error.filename or 'socket'}: {error.strerror}")


if __name__ == "__main__":
    sys.exit(main())
