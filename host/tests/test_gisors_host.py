import json
import os
import subprocess
import sys
import time

import pytest

from conftest import ROOT, host_path, table_text
from gisors_model import packets, record
from gisors_model.batch import State
from standin import CORE, link_word

READ = packets.OP_READ
FILTER_MODES = ["off", "inside", "outside"]
CASES = ROOT / "tests" / "cases" / "host"


def link_flags(link):
    return {key: int(value) for key, value in link.items()}


# Info

def test_info_on_variant_image(make_standin, connect):
    standin = make_standin(link_b=link_word(up=False, lost=True, pause=True, retrains=3), clock_b=0)
    info = connect(standin).info()
    assert info["id"] == 0x47485354 and info["version"] == 0x00010000
    assert (info["variant"], info["variant_name"], info["boot_id"]) == (0, "COUNT", 0)
    assert link_flags(info["link_a"]) == {"up": 1, "lost": 0, "pause": 0, "clock_ok": 1, "retrains": 0}
    assert link_flags(info["link_b"]) == {"up": 0, "lost": 1, "pause": 1, "clock_ok": 0, "retrains": 3}
    assert (info["clock_a"], info["clock_b"]) == (18750, 0)
    assert (info["retired_state"], info["active_batch"]) == ("clean", 1)


def test_info_shows_retired_state(standin, connect):
    standin.seal()
    info = connect(standin).info()
    assert (info["retired_state"], info["active_batch"]) == ("sealed", 2)


def test_info_command_on_sum(make_standin, cli):
    standin = make_standin(variant="SUM")
    code, out, err = cli(standin, "info")
    assert code == 0, err
    assert "SUM" in out

    code, out, err = cli(standin, "info", json=True)
    assert code == 0, err
    info = json.loads(out)
    assert info["variant_name"] == "SUM" and info["id"] == 0x47485354 and info["boot_id"] == 0


def test_info_on_golden_image(make_standin, connect, cli):
    standin = make_standin(image="golden")
    info = connect(standin).info()
    assert (info["variant"], info["variant_name"].lower(), info["boot_id"]) == (0xF, "golden", 1)

    code, out, err = cli(standin, "info")
    assert code == 0, err
    assert "golden" in out.lower()


def test_info_fails_on_wrong_id(standin, cli):
    standin.shell_id = 0x47485355
    code, _, err = cli(standin, "info")
    assert code == 1 and err.strip()


# Register layer

def test_register_access(standin, connect, host):
    device = connect(standin)
    assert device.request(READ, 0x000) == (0, 0x47485354)
    assert device.read(CORE + 3) == 0x7FFF
    device.write(CORE + 4, 100)
    assert standin.control.read_first == 100

    with pytest.raises(host.Refused) as refused:
        device.write(0x000, 1)
    assert (refused.value.status, refused.value.addr) == (1, 0x000)
    with pytest.raises(host.Refused) as refused:
        device.read(0x00A)
    assert refused.value.status == 2


def test_every_request_gets_a_fresh_tag(standin, connect):
    connect(standin).info()
    requests = {}
    for entry in standin.arrivals:
        requests.setdefault(entry.tag, set()).add((entry.op, entry.addr, entry.data))
    assert len(requests) >= 8 and all(len(sent) == 1 for sent in requests.values())
    assert len(requests) == len({(entry.op, entry.addr) for entry in standin.arrivals})


def test_lost_swap_response_is_answered_by_replay(standin, connect):
    standin.drop_response(CORE, command="SWAP")
    assert connect(standin).swap() == 1
    assert standin.count(CORE, command="SWAP") == 1
    assert standin.count(CORE, command="SWAP", replayed=True) >= 1
    assert len({entry.tag for entry in standin.arrived(CORE, command="SWAP")}) == 1
    assert standin.state()[1] == 2


def test_lost_map_response_is_answered_by_replay(standin, cli):
    standin.drop_response(CORE + 2)
    code, _, err = cli(standin, "map", "--shift", "5", "--mask", "4095")
    assert code == 0, err
    assert standin.count(CORE + 2) == 1 and standin.count(CORE + 2, replayed=True) >= 1
    assert (standin.control.next_shift, standin.control.next_mask) == (5, 4095)


def test_late_swap_response_is_discarded(standin, connect):
    # The held answer reaches the host just ahead of the answer to its retry
    standin.late_response(CORE, command="SWAP")
    assert connect(standin).swap(wait=True) == 1
    assert standin.count(CORE, command="SWAP") == 1
    assert standin.state() == (State.SEALED, 2)


