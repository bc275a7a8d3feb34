import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "check_ebr.py"

LIMIT = 146
BANK_FIFO = {"count": 1, "sum": 2}
TABLE_SHAPE = {"count": (2, 4), "sum": (1, 6)}


def ebr(cells, name):
    cells[name] = {"type": "DP16KD", "parameters": {}, "attributes": {}, "connections": {}}


def link_fifo(cells, link, rams=2):
    for ram in range(rams):
        ebr(cells, f"u_shell.u_link_{link}.u_logic.u_fifo.g_ram[{ram}].u_ram")


def good_cells(variant):
    """EBR cells named as Yosys names them in the joined netlist."""
    cells = {}
    for link in "ab":
        link_fifo(cells, link)
    blocks, lanes = TABLE_SHAPE[variant]
    for bank in range(8):
        for part in range(BANK_FIFO[variant]):
            ebr(cells, f"u_core.u_sort.g_bank[{bank}].u_fifo.u_fifo.mem.0.{part}")
        for table in range(2):
            for block in range(blocks):
                for lane in range(lanes):
                    ebr(cells, f"u_core.g_bank[{bank}].u_bank.g_table[{table}].u_table.g_block[{block}]"
                               f".g_lane[{lane}].mem.0.0")
    for part in range(2):
        ebr(cells, f"u_core.u_readout_fifo.mem.0.{part}")
        ebr(cells, f"u_shell.u_host_if.u_result_buffer.ring.0.{part}")
    cells["u_core.u_batch.state_TRELLIS_FF_Q"] = {"type": "TRELLIS_FF", "connections": {}}
    return cells


def run(tmp_path, variant, cells, *options):
    path = tmp_path / "gisors.json"
    path.write_text(json.dumps({"modules": {"gisors_top": {"cells": cells}}}))
    return subprocess.run([sys.executable, str(SCRIPT), str(path), "--variant", variant, "--limit", str(LIMIT),
                           *options], capture_output=True, text=True)


def problems(result):
    return [line for line in result.stderr.splitlines() if not line.startswith("check_ebr: FAIL")]


def test_count_passes(tmp_path):
    result = run(tmp_path, "count", good_cells("count"), "--report", str(tmp_path / "ebr.txt"))
    assert result.returncode == 0, result.stderr
    assert ("PASS, 144 EBR of COUNT (link FIFOs 4, bank FIFOs 8, bin tables 128, readout 2, MAC buffers 2)"
            in result.stdout)
    assert " 144  total (limit 146)" in (tmp_path / "ebr.txt").read_text()


def test_sum_passes(tmp_path):
    result = run(tmp_path, "sum", good_cells("sum"))
    assert result.returncode == 0, result.stderr
    assert "PASS, 120 EBR of SUM (link FIFOs 4, bank FIFOs 16, bin tables 96, readout 2, MAC buffers 2)" in result.stdout


def test_makefile_options_pass(tmp_path):
    table_regex = r"^u_core\.g_bank\[(?P<bank>\d+)\]\.u_bank\.g_table\[(?P<table>\d+)\]\."
    result = run(tmp_path, "count", good_cells("count"), "--ebr-per-table", "8", "--table-regex", table_regex)
    assert result.returncode == 0, result.stderr


def test_link_fifo_of_four_ebr_fails(tmp_path):
    # 122 EBR in SUM stays under the limit, so only the group count sees it
    cells = good_cells("sum")
    link_fifo(cells, "b", rams=4)
    result = run(tmp_path, "sum", cells)
    assert result.returncode == 1
    assert problems(result) == ["check_ebr: link FIFOs: 6 EBR, expected 4 (2 of 2)",
                                "check_ebr: link b FIFO: 4 EBR, expected 2"]


def test_link_fifo_of_one_ebr_fails(tmp_path):
    cells = good_cells("count")
    del cells["u_shell.u_link_a.u_logic.u_fifo.g_ram[1].u_ram"]
    result = run(tmp_path, "count", cells)
    assert result.returncode == 1
    assert "check_ebr: link a FIFO: 1 EBR, expected 2" in result.stderr


def test_missing_link_fifo_fails(tmp_path):
    cells = {name: cell for name, cell in good_cells("count").items() if "u_link_a" not in name}
    result = run(tmp_path, "count", cells)
    assert result.returncode == 1
    assert "check_ebr: link FIFOs: 1 found, expected 2" in result.stderr


def test_sum_bank_fifo_of_one_ebr_fails(tmp_path):
    cells = good_cells("sum")
    del cells["u_core.u_sort.g_bank[5].u_fifo.u_fifo.mem.0.1"]
    result = run(tmp_path, "sum", cells)
    assert result.returncode == 1
    assert problems(result) == ["check_ebr: bank FIFOs: 15 EBR, expected 16 (8 of 2)",
                                "check_ebr: bank 5 FIFO: 1 EBR, expected 2"]


def test_count_netlist_checked_as_sum_fails(tmp_path):
    result = run(tmp_path, "sum", good_cells("count"))
    assert result.returncode == 1
    assert "check_ebr: bank FIFOs: 8 EBR, expected 16 (8 of 2)" in result.stderr
    assert "check_ebr: bin tables: 128 EBR, expected 96 (16 of 6)" in result.stderr


def test_table_moved_to_another_bank_fails(tmp_path):
    cells = {}
    for name, cell in good_cells("count").items():
        cells[name.replace("g_bank[2].u_bank.g_table[1]", "g_bank[1].u_bank.g_table[2]")] = cell
    result = run(tmp_path, "count", cells)
    assert result.returncode == 1
    assert "check_ebr: bank 1 has 3 tables, expected 2" in result.stderr
    assert "check_ebr: bank 2 has 1 tables, expected 2" in result.stderr


@pytest.mark.parametrize("variant, memory, message", [
    ("count", "u_core.g_bank[3].u_bank.g_table[1].u_table.g_block[2].g_lane[0].mem.0.0",
     "bank 3 table 1: 9 EBR, expected 8"),
    ("count", "u_core.u_readout_fifo.mem.0.2", "readout: 3 EBR, expected 2"),
    ("count", "u_shell.u_host_if.u_request_queue.mem.0.0", "MAC buffers: 3 EBR, expected 2"),
    ("sum", "u_core.u_batch.u_history.mem.0.0", "u_core.u_batch.u_history.mem: 1 EBR in no group"),
])
def test_one_more_ebr_fails(tmp_path, variant, memory, message):
    cells = good_cells(variant)
    ebr(cells, memory)
    result = run(tmp_path, variant, cells)
    assert result.returncode == 1
    assert f"check_ebr: {message}" in problems(result)


def test_total_over_the_limit_fails(tmp_path):
    result = run(tmp_path, "count", good_cells("count"), "--limit", "143")
    assert result.returncode == 1
    assert problems(result) == ["check_ebr: 144 EBR used, limit 143"]


def test_table_pattern_without_bank_is_refused(tmp_path):
    result = run(tmp_path, "count", good_cells("count"), "--table-regex", r"^u_core\.g_bank\[\d+\]\.")
    assert result.returncode == 2


def test_unreadable_netlist_fails(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "absent.json"), "--variant", "count",
                             "--limit", str(LIMIT)], capture_output=True, text=True)
    assert result.returncode == 2
