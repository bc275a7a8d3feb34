import json

import pytest

from conftest import table_text
from gisors_model import packets
from standin import link_word

WRITE = packets.OP_WRITE
RELEASE = 0x1006
LOW = 0x1040
HIGH = 0x1041
MODE = 0x1042
WORD_MAX = 0xFFFFFFFF
REMOVED_MAX = (1 << 36) - 1


def filter_writes(standin):
    """(address, data, status) of every filter register write that the stand-in executed."""
    return [(entry.addr, entry.data, entry.status) for entry in standin.executions
            if entry.op == WRITE and entry.addr in (LOW, HIGH, MODE) and not entry.replayed]


def next_filter(standin):
    kept = standin.control.next_filter
    return kept.mode, kept.low, kept.high


def record_of(cli, standin):
    code, out, err = cli(standin, "record", json=True)
    assert code == 0, err
    return json.loads(out)


def record_words(words):
    """Record words 0x010 to 0x03F, 0 except those given by address."""
    result = [0] * 0x30
    for addr, value in words.items():
        result[addr - 0x010] = value
    return result


# Setting, showing and clearing

@pytest.mark.parametrize("mode, low, high, written", [
    ("inside", "0x100", "511", (1, 0x100, 511)),
    ("outside", "7", "0X7", (2, 7, 7)),
    ("inside", "0", "0xFFFFFFFF", (1, 0, WORD_MAX)),
    ("outside", "4294967295", "0", (2, WORD_MAX, 0)),
    ("off", "0x20", "0x10", (0, 0x20, 0x10)),
])
def test_filter_set_writes_the_next_filter(standin, cli, mode, low, high, written):
    code, out, err = cli(standin, "filter", "set", mode, "--low", low, "--high", high)
    assert code == 0, err
    assert filter_writes(standin) == [(MODE, written[0], 0), (LOW, written[1], 0), (HIGH, written[2], 0)]
    assert next_filter(standin) == written
    assert "next SWAP" in out
    assert standin.control.active.filter.mode == 0


def test_filter_off_and_clear_restore_the_reset_bounds(standin, cli):
    assert cli(standin, "filter", "set", "inside", "--low", "5", "--high", "9")[0] == 0
    code, _, err = cli(standin, "filter", "clear")
    assert code == 0, err
    assert next_filter(standin) == (0, 0, WORD_MAX)

    assert cli(standin, "filter", "set", "outside", "--low", "5", "--high", "9")[0] == 0
    code, _, err = cli(standin, "filter", "set", "off")
    assert code == 0, err
    assert next_filter(standin) == (0, 0, WORD_MAX)


def test_filter_with_low_above_high_gets_a_note(standin, cli):
    code, out, err = cli(standin, "filter", "set", "inside", "--low", "9", "--high", "5")
    assert code == 0, err
    assert "passes no key" in out
    code, out, err = cli(standin, "filter", "set", "outside", "--low", "9", "--high", "5")
    assert code == 0, err
    assert "passes every key" in out


def test_filter_show(standin, cli):
    assert cli(standin, "filter", "set", "outside", "--low", "10", "--high", "0x20")[0] == 0
    writes = len(filter_writes(standin))
    code, out, err = cli(standin, "filter", "show")
    assert code == 0, err
    assert out.splitlines() == ["filter_mode: outside", "filter_low: 10", "filter_high: 32"]

    code, out, err = cli(standin, "filter", "show", json=True)
    assert code == 0, err
    assert json.loads(out) == {"filter_low": 10, "filter_high": 32, "filter_mode": 2,
                               "filter_mode_name": "outside"}
    assert len(filter_writes(standin)) == writes


def test_filter_api(standin, connect):
    device = connect(standin)
    fields = device.set_filter("inside", 3, 4)
    assert (fields["filter_mode_name"], fields["filter_low"], fields["filter_high"]) == ("inside", 3, 4)
    assert device.set_filter(2, 0, 1)["filter_mode_name"] == "outside"
    assert device.clear_filter()["filter_mode"] == 0
    assert device.next_filter() == {"filter_low": 0, "filter_high": WORD_MAX, "filter_mode": 0,
                                    "filter_mode_name": "off"}


