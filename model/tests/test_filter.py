import copy
import hashlib
import json
import pathlib

import pytest

from gisors_model import bins, check, device, packets, record, scenario
from gisors_model.batch import BAD_ADDRESS, OK, REFUSED, BatchControl, command_word
from gisors_model.bins import FILTER_INSIDE, FILTER_OFF, FILTER_OUTSIDE, Filter, Table
from test_generators import series_of
from test_scenarios import run_check, set_record_field

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "model"
TOP = 0xFFFFFFFF
PROBES = [0, 1, 6, 7, 8, 0xFFFFFFFE, TOP]


def load_case(name):
    return json.loads((CASES / f"{name}.json").read_text())


def ideal(name, **options):
    raw = load_case(name)
    return raw, device.run(scenario.expand(raw), **options)


def record_of(observed, batch):
    return next(f for f in (record.decode(r["words"]) for r in observed["records"]) if f["batch"] == batch)


def read_bins(observed, batch):
    _, values = packets.parse_results(observed["variant"], series_of(observed, batch))
    return {b: v for b, v in values.items() if v != (0, 0)}


def set_filter(observed, index, low, high, mode):
    for name, value in (("filter_low", low), ("filter_high", high), ("filter_mode", mode)):
        set_record_field(observed, index, name, value)


def above(frames, bound=0x7FFF):
    """Keys above the bound, counted by hand for the inside 0 to 0x7FFF filters."""
    return sum(1 for frame in frames for key in frame["payload"] if key > bound)


def replace_bins(observed, batch, table):
    """Rewrite every payload of a batch so that it shows the given table."""
    variant = observed["variant"]
    for entry in observed["payloads"]:
        head, values = packets.parse_payload(variant, bytes.fromhex(entry["hex"]))
        if head["batch"] != batch:
            continue
        values = [table.value(head["first_bin"] + offset) for offset in range(len(values))]
        body = packets.result_payloads(variant, batch, head["first_bin"], values)[0][16:]
        entry["hex"] = entry["hex"][:32] + body.hex()


# Predicate at the bounds

@pytest.mark.parametrize("mode, low, high, passing", [
    (FILTER_OFF, 0, TOP, PROBES),
    (FILTER_OFF, 9, 3, PROBES),
    (FILTER_INSIDE, 0, TOP, PROBES),
    (FILTER_OUTSIDE, 0, TOP, []),
    (FILTER_INSIDE, 0, 0, [0]),
    (FILTER_OUTSIDE, 0, 0, [1, 6, 7, 8, 0xFFFFFFFE, TOP]),
    (FILTER_INSIDE, TOP, TOP, [TOP]),
    (FILTER_OUTSIDE, TOP, TOP, [0, 1, 6, 7, 8, 0xFFFFFFFE]),
    (FILTER_INSIDE, 7, 7, [7]),
    (FILTER_OUTSIDE, 7, 7, [0, 1, 6, 8, 0xFFFFFFFE, TOP]),
    (FILTER_INSIDE, 6, 8, [6, 7, 8]),
    (FILTER_OUTSIDE, 6, 8, [0, 1, 0xFFFFFFFE, TOP]),
    (FILTER_INSIDE, 1, 0xFFFFFFFE, [1, 6, 7, 8, 0xFFFFFFFE]),
    (FILTER_OUTSIDE, 1, 0xFFFFFFFE, [0, TOP]),
    (FILTER_INSIDE, 8, 6, []),
    (FILTER_OUTSIDE, 8, 6, PROBES),
    (FILTER_INSIDE, TOP, 0, []),
    (FILTER_OUTSIDE, TOP, 0, PROBES),
])
def test_predicate_by_hand(mode, low, high, passing):
    key_filter = Filter(low, high, mode)
    assert [k for k in PROBES if key_filter.passes(k)] == passing

    # COUNT bins the passing keys under the map and counts the rest as removed
    table = Table("COUNT")
    assert table.add_payload(PROBES, 0, 0x7FFF, key_filter) == len(PROBES) - len(passing)
    expected = {}
    for key in passing:
        expected[key & 0x7FFF] = (expected.get(key & 0x7FFF, (0, 0))[0] + 1, 0)
    assert table.bins() == expected

    # SUM judges the key word of each record and drops a failing record whole
    table = Table("SUM")
    payload = [w for key in PROBES for w in (key, key & 0xFFFF)]
    assert table.add_payload(payload, 0, 0x1FFF, key_filter) == len(PROBES) - len(passing)
    expected = {}
    for key in passing:
        count, total = expected.get(key & 0x1FFF, (0, 0))
        expected[key & 0x1FFF] = (count + 1, total + (key & 0xFFFF))
    assert table.bins() == expected


