import json
import pathlib

from gisors_model import device, frame, packets, scenario
from gisors_model.bins import COUNT_MAX, SUM_MAX

CASES = pathlib.Path(__file__).resolve().parents[2] / "tests" / "cases" / "model"


def load_case(name):
    return json.loads((CASES / f"{name}.json").read_text())


def test_xorshift_first_value_by_hand():
    # x = 1: x ^= x << 13 gives 8193, x >> 17 is 0, x ^= x << 5 gives 270369
    assert scenario.XorShift(1).next() == 270369


def test_generators_are_repeatable():
    spec = {"pattern": "zipf", "frames": 3, "seed": 5, "keys": 100}
    assert scenario.generate_frames("COUNT", 32, spec) == scenario.generate_frames("COUNT", 32, spec)


def test_zipf_favours_low_keys():
    spec = {"pattern": "zipf", "frames": 200, "seed": 9, "keys": 1000}
    keys = [k for f in scenario.generate_frames("COUNT", 32, spec) for k in f["payload"]]
    assert max(keys) < 1000
    share = keys.count(0) / len(keys)
    # Weight of key 0 is 1 / H(1000), about 0.134
    assert 0.11 < share < 0.16
    assert keys.count(0) > keys.count(1) > keys.count(9)


def test_stride_lands_in_one_bank():
    spec = {"pattern": "stride", "frames": 4, "seed": 0}
    keys = [k for f in scenario.generate_frames("COUNT", 32, spec) for k in f["payload"]]
    assert keys[:3] == [0, 8, 16] and all(k % 8 == 0 for k in keys)


def test_sum_frames_pair_key_and_value():
    spec = {"pattern": "hot", "frames": 2, "seed": 3, "key": 77, "corrupt": [1], "drop": [0]}
    frames = scenario.generate_frames("SUM", 16, spec)
    assert all(f["payload"][0::2] == [77] * 7 for f in frames)
    assert frames[0].get("dropped") and frames[1].get("corrupted")


def test_offset_shifts_every_key_and_wraps():
    spec = {"pattern": "uniform", "frames": 4, "seed": 17, "keys": 32}
    plain = [k for f in scenario.generate_frames("COUNT", 16, spec) for k in f["payload"]]
    moved = [k for f in scenario.generate_frames("COUNT", 16, dict(spec, offset=0xFFFFFFF0)) for k in f["payload"]]
    assert moved == [(k + 0xFFFFFFF0) & 0xFFFFFFFF for k in plain]
    assert min(moved) < 0x10 and max(moved) >= 0xFFFFFFF0
    stride = scenario.generate_frames("SUM", 16, {"pattern": "stride", "frames": 1, "seed": 0, "offset": 3})
    assert stride[0]["payload"][0:6:2] == [3, 11, 19]


def test_wire_words_of_a_corrupted_frame_fail_the_crc():
    expanded = scenario.expand(load_case("crc_error"))
    wire = scenario.wire_frames(expanded, "a")
    for (entry, words) in wire:
        good = words[-1] == frame.crc32_words(words[:-1])
        assert good != bool(entry.get("corrupted"))
        assert words[0] >> 20 == 0xA5C and words[0] & 0xFFFF == entry["seq"]


def plain_bins(variant, frames, shift, mask):
    counts = {}
    step = 1 if variant == "COUNT" else 2
    for payload in frames:
        for position in range(0, len(payload), step):
            key = payload[position]
            value = payload[position + 1] if step == 2 else 0
            bin_number = (key >> shift) & mask
            count, total = counts.get(bin_number, (0, 0))
            counts[bin_number] = (min(count + 1, COUNT_MAX), min(total + value, SUM_MAX))
    return counts


def series_of(observed, batch):
    return [bytes.fromhex(p["hex"]) for p in observed["payloads"]
            if packets.parse_payload(observed["variant"], bytes.fromhex(p["hex"]))[0]["batch"] == batch]


def test_device_bins_match_a_plain_count():
    # Batch 1 gets the first 12 frames of each link, batch 2 the rest under shift 2, mask 0xFFF
    expanded = scenario.expand(load_case("uniform_count"))
    observed = device.run(expanded)
    payloads = {name: link["frames"] for name, link in expanded["links"].items()}
    first = [f["payload"] for link in "ab" for f in payloads[link][:12]]
    second = [f["payload"] for link in "ab" for f in payloads[link][12:]]
    for batch, frames, shift, mask in ((1, first, 0, 0x7FFF), (2, second, 2, 0xFFF)):
        number, values = packets.parse_results("COUNT", series_of(observed, batch))
        assert number == batch
        expected = plain_bins("COUNT", frames, shift, mask)
        assert {b: v for b, v in values.items() if v != (0, 0)} == expected


def test_hot_key_sum_by_hand():
    expanded = scenario.expand(load_case("hot_key_sum"))
    observed = device.run(expanded)
    values = [v for link in "ab" for f in expanded["links"][link]["frames"] for v in f["payload"][1::2]]
    # Key 4660 is bin 4660, and the READ covers bins 4600 to 4719
    series = series_of(observed, 1)
    assert len(series) == 4
    number, bins = packets.parse_results("SUM", series[:2])
    assert bins[4660] == (len(values), sum(values))
    assert all(v == (0, 0) for b, v in bins.items() if b != 4660)
