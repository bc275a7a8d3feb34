"""Stand-in for the device on a loopback UDP socket, driven by the reference model."""

import heapq
import itertools
import random
import select
import socket
import struct
import threading
import time
from collections import namedtuple
from dataclasses import dataclass, field

from gisors_model import packets, record, registers
from gisors_model.batch import (BAD_ADDRESS, FILTER_LOW, NOT_READY, OK, OPCODES, REFUSED, RELEASE,
                                RESERVED_LAST, BatchControl)
from gisors_model.bins import SUM, Table, bin_count, variant_code

FLASH_SIZE = 1 << 24
GOLDEN_ADDR = 0x800000
TOP_SECTOR = 0xFF0000
VARIANT_START = 0x000100
GOLDEN_VARIANT = 0xF
FLASH_ID = bytes([0xEF, 0x40, 0x18])

# Shell words
ID = 0x000
VERSION = 0x001
VARIANT = 0x002
BOOT_ID = 0x003
LINK_A = 0x004
LINK_B = 0x005
CLOCK_A = 0x006
CLOCK_B = 0x007
DOMAIN_RESET = 0x008
RETRAIN = 0x009
FLASH_COMMAND = 0x010
FLASH_LENGTH = 0x011
FLASH_STATUS = 0x012
PAGE_FIRST = 0x020
PAGE_LAST = 0x05F
REBOOT = 0x060
MDIO_COMMAND = 0x070
MDIO_DATA = 0x071

# Flash opcodes
READ_DATA = 0x03
READ_STATUS = 0x05
READ_ID = 0x9F
WRITE_ENABLE = 0x06
WRITE_DISABLE = 0x04
PAGE_PROGRAM = 0x02
ERASE_4K = 0x20
ERASE_64K = 0xD8
FLASH_OPCODES = {READ_DATA, READ_STATUS, READ_ID, WRITE_ENABLE, WRITE_DISABLE, PAGE_PROGRAM,
                 ERASE_4K, ERASE_64K}

CORE = registers.CORE_FIRST
REPLAY_ENTRIES = 4
REQUEST_ENTRIES = 8

FlashCommand = namedtuple("FlashCommand", "opcode address length status image")


def link_word(up=True, lost=False, pause=False, retrains=0, clock_ok=None):
    """Link status word. A link that is up has seen its clock, so clock_ok follows up unless given."""
    clock_ok = up if clock_ok is None else clock_ok
    return (int(bool(up)) | int(bool(lost)) << 1 | int(bool(pause)) << 2 | int(bool(clock_ok)) << 3
            | (retrains & 0xFF) << 8)


def command_matcher(name):
    code = OPCODES[name]
    return lambda data: data >> 28 == code


def flash_matcher(opcode):
    return lambda data: data >> 24 == opcode


@dataclass
class Fault:
    action: str
    addr: int
    op: int = packets.OP_WRITE
    data: object = None
    skip: int = 0
    times: int = 1
    delay: float = None
    release: str = "next"
    status: int = REFUSED
    seen: int = 0

    def matches(self, op, addr, data):
        if op != self.op or addr != self.addr:
            return False
        if self.data is None:
            return True
        return self.data(data) if callable(self.data) else data == self.data

    def take(self):
        self.seen += 1
        return self.skip < self.seen <= self.skip + self.times


@dataclass
class Execution:
    tag: int
    op: int
    addr: int
    data: int
    status: int
    source: tuple
    replayed: bool = False
    time: float = field(default_factory=time.monotonic)


@dataclass
class Response:
    tag: int
    op: int
    addr: int
    status: int
    destination: tuple
    time: float = field(default_factory=time.monotonic)


