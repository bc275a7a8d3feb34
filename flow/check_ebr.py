#!/usr/bin/env python3
"""Block RAM check on a joined ECP5 netlist, group by group against the variant's block RAM map."""

import argparse
import json
import re
import sys
from collections import defaultdict, namedtuple

EBR_TYPES = ("DP16KD", "PDPW16KD")
TRAILING_INDEX = re.compile(r"\.\d+\.\d+$")
TABLE_REGEX = r"^u_core\.g_bank\[(?P<bank>\d+)\]\.u_bank\.g_table\[(?P<table>\d+)\]\."

# EBR per unit of each group, from the Block RAM map of the specification
SIZES = {
    "count": {"link FIFOs": 2, "bank FIFOs": 1, "bin tables": 8, "readout": 2, "MAC buffers": 2},
    "sum": {"link FIFOs": 2, "bank FIFOs": 2, "bin tables": 6, "readout": 2, "MAC buffers": 2},
}

# label names one unit by the pattern's unit match, None for a group of one unit
Group = namedtuple("Group", "name pattern label units per_unit")


def groups_for(args):
    sizes = SIZES[args.variant]
    table_pattern = re.compile(args.table_regex)
    return [
        Group("link FIFOs", re.compile(r"^u_shell\.u_link_(?P<unit>[ab])\.u_logic\.u_fifo\."),
              "link {} FIFO", 2, sizes["link FIFOs"]),
        Group("bank FIFOs", re.compile(r"^u_core\.u_sort\.g_bank\[(?P<unit>\d+)\]\.u_fifo\."),
              "bank {} FIFO", args.banks, sizes["bank FIFOs"]),
        Group("bin tables", table_pattern, "bank {} table {}", args.banks * args.tables_per_bank,
              args.ebr_per_table or sizes["bin tables"]),
        Group("readout", re.compile(r"^u_core\.u_readout_fifo\."), None, 1, sizes["readout"]),
        Group("MAC buffers", re.compile(r"^u_shell\.u_host_if\."), None, 1, sizes["MAC buffers"]),
    ]


def unit_of(group, match, memory):
    if "bank" in group.pattern.groupindex:
        table = match.group("table") if "table" in group.pattern.groupindex else memory
        return match.group("bank"), table
    if "unit" in group.pattern.groupindex:
        return (match.group("unit"),)
    return ()


def check(per_memory, groups, limit, tables_per_bank):
    """Problems found, and the EBR counted in each group."""
    problems = []
    units = {group.name: defaultdict(int) for group in groups}
    for memory, count in sorted(per_memory.items()):
        hits = [(group, match) for group in groups for match in [group.pattern.search(memory)] if match]
        if not hits:
            problems.append(f"{memory}: {count} EBR in no group")
            continue
        if len(hits) > 1:
            problems.append(f"{memory}: falls in {' and '.join(group.name for group, _ in hits)}")
            continue
        group, match = hits[0]
        units[group.name][unit_of(group, match, memory)] += count

    totals = {}
    for group in groups:
        found = units[group.name]
        totals[group.name] = sum(found.values())
        expected = group.units * group.per_unit
        shape = f" ({group.units} of {group.per_unit})" if group.label else ""
        if totals[group.name] != expected:
            problems.append(f"{group.name}: {totals[group.name]} EBR, expected {expected}{shape}")
        if len(found) != group.units:
            problems.append(f"{group.name}: {len(found)} found, expected {group.units}")
        if group.label is None:
            continue
        for unit, count in sorted(found.items()):
            if count != group.per_unit:
                problems.append(f"{group.label.format(*unit)}: {count} EBR, expected {group.per_unit}")

    # Sixteen tables can still hide a bank with three beside one with one
    tables = list(units["bin tables"])
    for bank in sorted({bank for bank, _ in tables}):
        count = sum(1 for other, _ in tables if other == bank)
        if count != tables_per_bank:
            problems.append(f"bank {bank} has {count} tables, expected {tables_per_bank}")

    total = sum(per_memory.values())
    if total > limit:
        problems.append(f"{total} EBR used, limit {limit}")
    return problems, totals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--variant", choices=sorted(SIZES), required=True)
    parser.add_argument("--top", default="gisors_top")
    parser.add_argument("--limit", type=int, required=True, help="device budget for the variant")
    parser.add_argument("--banks", type=int, default=8)
    parser.add_argument("--tables-per-bank", type=int, default=2)
    parser.add_argument("--ebr-per-table", type=int,
                        help="EBR of one bin table (default the variant's figure of the block RAM map)")
    parser.add_argument("--table-regex", default=TABLE_REGEX,
                        help="regular expression on the memory path that selects the bin tables, "
                             "with groups (?P<bank>...) and optionally (?P<table>...)")
    parser.add_argument("--report", help="write the per-memory and per-group table here")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            module = json.load(handle)["modules"][args.top]
    except (OSError, ValueError, KeyError) as error:
        print(f"check_ebr: cannot read {args.netlist}: {error}", file=sys.stderr)
        return 2
    try:
        groups = groups_for(args)
    except re.error as error:
        print(f"check_ebr: cannot compile the table pattern: {error}", file=sys.stderr)
        return 2
    if "bank" not in groups[2].pattern.groupindex:
        print("check_ebr: the table pattern needs a (?P<bank>...) group", file=sys.stderr)
        return 2

    per_memory = defaultdict(int)
    for name, cell in module["cells"].items():
        if cell["type"] in EBR_TYPES:
            per_memory[TRAILING_INDEX.sub("", name)] += 1
    total = sum(per_memory.values())
    problems, totals = check(per_memory, groups, args.limit, args.tables_per_bank)

    lines = [f"{count:4d}  {memory}" for memory, count in sorted(per_memory.items())]
    lines += [f"{totals[group.name]:4d}  {group.name} (expected {group.units * group.per_unit})" for group in groups]
    lines.append(f"{total:4d}  total (limit {args.limit})")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    for problem in problems:
        print(f"check_ebr: {problem}", file=sys.stderr)
    if problems:
        print(f"check_ebr: FAIL, {len(problems)} problems", file=sys.stderr)
        return 1
    summary = ", ".join(f"{group.name} {totals[group.name]}" for group in groups)
    print(f"check_ebr: PASS, {total} EBR of {args.variant.upper()} ({summary}), limit {args.limit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
