#!/usr/bin/env python3
"""Clock check on nextpnr-ecp5 timing reports."""

import argparse
import json
import re
import sys
from pathlib import Path

# Clock nets by pattern: target in MHz and whether the clock must appear
CLOCKS = [
    ("osc",    r"^osc_25m$",                       25.0,   True),
    ("fwd A",  r"^linka_clk_p$",                   300.0,  False),
    ("fwd B",  r"^linkb_clk_p$",                   300.0,  False),
    ("eclk A", r"u_link_a\.u_phy\.eclk",           300.0,  False),
    ("eclk B", r"u_link_b\.u_phy\.eclk",           300.0,  False),
    ("linka",  r"u_link_a\.(u_phy\.)?sclk$",       150.0,  True),
    ("linkb",  r"u_link_b\.(u_phy\.)?sclk$",       150.0,  True),
    ("sort",   r"(^|\.)clk_sort$",                 125.0,  True),
    ("bin",    r"(^|\.)clk_bin$",                  93.75,  True),
    ("ctrl",   r"(^|\.)clk_ctrl$",                 50.0,   True),
    ("tx",     r"(^|\.)clk_tx$",                   125.0,  True),
    ("tx90",   r"(^|\.)clk_tx90$",                 125.0,  False),
    ("rx",     r"^rgmii_rxc$",                     125.0,  True),
]
TOLERANCE_MHZ = 0.1


class ReportError(Exception):
    pass


