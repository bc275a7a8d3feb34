import copy
import json
import pathlib

import pytest

from gisors_model import device, record, scenario
from gisors_model.batch import OK
from gisors_model.bins import FILTER_INSIDE, FILTER_OUTSIDE, Filter, Table
from test_filter import above, record_of, replace_bins, set_filter
from test_scenarios import run_check, set_record_field

TOP = pathlib.Path(__file__).resolve().parents[2] / "tests" / "cases" / "top"
BOTH = ("a", "b")

# Frames that the bench sees cross a SWAP or a reset, which the ideal device
# commits at once unless it is told to hold them
OPTIONS = {
    "filter_modes": {},
    "filter_swap": {"defer": {link: set(range(30, 64)) for link in BOTH}},
    "filter_reset_sort": {"late": {link: set(range(20, 60)) for link in BOTH}},
    "filter_reset_ctrl": {"late": {link: set(range(30, 100)) for link in BOTH}},
    "filter_reset_bin": {"late": {link: set(range(30, 100)) for link in BOTH}},
    "filter_reset_linka": {"late": {link: set(range(30, 100)) for link in BOTH}, "lose": {"a": {30, 31}}},
    "sum_filter": {},
}


def load(name):
    return json.loads((TOP / f"{name}.json").read_text())["scenario"]


def observe(name, in_flight="lost", held=True):
    raw = load(name)
    return raw, device.run(scenario.expand(raw), in_flight, **(OPTIONS[name] if held else {}))


def frames(raw, link, first, last):
    return [f for f in scenario.expand(raw)["links"][link]["frames"][first:last]
            if not f.get("corrupted") and not f.get("dropped")]


def table_of(raw, spans, key_filter):
    """Table under the case's map (mask 1023) of the frames in the spans."""
    table = Table(raw["variant"])
    for link, first, last in spans:
        for frame in frames(raw, link, first, last):
            table.add_payload(frame["payload"], 0, 1023, key_filter)
    return table


def step_of(raw, wanted, after=0):
    return next(i for i, s in enumerate(raw["steps"]) if i >= after and all(s.get(k) == v for k, v in wanted.items()))


def response(observed, step):
    return next(r for r in observed["responses"] if r["step"] == step)


@pytest.mark.parametrize("name", sorted(OPTIONS))
@pytest.mark.parametrize("in_flight", ["lost", "kept"])
@pytest.mark.parametrize("held", [True, False])
def test_case_passes_on_the_ideal_device(tmp_path, name, in_flight, held):
    raw, observed = observe(name, in_flight, held)
    assert run_check(tmp_path, raw, observed) == 0


def test_filter_modes(tmp_path):
    raw, observed = observe("filter_modes")
    modes = [(0, 0x7FFF, 1), (1, 0xFFFFFFFE, 2), (0xFFFFFFFF, 0xFFFFFFFF, 1), (0x8000, 0x7FFF, 1), (0x100, 0x10, 0)]
    for index, used in enumerate(modes):
        fields = record_of(observed, index + 2)
        assert (fields["filter_low"], fields["filter_high"], fields["filter_mode"]) == used
    second, fifth = record_of(observed, 2), record_of(observed, 5)
    assert 30 < second["removed_a"] < 60 and 30 < second["removed_b"] < 60
    assert fifth["removed_a"] == fifth["removed_b"] == 90

    # Each filtered batch read without its filter
    for batch in range(2, 6):
        wrong = copy.deepcopy(observed)
        first = 3 * (batch - 2)
        replace_bins(wrong, batch, table_of(raw, [(link, first, first + 3) for link in BOTH], Filter()))
        assert run_check(tmp_path, raw, wrong) == 1

    wrong = copy.deepcopy(observed)
    set_record_field(wrong, 2, "removed_b", record_of(observed, 4)["removed_b"] - 1)
    assert run_check(tmp_path, raw, wrong) == 1
    wrong = copy.deepcopy(observed)
    set_record_field(wrong, 3, "filter_mode", FILTER_OUTSIDE)
    assert run_check(tmp_path, raw, wrong) == 1

    # A mode of 3 taken, and a release word that is not 1.1
    for wanted, field, value in (({"addr": 4162, "data": 3}, "status", OK), ({"addr": 4162, "expect_data": 1}, "rdata", 3),
                                 ({"addr": 4102}, "rdata", 0x100)):
        wrong = copy.deepcopy(observed)
        response(wrong, step_of(raw, wanted))[field] = value
        assert run_check(tmp_path, raw, wrong) == 1


