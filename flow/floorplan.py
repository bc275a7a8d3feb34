#!/usr/bin/env python3
"""Write the nextpnr-ecp5 --pre-place script that floorplans a synthesized gisors netlist."""

import argparse
import collections
import json
import math
import os
import re
import subprocess
import sys
import tempfile

from shell_lock import SHELL_REGIONS, lock_tiles, read_lock

DEVICE = ["--85k", "--package", "CABGA756", "--speed", "8"]
FILL_LIMIT = 0.80
SLICE_BELS = 8

GRID_SCRIPT = """
import json, os
sites, rows, columns = [], set(), set()
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    loc = ctx.getBelLocation(bel)
    if kind == "DP16KD":
        sites.append([loc.x, loc.y])
    elif kind == "TRELLIS_FF":
        rows.add(loc.y)
        columns.add(loc.x)
with open(os.environ["FLOORPLAN_GRID"], "w") as handle:
    json.dump({"ebr": sorted(sites), "rows": sorted(rows), "columns": sorted(columns)}, handle)
"""

# Group of a cell by name, first match wins
GROUP_RULES = [
    (r"u_shell\.u_link_a\.u_logic\.u_ctrl\.", "link_ctrl_a"),
    (r"u_shell\.u_link_b\.u_logic\.u_ctrl\.", "link_ctrl_b"),
    (r"u_shell\.u_link_a\.", "link_a"),
    (r"u_shell\.u_link_b\.", "link_b"),
    (r"u_shell\.u_host_if\.", "host"),
    (r"u_core\.u_sort\.u_path_a\.u_(?:input|extract|assembler)\.", "front_a"),
    (r"u_core\.u_sort\.u_path_b\.u_(?:input|extract|assembler)\.", "front_b"),
    (r"u_core\.u_sort\.u_path_a\.", "sort_a"),
    (r"u_core\.u_sort\.u_path_b\.", "sort_b"),
    (r"u_core\.u_sort\.u_distributor\.", "distributor"),
    (r"u_core\.g_bank\[\d\]\.u_port\.ret_rd_data_LUT4", "returns"),
    (r"rst_(bin|sort)_TRELLIS_FF_Q$", "core_reset"),
    (r"u_core\.g_bank\[(\d)\]\.", "bank{}"),
    (r"u_core\.u_sort\.g_bank\[(\d)\]\.", "bank{}"),
    (r"u_core\.", "core"),
]
PLACEABLE = {"LUT4", "CCU2C", "TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD"}
# Logic bels a cell takes after packing (a DPR16X4 fills two slices' LUTs)
COMB_COST = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 4}
VOTE_FANOUT = 16
# Groups that never win a neighbour vote
NO_VOTE = {"core_reset"}
SHELL_PREFIXES = ("u_shell.", "seam_tie.u_shell.")

# Rows 46 and 70 have 37 EBR sites between the link strips, so with the
# shell regions kept out one bank goes to row 22 below the host
BANK_ROWS = {"regions": "22:1,46:2,70:2,82:3", "tiles": "46:2,70:3,82:3"}
MIDDLE_BANK_FILL = 0.35
SORT_OVERLAP = 10
# With --back-halves each link path's collapse, window buffer and head select
BACK_RULES = [
    (r"u_core\.u_sort\.u_path_a\.(?!u_sort\.)", "back_a"),
    (r"u_core\.u_sort\.u_path_b\.(?!u_sort\.)", "back_b"),
]
RESET_BOX = (6, 4)
DISTRIBUTOR_FILL = 0.35
FRONT_WIDTH = 20
FRONT_FILL = 0.35


