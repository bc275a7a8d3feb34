"""Scenario files: validation and expansion of generated frames."""

import argparse
import bisect
import json
import os
import sys

from .batch import DOMAINS, OPCODES, State
from .bins import COUNT_MAX, SUM, SUM_MAX, bin_count, variant_code
from .frame import TYPE_COUNT, TYPE_SUM, make_frame

FORMAT = "gisors-scenario/1"
LINKS = ("a", "b")
PATTERNS = ("uniform", "zipf", "hot", "stride")
STEP_KEYS = {
    "send": ({"link", "count"}, set()),
    "wait_idle": (set(), set()),
    "write": ({"addr", "data"}, {"expect", "host"}),
    "read": ({"addr"}, {"expect", "expect_data", "host"}),
    "command": ({"op", "batch"}, {"expect", "host"}),
    "poll": ({"state"}, {"host", "every_ns", "limit_us"}),
    "wait_sealed": (set(), set()),
    "wait_read": (set(), set()),
    "read_record": (set(), set()),
    "reset": ({"domain"}, set()),
    "link_loss": ({"link", "kind"}, set()),
    "wait": ({"ns"}, set()),
    "preload": ({"bins"}, set()),
    "button": ({"ns"}, set()),
}
LOSS_KINDS = ("stop", "dropout", "glitch")
HOSTS = ("a", "b")
STATES = {state.name.lower(): state for state in State}


class ScenarioError(ValueError):
    pass


def _require(condition, message):
    if not condition:
        raise ScenarioError(message)


def _is_int(value, low=None, high=None):
    if isinstance(value, bool) or not isinstance(value, int):
        return False
    return (low is None or value >= low) and (high is None or value <= high)


def _keys(obj, required, optional, where):
    _require(isinstance(obj, dict), f"{where}: expected an object")
    missing = required - obj.keys()
    extra = obj.keys() - required - optional
    _require(not missing, f"{where}: missing {sorted(missing)}")
    _require(not extra, f"{where}: unknown keys {sorted(extra)}")


class XorShift:
    def __init__(self, seed):
        self.state = (seed & 0xFFFFFFFF) or 0x9E3779B9

    def next(self):
        x = self.state
        x ^= (x << 13) & 0xFFFFFFFF
        x ^= x >> 17
        x ^= (x << 5) & 0xFFFFFFFF
        self.state = x
        return x

    def wide(self):
        return (self.next() << 32) | self.next()


def generate_frames(variant, frame_words, spec, where="generate"):
    _keys(spec, {"pattern", "frames", "seed"},
          {"first_seq", "keys", "key", "stride", "offset", "corrupt", "drop"}, where)
    variant = variant_code(variant)
    pattern = spec["pattern"]
    _require(pattern in PATTERNS, f"{where}: unknown pattern {pattern!r}")
    _require(_is_int(spec["frames"], 0, 65536), f"{where}: bad frame count")
    _require(_is_int(spec["seed"], 0, 0xFFFFFFFF), f"{where}: bad seed")
    keys = spec.get("keys", bin_count(variant))
    _require(_is_int(keys, 1, 1 << 32), f"{where}: bad key range")
    generator = XorShift(spec["seed"])
    stride = spec.get("stride", 8)
    hot_key = spec.get("key", 5)
    _require(_is_int(stride, 1, 0xFFFFFFFF) and _is_int(hot_key, 0, 0xFFFFFFFF), f"{where}: bad key or stride")
    offset = spec.get("offset", 0)
    _require(_is_int(offset, 0, 0xFFFFFFFF), f"{where}: bad offset")

    if pattern == "zipf":
        cumulative = []
        total = 0
        for rank in range(keys):
            total += (1 << 32) // (rank + 1)
            cumulative.append(total)

    counter = 0

    def next_key():
        nonlocal counter
        if pattern == "uniform":
            return generator.next() % keys
        if pattern == "zipf":
            return bisect.bisect_right(cumulative, generator.wide() % total)
        if pattern == "hot":
            return hot_key
        counter += 1
        return ((counter - 1) * stride) % (1 << 32)

    corrupt = set(spec.get("corrupt", []))
    drop = set(spec.get("drop", []))
    frames = []
    for index in range(spec["frames"]):
        payload = []
        while len(payload) < frame_words - 2:
            payload.append((next_key() + offset) & 0xFFFFFFFF)
            if variant == SUM:
                payload.append(generator.next())
        frame = {"seq": (spec.get("first_seq", 0) + index) & 0xFFFF, "payload": payload}
        if index in corrupt:
            frame["corrupted"] = True
        if index in drop:
            frame["dropped"] = True
        frames.append(frame)
    return frames


