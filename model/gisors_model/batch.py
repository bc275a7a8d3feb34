"""Batch command state machine of the ctrl domain."""

import copy
import enum
from dataclasses import dataclass, field

from .bins import FILTER_OUTSIDE, FILTER_RESET, Filter, bin_count, full_mask, variant_code

OK = 0
REFUSED = 1
BAD_ADDRESS = 2
NOT_READY = 3

OPCODES = {"SWAP": 1, "READ": 2, "READ_AND_CLEAR": 3, "CLEAR": 4}
OPCODE_NAMES = {code: name for name, code in OPCODES.items()}
DOMAINS = ("linka", "linkb", "sort", "bin", "rx", "tx", "ctrl")

COMMAND = 0x000
STATUS = 0x001
NEXT_SHIFT = 0x002
NEXT_MASK = 0x003
READ_FIRST = 0x004
READ_COUNT = 0x005
RELEASE = 0x006
RECORD_FIRST = 0x010
RECORD_LAST = 0x03F
FILTER_LOW = 0x040
FILTER_HIGH = 0x041
FILTER_MODE = 0x042
RESERVED_FIRST = 0x043
RESERVED_LAST = 0x047

CORE_RELEASE = 0x0103


class State(enum.IntEnum):
    CLEAN = 0
    SEALING = 1
    SEALED = 2
    READING = 3
    READ_CLEARING = 4
    CLEARING = 5


@dataclass
class Batch:
    uid: int
    number: int
    shift: int
    mask: int
    filter: Filter = FILTER_RESET
    flags: set = field(default_factory=set)


def command_word(op, batch):
    code = OPCODES[op] if isinstance(op, str) else op
    return ((code & 0xF) << 28) | (batch & 0xFFFF)


