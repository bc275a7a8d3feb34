import copy
import json
import pathlib
import random

import pytest

from gisors_model import check, device, scenario

CASES = pathlib.Path(__file__).resolve().parents[2] / "tests" / "cases" / "model"
KINDS = ("bin", "flag", "saturation", "counter", "filter", "seq", "event")


def mutate(observed, kind, chance):
    if kind == "bin":
        entry = chance.choice(observed["payloads"])
        payload = bytearray.fromhex(entry["hex"])
        payload[chance.randrange(16, len(payload))] ^= 1 << chance.randrange(8)
        entry["hex"] = payload.hex()
    elif kind == "flag":
        chance.choice(observed["records"])["words"][0x03] ^= 1 << chance.randrange(8)
    elif kind == "saturation":
        chance.choice(observed["records"])["words"][0x04] ^= 1 << chance.randrange(16)
    elif kind == "counter":
        words = chance.choice(observed["records"])["words"]
        words[chance.choice([0x0A, 0x0B, 0x0C, 0x0D, 0x0E, 0x12, 0x13, 0x14, 0x15, 0x16])] ^= 1
    elif kind == "filter":
        words = chance.choice(observed["records"])["words"]
        words[chance.choice([0x18, 0x19, 0x1A, 0x1C, 0x1D, 0x1E, 0x1F])] ^= 1
    elif kind == "seq":
        chance.choice(observed["commits"]["a"])["seq"] ^= 1
    else:
        chance.choice(observed["commits"]["b"])["event"] ^= 1 << chance.choice([0, 8, 16, 24])


@pytest.mark.parametrize("name", ["hot_key_sum", "crc_error", "dropped_frame", "reset_sort", "reset_link",
                                  "filter_swap", "filter_reset_bin"])
@pytest.mark.parametrize("in_flight", ["lost", "kept"])
def test_single_bit_mutants_are_caught(name, in_flight):
    raw = json.loads((CASES / f"{name}.json").read_text())
    base = device.run(scenario.expand(raw), in_flight)
    chance = random.Random(f"{name}-{in_flight}")
    survivors = []
    for kind in KINDS:
        observed = copy.deepcopy(base)
        mutate(observed, kind, chance)
        errors, _ = check.check(copy.deepcopy(raw), observed)
        if not errors:
            survivors.append(kind)
    assert survivors == []
