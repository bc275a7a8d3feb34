import json
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "check_cdc.py"
sys.path.insert(0, str(ROOT / "flow"))
import check_cdc  # noqa: E402

BANK = check_cdc.CROSSINGS[5]
FIFO = "u_core.u_sort.g_bank[0].u_fifo.u_fifo"


def flop(cells, name, clock, q, data=None):
    ports = {"CLK": clock, "Q": q}
    if data:
        ports["M"] = data
    cells[name] = ["TRELLIS_FF", ports]


def bank_fifo(bits=3, skew_ps=200, sync_ps=600, through_logic=False):
    """A write pointer crossing sort to bin, bit by bit, with its own delays."""
    cells, nets = {}, {}
    for bit in range(bits):
        source, first, second = f"{FIFO}.wr_gray[{bit}]", f"{FIFO}.wr_gray_sync1[{bit}]", f"{FIFO}.wr_gray_sync2[{bit}]"
        flop(cells, f"src{bit}", "$glbnet$clk_sort", source)
        feed = source
        if through_logic:
            feed = f"{source}_LUT"
            cells[f"lut{bit}"] = ["TRELLIS_COMB", {"A": source, "F": feed}]
            nets[source] = [f"src{bit}", "Q", [[f"lut{bit}", "A", 300]]]
        flop(cells, f"sync1_{bit}", "$glbnet$clk_bin", first, feed)
        flop(cells, f"sync2_{bit}", "$glbnet$clk_bin", second, first)
        driver = f"lut{bit}" if through_logic else f"src{bit}"
        nets[feed] = [driver, "F" if through_logic else "Q", [[f"sync1_{bit}", "M", 500 + skew_ps * bit]]]
        nets[first] = [f"sync1_{bit}", "Q", [[f"sync2_{bit}", "M", sync_ps]]]
        nets[second] = [f"sync2_{bit}", "Q", []]
    return check_cdc.Design({"cells": cells, "nets": nets})


def run(design, crossing=BANK):
    problems = []
    rows, claimed = check_cdc.measure(design, crossing, problems)
    check_cdc.unlisted(design, claimed, problems)
    return rows, problems


def test_bank_pointer_within_bounds():
    rows, problems = run(bank_fifo())
    assert [p for p in problems if "instances in the routed design" not in p] == []
    assert "skew 0.40 ns" in rows[0][2]


def test_missing_instances_fail():
    _, problems = run(bank_fifo())
    assert "bank FIFO write pointer: 1 instances in the routed design, 8 listed" in problems


def test_skew_beyond_bound_fails():
    _, problems = run(bank_fifo(skew_ps=4100))
    assert any("bit skew 8.20 ns, bound 8.00" in p for p in problems)


def test_long_synchronizer_net_fails():
    _, problems = run(bank_fifo(sync_ps=6500))
    assert any("first to second flop 6.50 ns" in p for p in problems)


def test_synchronizer_net_within_resolution_time_passes():
    _, problems = run(bank_fifo(sync_ps=2300))
    assert not any("first to second flop" in p for p in problems)


def test_synchronizer_fed_through_logic_fails():
    _, problems = run(bank_fifo(through_logic=True))
    assert any("is fed through logic" in p for p in problems)


def test_unlisted_crossing_fails():
    design = bank_fifo()
    cells, nets = design.cells, design.nets
    flop(cells, "leak", "$glbnet$clk_ctrl", "u_core.leak", f"{FIFO}.wr_gray[0]")
    nets[f"{FIFO}.wr_gray[0]"][2].append(["leak", "M", 700])
    _, problems = run(check_cdc.Design({"cells": cells, "nets": nets}))
    assert "unlisted crossing into leak (ctrl) from sort" in problems