def test_sum_record_dropped_whole():
    table = Table("SUM")
    payload = [7, 100, 8, TOP, 7, 5, 6, 1]
    assert table.add_payload(payload, 0, 0x1FFF, Filter(7, 7, FILTER_INSIDE)) == 2
    assert table.bins() == {7: (2, 105)}
    assert bins.removed("SUM", payload, Filter(7, 7, FILTER_OUTSIDE)) == 2
    assert bins.removed("COUNT", payload, Filter(7, 7, FILTER_INSIDE)) == 6


def test_off_filter_bins_as_without_one():
    payload = [3, 0x12345678, TOP, 0, 3, 70000]
    plain = Table("COUNT")
    plain.add_payload(payload, 4, 0x0FFF)
    off = Table("COUNT")
    assert off.add_payload(payload, 4, 0x0FFF, Filter(9, 3, FILTER_OFF)) == 0
    assert off.bins() == plain.bins() == {0: (3, 0), 0x567: (1, 0), 0xFFF: (1, 0), 0x117: (1, 0)}


def test_unknown_mode_is_an_error():
    with pytest.raises(ValueError):
        Filter(0, TOP, 3).passes(0)


# Registers and batches

def test_filter_registers_and_release_word():
    control = BatchControl("COUNT")
    assert [control.read(a) for a in (0x040, 0x041, 0x042)] == [(OK, 0), (OK, TOP), (OK, 0)]
    assert control.read(0x006) == (OK, 0x00000103)
    assert control.write(0x006, 0x0102) == BAD_ADDRESS
    for addr in range(0x043, 0x048):
        assert control.read(addr) == (OK, 0)
        assert control.write(addr, 1) == BAD_ADDRESS
    assert control.write(0x040, 0x10) == OK and control.write(0x041, 0x20) == OK
    assert control.write(0x042, FILTER_OUTSIDE) == OK
    assert [control.read(a)[1] for a in (0x040, 0x041, 0x042)] == [0x10, 0x20, FILTER_OUTSIDE]


@pytest.mark.parametrize("value", [3, 4, 0x101, TOP])
def test_mode_above_two_is_refused_and_changes_nothing(value):
    control = BatchControl("SUM")
    control.write(0x042, FILTER_INSIDE)
    assert control.write(0x042, value) == REFUSED
    assert control.read(0x042) == (OK, FILTER_INSIDE)
    assert control.next_filter == Filter(0, TOP, FILTER_INSIDE)


def test_batch_one_starts_off_and_swap_copies_the_next_filter():
    control = BatchControl("COUNT")
    assert control.active.filter == Filter(0, TOP, FILTER_OFF)
    control.write(0x040, 100)
    control.write(0x041, 200)
    control.write(0x042, FILTER_INSIDE)
    assert control.active.filter == Filter(0, TOP, FILTER_OFF)
    assert control.write(0x000, command_word("SWAP", 1)) == OK
    assert control.active.filter == Filter(100, 200, FILTER_INSIDE)
    assert control.retired.filter == Filter(0, TOP, FILTER_OFF)

    # A write after the accept waits for the next SWAP
    control.write(0x042, FILTER_OUTSIDE)
    assert control.active.filter == Filter(100, 200, FILTER_INSIDE)
    control.finish()
    control.command("CLEAR", 1)
    control.finish()
    assert control.command("SWAP", 2) == OK
    assert control.active.filter == Filter(100, 200, FILTER_OUTSIDE)
    assert control.retired.filter == Filter(100, 200, FILTER_INSIDE)


