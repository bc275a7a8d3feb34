import json
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "check_timing.py"

NETS = {
    "$glbnet$osc_25m$TRELLIS_IO_IN": 25.0,
    "$glbnet$u_shell.u_link_a.sclk": 150.01,
    "$glbnet$u_shell.u_link_b.sclk": 150.01,
    "$glbnet$clk_sort": 125.0,
    "$glbnet$clk_bin": 93.76,
    "$glbnet$clk_ctrl": 50.0,
    "$glbnet$clk_tx": 125.0,
    "$glbnet$rgmii_rxc$TRELLIS_IO_IN": 125.0,
}

CLEAN = """Info: Max frequency for clock '$glbnet$clk_sort': 131.20 MHz (PASS at 125.00 MHz)
Info: Max delay posedge $glbnet$clk_sort -> posedge $glbnet$clk_bin: 2.10 ns
4 warnings, 0 errors

Info: Program finished normally.
"""

# Lines as nextpnr-ecp5 0.11.1 prints a hold failure, with the allow-fail option giving Warning instead of ERROR
HOLD = """Info: Max frequency for clock '$glbnet$clk_sort': 131.20 MHz (PASS at 125.00 MHz)

Info: 2 Hold/min time violations (showing 10 worst paths):

{level}: Hold/min time violation for clock 'posedge $glbnet$clk_sort':
Info:       type curr  total name
Info:   clk-skew -0.83 -0.83 Net $glbnet$clk_sort (81,20) -> (81,19)
Info:                          Sink u_core.a_TRELLIS_FF_Q_121.CLK
Info:   clk-to-q  0.33 -0.50 Source u_core.a_TRELLIS_FF_Q_120.Q
Info:    routing  0.54  0.04 Net u_core.a[119] (81,20) -> (81,19)
Info:                          Sink u_core.a_TRELLIS_FF_Q_121.M
Info:       hold -0.23 -0.19 Source u_core.a_TRELLIS_FF_Q_121.M
Info: 0.10 ns logic, -0.29 ns routing

{level}: Hold/min time violation for path 'posedge $glbnet$clk_bin' -> 'posedge $glbnet$clk_bin':
Info:       type curr  total name
Info:   clk-to-q  0.33  0.33 Source u_core.b_TRELLIS_FF_Q.Q
Info:    routing  0.12  0.45 Net u_core.b (86,25) -> (87,25)
Info:                          Sink u_core.c_TRELLIS_FF_Q.M
Info:       hold -0.50 -0.05 Source u_core.c_TRELLIS_FF_Q.M
Info: 0.10 ns logic, -0.15 ns routing

Info: Program finished normally.
"""


def run(tmp_path, log_text):
    report = tmp_path / "report.json"
    report.write_text(json.dumps({"fmax": {net: {"achieved": mhz + 10, "constraint": mhz} for net, mhz in NETS.items()}}))
    log = tmp_path / "pnr.log"
    log.write_text(log_text)
    return subprocess.run([sys.executable, str(SCRIPT), str(report), "--log", str(log)],
                          capture_output=True, text=True)


def test_clean_log_passes(tmp_path):
    result = run(tmp_path, CLEAN)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "nextpnr lists no hold violation" in result.stdout


def test_hold_error_fails_with_slack(tmp_path):
    result = run(tmp_path, HOLD.format(level="ERROR"))
    assert result.returncode == 1
    assert "hold: sort worst listed slack -0.19 ns" in result.stdout
    assert "hold: bin worst listed slack -0.05 ns" in result.stdout


def test_hold_warning_fails(tmp_path):
    result = run(tmp_path, HOLD.format(level="Warning"))
    assert result.returncode == 1
    assert "2 hold violations" in result.stderr


def test_hold_path_cut_off_fails(tmp_path):
    text = HOLD.format(level="Warning")
    text = text[:text.index("Info: 0.10 ns logic, -0.29")]
    result = run(tmp_path, text)
    assert result.returncode == 1
    assert "cut off" in result.stderr


def test_hold_count_without_paths_fails(tmp_path):
    result = run(tmp_path, CLEAN.replace("4 warnings", "Info: 3 Hold/min time violations (showing 10 worst paths):\n4 warnings"))
    assert result.returncode == 1
    assert "none listed" in result.stderr


def test_log_without_clock_summary_fails(tmp_path):
    result = run(tmp_path, "Info: Program finished normally.\n")
    assert result.returncode == 1
    assert "no clock summary" in result.stderr