def test_filter_swap(tmp_path):
    raw, observed = observe("filter_swap")
    second, third, fourth = (record_of(observed, b) for b in (2, 3, 4))
    assert (second["last_seq_a"], third["first_seq_a"]) == (29, 30)
    assert (second["filter_mode"], third["filter_mode"], fourth["filter_mode"]) == (1, 2, 1)
    assert (fourth["filter_low"], fourth["filter_high"]) == (0x4000, 0xBFFF)

    # Frames that crossed the SWAP judged by the filter of the batch they left
    wrong = copy.deepcopy(observed)
    old = Filter(0x2000, 0x9FFF, FILTER_INSIDE)
    replace_bins(wrong, 3, table_of(raw, [(link, 30, 64) for link in BOTH], old))
    assert run_check(tmp_path, raw, wrong) == 1
    wrong = copy.deepcopy(observed)
    set_record_field(wrong, 1, "removed_a", sum(1 for f in frames(raw, "a", 30, 64) for k in f["payload"]
                                                if not 0x2000 <= k <= 0x9FFF))
    assert run_check(tmp_path, raw, wrong) == 1

    # The write after the SWAP taken into batch 3, or lost before batch 4
    for index, used in ((1, (0x4000, 0xBFFF, FILTER_INSIDE)), (2, (0x2000, 0x9FFF, FILTER_OUTSIDE))):
        wrong = copy.deepcopy(observed)
        set_filter(wrong, index, *used)
        assert run_check(tmp_path, raw, wrong) == 1
    wrong = copy.deepcopy(observed)
    response(wrong, step_of(raw, {"addr": 4160, "expect_data": 0x4000}))["rdata"] = 0x2000
    assert run_check(tmp_path, raw, wrong) == 1


@pytest.mark.parametrize("in_flight", ["lost", "kept"])
def test_filter_reset_sort(tmp_path, in_flight):
    raw, observed = observe("filter_reset_sort", in_flight)
    fields = record_of(observed, 2)
    assert fields["sort_reset"] and fields["first_seq_a"] == 20 and fields["frames_accepted_a"] == 40
    assert record_of(observed, 3)["filter_mode"] == FILTER_OUTSIDE

    # The rest of batch 2 filtered by the next filter, or not at all, after the RELOAD
    for key_filter in (Filter(0x1000, 0x8FFF, FILTER_OUTSIDE), Filter()):
        wrong = copy.deepcopy(observed)
        replace_bins(wrong, 2, table_of(raw, [(link, 20, 60) for link in BOTH], key_filter))
        assert run_check(tmp_path, raw, wrong) == 1

    # Removals before the reset kept in the count
    wrong = copy.deepcopy(observed)
    set_record_field(wrong, 0, "removed_b", fields["removed_b"] + above(frames(raw, "b", 0, 20)))
    assert run_check(tmp_path, raw, wrong) == 1