def test_ctrl_reset_keeps_the_active_filter_and_resets_the_next():
    control = BatchControl("COUNT")
    control.write(0x040, 5)
    control.write(0x042, FILTER_OUTSIDE)
    control.command("SWAP", 1)
    control.finish()
    control.write(0x040, 9)
    control.write(0x041, 12)
    control.write(0x042, FILTER_INSIDE)
    control.reset("ctrl")
    assert control.active.number == 1 and control.active.filter == Filter(5, TOP, FILTER_OUTSIDE)
    assert control.next_filter == Filter(0, TOP, FILTER_OFF)
    control.finish()
    assert [control.read(a)[1] for a in (0x040, 0x041, 0x042)] == [0, TOP, 0]
    assert control.command("SWAP", 1) == OK
    assert control.active.filter == Filter(0, TOP, FILTER_OFF)
    assert control.retired.filter == Filter(5, TOP, FILTER_OUTSIDE)


def test_sort_and_bin_resets_keep_the_filter():
    control = BatchControl("SUM")
    control.write(0x041, 0x7FFF)
    control.write(0x042, FILTER_INSIDE)
    control.command("SWAP", 1)
    for domain in ("sort", "bin", "linka", "tx"):
        control.reset(domain)
        control.settle(read=True)
        assert control.active.filter == Filter(0, 0x7FFF, FILTER_INSIDE)
        assert control.next_filter == Filter(0, 0x7FFF, FILTER_INSIDE)


# Record words

def test_record_filter_and_removed_words():
    fields = record.empty()
    fields.update(batch=3, filter_low=0x01020304, filter_high=0xA0B0C0D0, filter_mode=2,
                  removed_a=0xF12345678, removed_b=0x100000000, saturated_a=0x40, saturated_b=0x41)
    words = record.encode(fields)
    assert words[0x05] == 0x4140
    assert words[0x18:0x20] == [0x01020304, 0xA0B0C0D0, 2, 0, 0x12345678, 0xF, 0, 1]
    assert not any(words[0x20:])
    decoded = record.decode(words)
    assert all(decoded[name] == value for name, value in fields.items() if name != "flags")
    with pytest.raises(ValueError):
        record.encode(dict(fields, removed_a=1 << 36))
    with pytest.raises(ValueError):
        record.encode(dict(fields, filter_mode=4))


@pytest.mark.parametrize("word, value", [
    (0x015, 0x80), (0x015, 0x8000), (0x02A, 0x4), (0x02B, 1), (0x02D, 0x10), (0x02F, 0x80000000)])
def test_decode_rejects_unused_filter_bits(word, value):
    words = [0] * record.WORDS
    words[word - record.FIRST_WORD] = value
    with pytest.raises(ValueError):
        record.decode(words)


def test_removed_count_saturates_past_its_maximum():
    top = (1 << 36) - 1
    assert record.saturating_counter(top, record.REMOVED_WIDTH) == (top, False)
    assert record.saturating_counter(top + 1, record.REMOVED_WIDTH) == (top, True)

    # The device's record at the boundary
    raw = load_case("filter_swap")
    for total, flag in ((top, 0), (top + 1, 1), (top + 1000, 1)):
        machine = device.Device(scenario.expand(raw))
        machine.send("a", 1)
        machine.counters[machine.control.active.uid]["a"]["removed"] = total
        assert machine.register_write(0x1000, command_word("SWAP", 1)) == OK
        fields = record.decode(machine.record_words())
        assert fields["removed_a"] == top and fields["saturated_a"] == flag << record.REMOVED_BIT
        assert fields["removed_b"] == 0 and fields["saturated_b"] == 0


