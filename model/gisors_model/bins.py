"""Range filter, bin map and saturating table contents of both variants."""

from typing import NamedTuple

COUNT = 0
SUM = 1

BIN_BITS = {COUNT: 15, SUM: 13}
BANKS = 8
COUNT_MAX = (1 << 36) - 1
SUM_MAX = (1 << 64) - 1
VALUE_MAX = (1 << 32) - 1
KEY_MAX = (1 << 32) - 1

FILTER_OFF = 0
FILTER_INSIDE = 1
FILTER_OUTSIDE = 2


def variant_code(variant):
    if variant in (COUNT, "COUNT", "count"):
        return COUNT
    if variant in (SUM, "SUM", "sum"):
        return SUM
    raise ValueError(f"unknown variant {variant!r}")


def bin_count(variant):
    return 1 << BIN_BITS[variant_code(variant)]


def full_mask(variant):
    return bin_count(variant) - 1


class Filter(NamedTuple):
    low: int = 0
    high: int = KEY_MAX
    mode: int = FILTER_OFF

    def passes(self, key):
        inside = self.low <= key <= self.high
        if self.mode == FILTER_INSIDE:
            return inside
        if self.mode == FILTER_OUTSIDE:
            return not inside
        if self.mode == FILTER_OFF:
            return True
        raise ValueError(f"filter mode {self.mode} does not exist")


FILTER_RESET = Filter()


def payload_records(variant, payload):
    """(key, value) of every record of a payload, value 0 for COUNT."""
    if variant_code(variant) == COUNT:
        return [(key, 0) for key in payload]
    if len(payload) % 2:
        raise ValueError("SUM payload must hold whole key, value pairs")
    for value in payload[1::2]:
        if not 0 <= value <= VALUE_MAX:
            raise ValueError(f"SUM value out of range: {value!r}")
    return list(zip(payload[0::2], payload[1::2]))


def removed(variant, payload, key_filter=FILTER_RESET):
    """Keys (COUNT) or records (SUM) of a payload that the filter removes."""
    return sum(1 for key, _ in payload_records(variant, payload) if not key_filter.passes(key))


def bin_index(key, shift, mask):
    return (key >> (shift & 31)) & mask


def bank_of(bin_number):
    return bin_number & (BANKS - 1)


class Table:
    """One epoch's table. Totals are kept exact and saturated on the way out,
    which gives the same result as a saturating adder for any pairing of keys."""

    def __init__(self, variant):
        self.variant = variant_code(variant)
        self.counts = {}
        self.sums = {}

    def add(self, bin_number, count=1, value=0):
        self.counts[bin_number] = self.counts.get(bin_number, 0) + count
        if self.variant == SUM:
            self.sums[bin_number] = self.sums.get(bin_number, 0) + value

    def add_payload(self, payload, shift, mask, key_filter=FILTER_RESET):
        """Adds the records that pass the filter and returns how many it removed."""
        mask &= full_mask(self.variant)
        dropped = 0
        for key, value in payload_records(self.variant, payload):
            if key_filter.passes(key):
                self.add(bin_index(key, shift, mask), 1, value)
            else:
                dropped += 1
        return dropped

    def merge(self, other):
        for bin_number, count in other.counts.items():
            self.add(bin_number, count, other.sums.get(bin_number, 0))

    def clear(self):
        self.counts.clear()
        self.sums.clear()

    def value(self, bin_number):
        count = min(self.counts.get(bin_number, 0), COUNT_MAX)
        total = min(self.sums.get(bin_number, 0), SUM_MAX)
        return count, total

    def bins(self):
        return {b: self.value(b) for b in sorted(self.counts) if self.counts[b]}

    def count_saturated(self):
        flags = 0
        for bin_number, count in self.counts.items():
            if count > COUNT_MAX:
                flags |= 1 << bank_of(bin_number)
        return flags

    def sum_saturated(self):
        flags = 0
        for bin_number, total in self.sums.items():
            if total > SUM_MAX:
                flags |= 1 << bank_of(bin_number)
        return flags

    def copy(self):
        other = Table(self.variant)
        other.counts = dict(self.counts)
        other.sums = dict(self.sums)
        return other


def table(variant, shift, mask, frames, key_filter=FILTER_RESET):
    result = Table(variant)
    for payload in frames:
        result.add_payload(payload, shift, mask, key_filter)
    return result.bins()
