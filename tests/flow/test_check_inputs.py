import json
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "check_inputs.py"
CASES = ROOT / "tests" / "cases" / "flow"


def run(tmp_path, design):
    path = tmp_path / "netlist.json"
    path.write_text(json.dumps(design))
    return subprocess.run([sys.executable, str(SCRIPT), str(path)], capture_output=True, text=True)


def shell(cells, ports=None):
    """A shell netlist as the shell synthesis writes it, without port directions."""
    return {"modules": {"shell": {"attributes": {"top": "00000000000000000000000000000001"},
                                  "ports": ports or {"pad": {"direction": "input", "bits": [2]},
                                                     "clk": {"direction": "input", "bits": [3]}},
                                  "cells": cells, "netnames": {}}}}


def flop(q, d=3):
    return {"type": "TRELLIS_FF", "connections": {"CLK": [3], "DI": [d], "Q": [q]}}


def delay(direction):
    return {"type": "DELAYF", "connections": {"A": [2], "LOADN": [10], "MOVE": [11], "DIRECTION": [direction],
                                              "Z": [12]}}


def lanes(direction):
    cells = {"loadn": flop(10), "move": flop(11), "sample": flop(13, 12)}
    cells.update({f"u_link_a.u_phy.g_lane[{lane}].u_delay": delay(direction) for lane in range(2)})
    return shell(cells)


def test_direction_left_undefined_fails(tmp_path):
    result = run(tmp_path, lanes("x"))
    assert result.returncode == 1
    assert "u_link_a.u_phy.g_lane[1].u_delay (DELAYF) DIRECTION: connected to x" in result.stderr
    assert "2 problems" in result.stdout


def test_direction_tied_low_passes(tmp_path):
    result = run(tmp_path, lanes("0"))
    assert result.returncode == 0, result.stderr
    assert "PASS (2 primitives" in result.stdout


def test_direction_unconnected_or_undriven_fails(tmp_path):
    design = lanes(20)
    del design["modules"]["shell"]["cells"]["u_link_a.u_phy.g_lane[0].u_delay"]["connections"]["DIRECTION"]
    result = run(tmp_path, design)
    assert result.returncode == 1
    assert "g_lane[0].u_delay (DELAYF) DIRECTION: unconnected" in result.stderr
    assert "g_lane[1].u_delay (DELAYF) DIRECTION: net 20 has no driver" in result.stderr


def test_primitive_without_input_list_fails(tmp_path):
    design = lanes("0")
    design["modules"]["shell"]["cells"]["u_spare"] = {"type": "DLLDELD", "connections": {"A": [2]}}
    result = run(tmp_path, design)
    assert result.returncode == 1
    assert "no input list for primitive DLLDELD" in result.stderr


def lut_ram(data_bit, read_used):
    cells = {"write": flop(20), "ram": {"type": "TRELLIS_DPR16X4", "connections": {
        "DI": [20, 20, 20, data_bit], "WAD": [20, 20, "0", "0"], "RAD": [20, 20, "0", "0"], "WCK": [3], "WRE": [20],
        "DO": [30, 31, 32, 33]}}}
    for bit in (30, 31, 32) + ((33,) if read_used else ()):
        cells[f"read{bit}"] = flop(bit + 10, bit)
    return shell(cells)


def test_lut_ram_data_bit_read_by_nothing_passes(tmp_path):
    result = run(tmp_path, lut_ram("x", read_used=False))
    assert result.returncode == 0, result.stderr


def test_lut_ram_data_bit_that_is_read_fails(tmp_path):
    result = run(tmp_path, lut_ram("x", read_used=True))
    assert result.returncode == 1
    assert "ram (TRELLIS_DPR16X4) DI[3]: connected to x" in result.stderr


def block_ram(width, write_b):
    connections = {port: ["0"] for port in ("CEA", "CEB", "OCEA", "OCEB", "RSTA", "RSTB", "WEA")}
    connections.update({f"{group}{bit}": ["0"] for group, count in (("DIA", 18), ("DIB", 18), ("ADA", 14),
                                                                    ("ADB", 14), ("CSA", 3), ("CSB", 3))
                        for bit in range(count)})
    connections.update({"CLKA": [3], "CLKB": [3], "WEA": [20], "WEB": [write_b], "DIB0": ["x"], "DOB0": [30]})
    width = format(width, "032b")
    return shell({"write": flop(20), "read": flop(31, 30),
                  "ram": {"type": "DP16KD", "parameters": {"DATA_WIDTH_A": width, "DATA_WIDTH_B": width},
                          "connections": connections}})


def test_block_ram_data_of_a_port_that_never_writes_passes(tmp_path):
    result = run(tmp_path, block_ram(4, "0"))
    assert result.returncode == 0, result.stderr


def test_block_ram_data_of_a_writing_or_wide_port_fails(tmp_path):
    for width, write_b in ((4, 20), (36, "0")):
        result = run(tmp_path, block_ram(width, write_b))
        assert result.returncode == 1
        assert "ram (DP16KD) DIB0: connected to x" in result.stderr