@pytest.mark.parametrize("total", [(1 << 36) - 1, 1 << 36])
def test_checker_saturation_rule_for_removed(tmp_path, monkeypatch, total):
    raw = {"format": "gisors-scenario/1", "name": "removed_top", "variant": "COUNT", "frame_words": 16,
           "links": {"a": {"generate": {"pattern": "uniform", "frames": 1, "seed": 5}},
                     "b": {"frames": []}},
           "steps": [{"do": "send", "link": "a", "count": 1}, {"do": "wait_idle"},
                     {"do": "command", "op": "SWAP", "batch": 1, "expect": 0}, {"do": "wait_sealed"},
                     {"do": "read_record"}]}
    observed = device.run(scenario.expand(raw))
    monkeypatch.setattr(check, "removed", lambda variant, payload, key_filter: total)
    saturated = total > (1 << 36) - 1
    set_record_field(observed, 0, "removed_a", (1 << 36) - 1)
    set_record_field(observed, 0, "saturated_a", saturated << record.REMOVED_BIT)
    assert run_check(tmp_path, raw, observed) == 0
    set_record_field(observed, 0, "saturated_a", (not saturated) << record.REMOVED_BIT)
    assert run_check(tmp_path, raw, observed) == 1


# Scenarios through the device and the checker

BOUND_FILTERS = [(0, 0, 1), (0, 0, 2), (TOP, TOP, 1), (TOP, TOP, 2), (7, 7, 1), (7, 7, 2), (9, 3, 1), (9, 3, 2),
                 (0, TOP, 1), (0, TOP, 2), (1, TOP - 1, 1), (1, TOP - 1, 2), (9, 3, 0)]
# Link A sends the same probe keys in every frame, two frames a batch, so its
# removed counts follow by hand
REMOVED_A = {"COUNT": [26, 2, 26, 2, 24, 4, 28, 0, 0, 28, 4, 24, 0],
             "SUM": [12, 2, 12, 2, 12, 2, 14, 0, 0, 14, 4, 10, 0]}
# Link B's keys run from 0x100 to 0x10F, so each of these filters removes all of them or none
REMOVED_B = {"COUNT": [28, 0, 28, 0, 28, 0, 28, 0, 0, 28, 0, 28, 0],
             "SUM": [14, 0, 14, 0, 14, 0, 14, 0, 0, 14, 0, 14, 0]}


@pytest.mark.parametrize("variant", ["COUNT", "SUM"])
def test_bounds_records_by_hand(tmp_path, variant):
    name = f"filter_bounds_{variant.lower()}"
    raw, observed = ideal(name)
    assert run_check(tmp_path, raw, observed) == 0
    first = record_of(observed, 1)
    assert (first["filter_low"], first["filter_high"], first["filter_mode"], first["removed_a"]) == (0, TOP, 0, 0)
    for index, (low, high, mode) in enumerate(BOUND_FILTERS):
        fields = record_of(observed, index + 2)
        assert (fields["filter_low"], fields["filter_high"], fields["filter_mode"]) == (low, high, mode)
        assert (fields["removed_a"], fields["removed_b"]) == (REMOVED_A[variant][index], REMOVED_B[variant][index])
        assert fields["frames_accepted_a"] == fields["frames_accepted_b"] == 2
        assert fields["saturated_a"] == fields["saturated_b"] == 0


def test_bounds_tables_by_hand():
    # Batch 6 is inside 7 to 7, batch 13 outside 1 to 0xFFFFFFFE, and the
    # probe frame holds key 7 twice (COUNT) or once with value 10 (SUM)
    raw, observed = ideal("filter_bounds_count")
    assert read_bins(observed, 6) == {7: (4, 0)}
    assert read_bins(observed, 13) == {0: (2, 0), 0x7FFF: (2, 0)}
    assert read_bins(observed, 9) == unfiltered_table(observed, raw, 9).bins()
    _, observed = ideal("filter_bounds_sum")
    assert read_bins(observed, 6) == {7: (2, 20)}
    assert read_bins(observed, 13) == {0: (2, 2), 0x1FFF: (2, 2 * TOP)}
    assert read_bins(observed, 11) == {}