def test_duplicated_swap_answer_is_not_taken_for_status(standin, connect):
    standin.duplicate_response(CORE, command="SWAP")
    assert connect(standin).swap(wait=True) == 1
    assert standin.count(CORE, command="SWAP") == 1
    assert standin.state() == (State.SEALED, 2)


def test_stale_status_answer_is_not_taken(standin, connect):
    # Every status answer comes again just ahead of the next status answer,
    # so only the tag tells the stale one from the right one
    standin.duplicate_response(CORE + 1, op=READ, times=1000, release="same")
    assert connect(standin).swap(wait=True) == 1
    assert standin.count(CORE, command="SWAP") == 1
    assert standin.state() == (State.SEALED, 2)


def test_duplicated_and_late_reads_keep_info_right(make_standin, connect):
    standin = make_standin(variant="SUM", clock_a=111, clock_b=222, link_a=link_word(retrains=5))
    standin.seal()
    for addr in list(range(0x000, 0x008)) + [CORE + 1]:
        standin.duplicate_response(addr, op=READ, times=100)
    standin.late_response(0x003, op=READ)
    info = connect(standin).info()
    assert (info["id"], info["version"], info["variant"], info["boot_id"]) == (0x47485354, 0x00010000, 1, 0)
    assert (info["clock_a"], info["clock_b"]) == (111, 222)
    assert link_flags(info["link_a"])["retrains"] == 5
    assert (info["retired_state"], info["active_batch"]) == ("sealed", 2)


def test_not_ready_is_retried_with_the_same_tag(standin, connect):
    standin.not_ready(CORE, command="SWAP", times=3)
    assert connect(standin).swap() == 1
    swaps = standin.arrived(CORE, command="SWAP")
    assert len(swaps) >= 4 and len({entry.tag for entry in swaps}) == 1
    assert len(standin.not_ready_answers) == 3
    assert standin.count(CORE, command="SWAP") == 1


def test_not_ready_past_wait_limit_exits_3(standin, cli):
    standin.core_not_ready(60)
    start = time.monotonic()
    code, _, err = cli(standin, "swap", "--batch", "1", wait_limit=0.3)
    assert code == 3 and err.strip()
    assert time.monotonic() - start < 3
    assert standin.count(CORE, command="SWAP") == 0


def test_no_answer_exits_3_after_retries(standin, cli):
    standin.drop_request(0x000, op=READ, times=100)
    code, _, err = cli(standin, "info", retries=2, timeout=0.02)
    assert code == 3 and err.strip()
    reads = standin.arrived(0x000, op=READ)
    assert len(reads) == 3 and len({entry.tag for entry in reads}) == 1


def test_no_answer_raises(standin, connect, host):
    standin.drop_request(0x001, op=READ, times=100)
    with pytest.raises(host.NoAnswer):
        connect(standin, timeout=0.02, retries=1).read(0x001)


# Map and batch commands

def test_map_written_and_read_back(standin, cli):
    code, _, err = cli(standin, "map", "--shift", "3", "--mask", "2047")
    assert code == 0, err
    assert (standin.control.next_shift, standin.control.next_mask) == (3, 2047)
    assert standin.count(CORE + 2, op=READ) >= 1 and standin.count(CORE + 3, op=READ) >= 1


def test_map_mismatch_exits_1(make_standin, cli):
    # SUM keeps 13 mask bits, so the read-back differs
    standin = make_standin(variant="SUM")
    code, _, err = cli(standin, "map", "--shift", "0", "--mask", "65535")
    assert code == 1 and err.strip()


def test_swap_and_wait_for_sealed(make_standin, cli):
    standin = make_standin(seal_time=0.15)
    code, _, err = cli(standin, "swap", "--wait")
    assert code == 0, err
    assert standin.state() == (State.SEALED, 2)
    assert standin.count(CORE, command="SWAP") == 1
    assert standin.count(CORE + 1, op=READ) >= 2


def test_swap_of_wrong_batch_is_refused(standin, cli):
    code, _, err = cli(standin, "swap", "--batch", "7")
    assert code == 1 and err.strip()
    assert standin.state() == (State.CLEAN, 1)


def test_wait_sealed(make_standin, cli):
    standin = make_standin(seal_time=0.15)
    code, _, err = cli(standin, "swap")
    assert code == 0, err
    code, _, err = cli(standin, "wait-sealed", "1")
    assert code == 0, err
    assert standin.state() == (State.SEALED, 2)


