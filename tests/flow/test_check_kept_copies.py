import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "check_kept_copies.py"
sys.path.insert(0, str(ROOT / "flow"))
import check_kept_copies  # noqa: E402

FLOP_PORTS = {"CLK": "input", "LSR": "input", "DI": "input", "Q": "output"}


class Netlist:
    """A small flat netlist with one flip-flop and one LUT load per copy."""

    def __init__(self):
        self.cells, self.nets, self.next_bit = {}, {}, 2
        self.clock = self.bit("u_core.clk_bin")
        self.reset = self.bit("u_core.rst_bin")
        self.shared_load_valid = self.bit("u_core.send_load_valid")

    def bit(self, name=None):
        if name in self.nets:
            return self.nets[name]["bits"][0]
        bit, self.next_bit = self.next_bit, self.next_bit + 1
        if name:
            self.nets[name] = {"hide_name": 0, "bits": [bit]}
        return bit

    def alias(self, name, bit):
        self.nets[name] = {"hide_name": 0, "bits": [bit]}

    def flop(self, name, q, data="0", reset=None):
        self.cells[name] = {"type": "TRELLIS_FF", "port_directions": dict(FLOP_PORTS),
                            "connections": {"CLK": [self.clock], "LSR": [self.reset if reset is None else reset],
                                            "DI": [data], "Q": [q]}}
        self.cells[f"{name}_load"] = {"type": "LUT4", "port_directions": {"A": "input", "Z": "output"},
                                      "connections": {"A": [q], "Z": [self.bit()]}}

    def module(self):
        return {"cells": self.cells, "netnames": self.nets}


def good_netlist():
    netlist = Netlist()
    for bank in range(check_kept_copies.BANKS):
        port = check_kept_copies.BANK_PORT.format(bank=bank)
        netlist.alias(f"{port}.load_valid", netlist.shared_load_valid)
        netlist.bit(f"{port}.ret_clr_en")
        for group in check_kept_copies.GROUPS:
            if group.output and bank in group.copies:
                net = group.output.format(bank=bank)
                netlist.flop(f"{net}_TRELLIS_FF_Q", netlist.bit(net))
        bank_reset = netlist.bit(f"{port}.bank_rst")
        for group in check_kept_copies.GROUPS:
            if group.data:
                data = netlist.bit(group.data.format(bank=bank))
                netlist.flop(f"{port}.{group.name.replace(' ', '_')}_ff", netlist.bit(), data, bank_reset)
    for group in check_kept_copies.GROUPS:
        for copy in group.copies:
            if group.output and copy not in range(check_kept_copies.BANKS):
                net = group.output.format(bank=copy)
                netlist.flop(f"{net}_TRELLIS_FF_Q", netlist.bit(net))
    return netlist


def problems_of(netlist):
    return check_kept_copies.check(netlist.module())[1]


def run_script(tmp_path, netlist):
    path = tmp_path / "gisors.json"
    path.write_text(json.dumps({"modules": {"gisors_top": netlist.module()}}))
    return subprocess.run([sys.executable, str(SCRIPT), str(path)], capture_output=True, text=True)


def test_good_netlist_passes(tmp_path):
    result = run_script(tmp_path, good_netlist())
    assert result.returncode == 0, result.stderr
    assert "PASS, 13 groups of separate flip-flops" in result.stdout


def test_two_merged_copies_fail(tmp_path):
    # What opt_merge leaves: bank 3's name and load move onto bank 2's flip-flop
    netlist = good_netlist()
    kept = netlist.nets["u_core.g_bank[2].u_port.bank_table"]["bits"][0]
    merged = "u_core.g_bank[3].u_port.bank_table"
    del netlist.cells[f"{merged}_TRELLIS_FF_Q"]
    netlist.cells[f"{merged}_TRELLIS_FF_Q_load"]["connections"]["A"] = [kept]
    netlist.alias(merged, kept)

    result = run_script(tmp_path, netlist)
    assert result.returncode == 1
    assert "bank table select: banks 2, 3 share the flip-flop" in result.stderr


def test_merged_resets_make_the_input_lookup_fail():
    netlist = good_netlist()
    kept = netlist.nets["u_core.g_bank[0].u_port.bank_rst"]["bits"][0]
    merged = "u_core.g_bank[1].u_port.bank_rst"
    gone = netlist.nets[merged]["bits"][0]
    del netlist.cells[f"{merged}_TRELLIS_FF_Q"]
    for cell in netlist.cells.values():
        for port in ("A", "LSR"):
            if cell["connections"].get(port) == [gone]:
                cell["connections"][port] = [kept]
    netlist.alias(merged, kept)

    problems = problems_of(netlist)
    assert any(p.startswith("bank reset: banks 0, 1 share") for p in problems)
    assert any("bank load valid, bank 1: 2 flip-flops take" in p for p in problems)


def test_missing_copy_fails(tmp_path):
    netlist = good_netlist()
    del netlist.nets["u_core.u_sort.g_bank[5].u_fifo.wr_rst_copy"]

    result = run_script(tmp_path, netlist)
    assert result.returncode == 1
    assert "bank FIFO write reset, bank 5: no single-bit net" in result.stderr


def test_missing_input_located_copy_fails():
    netlist = good_netlist()
    del netlist.cells["u_core.g_bank[0].u_port.bank_clear_enable_ff"]

    problems = problems_of(netlist)
    assert problems == ["bank clear enable, bank 0: 0 flip-flops take u_core.g_bank[0].u_port.ret_clr_en "
                        "with reset u_core.g_bank[0].u_port.bank_rst, expected 1"]


def test_copy_driven_by_logic_fails():
    netlist = good_netlist()
    cell = netlist.cells["u_core.g_seal[4].ctrl_rst_copy_TRELLIS_FF_Q"]
    cell["type"] = "LUT4"

    problems = problems_of(netlist)
    assert problems == ["seal crossing ctrl reset, bank 4: u_core.g_seal[4].ctrl_rst_copy is not driven by a flip-flop"]


def test_copy_without_loads_fails():
    netlist = good_netlist()
    del netlist.cells["u_core.g_bank[6].u_port.bank_load_epoch_TRELLIS_FF_Q_load"]

    problems = problems_of(netlist)
    assert len(problems) == 1 and "bank load epoch: the flip-flop" in problems[0] and "drives nothing" in problems[0]


def test_unreadable_netlist_fails(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "absent.json")],
                            capture_output=True, text=True)
    assert result.returncode == 2


def test_every_kept_block_in_the_core_is_listed():
    kept = {f"rtl/core/{path.name}" for path in (ROOT / "rtl" / "core").glob("*.sv")
            if re.search(r"\(\*\s*keep\s*\*\)", path.read_text())}
    assert kept == {group.source for group in check_kept_copies.GROUPS}


def test_merged_link_copies_fail():
    netlist = good_netlist()
    net_a = check_kept_copies.EXTRACT.format(bank="a") + ".pending_epoch"
    net_b = check_kept_copies.EXTRACT.format(bank="b") + ".pending_epoch"
    netlist.alias(net_b, netlist.nets[net_a]["bits"][0])
    del netlist.cells[f"{net_b}_TRELLIS_FF_Q"]
    assert any(problem.startswith("extract command epoch: links a, b share") for problem in problems_of(netlist))