def test_swap_judges_frames_by_their_own_batch(tmp_path):
    # Frames 6 to 11 are sent with no wait_idle before SWAP 2, so each may land on either side
    raw = load_case("filter_swap")
    expanded = scenario.expand(raw)
    keys = {link: [f["payload"] for f in expanded["links"][link]["frames"]] for link in "ab"}
    for late in (set(), {6, 7, 8, 9, 10, 11}, {9, 10, 11}):
        observed = device.run(expanded, defer={"a": late, "b": late})
        assert run_check(tmp_path, raw, observed) == 0
        second, third = record_of(observed, 2), record_of(observed, 3)
        early = [k for k in range(6, 12) if k not in late]
        assert (second["filter_mode"], third["filter_mode"]) == (FILTER_INSIDE, FILTER_OUTSIDE)
        for link in "ab":
            old = [key for k in list(range(6)) + early for key in keys[link][k]]
            new = [key for k in sorted(late) + list(range(12, 18)) for key in keys[link][k]]
            assert second[f"removed_{link}"] == sum(1 for key in old if key > 0x7FFF)
            assert third[f"removed_{link}"] == sum(1 for key in new if key <= 0x7FFF)

        # The frames that crossed judged by the old filter
        if late:
            wrong = copy.deepcopy(observed)
            table = Table("COUNT")
            for link in "ab":
                for k in sorted(late):
                    table.add_payload(keys[link][k], 0, 0x7FFF, Filter(0, 0x7FFF, FILTER_INSIDE))
                for k in range(12, 18):
                    table.add_payload(keys[link][k], 0, 0x7FFF, Filter(0, 0x7FFF, FILTER_OUTSIDE))
            replace_bins(wrong, 3, table)
            assert run_check(tmp_path, raw, wrong) == 1


def test_filter_written_after_swap_goes_to_the_batch_after(tmp_path):
    raw, observed = ideal("filter_swap")
    fields = record_of(observed, 4)
    assert (fields["filter_low"], fields["filter_high"], fields["filter_mode"]) == (0x4000, 0xBFFF, FILTER_INSIDE)
    set_filter(observed, 1, 0x4000, 0xBFFF, FILTER_INSIDE)
    assert run_check(tmp_path, raw, observed) == 1


@pytest.mark.parametrize("name, counted, wrong_span", [
    ("filter_reset_sort", range(4, 8), range(8)), ("filter_reset_bin", range(8), range(4, 8))])
@pytest.mark.parametrize("in_flight", ["lost", "kept"])
def test_removed_after_a_sort_or_bin_reset(tmp_path, name, counted, wrong_span, in_flight):
    # A sort reset restarts the count, and a bin reset leaves it exact over the whole range
    raw, observed = ideal(name, in_flight=in_flight)
    assert run_check(tmp_path, raw, observed) == 0
    expanded = scenario.expand(raw)
    fields = record_of(observed, 2)
    assert (fields["filter_mode"], fields["frames_accepted_a"]) == (FILTER_INSIDE, len(counted))
    for link in "ab":
        frames = expanded["links"][link]["frames"]
        assert fields[f"removed_{link}"] == above(frames[k] for k in counted)
        wrong = copy.deepcopy(observed)
        set_record_field(wrong, 0, f"removed_{link}", above(frames[k] for k in wrong_span))
        assert run_check(tmp_path, raw, wrong) == 1

    # The frames after the reset binned without the filter
    wrong = copy.deepcopy(observed)
    table = Table("COUNT")
    for link in "ab":
        for frame in expanded["links"][link]["frames"][4:8]:
            table.add_payload(frame["payload"], 0, 0x7FFF)
    replace_bins(wrong, 2, table)
    assert run_check(tmp_path, raw, wrong) == 1


def test_ctrl_reset_keeps_the_active_filter(tmp_path):
    raw, observed = ideal("filter_reset_ctrl")
    assert run_check(tmp_path, raw, observed) == 0
    renumbered, after = record_of(observed, 1), record_of(observed, 2)
    assert renumbered["ctrl_reset"]
    assert (renumbered["filter_low"], renumbered["filter_high"], renumbered["filter_mode"]) == (0, 0x7FFF, 1)
    assert (after["filter_low"], after["filter_high"], after["filter_mode"]) == (0, TOP, 0)
    assert after["removed_a"] == after["removed_b"] == 0

    # The next filter written before the reset must not survive it
    steps = raw["steps"]
    reset = next(i for i, s in enumerate(steps) if s["do"] == "reset")
    for addr, kept in ((0x1040, 0x100), (0x1041, 0x2FF), (0x1042, FILTER_OUTSIDE)):
        wrong = copy.deepcopy(observed)
        index = next(i for i, s in enumerate(steps) if i > reset and s.get("addr") == addr)
        next(r for r in wrong["responses"] if r["step"] == index)["rdata"] = kept
        assert run_check(tmp_path, raw, wrong) == 1
    wrong = copy.deepcopy(observed)
    set_filter(wrong, 1, 0x100, 0x2FF, FILTER_OUTSIDE)
    assert run_check(tmp_path, raw, wrong) == 1