# Refusals

@pytest.mark.parametrize("arguments", [
    ["set", "inside", "--low", "-1", "--high", "5"],
    ["set", "inside", "--low", "0", "--high", "4294967296"],
    ["set", "outside", "--low", "0x100000000", "--high", "5"],
    ["set", "inside", "--low", "0o17", "--high", "5"],
    ["set", "inside", "--low", "1e3", "--high", "5"],
    ["set", "inside", "--low", "0x", "--high", "5"],
    ["set", "inside", "--low", "12ab", "--high", "5"],
    ["set", "between", "--low", "1", "--high", "5"],
    ["set", "INSIDE", "--low", "1", "--high", "5"],
    ["set", "3", "--low", "1", "--high", "5"],
    ["set", "inside", "--low", "1"],
    ["set", "outside", "--high", "1"],
    ["set"],
    [],
])
def test_filter_refused_before_sending(standin, cli, arguments):
    code, _, err = cli(standin, "filter", *arguments)
    assert code == 2 and err.strip()
    assert standin.arrivals == []


@pytest.mark.parametrize("mode, low, high", [
    ("between", 0, 1), (3, 0, 1), (True, 0, 1), ("inside", -1, 5), ("inside", 0, 1 << 32),
    ("off", 1 << 32, 0),
])
def test_filter_api_refuses_before_sending(standin, connect, mode, low, high):
    with pytest.raises(ValueError):
        connect(standin).set_filter(mode, low, high)
    assert standin.arrivals == []


def test_mode_refused_by_the_device(standin, cli):
    standin.refuse(MODE)
    code, _, err = cli(standin, "filter", "set", "inside", "--low", "1", "--high", "2")
    assert code == 1
    assert "filter mode 1 (inside) answered status 1" in err
    assert filter_writes(standin) == [(MODE, 1, 1)]
    assert next_filter(standin) == (0, 0, WORD_MAX)


def test_filter_register_with_status_2(standin, cli):
    standin.refuse(LOW, status=2)
    code, _, err = cli(standin, "filter", "set", "inside", "--low", "1", "--high", "2")
    assert code == 1 and "has no range filter" in err


@pytest.mark.parametrize("arguments", [["set", "inside", "--low", "1", "--high", "2"], ["show"], ["clear"]])
def test_filter_on_release_1_0(make_standin, cli, arguments):
    standin = make_standin(release="1.0")
    code, _, err = cli(standin, "filter", *arguments)
    assert code == 1 and "release 1.0, which has no range filter" in err
    assert filter_writes(standin) == []


def test_filter_on_golden_image(make_standin, cli):
    standin = make_standin(image="golden")
    code, _, err = cli(standin, "filter", "set", "inside", "--low", "1", "--high", "2")
    assert code == 1 and "golden" in err
    assert standin.arrived(LOW) == [] and standin.arrived(MODE) == []


# Release and clock bit in info

@pytest.mark.parametrize("release", ["1.3", "1.2", "1.1", "1.0"])
def test_info_shows_core_release(make_standin, connect, cli, release):
    standin = make_standin(release=release)
    assert connect(standin).info()["core_release"] == release
    code, out, err = cli(standin, "info")
    assert code == 0, err
    assert f"core_release: {release}" in out.splitlines()
    code, out, err = cli(standin, "info", json=True)
    assert code == 0, err
    assert json.loads(out)["core_release"] == release
    assert standin.count(RELEASE, op=packets.OP_READ) == 3


def test_info_on_golden_shows_no_release(make_standin, cli):
    standin = make_standin(image="golden")
    code, out, err = cli(standin, "info", json=True)
    assert code == 0, err
    assert json.loads(out)["core_release"] is None
    assert standin.arrived(RELEASE, op=packets.OP_READ) == []