class StandIn:
    """The device seen from the host. Every request is answered in a thread
    from the batch controller and tables of the reference model, and the slow
    steps (seal, read, clear, flash busy, reboot) finish on timers, so the host
    has to poll just as it does on the board. With request_time above 0 the
    requests wait in a request FIFO of queue_depth entries and are executed
    one every request_time seconds, and a request that finds the FIFO full is
    dropped. Every response can be held for response_delay seconds, which
    stands for the round trip of a real link."""

    def __init__(self, variant="COUNT", image="variant", seed=1, seal_time=0.03, read_time=0.03,
                 clear_time=0.03, busy_time=0.002, read_busy_time=0.0, reboot_delay=0.0013,
                 reboot_time=0.1, version=0x00010000, link_a=None, link_b=None,
                 clock_a=18750, clock_b=18744, release="1.3", request_time=0.0,
                 queue_depth=REQUEST_ENTRIES, response_delay=0.0):
        if release not in ("1.0", "1.1", "1.2", "1.3"):
            raise ValueError(f"unknown core release {release!r}")
        self.variant = variant_code(variant)
        self.release = release
        self.random = random.Random(seed)
        self.seal_time = seal_time
        self.read_time = read_time
        self.clear_time = clear_time
        self.busy_time = busy_time
        self.read_busy_time = read_busy_time
        self.reboot_delay = reboot_delay
        self.reboot_time = reboot_time
        self.shell_id = registers.ID
        self.version = version
        self.link_a = link_word() if link_a is None else link_a
        self.link_b = link_word() if link_b is None else link_b
        self.clock_a = clock_a
        self.clock_b = clock_b
        self.request_time = request_time
        self.queue_depth = queue_depth
        self.response_delay = response_delay

        self.flash = bytearray(b"\xff") * FLASH_SIZE
        self.boot_check = None
        self.fail_variant_load = False

        self.faults = []
        self.packet_faults = {}
        self.refusals = []
        self.corruptions = {}
        self.not_ready_until = 0.0

        self.executions = []
        self.arrivals = []
        self.responses = []
        self.overflows = 0
        self.most_queued = 0
        self.not_ready_answers = []
        self.reads = []
        self.flash_log = []
        self.reboots = []
        self.ignored = 0
        self.packets_first = False

        self._lock = threading.RLock()
        self._timers = []
        self._order = itertools.count()
        self._held = []
        self._held_requests = []
        self._queue = []
        self._power_up(image)

        self.register_socket = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        self.register_socket.bind(("127.0.0.1", 0))
        self.result_socket = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        self.result_socket.bind(("127.0.0.1", 0))
        self.port = self.register_socket.getsockname()[1]
        self.result_port = self.result_socket.getsockname()[1]
        self._stop = threading.Event()
        self._thread = threading.Thread(target=self._serve, name="standin", daemon=True)
        self._thread.start()

    # Power-up state of one image

    def _power_up(self, image):
        self.image = image
        self.boot_id = 1 if image == "golden" else 0
        self.replay = []
        self.control = BatchControl(self.variant)
        self.tables = {self.control.active.uid: Table(self.variant)}
        self.removed = {}
        self.extra_record = {}
        self.raw_record = None
        self.flash_length = 0
        self.flash_refused = False
        self.flash_busy_until = 0.0
        self.write_enabled = False
        self.page = bytearray(256)
        self.reboot_pending = False
        self.silent_until = 0.0

    def close(self):
        self._stop.set()
        self._thread.join(timeout=2)
        self.register_socket.close()
        self.result_socket.close()

    def __enter__(self):
        return self

    def __exit__(self, *exc):
        self.close()

    # Test hooks

    def load(self, values):
        """Adds {bin: count} or {bin: (count, sum)} to the active batch."""
        with self._lock:
            table = self.tables[self.control.active.uid]
            for bin_number, value in values.items():
                count, total = value if isinstance(value, tuple) else (value, 0)
                table.add(bin_number, count, total)

    def send_keys(self, link, keys):
        """Bins keys (COUNT) or (key, value) records (SUM) of one link into the
        active batch through its filter and map, and counts what the filter removes."""
        with self._lock:
            active = self.control.active
            payload = [word for item in keys for word in (item if isinstance(item, tuple) else (item,))]
            removed = self.tables[active.uid].add_payload(payload, active.shift, active.mask, active.filter)
            self.add_removed(link, removed)

    def add_removed(self, link, count):
        """Adds to the active batch's removed count of one link, as if the filter had removed count keys."""
        with self._lock:
            totals = self.removed.setdefault(self.control.active.uid, {"a": 0, "b": 0})
            totals[link] += count

    def set_record(self, **fields):
        """Record fields that the active batch will report once retired."""
        with self._lock:
            self.extra_record.setdefault(self.control.active.uid, {}).update(fields)

    def set_record_words(self, words):
        """Record words read back exactly as given, whatever batch is retired."""
        with self._lock:
            self.raw_record = list(words)

    def seal(self, values=None):
        """Loads values into the active batch, swaps it and seals it at once."""
        with self._lock:
            if values:
                self.load(values)
            number = self.control.active.number
            status = self.control.command(OPCODES["SWAP"], number)
            if status != OK:
                raise RuntimeError(f"SWAP {number} refused by the stand-in")
            self._new_table()
            self.control.finish()
            return number

    def expected(self, first=0, count=None):
        """(count, sum) of each bin of the retired table, as the model holds it."""
        with self._lock:
            count = bin_count(self.variant) - first if count is None else count
            table = self.tables[self.control.retired.uid]
            return [table.value(b) for b in range(first, first + count)]

    def random_table(self, bins=2000):
        top = (1 << 36) - 1
        values = {}
        for _ in range(bins):
            bin_number = self.random.randrange(bin_count(self.variant))
            count = self.random.choice([1, 2, self.random.randrange(1, 1 << 20), top])
            total = self.random.randrange(1 << 64) if self.variant == SUM else 0
            values[bin_number] = (count, total)
        return values

    def drop_response(self, addr, **match):
        return self._fault("drop", addr, **match)

    def late_response(self, addr, delay=None, release="next", **match):
        """Held for delay seconds, or when delay is None until the next request
        from the same source has arrived (release "next") or the next one to
        the same register (release "same"), and then sent ahead of its answer."""
        return self._fault("late", addr, delay=delay, release=release, **match)

    def duplicate_response(self, addr, delay=None, release="next", **match):
        """Sent at once and again later, as for late_response."""
        return self._fault("duplicate", addr, delay=delay, release=release, **match)

    def drop_request(self, addr, **match):
        return self._fault("lose", addr, **match)

    def duplicate_request(self, addr, delay=None, release="next", **match):
        """Delivered at once and again later, after delay seconds or, when
        delay is None, right behind the next request from the same source
        (release "next") or the next one to the same register ("same")."""
        return self._fault("repeat", addr, delay=delay, release=release, **match)

    def late_request(self, addr, delay=None, release="next", **match):
        """Delivered only later, as the copy of duplicate_request is, so that
        it swaps places with the request it waits for."""
        return self._fault("defer", addr, delay=delay, release=release, **match)

    def not_ready(self, addr, **match):
        """Answers status 3 without executing, as while a core recovery runs."""
        return self._fault("not_ready", addr, **match)

    def refuse(self, addr, status=REFUSED, **match):
        """Answers status 1, or the status given, without executing."""
        fault = self._fault("refuse", addr, **match)
        fault.status = status
        return fault

    def core_not_ready(self, seconds):
        with self._lock:
            self.not_ready_until = time.monotonic() + seconds

    def fault_packets(self, read=0, drop=(), swap=(), duplicate=(), shuffle=False):
        """Packet faults of the read with this ordinal. Indices are packet
        indices, swap exchanges the send order of index pairs."""
        with self._lock:
            self.packet_faults[read] = {"drop": set(drop), "swap": list(swap),
                                        "duplicate": set(duplicate), "shuffle": shuffle}

    def refuse_flash(self, opcode, skip=0):
        with self._lock:
            self.refusals.append(Fault("refuse", FLASH_COMMAND, data=flash_matcher(opcode), skip=skip))

    def corrupt_flash(self, address, xor=0x01):
        with self._lock:
            self.corruptions[address] = xor

    def write_flash(self, address, content):
        with self._lock:
            self.flash[address:address + len(content)] = content

    def count(self, addr, op=packets.OP_WRITE, command=None, opcode=None, replayed=False):
        """Executions of one register, of one batch command or of one flash opcode."""
        with self._lock:
            total = 0
            for entry in self.executions:
                if entry.addr != addr or entry.op != op or entry.replayed != replayed:
                    continue
                if command is not None and entry.data >> 28 != OPCODES[command]:
                    continue
                if opcode is not None and entry.data >> 24 != opcode:
                    continue
                total += 1
            return total

    def arrived(self, addr, op=packets.OP_WRITE, command=None):
        with self._lock:
            return [entry for entry in self.arrivals
                    if entry.addr == addr and entry.op == op
                    and (command is None or entry.data >> 28 == OPCODES[command])]

    def state(self):
        with self._lock:
            return self.control.state, self.control.active.number

    def _fault(self, action, addr, op=packets.OP_WRITE, data=None, command=None, skip=0, times=1,
               delay=None, release="next"):
        if command is not None:
            data = command_matcher(command)
        fault = Fault(action, addr, op, data, skip, times, delay, release)
        with self._lock:
            self.faults.append(fault)
        return fault

    # Event loop

    def _serve(self):
        while not self._stop.is_set():
            with self._lock:
                wait = self._run_timers()
            try:
                ready, _, _ = select.select([self.register_socket], [], [], wait)
            except (OSError, ValueError):
                return
            if not ready:
                continue
            try:
                payload, source = self.register_socket.recvfrom(2048)
            except OSError:
                continue
            with self._lock:
                self._receive(payload, source)

    def _run_timers(self):
        while self._timers and self._timers[0][0] <= time.monotonic():
            _, _, action = heapq.heappop(self._timers)
            action()
        if not self._timers:
            return 0.02
        return min(0.02, max(0.0, self._timers[0][0] - time.monotonic()))

    def _after(self, seconds, action):
        heapq.heappush(self._timers, (time.monotonic() + seconds, next(self._order), action))

    def _send(self, payload, destination):
        _, tag, op, status, addr, _ = struct.unpack(">HHBBHI", payload)
        self.responses.append(Response(tag, op & 0x7F, addr, status, destination))
        try:
            self.register_socket.sendto(payload, destination)
        except OSError:
            pass

    # Register requests

    def _receive(self, payload, source):
        now = time.monotonic()
        if len(payload) != 12:
            return
        magic, tag, op, _, addr, data = struct.unpack(">HHBBHI", payload)
        if magic != packets.REGISTER_MAGIC:
            return
        if now < self.silent_until:
            self.ignored += 1
            return

        # Responses held back until this source's next request go out first
        for held in [h for h in self._held if h[0] == source and (h[1] is None or h[1] == (op, addr))]:
            self._held.remove(held)
            self._send(held[2], source)

        faults = [f for f in self.faults if f.matches(op, addr, data) and f.take()]
        actions = {f.action: f for f in faults}
        self.arrivals.append(Execution(tag, op, addr, data, None, source))
        if "lose" in actions:
            return

        # Requests held back until this one go in behind it
        released = [h for h in self._held_requests if h[0] == source and (h[1] is None or h[1] == (op, addr))]
        for held in released:
            self._held_requests.remove(held)
        copy = actions.pop("repeat", None)
        late = actions.pop("defer", None)
        if late is None:
            self._accept(payload, source, actions)
        else:
            self._later(late, payload, source, actions, (op, addr))
        if copy is not None:
            self._later(copy, payload, source, {}, (op, addr))
        for _, _, held_payload, held_actions in released:
            self._accept(held_payload, source, held_actions)

    def _later(self, fault, payload, source, actions, register):
        if fault.delay is None:
            self._held_requests.append((source, register if fault.release == "same" else None, payload, actions))
        else:
            self._after(fault.delay, lambda: self._accept(payload, source, actions))

    def _accept(self, payload, source, actions):
        if time.monotonic() < self.silent_until:
            self.ignored += 1
            return
        if self.request_time <= 0:
            self._process(payload, source, actions)
            return
        if len(self._queue) >= self.queue_depth:
            self.overflows += 1
            return
        self._queue.append((payload, source, actions))
        self.most_queued = max(self.most_queued, len(self._queue))
        if len(self._queue) == 1:
            self._after(self.request_time, self._next_request)

    def _next_request(self):
        if not self._queue:
            return
        payload, source, actions = self._queue.pop(0)
        self._process(payload, source, actions)
        if self._queue:
            self._after(self.request_time, self._next_request)

    def _process(self, payload, source, actions):
        _, tag, op, _, addr, data = struct.unpack(">HHBBHI", payload)
        key = (source[0], source[1], tag)
        saved = next((entry for entry in self.replay if entry[0] == key), None)
        if saved is not None and op in (packets.OP_READ, packets.OP_WRITE):
            self.executions.append(Execution(tag, op, addr, data, saved[1][5], source, replayed=True))
            response = saved[1]
        else:
            if "not_ready" in actions:
                status, value, save = NOT_READY, 0, False
            elif "refuse" in actions:
                status, value, save = actions["refuse"].status, 0, op == packets.OP_WRITE
            else:
                status, value, save = self._execute(op, addr, data, source)
            if status == NOT_READY:
                self.not_ready_answers.append(Execution(tag, op, addr, data, status, source))
            else:
                self.executions.append(Execution(tag, op, addr, data, status, source))
            response = packets.response(tag, op & 0x7F, status, addr, value)
            if save and status != NOT_READY:
                self.replay.append((key, response))
                del self.replay[:-REPLAY_ENTRIES]

        self._respond(response, source, actions, (op, addr))

    def _respond(self, response, source, actions, register):
        late = actions.get("late")
        duplicate = actions.get("duplicate")
        if "drop" in actions:
            return
        if late is None and self.response_delay > 0:
            self._after(self.response_delay, lambda: self._send(response, source))
        elif late is None:
            self._send(response, source)
        else:
            self._hold(response, source, late, register)
        if duplicate is not None:
            self._hold(response, source, duplicate, register)

    def _hold(self, response, source, fault, register):
        if fault.delay is None:
            self._held.append((source, register if fault.release == "same" else None, response))
        else:
            self._after(fault.delay, lambda: self._send(response, source))

    def _execute(self, op, addr, data, source):
        """(status, data, saved for replay) of one request."""
        if op not in (packets.OP_READ, packets.OP_WRITE):
            return REFUSED, 0, False
        place = registers.window(addr)
        if place is None:
            return BAD_ADDRESS, 0, op == packets.OP_WRITE
        kind, offset = place
        write = op == packets.OP_WRITE
        if kind == "core":
            status, value = self._core(write, offset, data, source)
            streams = offset == 0 and data >> 28 in (OPCODES["READ"], OPCODES["READ_AND_CLEAR"])
            return status, value, write and not streams
        status, value = self._shell_write(offset, data) if write else self._shell_read(offset)
        return status, value, write

    # Core window

    def _core(self, write, offset, data, source):
        if self.image == "golden":
            return BAD_ADDRESS, 0
        if time.monotonic() < self.not_ready_until:
            return NOT_READY, 0

        # Release 1.0 has no release word, and 0x040 to 0x047 are reserved words that read 0
        if self.release == "1.0" and (offset == RELEASE or FILTER_LOW <= offset <= RESERVED_LAST):
            return (BAD_ADDRESS, 0) if write or offset == RELEASE else (OK, 0)

        # Releases 1.1 and 1.2 differ from 1.3 only in their release word
        if self.release in ("1.1", "1.2") and offset == RELEASE and not write:
            return OK, 0x0101 if self.release == "1.1" else 0x0102

        control = self.control
        if not write:
            status, value = control.read(offset)
            if value is None and status == OK:
                value = self.record_words()[offset - record.FIRST_WORD]
            return status, value
        status = control.write(offset, data)
        action = control.last_action
        if action is None:
            return status, 0
        if action[0] == "swap":
            self._new_table()
            self._after(self.seal_time, control.finish)
        elif action[0] == "clear":
            self._after(self.clear_time, self._clear_done)
        else:
            self._start_read(action, source)
        return status, 0

    def _new_table(self):
        self.tables[self.control.active.uid] = Table(self.variant)

    def _clear_done(self):
        self.tables[self.control.retired.uid].clear()
        self.control.finish()

    def record_words(self):
        if self.raw_record is not None:
            return list(self.raw_record)
        retired = self.control.retired
        if retired is None:
            return [0] * record.WORDS
        table = self.tables[retired.uid]
        fields = {"batch": retired.number, "shift": retired.shift, "mask": retired.mask,
                  "count_saturated": table.count_saturated(), "sum_saturated": table.sum_saturated()}
        if self.release != "1.0":
            fields.update(record.filter_fields(retired.filter))
            for link, total in self.removed.get(retired.uid, {"a": 0, "b": 0}).items():
                value, saturated = record.saturating_counter(total, record.REMOVED_WIDTH)
                fields[f"removed_{link}"] = value
                fields[f"saturated_{link}"] = int(saturated) << record.REMOVED_BIT
        fields.update({name: 1 for name in retired.flags})
        fields.update(self.extra_record.get(retired.uid, {}))
        return record.encode(fields)

    # Result stream

    def _start_read(self, action, source):
        kind, first, count = action
        clear = kind == "read_and_clear"
        retired = self.control.retired
        table = self.tables[retired.uid]
        values = [table.value(b) for b in range(first, first + count)]
        if clear:
            table.clear()
        payloads = packets.result_payloads(self.variant, retired.number, first, values, clear=clear)
        ordinal = len(self.reads)
        self.reads.append({"kind": kind, "batch": retired.number, "first": first, "count": count,
                           "source": source, "sent": []})

        order = list(range(len(payloads)))
        faults = self.packet_faults.get(ordinal, {})
        for left, right in faults.get("swap", ()):
            a, b = order.index(left), order.index(right)
            order[a], order[b] = order[b], order[a]
        if faults.get("shuffle"):
            self.random.shuffle(order)
        sends = []
        for index in order:
            if index in faults.get("drop", ()):
                continue
            sends.append(index)
            if index in faults.get("duplicate", ()):
                sends.append(index)

        # Packets leave while the state shows the read, and the state
        # moves on only after the last one, as the framer does.
        def send(index):
            self.reads[ordinal]["sent"].append(index)
            try:
                self.result_socket.sendto(payloads[index], source)
            except OSError:
                pass

        if sends and self.packets_first:
            send(sends.pop(0))
        step = self.read_time / (len(sends) + 1)
        for position, index in enumerate(sends):
            self._after(step * position, lambda index=index: send(index))
        self._after(self.read_time, self.control.finish)

    # Shell window

    def _shell_read(self, offset):
        now = time.monotonic()
        values = {ID: self.shell_id, VERSION: self.version,
                  VARIANT: GOLDEN_VARIANT if self.image == "golden" else self.variant,
                  BOOT_ID: self.boot_id, LINK_A: self.link_a, LINK_B: self.link_b,
                  CLOCK_A: self.clock_a, CLOCK_B: self.clock_b, FLASH_LENGTH: self.flash_length,
                  FLASH_STATUS: int(self.flash_refused) << 1 | int(now < self.flash_busy_until),
                  MDIO_DATA: 0}
        if offset in values:
            return OK, values[offset]
        if offset in registers.WRITE_ONLY:
            return OK, 0
        if PAGE_FIRST <= offset <= PAGE_LAST:
            if now < self.flash_busy_until:
                return NOT_READY, 0
            index = (offset - PAGE_FIRST) * 4
            return OK, int.from_bytes(self.page[index:index + 4], "big")
        return BAD_ADDRESS, 0

    def _shell_write(self, offset, data):
        busy = time.monotonic() < self.flash_busy_until
        if offset in registers.READ_ONLY:
            return REFUSED, 0
        if offset in (DOMAIN_RESET, RETRAIN):
            return OK, 0
        if offset == FLASH_COMMAND:
            if busy or self.reboot_pending:
                return NOT_READY, 0
            status = self._flash_command(data >> 24, data & 0xFFFFFF)
            self.flash_refused = status == REFUSED
            return status, 0
        if offset == FLASH_LENGTH:
            if busy:
                return NOT_READY, 0
            if data > 256:
                return REFUSED, 0
            self.flash_length = data & 0x1FF
            return OK, 0
        if PAGE_FIRST <= offset <= PAGE_LAST:
            if busy:
                return NOT_READY, 0
            index = (offset - PAGE_FIRST) * 4
            self.page[index:index + 4] = data.to_bytes(4, "big")
            return OK, 0
        if offset == REBOOT:
            if data & 0xFF != self.boot_id or (data >> 8) & 0xFF != 0x5A or busy:
                return REFUSED, 0
            self._start_reboot(data)
            return OK, 0
        if offset == MDIO_COMMAND:
            return (OK if (data >> 28) & 3 in (1, 2) else REFUSED), 0
        return BAD_ADDRESS, 0

    # Flash controller

    def _flash_command(self, opcode, address):
        length = self.flash_length
        refused = opcode not in FLASH_OPCODES
        if opcode in (READ_DATA, PAGE_PROGRAM) and length and address + length > FLASH_SIZE:
            refused = True
        if opcode == PAGE_PROGRAM and address + max(length, 1) > GOLDEN_ADDR:
            refused = True
        if opcode in (ERASE_4K, ERASE_64K) and address >= GOLDEN_ADDR:
            refused = True
        if not refused and any(f.matches(packets.OP_WRITE, FLASH_COMMAND, opcode << 24 | address)
                               and f.take() for f in self.refusals):
            refused = True
        self.flash_log.append(FlashCommand(opcode, address, length, REFUSED if refused else OK, self.image))
        if refused:
            return REFUSED

        if opcode == READ_DATA:
            self.page[:length] = self.flash[address:address + length]
            self.flash_busy_until = time.monotonic() + self.read_busy_time
        elif opcode == READ_STATUS:
            self.page[0] = int(self.write_enabled) << 1
        elif opcode == READ_ID:
            self.page[:3] = FLASH_ID
        elif opcode == WRITE_ENABLE:
            self.write_enabled = True
        elif opcode == WRITE_DISABLE:
            self.write_enabled = False
        else:
            if self.write_enabled:
                self._flash_write(opcode, address, length)
            self.write_enabled = False
            self.flash_busy_until = time.monotonic() + self.busy_time
        return OK

    def _flash_write(self, opcode, address, length):
        if opcode == PAGE_PROGRAM:
            # A page program wraps inside its 256-byte page, as the part does
            base = address & ~0xFF
            for offset in range(length):
                target = base | ((address + offset) & 0xFF)
                value = self.page[offset] ^ self.corruptions.get(target, 0)
                self.flash[target] &= value
            return
        size = 0x1000 if opcode == ERASE_4K else 0x10000
        base = address & ~(size - 1)
        self.flash[base:base + size] = b"\xff" * size

    # Reboot

    def _start_reboot(self, data):
        self.reboot_pending = True
        self.reboots.append((self.boot_id, data))
        self._after(self.reboot_delay, self._go_silent)

    def _go_silent(self):
        # Silent until the new image is up, which clears silent_until
        self.silent_until = float("inf")
        self._held = []
        self._held_requests = []
        self._queue = []
        self._timers = []
        if self.image == "golden" and self._variant_loads():
            image = "variant"
        else:
            image = "golden"
        self._after(self.reboot_time, lambda: self._power_up(image))

    def _variant_loads(self):
        if self.fail_variant_load:
            return False
        if self.boot_check is not None:
            return self.boot_check(self.flash)
        return self.flash[VARIANT_START:VARIANT_START + 16] != b"\xff" * 16
