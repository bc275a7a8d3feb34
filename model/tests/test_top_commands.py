import copy
import json
import pathlib

import pytest

from gisors_model import device, scenario
from gisors_model.scenario import ScenarioError
from test_scenarios import run_check, set_record_field

TOP = pathlib.Path(__file__).resolve().parents[2] / "tests" / "cases" / "top"

# The clear that ends a recovery must still run when these cases write their
# commands, so the ideal device holds it to the next wait
HELD = {"recovery_not_ready"}
CASES = ("read_destination", "sum_read_clear_destination", "sum_read_clear_tx_reset", "button_batch_one",
         "sum_button_batch_one", "recovery_not_ready", "reset_sort_bin_ctrl", "sum_reset_sort_bin_ctrl")


def load(name):
    return json.loads((TOP / f"{name}.json").read_text())["scenario"]


def observe(name):
    raw = load(name)
    if name not in HELD:
        return raw, device.run(scenario.expand(raw))

    # The ideal device ends a held recovery at any wait, and this case waits
    # inside the clear, so its waits become empty sends here
    held = copy.deepcopy(raw)
    held["steps"] = [{"do": "send", "link": "a", "count": 0} if s["do"] == "wait" else s for s in raw["steps"]]
    return raw, device.run(scenario.expand(held), held_recovery=True)


def step_of(raw, wanted, after=0):
    return next(i for i, s in enumerate(raw["steps"]) if i >= after and all(s.get(k) == v for k, v in wanted.items()))


def response(observed, step):
    return next(r for r in observed["responses"] if r["step"] == step)


def record_index(observed, step):
    return next(i for i, r in enumerate(observed["records"]) if r["step"] == step)


@pytest.mark.parametrize("name", CASES)
def test_ideal_device_passes(tmp_path, name):
    raw, observed = observe(name)
    assert run_check(tmp_path, raw, observed) == 0


# Result destination and the end of a read

def test_packet_at_the_other_host_fails(tmp_path):
    raw, observed = observe("read_destination")
    assert [p["host"] for p in observed["payloads"]] == ["a", "a", "b", "b"]
    observed["payloads"][1]["host"] = "b"
    assert run_check(tmp_path, raw, observed) == 1


def test_packet_after_the_read_showed_over_fails(tmp_path):
    raw, observed = observe("read_destination")
    poll = step_of(raw, {"do": "poll"})
    response(observed, poll)["t"] = observed["payloads"][1]["t"] - 1
    assert run_check(tmp_path, raw, observed) == 1


def test_read_and_clear_cut_after_it_read_clean_fails(tmp_path):
    raw, observed = observe("sum_read_clear_tx_reset")
    assert len(observed["payloads"]) == 74
    del observed["payloads"][69:]
    assert run_check(tmp_path, raw, observed) == 1


def test_read_and_clear_packet_at_the_next_reader_fails(tmp_path):
    raw, observed = observe("sum_read_clear_destination")
    observed["payloads"][73]["host"] = "b"
    assert run_check(tmp_path, raw, observed) == 1


# Batch 1 after the button

@pytest.mark.parametrize("name, value", [("shift", 3), ("mask", 0xFF), ("filter_mode", 2), ("ctrl_reset", 1),
                                         ("sort_reset", 1)])
def test_button_batch_keeps_old_state_fails(tmp_path, name, value):
    raw, observed = observe("button_batch_one")
    read = step_of(raw, {"do": "read_record"}, after=step_of(raw, {"do": "button"}))
    set_record_field(observed, record_index(observed, read), name, value)
    assert run_check(tmp_path, raw, observed) == 1


# Status 3 during a recovery

@pytest.mark.parametrize("wanted", [{"do": "command", "op": "SWAP", "expect": 3}, {"do": "write", "data": 0x90000001}])
def test_command_refused_in_a_recovery_fails(tmp_path, wanted):
    raw, observed = observe("recovery_not_ready")
    for index, step in enumerate(raw["steps"]):
        if all(step.get(k) == v for k, v in wanted.items()):
            response(observed, index)["status"] = 1
            assert run_check(tmp_path, raw, observed) == 1
            return
    raise AssertionError("no such step")


# Several domains in one reset write

@pytest.mark.parametrize("name", ["sort_reset", "bin_reset", "ctrl_reset"])
def test_combined_reset_flag_missing_fails(tmp_path, name):
    raw, observed = observe("reset_sort_bin_ctrl")
    first = step_of(raw, {"do": "read_record"}, after=step_of(raw, {"do": "reset"}))
    set_record_field(observed, record_index(observed, first), name, 0)
    assert run_check(tmp_path, raw, observed) == 1


@pytest.mark.parametrize("step", [
    {"do": "reset", "domain": ["sort", "sort"]},
    {"do": "reset", "domain": []},
    {"do": "reset", "domain": ["sort", "core"]},
    {"do": "poll", "state": "idle"},
    {"do": "poll", "state": "clean", "limit_us": 0},
    {"do": "read", "addr": 4097, "host": "c"},
    {"do": "button"},
])
def test_bad_new_steps_are_refused(step):
    raw = copy.deepcopy(load("recovery_not_ready"))
    raw["steps"].append(step)
    with pytest.raises(ScenarioError):
        scenario.expand(raw)