def seed(folder, log=CLEAN, crossing="check_cdc: PASS (130 crossings measured, 0 problems)", status="0"):
    """A seed folder as a full-seed job leaves it, every file optional."""
    folder.mkdir(parents=True)
    (folder / "report.json").write_text(
        json.dumps({"fmax": {net: {"achieved": mhz + 10, "constraint": mhz} for net, mhz in NETS.items()}}))
    (folder / "pnr.log").write_text(log)
    (folder / "routed.json").write_text("{}")
    if crossing is not None:
        (folder / "cdc").mkdir()
        (folder / "cdc" / "report.txt").write_text(crossing + "\n")
    if status is not None:
        (folder / "status").write_text(status + "\n")
    return folder / "report.json"


def summary(reports):
    result = subprocess.run([sys.executable, str(SCRIPT), "--summary", *map(str, reports)],
                            capture_output=True, text=True)
    rows = {line.split()[0]: line.split()[1:] for line in result.stdout.splitlines()
            if line.startswith("seed") and not line.startswith("seed ")}
    return result, rows


def test_summary_counts_only_seeds_that_passed_every_check(tmp_path):
    reports = [seed(tmp_path / "seed1"),
               seed(tmp_path / "seed2", log=HOLD.format(level="ERROR")),
               seed(tmp_path / "seed3", crossing="check_cdc: FAIL (130 crossings measured, 1 problems)"),
               seed(tmp_path / "seed4", status="2")]
    result, rows = summary(reports)
    assert result.returncode == 1, result.stdout
    assert rows == {"seed1": ["pass", "pass", "pass", "pass", "yes"],
                    "seed2": ["pass", "FAIL", "pass", "pass", "no"],
                    "seed3": ["pass", "pass", "FAIL", "pass", "no"],
                    "seed4": ["pass", "pass", "pass", "FAIL", "no"]}
    assert "exited with status 2" in result.stderr


def test_summary_passes_on_the_committed_seed_and_one_other(tmp_path):
    reports = [seed(tmp_path / "seed1"),
               seed(tmp_path / "seed2", log=HOLD.format(level="Warning")),
               seed(tmp_path / "seed3"),
               seed(tmp_path / "seed4", crossing=None)]
    result, rows = summary(reports)
    assert result.returncode == 0, result.stdout + result.stderr
    assert [row[-1] for row in rows.values()] == ["yes", "no", "yes", "no"]
    assert "no crossing report" in result.stderr


def test_summary_fails_a_seed_without_exit_status(tmp_path):
    reports = [seed(tmp_path / "seed1", status=None)] + [seed(tmp_path / f"seed{n}") for n in (2, 3, 4)]
    result, rows = summary(reports)
    assert result.returncode == 1
    assert rows["seed1"] == ["pass", "pass", "pass", "FAIL", "no"]
    assert "no exit status recorded" in result.stderr


def test_summary_fails_a_crossing_report_older_than_the_route(tmp_path):
    reports = [seed(tmp_path / f"seed{n}") for n in (1, 2, 3, 4)]
    for report in reports[1:]:
        routed = report.parent / "routed.json"
        stamp = (report.parent / "cdc" / "report.txt").stat().st_mtime
        os.utime(routed, (stamp + 10, stamp + 10))
    result, rows = summary(reports)
    assert result.returncode == 1
    assert [row[2] for row in rows.values()] == ["pass", "FAIL", "FAIL", "FAIL"]


def make(*args, build):
    env = dict(os.environ, MAKEFLAGS="")
    return subprocess.run(["make", "--no-print-directory", *args, f"BUILD={build}"], cwd=ROOT,
                          capture_output=True, text=True, env=env, timeout=300)


def test_seed_job_records_its_exit_status(tmp_path):
    # No netlist, so pnr-only fails at once, and a stale status must not survive
    folder = tmp_path / "count" / "seed3"
    folder.mkdir(parents=True)
    (folder / "status").write_text("0\n")
    result = make("full-seed-3", "VARIANT=count", build=tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert (folder / "status").read_text().strip() not in ("", "0")


def test_dry_run_of_full_writes_no_status(tmp_path):
    result = make("-n", "full", "VARIANT=count", build=tmp_path)
    assert result.returncode == 0, result.stderr
    assert f"{tmp_path}/count/seed2/status" in result.stdout
    assert not list(tmp_path.rglob("status"))