def test_info_shows_forwarded_clock_bit(make_standin, connect, cli):
    standin = make_standin(link_a=link_word(up=False, clock_ok=True), link_b=link_word(clock_ok=False))
    info = connect(standin).info()
    assert (info["link_a"]["clock_ok"], info["link_b"]["clock_ok"]) == (True, False)
    assert (info["link_a"]["up"], info["link_b"]["up"]) == (False, True)
    code, out, err = cli(standin, "info")
    assert code == 0, err
    assert "link_a: up=0 lost=0 pause=0 clock_ok=1 retrains=0" in out.splitlines()
    assert "link_b: up=1 lost=0 pause=0 clock_ok=0 retrains=0" in out.splitlines()


# Record decode, from words built here

RECORD_CASES = {
    "inside, link A saturated": (
        {0x010: 9, 0x015: 1 << 6, 0x028: 0x100, 0x029: 0x1FF, 0x02A: 1, 0x02C: 0x89ABCDEF, 0x02D: 0x5,
         0x02E: 0x12345678, 0x02F: 0xA},
        {"filter_low": 0x100, "filter_high": 0x1FF, "filter_mode": 1, "filter_mode_name": "inside",
         "removed_a": 0x589ABCDEF, "removed_b": 0xA12345678, "removed_saturated_a": 1,
         "removed_saturated_b": 0, "saturated_a": 0x40, "saturated_b": 0}),
    "outside, link B saturated": (
        {0x010: 10, 0x015: 1 << 14, 0x028: WORD_MAX, 0x029: 0, 0x02A: 2, 0x02E: WORD_MAX, 0x02F: 0xF},
        {"filter_low": WORD_MAX, "filter_high": 0, "filter_mode": 2, "filter_mode_name": "outside",
         "removed_a": 0, "removed_b": REMOVED_MAX, "removed_saturated_a": 0, "removed_saturated_b": 1,
         "saturated_a": 0, "saturated_b": 0x40}),
    "off, other counters saturated": (
        {0x010: 11, 0x015: 0x3F3F, 0x029: WORD_MAX, 0x02C: 1, 0x02D: 0x8, 0x02E: 0x80000000},
        {"filter_low": 0, "filter_high": WORD_MAX, "filter_mode": 0, "filter_mode_name": "off",
         "removed_a": 0x800000001, "removed_b": 0x80000000, "removed_saturated_a": 0,
         "removed_saturated_b": 0, "saturated_a": 0x3F, "saturated_b": 0x3F}),
}


@pytest.mark.parametrize("case", sorted(RECORD_CASES))
def test_record_decodes_filter_and_removed(standin, connect, cli, case):
    words, expected = RECORD_CASES[case]
    standin.set_record_words(record_words(words))
    fields = connect(standin).record()
    assert {name: fields[name] for name in expected} == expected
    assert fields["batch"] == words[0x010]

    shown = record_of(cli, standin)
    assert {name: shown[name] for name in expected} == expected

    code, out, err = cli(standin, "record")
    assert code == 0, err
    lines = out.splitlines()
    for name in ("filter_low", "filter_high", "removed_a", "removed_b", "removed_saturated_a",
                 "removed_saturated_b"):
        assert f"{name}: {expected[name]}" in lines
    assert f"filter_mode: {expected['filter_mode_name']}" in lines


def test_removed_count_saturates_past_its_maximum(standin, cli, tmp_path):
    assert cli(standin, "filter", "set", "inside", "--low", "10", "--high", "10")[0] == 0
    assert cli(standin, "swap", "--wait")[0] == 0
    standin.add_removed("a", REMOVED_MAX - 1)
    standin.send_keys("a", [1, 10, 2])
    standin.add_removed("b", REMOVED_MAX - 1)
    standin.send_keys("b", [3, 10])
    assert cli(standin, "read-clear", "1", "--out", tmp_path / "table.csv")[0] == 0
    assert cli(standin, "swap", "--wait")[0] == 0
    fields = record_of(cli, standin)
    assert (fields["batch"], fields["removed_a"], fields["removed_saturated_a"]) == (2, REMOVED_MAX, 1)
    assert (fields["removed_b"], fields["removed_saturated_b"]) == (REMOVED_MAX, 0)
    assert (fields["saturated_a"], fields["saturated_b"]) == (0x40, 0)