def test_wait_sealed_past_wait_limit_exits_3(make_standin, cli):
    standin = make_standin(seal_time=30)
    code, _, err = cli(standin, "swap")
    assert code == 0, err
    start = time.monotonic()
    code, _, err = cli(standin, "wait-sealed", "1", wait_limit=0.3)
    assert code == 3 and err.strip()
    assert time.monotonic() - start < 3


def test_clear(standin, cli):
    standin.seal({9: 4})
    code, _, err = cli(standin, "clear", "1")
    assert code == 0, err
    assert standin.count(CORE, command="CLEAR") == 1
    time.sleep(0.1)
    assert standin.state() == (State.CLEAN, 2)
    assert standin.expected(9, 1) == [(0, 0)]


# Batch record

RECORD = dict(frames_accepted_a=123456, first_seq_a=40, last_seq_a=41, crc_errors_b=2, retrains_b=1,
              pause_us_b=70000, incomplete_b=1, link_lost_b=1, saturated_b=0b100, shift=4, mask=0x0F0F)


def test_record_decoded(standin, connect):
    standin.load({13: 1 << 37})
    standin.set_record(**RECORD)
    standin.seal()
    expected = record.decode(standin.record_words())
    fields = connect(standin).record()
    assert {name: fields[name] for name in expected} == expected
    assert fields["count_saturated"] == 1 << 5 and fields["frames_accepted_a"] == 123456


def test_record_command(standin, cli):
    standin.set_record(**RECORD)
    standin.seal()
    expected = record.decode(standin.record_words())

    code, out, err = cli(standin, "record")
    assert code == 0, err
    printed = {}
    for line in out.splitlines():
        name, _, value = (part.strip() for part in line.partition(":"))
        if value:
            printed[name] = FILTER_MODES.index(value) if name == "filter_mode" else int(value, 0)
    assert {name: printed.get(name) for name in expected} == expected

    code, out, err = cli(standin, "record", json=True)
    assert code == 0, err
    assert {name: json.loads(out).get(name) for name in expected} == expected


# Table file

TOP_COUNT = (1 << 36) - 1
TABLE_CASES = {
    "table_count.csv": ((0, 7, 17, 4, False), [(40, 0), (0, 0), (TOP_COUNT, 0), (3, 0)]),
    "table_sum.csv": ((1, 65535, 8190, 2, True), [(40, 123456), (TOP_COUNT, (1 << 64) - 1)]),
}


@pytest.mark.parametrize("name", sorted(TABLE_CASES))
def test_table_file_round_trip(host, tmp_path, name):
    case = CASES / name
    head, values = TABLE_CASES[name]
    result = host.read_table_file(case)
    assert (result.variant, result.batch, result.first, result.count, result.clear) == head
    assert [tuple(value) for value in result.values] == values

    copy = tmp_path / name
    host.write_table(copy, result)
    assert copy.read_bytes() == case.read_bytes()


def test_table_file_from_a_read(standin, connect, host, tmp_path):
    standin.seal({17: 40, 19: TOP_COUNT, 20: 3})
    result = connect(standin).read_table(1, first=17, count=4)
    path = tmp_path / "small.csv"
    host.write_table(path, result)
    assert path.read_bytes().decode() == table_text("COUNT", 1, 17, [(40, 0), (0, 0), (TOP_COUNT, 0), (3, 0)])
    again = host.read_table_file(path)
    assert (again.variant, again.batch, again.first, again.count) == (0, 1, 17, 4)
    assert [tuple(v) for v in again.values] == [tuple(v) for v in result.values]


# Command line

def test_usage_errors_exit_2(standin, cli):
    assert cli(standin, "frobnicate")[0] == 2
    assert cli(standin, "read", "1")[0] == 2


def test_command_line_program(standin):
    # Run as a script, so the utility has to find the model by itself
    environment = {key: value for key, value in os.environ.items() if key != "PYTHONPATH"}
    run = subprocess.run([sys.executable, str(host_path()), "--device", "127.0.0.1", "--port",
                          str(standin.port), "--timeout", "0.05", "--json", "info"],
                         capture_output=True, text=True, timeout=30, cwd="/", env=environment)
    assert run.returncode == 0, run.stderr
    assert json.loads(run.stdout)["variant_name"] == "COUNT"