def _check_frame(frame, frame_words, where):
    _keys(frame, {"seq", "payload"}, {"type", "corrupted", "dropped"}, where)
    _require(_is_int(frame["seq"], 0, 0xFFFF), f"{where}: bad seq")
    payload = frame["payload"]
    _require(isinstance(payload, list) and len(payload) == frame_words - 2,
             f"{where}: payload must hold {frame_words - 2} words")
    _require(all(_is_int(w, 0, 0xFFFFFFFF) for w in payload), f"{where}: payload word out of range")
    _require(_is_int(frame.get("type", 1), 0, 15), f"{where}: bad type")
    for flag in ("corrupted", "dropped"):
        _require(isinstance(frame.get(flag, False), bool), f"{where}: {flag} must be true or false")


def reset_domains(step):
    """The domains of a reset step in register bit order. One write of the
    domain reset register can name several."""
    given = step["domain"]
    if isinstance(given, str):
        return [given]
    if not isinstance(given, list) or not all(isinstance(d, str) for d in given):
        return []
    return sorted(given, key=lambda d: DOMAINS.index(d) if d in DOMAINS else len(DOMAINS))


def _check_step(step, index):
    where = f"step {index}"
    _require(isinstance(step, dict) and step.get("do") in STEP_KEYS, f"{where}: unknown or missing 'do'")
    required, optional = STEP_KEYS[step["do"]]
    _keys(step, required | {"do"}, optional, where)
    kind = step["do"]
    if kind == "send":
        _require(step["link"] in LINKS and _is_int(step["count"], 0), f"{where}: bad send")
    if kind in ("write", "read"):
        _require(_is_int(step["addr"], 0, 0xFFFF), f"{where}: bad addr")
    if kind == "write":
        _require(_is_int(step["data"], 0, 0xFFFFFFFF), f"{where}: bad data")
    if kind == "read" and "expect_data" in step:
        _require(_is_int(step["expect_data"], 0, 0xFFFFFFFF), f"{where}: bad expect_data")
    if kind == "command":
        _require(step["op"] in OPCODES, f"{where}: unknown op {step['op']!r}")
        _require(_is_int(step["batch"], 0, 0xFFFF), f"{where}: bad batch")
    if "expect" in step:
        allowed = step["expect"] if isinstance(step["expect"], list) else [step["expect"]]
        _require(allowed and all(_is_int(s, 0, 3) for s in allowed), f"{where}: bad expect")
    if "host" in step:
        _require(step["host"] in HOSTS, f"{where}: host must be one of {list(HOSTS)}")
    if kind == "poll":
        _require(step["state"] in STATES, f"{where}: state must be one of {sorted(STATES)}")
        _require(_is_int(step.get("every_ns", 0), 0) and _is_int(step.get("limit_us", 1), 1),
                 f"{where}: bad every_ns or limit_us")
    if kind == "reset":
        domains = reset_domains(step)
        _require(domains and all(d in DOMAINS for d in domains) and len(set(domains)) == len(domains),
                 f"{where}: domain must be a domain or a list of distinct domains, not {step['domain']!r}")
    if kind == "button":
        _require(_is_int(step["ns"], 1), f"{where}: bad ns")
    if kind == "link_loss":
        _require(step["link"] in LINKS and step["kind"] in LOSS_KINDS, f"{where}: bad link_loss")
    if kind == "wait":
        _require(_is_int(step["ns"], 0), f"{where}: bad ns")
    if kind == "preload":
        entries = step["bins"]
        _require(isinstance(entries, list) and entries, f"{where}: bins must be a non-empty list")
        for entry in entries:
            _require(isinstance(entry, list) and len(entry) == 3 and _is_int(entry[0], 0, 0x7FFF)
                     and _is_int(entry[1], 0, COUNT_MAX) and _is_int(entry[2], 0, SUM_MAX),
                     f"{where}: each bin is [bin, count, sum] within range")