def test_filter_reset_ctrl(tmp_path):
    raw, observed = observe("filter_reset_ctrl")
    renumbered, after = record_of(observed, 1), record_of(observed, 2)
    assert renumbered["ctrl_reset"] and (renumbered["filter_high"], renumbered["filter_mode"]) == (0x7FFF, 1)
    assert (after["filter_low"], after["filter_high"], after["filter_mode"]) == (0, 0xFFFFFFFF, 0)

    # Next filter registers that kept their value across the reset
    reset = step_of(raw, {"do": "reset"})
    for addr, kept in ((4160, 0x1000), (4161, 0x8FFF), (4162, FILTER_OUTSIDE)):
        wrong = copy.deepcopy(observed)
        response(wrong, step_of(raw, {"addr": addr}, reset))["rdata"] = kept
        assert run_check(tmp_path, raw, wrong) == 1

    # The renumbered batch without its filter, and batch 2 with the lost next filter
    wrong = copy.deepcopy(observed)
    replace_bins(wrong, 1, table_of(raw, [(link, 0, 100) for link in BOTH], Filter()))
    assert run_check(tmp_path, raw, wrong) == 1
    wrong = copy.deepcopy(observed)
    set_filter(wrong, 0, 0, 0xFFFFFFFF, 0)
    assert run_check(tmp_path, raw, wrong) == 1
    wrong = copy.deepcopy(observed)
    replace_bins(wrong, 2, table_of(raw, [(link, 100, 120) for link in BOTH], Filter(0x1000, 0x8FFF, FILTER_OUTSIDE)))
    assert run_check(tmp_path, raw, wrong) == 1


@pytest.mark.parametrize("in_flight", ["lost", "kept"])
def test_filter_reset_bin(tmp_path, in_flight):
    raw, observed = observe("filter_reset_bin", in_flight)
    fields = record_of(observed, 2)
    assert fields["bin_reset"] and fields["frames_accepted_a"] == 100

    # Removals counted only after the reset, as the surely counted bins are
    for link in BOTH:
        wrong = copy.deepcopy(observed)
        set_record_field(wrong, 0, f"removed_{link}", above(frames(raw, link, 30, 100)))
        assert run_check(tmp_path, raw, wrong) == 1
    wrong = copy.deepcopy(observed)
    replace_bins(wrong, 2, table_of(raw, [(link, 30, 100) for link in BOTH], Filter()))
    assert run_check(tmp_path, raw, wrong) == 1


def test_filter_reset_linka(tmp_path):
    raw, observed = observe("filter_reset_linka")
    fields = record_of(observed, 2)
    assert fields["link_lost_a"] and fields["frames_accepted_a"] == 98
    lost = above(frames(raw, "a", 30, 32))
    assert fields["removed_a"] == above(frames(raw, "a", 0, 100)) - lost

    # Keys of the frames lost to the reset counted as removed
    wrong = copy.deepcopy(observed)
    set_record_field(wrong, 0, "removed_a", fields["removed_a"] + lost)
    assert run_check(tmp_path, raw, wrong) == 1


def test_sum_filter(tmp_path):
    raw, observed = observe("sum_filter")
    second, third = record_of(observed, 2), record_of(observed, 3)
    # Link B's hot key 0x8000 sits on the high bound of batch 2 and the low bound of batch 3
    assert second["removed_b"] == 0 and third["removed_b"] == 19 * 15
    assert third["frames_accepted_b"] == 19 and third["crc_errors_b"] == 1 and third["incomplete_b"]

    # Failing records whose value or count still reached the bin
    hot = 0x8000 & 1023
    for count, total in ((19 * 15, 0), (0, 1)):
        wrong = copy.deepcopy(observed)
        table = table_of(raw, [("a", 20, 40)], Filter(0x8000, 0xBFFF, FILTER_OUTSIDE))
        values = sum(v for f in frames(raw, "b", 20, 40) for v in f["payload"][1::2])
        table.add(hot, count, total and values)
        replace_bins(wrong, 3, table)
        assert run_check(tmp_path, raw, wrong) == 1

    # Removed counted in words, or frames whose records all failed not accepted
    for name, value in (("removed_b", 2 * 19 * 15), ("frames_accepted_b", 0)):
        wrong = copy.deepcopy(observed)
        set_record_field(wrong, 1, name, value)
        assert run_check(tmp_path, raw, wrong) == 1