def load(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise ReportError(f"cannot read {path}: {error}")
    if "fmax" not in report or not isinstance(report["fmax"], dict):
        raise ReportError(f"{path} has no fmax section")
    return report


def classify(report):
    """Return rows (domain, net, achieved, target, constraint, ok) and a list of problems."""
    rows, problems = [], []
    seen = set()
    for raw_net, entry in sorted(report["fmax"].items()):
        net = re.sub(r"\$TRELLIS_IO_IN$", "", re.sub(r"^\$glbnet\$", "", raw_net))
        try:
            achieved = float(entry["achieved"])
            constraint = float(entry["constraint"])
        except (KeyError, TypeError, ValueError):
            problems.append(f"clock {net}: entry not understood: {entry}")
            continue
        match = [c for c in CLOCKS if re.search(c[1], net)]
        if len(match) != 1:
            problems.append(f"clock {net}: {'no' if not match else 'more than one'} known domain matches")
            rows.append(("?", net, achieved, None, constraint, False))
            continue
        domain, _, target, _ = match[0]
        seen.add(domain)
        ok = achieved >= max(target, constraint) and abs(constraint - target) <= TOLERANCE_MHZ
        if abs(constraint - target) > TOLERANCE_MHZ:
            problems.append(f"clock {net}: constrained to {constraint:.2f} MHz, target {target:.2f}")
        elif not ok:
            problems.append(f"clock {net}: {achieved:.2f} MHz misses {max(target, constraint):.2f}")
        rows.append((domain, net, achieved, target, constraint, ok))
    for domain, _, _, required in CLOCKS:
        if required and domain not in seen:
            problems.append(f"domain {domain} missing from the report")
    return rows, problems


def clock_domain(name):
    """Domain of a clock named as nextpnr prints it, or None."""
    net = re.sub(r"^(posedge|negedge)\s+", "", name.strip())
    net = re.sub(r"\$TRELLIS_IO_IN$", "", re.sub(r"^\$glbnet\$", "", net))
    match = [c[0] for c in CLOCKS if re.search(c[1], net)]
    return match[0] if len(match) == 1 else None


HOLD_COUNT = re.compile(r"Info: (\d+) Hold/min time violations")
HOLD_HEAD = re.compile(r"Hold/min time violation for (clock '([^']+)'|path '([^']+)' -> '([^']+)'):")
PATH_ROW = re.compile(r"^Info:\s+([a-z-]+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(Source|Net)\b")
PATH_END = re.compile(r"^Info: (-?\d+\.\d+) ns logic, (-?\d+\.\d+) ns routing")


def hold_results(lines):
    """Worst hold slack per capture domain from the hold paths nextpnr prints, and problems."""
    worst, problems = {}, []
    announced = None
    heads = 0
    current, total = None, None
    for line in lines:
        count = HOLD_COUNT.search(line)
        if count:
            announced = int(count.group(1))
            continue
        head = HOLD_HEAD.search(line)
        if head:
            if current is not None:
                problems.append(f"hold path to {current} ends without a summary line")
            heads += 1
            capture = head.group(2) or head.group(4)
            current = clock_domain(capture) or capture
            total = None
            continue
        if current is None:
            continue
        row = PATH_ROW.match(line)
        if row:
            total = float(row.group(3))
            continue
        if PATH_END.match(line):
            if total is None:
                problems.append(f"hold path to {current} has no delays")
            else:
                worst[current] = min(worst.get(current, total), total)
            current = None
    if current is not None:
        problems.append(f"hold path to {current} is cut off")
    if announced is not None and heads == 0:
        problems.append(f"{announced} hold violations announced, none listed")
    if heads and announced is None:
        problems.append("hold violations listed without their count")
    return announced or 0, worst, problems


def log_problems(path):
    problems = []
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        return [f"cannot read {path}: {error}"]
    lines = text.splitlines()
    if "Program finished normally" not in text:
        problems.append(f"{path}: nextpnr did not finish normally")
    if not any(line.startswith("Info: Max frequency for clock") for line in lines):
        problems.append(f"{path}: no clock summary in the log")
    for line in lines:
        if line.startswith("ERROR") or re.search(r"unconstrained|timing-allow-fail", line, re.IGNORECASE):
            problems.append(f"{path}: {line.strip()}")
        elif re.search(r"hold", line, re.IGNORECASE) and re.search(r"violat", line, re.IGNORECASE):
            problems.append(f"{path}: {line.strip()}")

    # nextpnr lists at most ten hold paths, so a clock missing here may still fail hold
    count, worst, hold_problems = hold_results(lines)
    problems += [f"{path}: {problem}" for problem in hold_problems]
    if count:
        problems.append(f"{path}: {count} hold violations")
    if not worst:
        print("hold: nextpnr lists no hold violation")
    for domain, slack in sorted(worst.items()):
        print(f"hold: {domain} worst listed slack {slack:.2f} ns")
    return problems


def print_rows(rows):
    print(f"{'domain':8s} {'Fmax MHz':>9s} {'target':>8s}  result  net")
    for domain, net, achieved, target, _, ok in rows:
        target_text = f"{target:8.2f}" if target else "       ?"
        print(f"{domain:8s} {achieved:9.2f} {target_text}  {'met ' if ok else 'MISS'}    {net}")


def crossing_problems(folder):
    """Verdict of the crossing check that ran on this seed's routed design."""
    routed, report = folder / "routed.json", folder / "cdc" / "report.txt"
    if not routed.exists():
        return [f"{folder}: no routed design, so the crossing check did not run"]
    if not report.exists():
        return [f"{folder}: no crossing report {report}"]
    if report.stat().st_mtime < routed.stat().st_mtime:
        return [f"{report} is older than the routed design"]
    verdicts = [line for line in report.read_text().splitlines() if line.startswith("check_cdc: ")]
    if not verdicts or not verdicts[-1].startswith("check_cdc: PASS"):
        return [f"{report}: " + (verdicts[-1] if verdicts else "no verdict line")]
    return []


def status_problems(folder):
    """Exit status of the seed's place and route with all its checks, as its full-seed job recorded it."""
    path = folder / "status"
    try:
        text = path.read_text().strip()
    except OSError:
        return [f"{path}: no exit status recorded"]
    if text != "0":
        return [f"{path}: place and route exited with status {text or '(empty)'}"]
    return []


def summary(reports):
    """Table of seeds, each counted only when every one of its checks passed."""
    checks = ("clocks", "log", "crossings", "exit")
    rows = []
    for path in reports:
        folder = Path(path).parent
        try:
            clock_rows, clock_problems = classify(load(path))
        except ReportError as error:
            clock_rows, clock_problems = [], [str(error)]
        print(f"== {path}")
        print_rows(clock_rows)
        found = {
            "clocks": [f"{path}: {problem}" for problem in clock_problems],
            "log": log_problems(folder / "pnr.log"),
            "crossings": crossing_problems(folder),
            "exit": status_problems(folder),
        }
        for check in checks:
            for problem in found[check]:
                print(f"check_timing: {check}: {problem}", file=sys.stderr)
        rows.append((folder.name, found))

    print()
    print(f"{'seed':10s} " + " ".join(f"{check:10s}" for check in checks) + " counted")
    counted = []
    for name, found in rows:
        ok = not any(found.values())
        counted.append(ok)
        print(f"{name:10s} " + " ".join(f"{'pass' if not found[c] else 'FAIL':10s}" for c in checks)
              + f" {'yes' if ok else 'no'}")
    return counted[0] and any(counted[1:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--log", help="nextpnr log of the single report")
    parser.add_argument("--summary", action="store_true",
                        help="first report is the committed seed, and it and one other must pass every check, "
                             "read from the files beside each report")
    args = parser.parse_args()

    if args.summary:
        passed = summary(args.reports)
        print(f"check_timing: {'PASS' if passed else 'FAIL'}")
        return 0 if passed else 1

    results = []
    for path in args.reports:
        try:
            rows, problems = classify(load(path))
        except ReportError as error:
            rows, problems = [], [str(error)]
        print(f"== {path}")
        print_rows(rows)
        if args.log:
            problems += log_problems(args.log)
        for problem in problems:
            print(f"check_timing: {problem}", file=sys.stderr)
        results.append(not problems)

    passed = all(results)
    print(f"check_timing: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