def bin_command(data_ps):
    """A two-bit ctrl to bin handshake with its acknowledge, data arriving data_ps after the flop."""
    inst = "u_core.u_bin_cmd"
    cells, nets = {}, {}
    sort_of = {"ctrl": "$glbnet$clk_ctrl", "bin": "$glbnet$clk_bin"}
    chains = [("req", "ctrl", "bin", f"{inst}.req_toggle", "u_req_sync"), ("ack", "bin", "ctrl", f"{inst}.ack_toggle", "u_ack_sync")]
    for tag, source, target, toggle, sync in chains:
        first, second = f"{inst}.{sync}.chain[0]", f"{inst}.{sync}.chain[1]"
        flop(cells, f"{tag}_toggle", sort_of[source], toggle)
        flop(cells, f"{tag}_first", sort_of[target], first, toggle)
        flop(cells, f"{tag}_second", sort_of[target], second, first)
        nets[toggle] = [f"{tag}_toggle", "Q", [[f"{tag}_first", "M", 900]]]
        nets[first] = [f"{tag}_first", "Q", [[f"{tag}_second", "M", 500]]]
        nets[second] = [f"{tag}_second", "Q", []]
    for bit in range(2):
        held = f"{inst}.held[{bit}]"
        flop(cells, f"held{bit}", sort_of["ctrl"], held)
        flop(cells, f"data{bit}", sort_of["bin"], f"readout_first[{bit}]", held)
        nets[held] = [f"held{bit}", "Q", [[f"data{bit}", "M", data_ps + bit]]]
        nets[f"readout_first[{bit}]"] = [f"data{bit}", "Q", []]
    return check_cdc.Design({"cells": cells, "nets": nets})


BIN_COMMANDS = [c for c in check_cdc.CROSSINGS if c.name == "bin commands"][0]


def test_handshake_within_bound():
    rows, problems = run(bin_command(3000), BIN_COMMANDS)
    assert problems == []
    assert "2 data bits, data minus toggle 2.10 ns" in rows[0][2]


def test_handshake_data_too_late_fails():
    _, problems = run(bin_command(12000), BIN_COMMANDS)
    assert any("data 12.00 ns against toggle 0.90 ns, bound 10.67" in p for p in problems)


def lut_ram(inst, write_clock, read_clock, reader="u_core.u_sort.held"):
    """A four-bit LUT RAM written on one clock, its read bit 0 taken by a flop on another."""
    cells, nets = {}, {}
    ram = f"{inst}.mem.0.0$DPRAM_COMB0"
    flop(cells, "write_address", write_clock, f"{inst}.wr_addr")
    flop(cells, "read_address", read_clock, f"{inst}.rd_addr")
    cells[ram] = ["TRELLIS_COMB", {"WCK": write_clock, "WAD0": f"{inst}.wr_addr", "A": f"{inst}.rd_addr",
                                   "F": f"{inst}.mem_read"}]
    flop(cells, reader, read_clock, f"{reader}_q", f"{inst}.mem_read")
    nets[f"{inst}.wr_addr"] = ["write_address", "Q", [[ram, "WAD0", 400]]]
    nets[f"{inst}.rd_addr"] = ["read_address", "Q", [[ram, "A", 400]]]
    nets[f"{inst}.mem_read"] = [ram, "F", [[reader, "M", 300]]]
    nets[f"{reader}_q"] = [reader, "Q", []]
    return check_cdc.Design({"cells": cells, "nets": nets})


def unlisted_only(design):
    problems = []
    check_cdc.unlisted(design, set(), problems)
    return problems


def test_lut_ram_read_across_clocks_fails():
    design = lut_ram("u_shell.u_link_a.u_logic.u_scratch", "$glbnet$u_shell.u_link_a.sclk", "$glbnet$clk_sort")
    assert unlisted_only(design) == ["unlisted crossing into u_core.u_sort.held (sort) from linka"]


def test_lut_ram_read_inside_listed_storage_passes():
    design = lut_ram("u_shell.u_link_a.u_logic.u_fifo", "$glbnet$u_shell.u_link_a.sclk", "$glbnet$clk_sort")
    assert unlisted_only(design) == []


def test_lut_ram_read_on_its_own_clock_passes():
    design = lut_ram("u_core.u_sort.u_path_a", "$glbnet$clk_sort", "$glbnet$clk_sort")
    assert unlisted_only(design) == []