def routed(cells, netnames):
    """A routed design as nextpnr --write gives it: every port listed, open ones empty."""
    for cell in cells.values():
        cell.setdefault("attributes", {})["NEXTPNR_BEL"] = "X0/Y0/SLICEA"
        cell.setdefault("parameters", {})
    return {"modules": {"top": {"attributes": {"top": "00000000000000000000000000000001"}, "ports": {},
                                "cells": cells, "netnames": netnames}}}


def iologic(direction, clock=3):
    ports = {"PADDI": [2], "CLK": [clock], "ECLK": [4], "LSR": [5], "SLIP": [5], "LOADN": [10], "MOVE": [11],
             "DIRECTION": direction, "RXDATA0": [12], "CE": [], "TXDATA0": []}
    directions = {port: "output" if port == "RXDATA0" else "input" for port in ports}
    return {"type": "IOLOGIC", "connections": ports, "port_directions": directions,
            "parameters": {"MODE": "IDDRXN", "IDDRXN.MODE": "IDDRX2", "LSRMUX": "LSR"}}


def driver(bit):
    return {"type": "TRELLIS_FF", "connections": {"Q": [bit]}, "port_directions": {"Q": "output"}}


def routed_lane(direction, clock_route="X1/Y1/G_HPBX0000;;5", clock=3):
    cells = {f"drive{bit}": driver(bit) for bit in (2, 3, 4, 5, 10, 11)}
    cells["linka_data_p[0]$tr_io$IOL"] = iologic(direction, clock)
    netnames = {f"net{bit}": {"hide_name": 0, "bits": [bit], "attributes": {"ROUTING": "X1/Y1/JA0;;1"}}
                for bit in (2, 4, 5, 10, 11)}
    netnames["sclk"] = {"hide_name": 0, "bits": [3], "attributes": {"ROUTING": clock_route}}
    return routed(cells, netnames)


def test_routed_delay_with_open_direction_fails(tmp_path):
    result = run(tmp_path, routed_lane([]))
    assert result.returncode == 1
    assert "linka_data_p[0]$tr_io$IOL (IOLOGIC) DIRECTION: unconnected" in result.stderr
    assert "routed netlist" in result.stdout


def test_routed_delay_with_direction_routed_passes(tmp_path):
    result = run(tmp_path, routed_lane([5]))
    assert result.returncode == 0, result.stderr


def test_routed_input_without_route_or_driver_fails(tmp_path):
    result = run(tmp_path, routed_lane([5], clock_route=" "))
    assert result.returncode == 1
    assert "(IOLOGIC) CLK: net sclk is not routed" in result.stderr
    result = run(tmp_path, routed_lane([5], clock=99))
    assert "(IOLOGIC) CLK: net 99 has no driver" in result.stderr


def test_routed_primitive_without_rule_fails(tmp_path):
    design = routed_lane([5])
    design["modules"]["top"]["cells"]["u_dll"] = {"type": "DDRDLLA", "connections": {}, "port_directions": {}}
    result = run(tmp_path, design)
    assert result.returncode == 1
    assert "no input rule for placed primitive DDRDLLA" in result.stderr


def synthesize(tmp_path, tied):
    script = tmp_path / "synth.tcl"
    script.write_text(f"""yosys -import
source {ROOT / 'flow' / 'synth_cells.tcl'}
read_slang {{*}}$library_args --top lane_delay -G TIED={tied} {CASES / 'lane_delay.sv'}
synth_ecp5 -top lane_delay
delete =A:blackbox
write_json {tmp_path / 'lane_delay.json'}
""")
    result = subprocess.run(["yosys", "-q", "-l", str(tmp_path / "synth.log"), "-c", str(script)],
                            capture_output=True, text=True, timeout=120)
    assert result.returncode == 0, (tmp_path / "synth.log").read_text()[-2000:]
    return subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "lane_delay.json")],
                          capture_output=True, text=True)


def test_delay_direction_written_only_in_reset_is_found_after_synthesis(tmp_path):
    result = synthesize(tmp_path, 0)
    assert result.returncode == 1
    assert "u_delay (DELAYF) DIRECTION: connected to x" in result.stderr


def test_delay_direction_tied_low_passes_after_synthesis(tmp_path):
    result = synthesize(tmp_path, 1)
    assert result.returncode == 0, result.stderr


def dry_run(target, build):
    env = dict(os.environ, MAKEFLAGS="")
    result = subprocess.run(["make", "-n", "--no-print-directory", target, "VARIANT=count", f"BUILD={build}"],
                            cwd=ROOT, capture_output=True, text=True, env=env, timeout=120)
    assert result.returncode == 0, result.stderr
    return result.stdout


def test_check_runs_in_the_shell_synthesis_and_after_every_route(tmp_path):
    assert f"flow/check_inputs.py {tmp_path}/shell/shell.json.tmp && mv" in dry_run("shell", tmp_path)
    assert f"flow/check_inputs.py {tmp_path}/count/seed1/routed.json || status=1" in dry_run("pnr-only", tmp_path)
    assert f"flow/check_inputs.py {tmp_path}/golden/seed1/routed.json || status=1" in dry_run("golden-pnr", tmp_path)