# Batch cycle

def read_whole(cli, standin, batch, path):
    code, _, err = cli(standin, "read-clear", batch, "--out", path)
    assert code == 0, err
    return path.read_text()


def expected_table(variant, batch, values):
    size = 32768 if variant == "COUNT" else 8192
    return table_text(variant, batch, 0, [values.get(b, (0, 0)) for b in range(size)], clear=True)


def test_count_filter_takes_effect_at_the_next_swap(standin, cli, tmp_path):
    out = tmp_path / "table.csv"

    # Batch 1 started with the filter off and keeps it
    assert cli(standin, "filter", "set", "inside", "--low", "100", "--high", "199")[0] == 0
    standin.send_keys("a", [50, 150, 250])
    assert cli(standin, "swap", "--wait")[0] == 0
    fields = record_of(cli, standin)
    assert (fields["batch"], fields["filter_mode_name"], fields["filter_low"], fields["filter_high"]) == (
        1, "off", 0, WORD_MAX)
    assert (fields["removed_a"], fields["removed_b"]) == (0, 0)
    assert read_whole(cli, standin, 1, out) == expected_table("COUNT", 1, {50: (1, 0), 150: (1, 0), 250: (1, 0)})

    # Batch 2 bins only 100 to 199, and a write made while it runs waits for batch 3
    standin.send_keys("a", [50, 99, 100, 150, 150, 199, 200, 250])
    standin.send_keys("b", [120, WORD_MAX, 0, 199])
    assert cli(standin, "filter", "set", "outside", "--low", "0", "--high", "0xFFFF")[0] == 0
    standin.send_keys("b", [1000])
    assert cli(standin, "swap", "--wait")[0] == 0
    fields = record_of(cli, standin)
    assert (fields["batch"], fields["filter_mode_name"], fields["filter_low"], fields["filter_high"]) == (
        2, "inside", 100, 199)
    assert (fields["removed_a"], fields["removed_b"], fields["saturated_a"], fields["saturated_b"]) == (4, 3, 0, 0)
    assert read_whole(cli, standin, 2, out) == expected_table(
        "COUNT", 2, {100: (1, 0), 120: (1, 0), 150: (2, 0), 199: (2, 0)})

    # Batch 3 bins keys above 0xFFFF
    standin.send_keys("a", [5, 0xFFFF, 0x10000, WORD_MAX])
    assert cli(standin, "swap", "--wait")[0] == 0
    fields = record_of(cli, standin)
    assert (fields["batch"], fields["filter_mode_name"], fields["filter_low"], fields["filter_high"]) == (
        3, "outside", 0, 0xFFFF)
    assert (fields["removed_a"], fields["removed_b"]) == (2, 0)
    assert read_whole(cli, standin, 3, out) == expected_table("COUNT", 3, {0: (1, 0), 0x7FFF: (1, 0)})


def test_sum_filter_drops_whole_records(make_standin, cli, tmp_path):
    standin = make_standin(variant="SUM")
    out = tmp_path / "table.csv"
    assert cli(standin, "filter", "set", "outside", "--low", "1000", "--high", "1999")[0] == 0
    assert cli(standin, "swap", "--wait")[0] == 0
    assert cli(standin, "read-clear", "1", "--out", out)[0] == 0

    standin.send_keys("a", [(5, 10), (1000, 7), (1999, 8), (2000, 9), (5, 1)])
    standin.send_keys("b", [(1500, 100), (0x2005, 3), (999, WORD_MAX)])
    assert cli(standin, "swap", "--wait")[0] == 0
    fields = record_of(cli, standin)
    assert (fields["batch"], fields["filter_mode_name"], fields["filter_low"], fields["filter_high"]) == (
        2, "outside", 1000, 1999)
    assert (fields["removed_a"], fields["removed_b"]) == (2, 1)
    assert read_whole(cli, standin, 2, out) == expected_table(
        "SUM", 2, {5: (3, 14), 999: (1, WORD_MAX), 2000: (1, 9)})