class BatchControl:
    """Commands are refused by the batch number they carry, so a duplicate or
    late command can never act on the wrong batch. The end of a recovery, seal,
    read or clear is an outside event (finish), because it lags the command."""

    def __init__(self, variant):
        self.variant = variant_code(variant)
        self.batches = []
        self.active = None
        self.retired = None
        self.state = State.CLEAN
        self.recovery = None
        self.lost_seal = False
        self.cut_clear = False
        self._reset_registers()
        self.active = self._new_batch(1, 0, full_mask(self.variant), FILTER_RESET)

    def _reset_registers(self):
        self.next_shift = 0
        self.next_mask = full_mask(self.variant)
        self.next_filter = FILTER_RESET
        self.read_first = 0
        self.read_count = bin_count(self.variant)

    def _new_batch(self, number, shift, mask, key_filter):
        batch = Batch(len(self.batches), number & 0xFFFF, shift, mask, key_filter)
        self.batches.append(batch)
        return batch

    @property
    def retired_number(self):
        return self.retired.number if self.retired is not None else 0

    def status_word(self):
        return (int(self.state) << 28) | self.active.number

    # Register access

    def write(self, addr, data):
        """Status of a write to core word addr. A command's action is left in
        self.last_action."""
        self.last_action = None
        addr &= 0xFFF
        if addr == COMMAND:
            return self.command(data >> 28, data & 0xFFFF)
        if addr == NEXT_SHIFT:
            self.next_shift = data & 31
        elif addr == NEXT_MASK:
            self.next_mask = data & full_mask(self.variant)
        elif addr == READ_FIRST:
            self.read_first = data & 0xFFFF
        elif addr == READ_COUNT:
            self.read_count = data & 0xFFFF
        elif addr == FILTER_LOW:
            self.next_filter = self.next_filter._replace(low=data & 0xFFFFFFFF)
        elif addr == FILTER_HIGH:
            self.next_filter = self.next_filter._replace(high=data & 0xFFFFFFFF)
        elif addr == FILTER_MODE:
            if data > FILTER_OUTSIDE:
                return REFUSED
            self.next_filter = self.next_filter._replace(mode=data)
        else:
            return BAD_ADDRESS
        return OK

    def read(self, addr):
        """(status, data) of a read of core word addr. The record words are
        not held here, so their data is None."""
        addr &= 0xFFF
        values = {STATUS: None, NEXT_SHIFT: self.next_shift, NEXT_MASK: self.next_mask,
                  READ_FIRST: self.read_first, READ_COUNT: self.read_count, RELEASE: CORE_RELEASE,
                  FILTER_LOW: self.next_filter.low, FILTER_HIGH: self.next_filter.high,
                  FILTER_MODE: self.next_filter.mode}
        if addr in values:
            return OK, self.status_word() if addr == STATUS else values[addr]
        if RECORD_FIRST <= addr <= RECORD_LAST:
            return OK, None
        if RESERVED_FIRST <= addr <= RESERVED_LAST:
            return OK, 0
        return BAD_ADDRESS, 0

    def command(self, op, batch):
        code = OPCODES[op] if isinstance(op, str) else op
        self.last_action = None
        name = OPCODE_NAMES.get(code)
        retired_ok = self.retired is not None and batch == self.retired.number

        # Not ready
        if self.recovery is not None:
            return NOT_READY
        if name in ("READ", "READ_AND_CLEAR", "CLEAR") and self.busy():
            return NOT_READY

        if name == "SWAP":
            if batch != self.active.number or self.state != State.CLEAN:
                return REFUSED
            self.retired = self.active
            self.state = State.SEALING
            self.active = self._new_batch(batch + 1, self.next_shift, self.next_mask, self.next_filter)
            self.last_action = ("swap",)
            return OK
        if name in ("READ", "READ_AND_CLEAR", "CLEAR"):
            if not retired_ok or self.state != State.SEALED:
                return REFUSED
            if name == "READ":
                if self.read_count < 1 or self.read_first + self.read_count > bin_count(self.variant):
                    return REFUSED
                self.state = State.READING
                self.last_action = ("read", self.read_first, self.read_count)
            elif name == "READ_AND_CLEAR":
                self.state = State.READ_CLEARING
                self.last_action = ("read_and_clear", 0, bin_count(self.variant))
            else:
                self.state = State.CLEARING
                self.last_action = ("clear",)
            return OK
        return REFUSED

    # Completions

    def busy(self):
        """A read or clear holds the bin command channel. The seal of a batch
        lost to a bin reset shows as clearing but does not use the channel."""
        return self.state in (State.READING, State.READ_CLEARING, State.CLEARING) and not self.lost_seal

    def pending(self):
        return self.recovery is not None or self.state in (
            State.SEALING, State.READING, State.READ_CLEARING, State.CLEARING)

    def finish(self, seal_only=False):
        """One completion, in the order the device reaches them. A recovery
        ends first, and after a bin or ctrl reset it takes the internal clear
        with it."""
        if self.recovery is not None:
            if self.recovery == "sort":
                self.recovery = None
                return
            if seal_only:
                return
            self.recovery = None
            if not self.lost_seal:
                self.state = State.CLEAN
        elif self.state == State.SEALING:
            self.state = State.SEALED
        elif self.lost_seal:
            self.lost_seal = False
            self.state = State.CLEAN
        elif seal_only:
            return
        elif self.state == State.READING:
            self.state = State.SEALED
        elif self.state == State.READ_CLEARING and self.cut_clear:
            self.cut_clear = False
            self.state = State.CLEARING
        elif self.state in (State.READ_CLEARING, State.CLEARING):
            self.state = State.CLEAN

    def settle(self, read=False):
        """Every completion that a wait step waits for: the seal for
        wait_idle and wait_sealed, and the read, clear or recovery for
        wait_read, which leaves a seal running."""
        while self.pending():
            if read and self.recovery is None and self.state == State.SEALING:
                return
            before = (self.recovery, self.state, self.lost_seal, self.cut_clear)
            self.finish(seal_only=not read)
            if (self.recovery, self.state, self.lost_seal, self.cut_clear) == before:
                return

    def outcomes(self):
        """Copies of this state after 0, 1, 2 ... of its pending completions."""
        chain = [copy.deepcopy(self)]
        while chain[-1].pending():
            following = copy.deepcopy(chain[-1])
            following.finish()
            chain.append(following)
        return chain

    # Resets and losses

    def link_loss(self, link):
        self.active.flags |= {f"link_lost_{link}", f"incomplete_{link}"}

    def reset(self, domain):
        if domain not in DOMAINS + ("system",):
            raise ValueError(f"unknown domain {domain!r}")
        if domain in ("linka", "linkb"):
            self.link_loss(domain[-1])
        elif domain == "sort":
            hit = [self.active] + ([self.retired] if self.state == State.SEALING else [])
            for batch in hit:
                batch.flags |= {"sort_reset", "incomplete_a", "incomplete_b"}
            if self.recovery is None:
                self.recovery = "sort"
        elif domain == "bin":
            self.active.flags |= {"bin_reset", "incomplete_a", "incomplete_b"}
            if self.retired is not None and self.state != State.CLEAN:
                self.retired.flags.add("table_lost")
            if self.state == State.SEALING or self.lost_seal:
                self.lost_seal = True
            self.state = State.CLEARING
            self.cut_clear = False
            if self.recovery != "ctrl":
                self.recovery = "bin"
        elif domain == "tx":
            # The read stops some cycles later, and its status shows until then
            if self.state == State.READ_CLEARING:
                self.retired.flags.add("table_lost")
                self.cut_clear = True
        elif domain == "system":
            # The button or power-on count resets every domain. Batch 1 starts
            # afresh, and the clear of both tables is the recovery.
            self._reset_registers()
            self.retired = None
            self.state = State.CLEARING
            self.lost_seal = False
            self.cut_clear = False
            self.recovery = "ctrl"
            self.active = self._new_batch(1, 0, full_mask(self.variant), FILTER_RESET)
        elif domain == "ctrl":
            self._reset_registers()
            if self.retired is not None and self.state != State.CLEAN:
                self.retired.flags.add("table_lost")
            self.retired = None
            self.state = State.CLEARING
            self.lost_seal = False
            self.cut_clear = False
            self.recovery = "ctrl"
            self.active.number = 1
            self.active.flags.add("ctrl_reset")
