import argparse
import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "shell_lock.py"

sys.path.insert(0, str(ROOT / "flow"))
import floorplan  # noqa: E402
import shell_lock  # noqa: E402

# Two locked shell cells, one in link A and one in the host region
LOCK = [
    ("u_shell.u_link_a.word_TRELLIS_FF_Q", "TRELLIS_FF", "X10/Y50/SLICEA.FF0"),
    ("u_shell.u_host_if.state_LUT4_Z", "TRELLIS_COMB", "X60/Y12/SLICEB.K1"),
]
CORE = {
    "u_core.u_sort.u_path_a.head_TRELLIS_FF_Q": ("TRELLIS_FF", "X30/Y50/SLICEA.FF1"),
    "u_core.g_bank[0].u_bank.q_read_LUT4_Z": ("TRELLIS_COMB", "X70/Y30/SLICEC.K0"),
    "u_core.g_bank[5].u_bank.table_DP16KD": ("DP16KD", "X6/Y82/EBR"),
}


def run(tmp_path, core=CORE, lock=LOCK, extra=None, keep_out="regions"):
    cells = {}
    net = 10
    for name, kind, bel in LOCK:
        cells[name] = {"type": kind, "attributes": {"NEXTPNR_BEL": bel}, "connections": {"Q": [net]}}
        net += 1
    for name, (kind, bel) in core.items():
        attributes = {"NEXTPNR_BEL": bel} if bel is not None else {}
        cells[name] = {"type": kind, "attributes": attributes, "connections": {"Z": [net]}}
        net += 1
    cells.update(extra or {})
    routed = tmp_path / "routed.json"
    routed.write_text(json.dumps({"modules": {"gisors_top": {"cells": cells}}}))
    lock_file = tmp_path / "lock.txt"
    lock_file.write_text("\n".join([shell_lock.GENERATED] + [" ".join(row) for row in lock]) + "\n")
    return subprocess.run([sys.executable, str(SCRIPT), "check", str(routed), "--lock", str(lock_file),
                           "--keep-out", keep_out], capture_output=True, text=True)