def expand(raw):
    """A validated copy of the scenario with every link's frames written out."""
    _keys(raw, {"format", "name", "variant", "frame_words", "links", "steps"}, {"description"}, "scenario")
    _require(raw["format"] == FORMAT, f"scenario: format must be {FORMAT!r}")
    _require(isinstance(raw["name"], str), "scenario: name must be a string")
    _require(isinstance(raw.get("description", ""), str), "scenario: description must be a string")
    try:
        variant = variant_code(raw["variant"])
    except ValueError as error:
        raise ScenarioError(f"scenario: {error}") from None
    _require(raw["variant"] in ("COUNT", "SUM"), "scenario: variant must be COUNT or SUM")
    frame_words = raw["frame_words"]
    _require(_is_int(frame_words, 16, 4096) and not frame_words & (frame_words - 1),
             "scenario: frame_words must be a power of two from 16")
    links = raw["links"]
    _keys(links, set(LINKS), set(), "links")
    result = {key: raw[key] for key in ("format", "name", "variant", "frame_words")}
    result["links"] = {}
    for link in LINKS:
        spec = links[link]
        _require(isinstance(spec, dict) and len(spec) == 1 and next(iter(spec)) in ("frames", "generate"),
                 f"link {link}: needs exactly one of 'frames' or 'generate'")
        if "generate" in spec:
            frames = generate_frames(variant, frame_words, spec["generate"], f"link {link} generate")
        else:
            frames = spec["frames"]
            _require(isinstance(frames, list), f"link {link}: frames must be a list")
        for number, frame in enumerate(frames):
            _check_frame(frame, frame_words, f"link {link} frame {number}")
        result["links"][link] = {"frames": frames}
    _require(isinstance(raw["steps"], list), "scenario: steps must be a list")
    for index, step in enumerate(raw["steps"]):
        _check_step(step, index)
    sent = {link: 0 for link in LINKS}
    for index, step in enumerate(raw["steps"]):
        if step["do"] == "send":
            sent[step["link"]] += step["count"]
            _require(sent[step["link"]] <= len(result["links"][step["link"]]["frames"]),
                     f"step {index}: sends past the end of link {step['link']}'s frames")
    for index, step in enumerate(raw["steps"]):
        if step["do"] == "preload":
            _require(all(entry[0] < bin_count(variant) for entry in step["bins"]),
                     f"step {index}: preload bin outside the table")
            _require(variant == SUM or all(entry[2] == 0 for entry in step["bins"]),
                     f"step {index}: COUNT preload with a sum")
    result["steps"] = raw["steps"]
    return result


def wire_frames(scenario, link):
    """(frame, words) for every frame of a link in list order, words None for a
    dropped frame. A corrupted frame has bit 0 of its CRC word inverted."""
    variant = variant_code(scenario["variant"])
    result = []
    for frame in scenario["links"][link]["frames"]:
        if frame.get("dropped"):
            result.append((frame, None))
            continue
        frame_type = frame.get("type", TYPE_SUM if variant == SUM else TYPE_COUNT)
        words = make_frame(frame["seq"], frame["payload"], frame_type, scenario["frame_words"])
        if frame.get("corrupted"):
            words[-1] ^= 1
        result.append((frame, words))
    return result


def write_wire(scenario, directory):
    """link_a.hex and link_b.hex (one word a line, frames back to back) and
    link_a.idx and link_b.idx (one line a frame: list index, seq, first line
    in the hex file or -1 if dropped, corrupted 0 or 1)."""
    os.makedirs(directory, exist_ok=True)
    for link in LINKS:
        line = 0
        with open(os.path.join(directory, f"link_{link}.hex"), "w") as words_file, \
                open(os.path.join(directory, f"link_{link}.idx"), "w") as index_file:
            for number, (frame, words) in enumerate(wire_frames(scenario, link)):
                start = -1 if words is None else line
                index_file.write(f"{number} {frame['seq']} {start} {int(bool(frame.get('corrupted')))}\n")
                for word in words or []:
                    words_file.write(f"{word:08x}\n")
                    line += 1


def load(path):
    try:
        with open(path) as handle:
            raw = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        raise ScenarioError(f"{path}: {error}") from None
    return expand(raw)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="gisors_model.scenario")
    parser.add_argument("scenario")
    parser.add_argument("--expand", metavar="FILE", help="write the scenario with every frame written out")
    parser.add_argument("--wire", metavar="DIR", help="write each link's frame words as hex")
    args = parser.parse_args(argv)
    try:
        scenario = load(args.scenario)
    except ScenarioError as error:
        print(f"error: {error}", file=sys.stderr)
        return 2
    if args.expand:
        with open(args.expand, "w") as handle:
            json.dump(scenario, handle)
    if args.wire:
        write_wire(scenario, args.wire)
    return 0


if __name__ == "__main__":
    sys.exit(main())
