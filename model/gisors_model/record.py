"""Batch record layout at core words 0x010 to 0x03F."""

FIRST_WORD = 0x010
WORDS = 0x30

FLAG_BITS = {
    "incomplete_a": 0,
    "incomplete_b": 1,
    "link_lost_a": 2,
    "link_lost_b": 3,
    "sort_reset": 4,
    "bin_reset": 5,
    "ctrl_reset": 6,
    "table_lost": 7,
}

# Per-link counters: word offset from the link's base, width, saturation bit
LINK_BASE = {"a": 0x018, "b": 0x020}
LINK_COUNTERS = [
    ("frames_accepted", 2, 32, 0),
    ("frames_dropped", 3, 16, 1),
    ("crc_errors", 4, 16, 2),
    ("retrains", 5, 16, 3),
    ("overflow", 6, 16, 4),
    ("pause_us", 7, 32, 5),
]
SATURATED_SHIFT = {"a": 0, "b": 8}

REMOVED_WORD = {"a": 0x02C, "b": 0x02E}
REMOVED_WIDTH = 36
REMOVED_BIT = 6

# name, word, low bit, width. A field listed twice goes on with its higher bits
# in the second place, as the removed counts do.
FIELDS = [
    ("batch", 0x010, 0, 16),
    ("shift", 0x011, 0, 5),
    ("mask", 0x012, 0, 15),
    ("flags", 0x013, 0, 8),
    ("count_saturated", 0x014, 0, 8),
    ("sum_saturated", 0x014, 8, 8),
    ("saturated_a", 0x015, 0, 7),
    ("saturated_b", 0x015, 8, 7),
    ("filter_low", 0x028, 0, 32),
    ("filter_high", 0x029, 0, 32),
    ("filter_mode", 0x02A, 0, 2),
]
for _link, _base in LINK_BASE.items():
    FIELDS.append((f"first_seq_{_link}", _base, 0, 16))
    FIELDS.append((f"last_seq_{_link}", _base + 1, 0, 16))
    for _name, _offset, _width, _ in LINK_COUNTERS:
        FIELDS.append((f"{_name}_{_link}", _base + _offset, 0, _width))
for _link, _word in REMOVED_WORD.items():
    FIELDS.append((f"removed_{_link}", _word, 0, 32))
    FIELDS.append((f"removed_{_link}", _word + 1, 0, REMOVED_WIDTH - 32))

FIELD_NAMES = list(dict.fromkeys(f[0] for f in FIELDS)) + list(FLAG_BITS)
WIDTHS = {}
for _name, _, _, _width in FIELDS:
    WIDTHS[_name] = WIDTHS.get(_name, 0) + _width


def empty():
    return {name: 0 for name in FIELD_NAMES}


def encode(fields):
    words = [0] * WORDS
    values = dict(fields)
    flags = values.get("flags", 0)
    for name, bit in FLAG_BITS.items():
        if values.get(name):
            flags |= 1 << bit
    values["flags"] = flags
    for name, width in WIDTHS.items():
        value = int(values.get(name, 0))
        if not 0 <= value < (1 << width):
            raise ValueError(f"record field {name} = {value} does not fit {width} bits")
    done = {}
    for name, word, low, width in FIELDS:
        part = (int(values.get(name, 0)) >> done.get(name, 0)) & ((1 << width) - 1)
        words[word - FIRST_WORD] |= part << low
        done[name] = done.get(name, 0) + width
    return words


def decode(words):
    """Fields by name. Raises ValueError on a wrong length or a set unused bit."""
    words = list(words)
    if len(words) != WORDS:
        raise ValueError(f"record has {len(words)} words, expected {WORDS}")
    used = [0] * WORDS
    fields = {}
    done = {}
    for name, word, low, width in FIELDS:
        mask = ((1 << width) - 1) << low
        used[word - FIRST_WORD] |= mask
        part = (words[word - FIRST_WORD] & mask) >> low
        fields[name] = fields.get(name, 0) | part << done.get(name, 0)
        done[name] = done.get(name, 0) + width
    for index, (word, mask) in enumerate(zip(words, used)):
        if not 0 <= word <= 0xFFFFFFFF:
            raise ValueError(f"record word 0x{FIRST_WORD + index:03x} out of range")
        if word & ~mask:
            raise ValueError(f"record word 0x{FIRST_WORD + index:03x} = 0x{word:08x} has unused bits set")
    for name, bit in FLAG_BITS.items():
        fields[name] = (fields["flags"] >> bit) & 1
    return fields


def filter_fields(key_filter):
    return {"filter_low": key_filter.low, "filter_high": key_filter.high, "filter_mode": key_filter.mode}


def saturating_counter(total, width):
    """Counter value and flag. As for the bins, the flag means the total
    exceeded the maximum, so a counter can read all ones with its flag clear."""
    top = (1 << width) - 1
    return (top, True) if total > top else (total, False)


def counter_totals(events):
    """Record counters of one link from the event words of its frames.
    A field that arrived at 255 is taken as unknown and saturates the counter."""
    totals = {"dropped": 0, "crc_errors": 0, "retrains": 0, "overflow": 0}
    unknown = set()
    for event in events:
        for key in totals:
            totals[key] += event[key]
            if event[key] == 255:
                unknown.add(key)
    result = {}
    for name, key in (("frames_dropped", "dropped"), ("crc_errors", "crc_errors"),
                      ("retrains", "retrains"), ("overflow", "overflow")):
        value, saturated = saturating_counter(totals[key], 16)
        if key in unknown:
            value, saturated = 0xFFFF, True
        result[name] = (value, saturated)
    return result