def read_grid(cache):
    if cache and os.path.isfile(cache):
        with open(cache) as handle:
            return json.load(handle)
    with tempfile.TemporaryDirectory() as scratch:
        script = os.path.join(scratch, "grid.py")
        out = cache or os.path.join(scratch, "grid.json")
        with open(script, "w") as handle:
            handle.write(GRID_SCRIPT)
        env = dict(os.environ, FLOORPLAN_GRID=out)
        result = subprocess.run(["nextpnr-ecp5", *DEVICE, "--run", script], env=env,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if result.returncode or not os.path.isfile(out):
            sys.exit("floorplan: nextpnr-ecp5 could not list the device grid\n" + result.stdout[-2000:])
        with open(out) as handle:
            return json.load(handle)


def group_of(name):
    for pattern, group in GROUP_RULES:
        match = re.match(pattern, name)
        if match:
            return group.format(*match.groups())
    return None


def shell_cell(name):
    return name.startswith(SHELL_PREFIXES)


def classify(cells):
    groups = {name: group_of(name) for name in cells}

    # Cells named after a net carry no instance path, so they join the group
    # most of their neighbours on their own side of the seam belong to.
    users = collections.defaultdict(list)
    for name, cell in cells.items():
        for bits in cell["connections"].values():
            for bit in bits:
                if isinstance(bit, int):
                    users[bit].append(name)
    neighbours = collections.defaultdict(set)
    for names in users.values():
        if len(names) <= VOTE_FANOUT:
            for name in names:
                neighbours[name].update(names)
    loose = {name for name, group in groups.items()
             if group in (None, "core") and cells[name]["type"] != "DP16KD"}
    for _ in range(6):
        changed = 0
        for name in sorted(loose):
            votes = collections.Counter(groups[other] for other in neighbours[name]
                                        if other != name and groups[other] is not None
                                        and groups[other] not in NO_VOTE and shell_cell(other) == shell_cell(name))
            if votes:
                best, count = votes.most_common(1)[0]
                if count * 2 > sum(votes.values()) and groups[name] != best:
                    groups[name] = best
                    changed += 1
        if not changed:
            break
    for name in loose:
        if groups[name] is None and not shell_cell(name):
            groups[name] = "core"
    return groups, loose


def count_resources(cells, groups):
    usage = collections.defaultdict(lambda: collections.Counter())
    for name, cell in cells.items():
        kind = cell["type"]
        if kind not in PLACEABLE:
            continue
        group = groups[name] or "free"
        usage[group]["comb"] += COMB_COST.get(kind, 0)
        usage[group]["ff"] += kind == "TRELLIS_FF"
        usage[group]["ebr"] += kind == "DP16KD"
    return usage


def tiles_for(use, fill):
    return math.ceil(max(use["comb"], use["ff"]) / (SLICE_BELS * fill))


def logic_rows(grid, low, high):
    return [row for row in grid["rows"] if low <= row <= high]


def parse_bank_rows(text, ebr_rows):
    layout = []
    for item in text.split(","):
        row, _, count = item.partition(":")
        if not (row.strip().isdigit() and count.strip().isdigit()):
            sys.exit(f"floorplan: cannot read bank row {item!r}, expected ROW:COUNT")
        row, count = int(row), int(count)
        if row not in ebr_rows:
            sys.exit(f"floorplan: {row} is not an EBR row, the rows are {ebr_rows}")
        layout.append((row, count))
    return layout


def free_runs(row_sites, taken):
    runs, run = [], []
    for x in row_sites:
        if x in taken:
            if run:
                runs.append(run)
            run = []
        else:
            run.append(x)
    if run:
        runs.append(run)
    return runs


def shell_tiles(mode, lock_path):
    """Tiles no core cell may take: all of the shell regions, or those that hold a locked shell cell."""
    if mode == "tiles":
        return lock_tiles(read_lock(lock_path))
    return {(x, y) for x0, y0, x1, y1 in SHELL_REGIONS.values() for x in range(x0, x1 + 1) for y in range(y0, y1 + 1)}


def plan_middle(grid, usage, banks, args, keep_out):
    ebr_rows = sorted({y for _, y in grid["ebr"]})
    sites = {row: sorted(x for x, y in grid["ebr"] if y == row) for row in ebr_rows}
    top_row = ebr_rows[0]
    first, last = grid["columns"][0], grid["columns"][-1]
    first_row, last_row = grid["rows"][0], grid["rows"][-1]
    centre = (first + last) // 2
    regions, ebr_sites = dict(SHELL_REGIONS), {}
    taken = {row: {x for x in sites[row] if (x, row) in keep_out} for row in ebr_rows}

    # Link FIFOs at the ends of their row, host and readout RAMs at the
    # centre of the top row
    link_row = args.link_row
    if link_row not in ebr_rows:
        sys.exit(f"floorplan: link FIFO row {link_row} is not an EBR row")
    ebr_sites["link_a"] = [(x, link_row) for x in sites[link_row][:2]]
    ebr_sites["link_b"] = [(x, link_row) for x in sites[link_row][-2:]]
    near_centre = sorted(sorted(sites[top_row], key=lambda x: abs(x - centre))[:4])
    ebr_sites["host"] = [(x, top_row) for x in near_centre[:2]]
    ebr_sites["core"] = [(x, top_row) for x in near_centre[2:]]
    for group in ("link_a", "link_b", "host", "core"):
        for x, y in ebr_sites[group]:
            taken[y].add(x)

    # Each row's banks in one block of free sites, the block nearest the centre column
    layout = parse_bank_rows(args.bank_rows or BANK_ROWS[args.keep_out], ebr_rows)
    if sum(count for _, count in layout) != len(banks):
        sys.exit(f"floorplan: --bank-rows places {sum(c for _, c in layout)} banks, the netlist has {len(banks)}")
    per_bank = max(usage[f"bank{b}"]["ebr"] for b in banks)
    bank = iter(banks)
    for row, count in layout:
        need = count * per_bank
        blocks = [run[start:start + need] for run in free_runs(sites[row], taken[row])
                  for start in range(len(run) - need + 1)]
        if not blocks:
            sys.exit(f"floorplan: row {row} has no run of {need} free EBR sites for {count} banks of {per_bank}")
        block = min(blocks, key=lambda columns: abs((columns[0] + columns[-1]) / 2 - centre))
        for slot in range(count):
            name = f"bank{next(bank)}"
            columns = block[slot * per_bank:(slot + 1) * per_bank]
            if columns[-1] - columns[0] > 3 * per_bank:
                sys.exit(f"floorplan: {name} run on row {row} is split, x {columns[0]} to {columns[-1]}")
            ebr_sites[name] = [(x, row) for x in columns]
            taken[row].update(columns)
            if args.bank_fill <= 0:
                continue

            # The region straddles the run and grows downwards for the
            # tiles it loses to the shell or the top rows
            x0, x1 = columns[0], columns[-1] + 1
            need_tiles = tiles_for(usage[name], args.bank_fill)
            height = math.ceil(need_tiles / (x1 - x0 + 1))
            box = [x0, max(row - height // 2, top_row + 1), x1, min(row + height - height // 2, last_row)]
            while region_tiles(grid, box, keep_out) < need_tiles:
                if box[3] < last_row:
                    box[3] += 1
                elif box[1] > top_row + 1:
                    box[1] -= 1
                else:
                    sys.exit(f"floorplan: {name} has no room for {need_tiles} tiles beside EBR row {row}")
            regions[name] = tuple(box)

    # Sort paths, distributor and the rest of the core anywhere the shell
    # leaves free. With --sort-halves each sort path keeps to its link's half.
    regions["core"] = (first, first_row, last, last_row)
    # The bin and sort reset flops drive logic in every bank, so they are kept
    # at the centre of the bank rows rather than wherever their fanout pulls them.
    if args.centre_resets:
        middle = (ebr_rows[1] + ebr_rows[-1]) // 2
        regions["core_reset"] = (centre - RESET_BOX[0], middle - RESET_BOX[1], centre + RESET_BOX[0], middle + RESET_BOX[1])
    # The distributor takes both links' pairs and feeds every bank, so it is
    # held at the centre of the bank rows. Left free, it was drawn towards one
    # side and pulled the other link's collapse and window buffer across the die.
    if args.distributor_box:
        middle = (ebr_rows[1] + ebr_rows[-1]) // 2
        side = math.ceil(math.sqrt(tiles_for(usage["distributor"], DISTRIBUTOR_FILL)))
        box = [centre - side // 2, middle - side // 2, centre + side - side // 2, middle + side - side // 2]
        while region_tiles(grid, box, keep_out) < tiles_for(usage["distributor"], DISTRIBUTOR_FILL):
            box = [box[0] - 1, box[1], box[2] + 1, box[3]]
        regions["distributor"] = tuple(box)
    # Each link path's input, key extract and window assembler beside its
    # link strip, centred on the link FIFO row
    if args.link_fronts:
        for path, left in (("a", SHELL_REGIONS["link_a"][2] + 1), ("b", SHELL_REGIONS["link_b"][0] - FRONT_WIDTH)):
            need_tiles = tiles_for(usage[f"front_{path}"], FRONT_FILL)
            height = math.ceil(need_tiles / FRONT_WIDTH)
            box = [left, link_row - height // 2, left + FRONT_WIDTH - 1, link_row + height - height // 2]
            while region_tiles(grid, box, keep_out) < need_tiles:
                box[3] += 1
            regions[f"front_{path}"] = tuple(box)
    # A back end left free was drawn across the die into the other link's
    # sort network, whose wide compare-exchange nets it then crossed.
    if args.back_halves:
        low, high = top_row + 1, last_row
        regions["back_a"] = (first, low, centre + SORT_OVERLAP, high)
        regions["back_b"] = (centre - SORT_OVERLAP, low, last, high)
    if args.sort_halves:
        low, high = args.sort_rows or (top_row + 1, last_row)
        regions["sort_a"] = (first, low, centre + SORT_OVERLAP, high)
        regions["sort_b"] = (centre - SORT_OVERLAP, low, last, high)
    return regions, ebr_sites


def region_tiles(grid, box, keep_out=()):
    x0, y0, x1, y1 = box
    return sum(1 for x in grid["columns"] if x0 <= x <= x1 for y in logic_rows(grid, y0, y1) if (x, y) not in keep_out)


def write_script(path, netlist, regions, ebr_bindings, loose_groups, merged, keep_out, reserved):
    lines = [
        f"# Generated by flow/floorplan.py from {netlist}; do not edit",
        "REGIONS = " + json.dumps(regions, indent=1, sort_keys=True),
        "MERGED = " + json.dumps(merged, sort_keys=True),
        "RULES = " + json.dumps(GROUP_RULES),
        "CELLS = " + json.dumps(loose_groups, indent=0, sort_keys=True),
        "EBR = " + json.dumps(ebr_bindings, indent=0, sort_keys=True),
        "NO_VOTE = " + json.dumps(sorted(NO_VOTE)),
        "SHELL_GROUPS = " + json.dumps(sorted(SHELL_REGIONS)),
        "KEEP_OUT = " + json.dumps(sorted(keep_out)),
        f"FLOW_DIR = {os.path.dirname(os.path.abspath(__file__))!r}",
    ]
    if reserved:
        lines.append("RESERVED = " + json.dumps(reserved))
    lines.append(PRE_PLACE_HEAD + (REGION_BELS_RESERVED if reserved else REGION_BELS) + PRE_PLACE_TAIL)
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


PRE_PLACE_HEAD = r'''
import collections
import re
import sys

sys.path.insert(0, FLOW_DIR)
import shell_lock  # noqa: E402

LOGIC = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD"}


def group_of(name):
    base = name.split("$")[0]
    if base in CELLS:
        return MERGED.get(CELLS[base], CELLS[base])
    for pattern, group in RULES:
        match = re.match(pattern, base)
        if match:
            group = group.format(*match.groups())
            return MERGED.get(group, group)
    return None


# A core-side region is its box without the tiles kept out for the shell.
# The Python API has no call for an empty region, so it starts as an empty
# rectangle and takes its BELs one by one.
core_boxes = {}
for region, box in REGIONS.items():
    if region in SHELL_GROUPS:
        ctx.createRectangularRegion(region, *box)
    else:
        ctx.createRectangularRegion(region, 1, 1, 0, 0)
        core_boxes[region] = box

keep_out = {tuple(tile) for tile in KEEP_OUT}
ebr_bel = {}
for bel in ctx.getBels():
    loc = ctx.getBelLocation(bel)
    if ctx.getBelType(bel) == "DP16KD":
        ebr_bel[(loc.x, loc.y)] = bel
    if (loc.x, loc.y) in keep_out:
        continue
'''

# Inside the BEL loop: each core-side region takes the BELs of its box
REGION_BELS = r'''    for region, (x0, y0, x1, y1) in core_boxes.items():
        if x0 <= loc.x <= x1 and y0 <= loc.y <= y1:
            ctx.addBelToRegion(region, bel)

'''

# The same, but the core region never takes a BEL of a reserved region. The
# static placer's solver ignores regions and a PLC tile takes flip-flops of one
# clock and LSR only, so core pairs legalised into a shared bank box first can
# leave the bank's own flip-flops no tile.
REGION_BELS_RESERVED = r'''    inside = [region for region, (x0, y0, x1, y1) in core_boxes.items() if x0 <= loc.x <= x1 and y0 <= loc.y <= y1]
    if any(region in RESERVED for region in inside):
        inside.remove("core")
    for region in inside:
        ctx.addBelToRegion(region, bel)

'''

PRE_PLACE_TAIL = r'''# Shell cells by the lock's names, so that both scripts agree on the seam
cells, view = shell_lock.packed_cells(ctx)
stable = shell_lock.stable_names(view)
shell = {name for name in cells if shell_lock.is_shell(stable[name], cells[name].type)}

# Bind each block RAM to its site
for name, site in EBR.items():
    if name not in cells:
        raise RuntimeError(f"floorplan: block RAM {name} is not in the packed design")
    ctx.bindBel(ebr_bel[tuple(site)], cells[name], STRENGTH_USER)

# Cells created by the packer take the group of their neighbours
groups = {}
for name, cell in cells.items():
    if cell.type in LOGIC and name not in EBR:
        groups[name] = group_of(name)
for name, group in list(groups.items()):
    if group is not None:
        continue
    votes = collections.Counter()
    for _, port in cells[name].ports:
        net = port.net
        if net is None:
            continue
        others = []
        if net.driver.cell is not None:
            others.append(net.driver.cell.name)
        for user in net.users:
            others.append(user.cell.name)
        if len(others) > 16:
            continue
        for other in others:
            if groups.get(other) and groups[other] not in NO_VOTE and (other in shell) == (name in shell):
                votes[groups[other]] += 1
    if votes:
        groups[name] = votes.most_common(1)[0][0]

# A carry chain, wide mux, distributed RAM or a LUT with the flip-flop on its
# DI input is placed as one cluster, so all its cells must share one region
parent = {}


def root(name):
    while parent.get(name, name) != name:
        name = parent[name]
    return name


for name in groups:
    for port_name, port in cells[name].ports:
        net = port.net
        if net is None or net.driver.cell is None or net.driver.cell.name != name:
            continue
        if port_name not in ("FCO", "OFX", "OFX0", "OFX1") and not port_name.startswith(("WDO", "WADO")):
            continue
        for user in net.users:
            if user.cell.name in groups and (user.port in ("FCI", "M", "FXA", "FXB") or user.port.startswith("WAD")
                                             or user.port.startswith("WD")):
                parent[root(user.cell.name)] = root(name)
    for port_name, port in cells[name].ports:
        net = port.net
        if port_name in ("F1", "DI") and net is not None and net.driver.cell is not None and net.driver.cell.name in groups:
            parent[root(name)] = root(net.driver.cell.name)

clusters = collections.defaultdict(list)
for name in groups:
    clusters[root(name)].append(name)
for members in clusters.values():
    if len(members) > 1:
        votes = collections.Counter(groups[m] for m in members if groups[m] is not None)
        if votes:
            for member in members:
                groups[member] = votes.most_common(1)[0][0]

mixed = [members for members in clusters.values() if len({member in shell for member in members}) > 1]
if mixed:
    raise RuntimeError(f"floorplan: {len(mixed)} clusters hold shell and core cells, for example {sorted(mixed[0])[:4]}")

# Every core cell outside the core-side regions of its group is kept in the core region
counts = collections.Counter()
kept = 0
for name, group in groups.items():
    if name not in shell and group not in core_boxes:
        group = "core"
        kept += 1
    if group in REGIONS:
        ctx.constrainCellToRegion(name, group)
        counts[group] += 1
    else:
        counts["free"] += 1
stray = [name for name in cells if name not in shell and name not in groups and name not in EBR]
if stray:
    raise RuntimeError(f"floorplan: {len(stray)} core cells have no region, for example {stray[0]} ({cells[stray[0]].type})")
print("floorplan:", ", ".join(f"{group}={count}" for group, count in sorted(counts.items(), key=str)))
print(f"floorplan: {kept} core cells without a core group of their own kept in the core region, "
      f"{counts['free']} shell cells unconstrained")
'''


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="synthesized JSON from Yosys")
    parser.add_argument("--out", required=True, help="pre-place script to write")
    parser.add_argument("--report", help="region table to write")
    parser.add_argument("--grid", help="cache file for the device grid")
    parser.add_argument("--layout", choices=("middle",), default="middle",
                        help="middle: banks on the EBR rows below the host, loose shell regions, "
                             "the core anywhere the shell leaves free")
    parser.add_argument("--keep-out", choices=("regions", "tiles"), default="regions",
                        help="keep core cells out of the whole shell regions, or only out of the tiles "
                             "that hold a locked shell cell (default %(default)s)")
    parser.add_argument("--lock", default="flow/shell_lock.txt",
                        help="shell placement lock whose tiles --keep-out tiles keeps free (default %(default)s)")
    parser.add_argument("--bank-rows",
                        help="middle layout: banks per EBR row as ROW:COUNT,... (default "
                             + ", ".join(f"{rows} with --keep-out {mode}" for mode, rows in BANK_ROWS.items()) + ")")
    parser.add_argument("--link-row", type=int, default=46,
                        help="middle layout: EBR row whose end sites take the link FIFOs (default %(default)s)")
    parser.add_argument("--sort-halves", action="store_true",
                        help="middle layout: keep each sort path in its link's half of the core")
    parser.add_argument("--sort-rows", type=lambda text: tuple(int(v) for v in text.split(":")),
                        help="middle layout: rows LOW:HIGH of the sort halves (default all rows below the host)")
    parser.add_argument("--link-fronts", action="store_true",
                        help="middle layout: keep each link path's input, key extract and window assembler "
                             "beside its link strip")
    parser.add_argument("--back-halves", action="store_true",
                        help="middle layout: keep each link path's collapse, window buffer and head select "
                             "in its link's half of the core")
    parser.add_argument("--distributor-box", action="store_true",
                        help="middle layout: keep the pair distributor at the centre of the bank rows")
    parser.add_argument("--centre-resets", action="store_true",
                        help="middle layout: keep the bin and sort reset flops at the centre of the bank rows")
    parser.add_argument("--bank-fill", type=float, default=MIDDLE_BANK_FILL,
                        help="middle layout: fill of each bank region, 0 for none (default %(default)s)")
    parser.add_argument("--reserve-banks", action="store_true",
                        help="middle layout: leave the bank regions out of the core region, so that only "
                             "the bank's own cells are placed in them")
    args = parser.parse_args()
    if args.back_halves and args.sort_halves:
        parser.error("--back-halves and --sort-halves both hold the back ends")
    if args.back_halves:
        at = next(i for i, (_, group) in enumerate(GROUP_RULES) if group == "sort_a")
        GROUP_RULES[at:at] = BACK_RULES
    if args.reserve_banks and args.bank_fill <= 0:
        parser.error("--reserve-banks needs bank regions (--bank-fill above 0)")

    with open(args.netlist) as handle:
        design = json.load(handle)
    top = next((m for m in design["modules"].values() if m.get("attributes", {}).get("top")), None)
    if top is None:
        sys.exit("floorplan: no top module in the netlist")
    cells = top["cells"]
    grid = read_grid(args.grid)

    groups, loose = classify(cells)
    usage = count_resources(cells, groups)
    banks = sorted(int(m.group(1)) for g in usage for m in [re.fullmatch(r"bank(\d)", g)] if m)
    if banks != list(range(8)):
        sys.exit(f"floorplan: expected bin banks 0 to 7, found {banks}")
    keep_out = shell_tiles(args.keep_out, args.lock)
    regions, ebr_sites = plan_middle(grid, usage, banks, args, keep_out)
    shared = collections.Counter(site for sites in ebr_sites.values() for site in sites)
    twice = [site for site, count in shared.items() if count > 1]
    if twice:
        sys.exit(f"floorplan: EBR sites given to two groups, for example X{twice[0][0]}/Y{twice[0][1]}")

    # Block RAM bindings: each group's RAMs in name order onto its sites
    ebr_bindings = {}
    for group, sites in ebr_sites.items():
        names = sorted((n for n, c in cells.items() if c["type"] == "DP16KD" and groups[n] == group),
                       key=lambda n: [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", n)])
        if len(names) > len(sites):
            sys.exit(f"floorplan: {group} has {len(names)} block RAMs for {len(sites)} sites")
        ebr_bindings.update({name: site for name, site in zip(names, sites)})
    unbound = [n for n, c in cells.items() if c["type"] == "DP16KD" and n not in ebr_bindings]
    in_shell = [n for n, (x, y) in ebr_bindings.items() if not shell_cell(n) and (x, y) in keep_out]
    if in_shell:
        sys.exit(f"floorplan: {len(in_shell)} core block RAMs have a site kept out for the shell, for example {in_shell[0]}")

    loose_groups = {n: groups[n] for n in sorted(loose) if groups[n] is not None and groups[n] != group_of(n)}
    merged = {g: "core" for g in ("returns",) + (() if args.distributor_box else ("distributor",))}
    if not args.centre_resets:
        merged["core_reset"] = "core"
    if not args.sort_halves:
        merged.update({g: "core" for g in ("sort_a", "sort_b")})
    if not args.link_fronts:
        merged.update({f"front_{path}": merged.get(f"sort_{path}", f"sort_{path}") for path in "ab"})
    core_side = {groups[n] for n in cells if groups[n] and not shell_cell(n)}
    merged.update({g: "core" for g in core_side if merged.get(g, g) not in regions})
    script_regions = {name: box for name, box in regions.items() if name not in merged}
    reserved = sorted(f"bank{b}" for b in banks) if args.reserve_banks else []
    write_script(args.out, args.netlist, script_regions, ebr_bindings, loose_groups, merged, keep_out, reserved)
    core_keep_out = keep_out | {(x, y) for name in reserved for x0, y0, x1, y1 in [regions[name]]
                                for x in range(x0, x1 + 1) for y in range(y0, y1 + 1)}

    def kept_out(name):
        return () if name in SHELL_REGIONS else core_keep_out if name == "core" else keep_out

    region_use = {name: usage[name] if name in merged else
                  {k: sum(usage[g][k] for g in list(usage) if merged.get(g, g) == name) for k in ("comb", "ff", "ebr")}
                  for name in regions}
    table = [f"{'region':12s} {'x0':>4s} {'y0':>4s} {'x1':>4s} {'y1':>4s} {'tiles':>6s} {'comb':>6s} {'ff':>6s} {'fill':>5s} {'ebr':>4s}"]
    for name, box in regions.items():
        tiles = region_tiles(grid, box, kept_out(name))
        use = region_use[name]
        fill = max(use["comb"], use["ff"]) / (tiles * SLICE_BELS)
        table.append(f"{name:12s} {box[0]:4d} {box[1]:4d} {box[2]:4d} {box[3]:4d} {tiles:6d} {use['comb']:6d} "
                     f"{use['ff']:6d} {fill:5.0%} {use['ebr']:4d}")
    free = usage.get("free", collections.Counter())
    unplaced = [g for g in usage if g != "free" and merged.get(g, g) not in regions]
    for group in unplaced:
        free = free + usage[group]
    core_tiles = region_tiles(grid, regions["core"], keep_out)
    core_use = max(sum(usage[g]["comb"] for g in core_side), sum(usage[g]["ff"] for g in core_side))
    table.append(f"core in all: {core_tiles} tiles, fill {core_use / (core_tiles * SLICE_BELS):.0%}")
    table.append(f"unconstrained shell cells: comb {free['comb']}, ff {free['ff']}; block RAMs without a site: {len(unbound)}")
    for group, sites in sorted(ebr_sites.items()):
        table.append(f"EBR {group}: row {sites[0][1]}, x " + " ".join(str(x) for x, _ in sites))
    text = "\n".join(table) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    if unbound:
        sys.exit(f"floorplan: {len(unbound)} block RAMs have no site, for example {unbound[0]}")
    # The core region is checked only when it loses the reserved bank regions
    crowded = [name for name, box in regions.items() if (name != "core" or reserved)
               and max(region_use[name]["comb"], region_use[name]["ff"])
               > FILL_LIMIT * SLICE_BELS * region_tiles(grid, box, kept_out(name))]
    if crowded:
        sys.exit(f"floorplan: regions filled beyond {FILL_LIMIT:.0%}: {', '.join(crowded)}")


if __name__ == "__main__":
    main()