# Wrong observations, each must exit 1

def unfiltered_table(observed, raw, batch):
    expanded = scenario.expand(raw)
    table = Table(observed["variant"])
    for link in "ab":
        for frame in expanded["links"][link]["frames"][2 * batch - 2:2 * batch]:
            table.add_payload(frame["payload"], 0, bins.full_mask(observed["variant"]))
    return table


@pytest.mark.parametrize("variant", ["COUNT", "SUM"])
@pytest.mark.parametrize("batch", [2, 6, 13])
def test_table_counted_without_the_filter_fails(tmp_path, variant, batch):
    raw, observed = ideal(f"filter_bounds_{variant.lower()}")
    replace_bins(observed, batch, unfiltered_table(observed, raw, batch))
    assert run_check(tmp_path, raw, observed) == 1


def test_sum_record_counted_but_not_summed_fails(tmp_path):
    # Batch 6 passes key 7 only, so a device that dropped only the value would show bin 8 at count 2
    raw, observed = ideal("filter_bounds_sum")
    table = Table("SUM")
    table.add(7, 2, 20)
    table.add(8, 2, 0)
    replace_bins(observed, 6, table)
    assert run_check(tmp_path, raw, observed) == 1


@pytest.mark.parametrize("name, delta", [
    ("filter_bounds_count", 1), ("filter_bounds_count", -1), ("filter_swap", 1), ("filter_swap", -1),
    ("filter_reset_sort", -1), ("filter_reset_ctrl", 1), ("uniform_count", 1)])
@pytest.mark.parametrize("link", ["a", "b"])
def test_removed_count_one_off_fails(tmp_path, name, delta, link):
    raw, observed = ideal(name)
    index = next(i for i, r in enumerate(observed["records"])
                 if record.decode(r["words"])["batch"] and (delta > 0 or record.decode(r["words"])[f"removed_{link}"]))
    fields = record.decode(observed["records"][index]["words"])
    set_record_field(observed, index, f"removed_{link}", fields[f"removed_{link}"] + delta)
    assert run_check(tmp_path, raw, observed) == 1


@pytest.mark.parametrize("name", ["filter_bounds_sum", "filter_swap", "uniform_count"])
@pytest.mark.parametrize("field, change", [("filter_low", 1), ("filter_high", -1), ("filter_mode", 1)])
def test_wrong_record_filter_word_fails(tmp_path, name, field, change):
    raw, observed = ideal(name)
    fields = record.decode(observed["records"][-1]["words"])
    wrapped = (fields[field] + change) % (3 if field == "filter_mode" else 1 << 32)
    set_record_field(observed, len(observed["records"]) - 1, field, wrapped)
    assert run_check(tmp_path, raw, observed) == 1


@pytest.mark.parametrize("name", ["filter_bounds_count", "filter_reset_ctrl", "uniform_count"])
@pytest.mark.parametrize("link", ["a", "b"])
def test_removed_saturation_bit_set_wrongly_fails(tmp_path, name, link):
    raw, observed = ideal(name)
    index = len(observed["records"]) - 1
    fields = record.decode(observed["records"][index]["words"])
    set_record_field(observed, index, f"saturated_{link}", fields[f"saturated_{link}"] | 1 << record.REMOVED_BIT)
    assert run_check(tmp_path, raw, observed) == 1