def test_core_outside_shell_regions_passes(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "none of 3 core cells" in result.stdout
    assert "2 shell cells" in result.stdout


def test_shell_cells_in_regions_and_core_at_edges_pass(tmp_path):
    # Tiles just outside each box, and a packer carry cell of a shell chain in link A
    core = dict(CORE, **{
        "u_core.a_TRELLIS_FF_Q": ("TRELLIS_FF", "X20/Y34/SLICEA.FF0"),
        "u_core.b_TRELLIS_FF_Q": ("TRELLIS_FF", "X106/Y79/SLICEA.FF0"),
        "u_core.c_TRELLIS_FF_Q": ("TRELLIS_FF", "X28/Y21/SLICEA.FF0"),
        "u_core.d_TRELLIS_FF_Q": ("TRELLIS_FF", "X19/Y80/SLICEA.FF0"),
    })
    lock = LOCK + [("$added[u_shell.u_link_a.word_TRELLIS_FF_Q:Q>:A]", "TRELLIS_COMB", "X11/Y50/SLICEA.K0")]
    extra = {"$nextpnr_CCU2C_7": {"type": "TRELLIS_COMB", "attributes": {"NEXTPNR_BEL": "X11/Y50/SLICEA.K0"},
                                  "connections": {"A": [10]}}}
    result = run(tmp_path, core, lock, extra)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "none of 7 core cells" in result.stdout


# Extra core cells, and what the check must print about them
BAD = {
    "link_strip": ({"u_core.u_sort.u_path_a.key_TRELLIS_FF_Q": ("TRELLIS_FF", "X19/Y60/SLICED.FF0")},
                   ["1 of 4 core cells", "link_a: u_core.u_sort.u_path_a.key_TRELLIS_FF_Q at X19/Y60/SLICED.FF0"]),
    "host_and_link_b": ({"link_a_pause_LUT4_B": ("TRELLIS_COMB", "X29/Y21/SLICEA.K0"),
                         "$PACKER_GND": ("TRELLIS_COMB", "X96/Y2/SLICEA.K1"),
                         "u_core.g_bank[4].u_bank.table_DP16KD": ("DP16KD", "X107/Y70/EBR")},
                        ["3 of 6 core cells", "(host 2, link_b 1)"]),
    "no_bel": ({"u_core.lost_TRELLIS_FF_Q": ("TRELLIS_FF", None)}, ["u_core.lost_TRELLIS_FF_Q (no BEL)"]),
    "unreadable_bel": ({"u_core.odd_TRELLIS_FF_Q": ("TRELLIS_FF", "SLICEA.FF0")}, ["no tile location"]),
}


@pytest.mark.parametrize("case", sorted(BAD))
def test_bad_core_placement_fails(tmp_path, case):
    extra, messages = BAD[case]
    result = run(tmp_path, dict(CORE, **extra))
    assert result.returncode == 1
    for message in messages:
        assert message in result.stderr


def test_design_without_core_fails(tmp_path):
    result = run(tmp_path, core={})
    assert result.returncode == 1
    assert "holds no core cell" in result.stderr


def test_missing_routed_design_fails(tmp_path):
    lock_file = tmp_path / "lock.txt"
    lock_file.write_text("\n".join([shell_lock.GENERATED] + [" ".join(row) for row in LOCK]) + "\n")
    result = subprocess.run([sys.executable, str(SCRIPT), "check", str(tmp_path / "none.json"), "--lock", str(lock_file)],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "cannot read" in result.stderr


def device_grid():
    """The LFE5U-85F grid as flow/floorplan.py reads it from nextpnr."""
    ebr_columns = [4, 6, 8, 10, 13, 15, 17, 19, 22, 24, 26, 28, 31, 33, 35, 37, 40, 42, 44, 46, 49, 51, 53, 55,
                   58, 60, 62, 64, 69, 71, 73, 75, 78, 80, 82, 84, 87, 89, 91, 93, 96, 98, 100, 102, 105, 107,
                   109, 111, 114, 116, 118, 120]
    return {"ebr": [[x, y] for y in (22, 46, 70, 82) for x in ebr_columns],
            "rows": [y for y in range(2, 94) if y not in (10, 22, 34, 46, 58, 70, 82)],
            "columns": list(range(2, 125))}


def plan(ebr_per_bank, bank_fill, keep_out="regions", distributor_box=False, back_halves=False):
    grid = device_grid()
    usage = {f"bank{bank}": {"comb": 730, "ff": 600, "ebr": ebr_per_bank} for bank in range(8)}
    usage["distributor"] = {"comb": 3705, "ff": 4165, "ebr": 0}
    args = argparse.Namespace(link_row=46, bank_rows=None, bank_fill=bank_fill, keep_out=keep_out,
                              centre_resets=False, sort_halves=False, sort_rows=None, link_fronts=False,
                              distributor_box=distributor_box, back_halves=back_halves)
    tiles = floorplan.shell_tiles(keep_out, ROOT / "flow" / "shell_lock.txt")
    return grid, tiles, floorplan.plan_middle(grid, usage, list(range(8)), args, tiles)


def test_floorplan_keeps_core_sites_and_regions_clear():
    assert floorplan.SHELL_REGIONS is shell_lock.SHELL_REGIONS
    for ebr_per_bank, bank_fill in ((17, 0.25), (14, 0)):
        grid, tiles, (regions, ebr_sites) = plan(ebr_per_bank, bank_fill)
        for group, sites in ebr_sites.items():
            if group not in shell_lock.SHELL_REGIONS:
                assert not [site for site in sites if shell_lock.shell_region_at(*site)], group
        for name, box in regions.items():
            if name in shell_lock.SHELL_REGIONS:
                assert box == shell_lock.SHELL_REGIONS[name]
            elif name.startswith("bank"):
                assert floorplan.region_tiles(grid, box, tiles) >= floorplan.tiles_for({"comb": 730, "ff": 600}, bank_fill)
        assert floorplan.region_tiles(grid, regions["core"], tiles) == 10455 - 2 * 756 - 1292


def test_floorplan_distributor_box_and_back_halves():
    grid, tiles, (regions, _) = plan(14, 0, distributor_box=True, back_halves=True)
    x0, y0, x1, y1 = regions["distributor"]
    assert x0 <= 63 <= x1 and y0 <= 64 <= y1
    assert floorplan.region_tiles(grid, regions["distributor"], tiles) >= floorplan.tiles_for({"comb": 3705, "ff": 4165}, 0.35)
    assert not [box for name, box in regions.items() if name in ("distributor", "back_a", "back_b")
                and floorplan.region_tiles(grid, box, tiles) == 0]
    assert regions["back_a"][2] < regions["back_b"][2] and regions["back_a"][0] < regions["back_b"][0]
    assert "distributor" not in plan(14, 0)[2][0]


def test_floorplan_keeps_locked_tiles_clear():
    grid, tiles, (regions, ebr_sites) = plan(17, 0.25, "tiles")
    assert len(tiles) > 1000
    assert shell_lock.shell_region_at(*ebr_sites["bank2"][0]) == "link_a"
    for group, sites in ebr_sites.items():
        if group not in shell_lock.SHELL_REGIONS:
            assert not set(sites) & tiles, group
    assert floorplan.region_tiles(grid, regions["core"], tiles) < 10455 - 1000


def test_locked_tile_check(tmp_path):
    # A core cell beside a locked shell cell in link A passes, one in its tile fails
    beside = run(tmp_path, dict(CORE, **{"u_core.a_TRELLIS_FF_Q": ("TRELLIS_FF", "X11/Y50/SLICEA.FF0")}),
                 keep_out="tiles")
    assert beside.returncode == 0, beside.stdout + beside.stderr
    assert "none of 4 core cells" in beside.stdout and "tile that holds a shell cell (2 tiles)" in beside.stdout
    assert "1 core cells share the shell regions (link_a 1, link_b 0, host 0)" in beside.stdout
    shared = run(tmp_path, dict(CORE, **{"u_core.a_TRELLIS_FF_Q": ("TRELLIS_FF", "X10/Y50/SLICEB.FF0")}),
                 keep_out="tiles")
    assert shared.returncode == 1
    assert "1 of 4 core cells" in shared.stderr and "link_a: u_core.a_TRELLIS_FF_Q at X10/Y50/SLICEB.FF0" in shared.stderr


# A seam LUT of an image whose locked flip-flop's LUT half is taken goes to a free slice
SEAM = "seam_tie.u_shell.u_link_a.word_TRELLIS_FF_Q_LUT4"


@pytest.mark.parametrize("bel,passes", [("X10/Y50/SLICEA.K0", True), ("X11/Y51/SLICEC.K0", True),
                                        ("X60/Y12/SLICEB.K1", False)])
def test_seam_lut_placement(tmp_path, bel, passes):
    extra = {SEAM: {"type": "TRELLIS_COMB", "attributes": {"NEXTPNR_BEL": bel}, "connections": {"Z": [90]}}}
    result = run(tmp_path, extra=extra)
    assert (result.returncode == 0) == passes, result.stdout + result.stderr
    if not passes:
        assert f"extra {SEAM} at {bel}" in result.stderr


class Device:
    """Slices of a few tiles, some of them bound, as nextpnr's checkBelAvail sees them."""

    def __init__(self, tiles, bound):
        self.tiles, self.bound = tiles, bound

    def checkBelAvail(self, bel):
        tile = tuple(int(part[1:]) for part in bel.split("/")[:2])
        if tile not in self.tiles:
            raise KeyError(bel)
        return bel not in self.bound


def test_free_slice_lut_takes_nearest_unused_slice():
    tiles = {(x, y) for x in range(8, 13) for y in range(48, 53)}
    taken = {"X10/Y50/SLICEA.K0"} | {f"X10/Y50/SLICE{s}.FF1" for s in "BCD"}
    device = Device(tiles, {"X9/Y49/SLICEA.K1"})
    assert shell_lock.free_slice_lut(device, "X10/Y50/SLICEA.FF0", taken) == "X9/Y49/SLICEB.K0"
    full = {f"X{x}/Y{y}/SLICE{s}.K0" for x, y in tiles for s in "ABCD"}
    assert shell_lock.free_slice_lut(device, "X10/Y50/SLICEA.FF0", full) is None