def test_reader_named_like_listed_storage_is_not_exempt():
    # Named like the readout FIFO's read data, but fed by logic from a bin flop
    cells, nets = {}, {}
    flop(cells, "u_core.u_readout.level", "$glbnet$clk_bin", "u_core.u_readout.level_q")
    cells["mix"] = ["TRELLIS_COMB", {"A": "u_core.u_readout.level_q", "F": "mixed"}]
    flop(cells, "u_core.u_readout_fifo.rd_data", "$glbnet$clk_tx", "u_core.u_readout_fifo.rd_data_q", "mixed")
    nets["u_core.u_readout.level_q"] = ["u_core.u_readout.level", "Q", [["mix", "A", 300]]]
    nets["mixed"] = ["mix", "F", [["u_core.u_readout_fifo.rd_data", "M", 300]]]
    assert unlisted_only(check_cdc.Design({"cells": cells, "nets": nets})) == \
        ["unlisted crossing into u_core.u_readout_fifo.rd_data (tx) from bin"]


def test_block_ram_read_across_clocks_fails():
    cells, nets = {}, {}
    ram = "u_core.u_spare.mem.0.0"
    cells[ram] = ["DP16KD", {"CLKA": "$glbnet$clk_bin", "CLKB": "$glbnet$clk_tx", "DOB0": "spare_read"}]
    flop(cells, "u_core.u_spare.out", "$glbnet$clk_tx", "u_core.u_spare.out_q", "spare_read")
    nets["spare_read"] = [ram, "DOB0", [["u_core.u_spare.out", "M", 500]]]
    assert unlisted_only(check_cdc.Design({"cells": cells, "nets": nets})) == \
        ["unlisted crossing into u_core.u_spare.out (tx) from bin"]


def test_golden_image_requires_the_shell_rows_only():
    golden = check_cdc.required(check_cdc.CROSSINGS, "golden")
    assert len(check_cdc.required(check_cdc.CROSSINGS, "variant")) == len(check_cdc.CROSSINGS)
    assert {c.name for c in check_cdc.CROSSINGS if c not in golden} == {
        "link lost, to core ctrl", "bank FIFO write pointer", "bank FIFO read pointer", "readout FIFO write pointer",
        "readout FIFO read pointer", "sort commands", "sort acknowledgements and records", "bin commands",
        "bin completion", "seal reports", "read sent", "framer busy"}


def run_main(tmp_path, design, *args):
    arcs = tmp_path / "arcs.json"
    arcs.write_text(json.dumps({"cells": design.cells, "nets": design.nets}))
    result = subprocess.run([sys.executable, str(SCRIPT), "--arcs", str(arcs), "--out", str(tmp_path / "cdc"), *args],
                            capture_output=True, text=True)
    return result, (tmp_path / "cdc" / "report.txt").read_text()


def test_golden_run_fails_on_a_shell_crossing_and_writes_its_report(tmp_path):
    result, report = run_main(tmp_path, bank_fifo(), "--image", "golden")
    assert result.returncode == 1
    assert "request FIFO write pointer: 0 instances in the routed design, 1 listed" in report
    assert "bank FIFO" not in report
    assert report.splitlines()[-1].startswith("check_cdc: FAIL")


def test_variant_run_requires_the_core_rows(tmp_path):
    result, report = run_main(tmp_path, bank_fifo())
    assert result.returncode == 1
    assert "bank FIFO write pointer: 1 instances in the routed design, 8 listed" in report
    assert "seal reports: 0 instances in the routed design, 8 listed" in report


def test_golden_build_runs_the_crossing_check(tmp_path):
    env = dict(os.environ, MAKEFLAGS="")
    result = subprocess.run(["make", "-n", "--no-print-directory", "golden-pnr", f"BUILD={tmp_path}"], cwd=ROOT,
                            capture_output=True, text=True, env=env, timeout=120)
    assert result.returncode == 0, result.stderr
    recipe = result.stdout[result.stdout.index("nextpnr-ecp5"):]
    assert (f"flow/check_cdc.py --routed {tmp_path}/golden/seed1/routed.json --out {tmp_path}/golden/seed1/cdc "
            "--image golden || status=1") in recipe