def test_refused_mode_write_answered_ok_fails(tmp_path):
    raw, observed = ideal("filter_bounds_count")
    step = next(i for i, s in enumerate(raw["steps"]) if s.get("addr") == 0x1042 and s.get("data") == 3)
    response = next(r for r in observed["responses"] if r["step"] == step)
    assert response["status"] == REFUSED
    response["status"] = OK
    raw["steps"][step].pop("expect")
    assert run_check(tmp_path, raw, observed) == 1


def test_wrong_release_word_fails(tmp_path):
    raw, observed = ideal("filter_bounds_count")
    step = next(i for i, s in enumerate(raw["steps"]) if s.get("addr") == 0x1006)
    response = next(r for r in observed["responses"] if r["step"] == step)
    assert (response["status"], response["rdata"]) == (OK, 0x103)
    raw["steps"][step] = {"do": "read", "addr": 0x1006}
    response["rdata"] = 0x100
    assert run_check(tmp_path, raw, observed) == 1


# Ctrl reset while an accepted SWAP waits for its frame boundary

def f2_case():
    return json.loads((ROOT / "tests" / "cases" / "top" / "f2_ctrl_reset_swap.json").read_text())["scenario"]


def test_f2_swap_acting_at_its_boundary_passes(tmp_path):
    raw = f2_case()
    observed = device.run(scenario.expand(raw))
    fields = record.decode(observed["records"][0]["words"])
    assert fields["batch"] == 1 and fields["ctrl_reset"] and not fields["incomplete_a"]
    assert (fields["first_seq_a"], fields["frames_accepted_a"]) == (34, 6)
    assert run_check(tmp_path, raw, observed) == 0


def test_f2_record_holding_the_lost_batch_fails(tmp_path):
    # Release 1.0 let the RELOAD replace the SWAP, so the renumbered batch's
    # record went on from the start of batch 2
    raw = f2_case()
    observed = device.run(scenario.expand(raw))
    set_record_field(observed, 0, "first_seq_a", 0)
    set_record_field(observed, 0, "frames_accepted_a", 40)
    set_record_field(observed, 0, "first_seq_b", 3000)
    set_record_field(observed, 0, "frames_accepted_b", 40)
    errors, _ = check.check(copy.deepcopy(raw), copy.deepcopy(observed))
    assert any("sent before the SWAP of step 11" in e for e in errors)
    assert run_check(tmp_path, raw, observed) == 1


# Filter off

# Digests of the result payloads and record words that the release 1.0 model
# gives for its scenarios. With the filter off the only new record word that
# is not zero is filter_high, which is cleared before the digest.
RELEASE_1_0 = {
    "crc_error": "a5ce23e701f91fb2198f",
    "dead_link": "d06a2e17b6ff5468b21a",
    "dropped_frame": "f8b7de44aacf8104c154",
    "epoch_switch": "cac442d0d150370445c4",
    "hot_key_sum": "2895f9d9efba629f6c01",
    "map_during_seal": "527b4f271ff28eb0f4eb",
    "reset_bin": "e8a19f721fd8a6ad7d95",
    "reset_ctrl": "e1d579097eaa78ce74f5",
    "reset_link": "668bcf61a09dff3f5568",
    "reset_sort": "ba374a79880e636ce448",
    "reset_tx_rx": "4b5e87da09c2a1b89c83",
    "saturation": "1b21ccb4328aec4479c4",
    "stride_bank_count": "1fbff92138c04a66c5cb",
    "uniform_count": "33be90de26c0cd2110fb",
    "uniform_sum_256": "86aa59ab564a38c21497",
    "zipf_count": "a91dd060848a0e73d00a",
}


@pytest.mark.parametrize("name", sorted(RELEASE_1_0))
def test_filter_off_gives_the_release_1_0_results(name):
    _, observed = ideal(name)
    words = []
    for entry in observed["records"]:
        fields = record.decode(entry["words"])
        assert fields["filter_high"] == (TOP if fields["batch"] else 0)
        assert fields["filter_low"] == fields["filter_mode"] == fields["removed_a"] == fields["removed_b"] == 0
        words.append(record.encode(dict(fields, filter_high=0)))
    text = json.dumps([[p["hex"] for p in observed["payloads"]], words])
    assert hashlib.sha256(text.encode()).hexdigest()[:20] == RELEASE_1_0[name]
