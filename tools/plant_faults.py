#!/usr/bin/env python3
"""Planted-fault runs: draw fault rows into a table, then apply each to a copy of the tree and expect its check to fail."""
import argparse
import csv
from concurrent.futures import ThreadPoolExecutor
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Operators, each a pattern that finds a candidate line and a rewrite of the first match on it
OPERATORS = {
    "negate-condition": (re.compile(r"\bif\s*\((.+)\)\s*(begin)?\s*$"),
                         lambda m, line: line[:m.start()] + f"if (!({m.group(1)})) {m.group(2) or ''}".rstrip() + "\n"),
    "swap-equality": (re.compile(r"[^=!<>]==[^=]|!="),
                      lambda m, line: line[:m.start()] + m.group(0).replace("==", "\0").replace("!=", "==").replace("\0", "!=")
                      + line[m.end():]),
    "constant-plus-one": (re.compile(r"(?<=[=<>+-] )(\d+)(?![\w'.])(?=\s*[;)])"),
                          lambda m, line: line[:m.start()] + str(int(m.group(1)) + 1) + line[m.end():]),
    "swap-and-or": (re.compile(r"&&|\|\|"),
                    lambda m, line: line[:m.start()] + ("||" if m.group(0) == "&&" else "&&") + line[m.end():]),
    "stuck-zero": (re.compile(r"(<=\s*)([^;]+);"),
                   lambda m, line: line[:m.start()] + m.group(1) + "'0;" + line[m.end():]),
    "lpf-io-type": (re.compile(r"IO_TYPE=LVDS\b"),
                    lambda m, line: line[:m.start()] + "IO_TYPE=LVCMOS25" + line[m.end():]),
    "lpf-frequency": (re.compile(r"FREQUENCY (PORT|NET) (\S+) (\d+(?:\.\d+)?) MHZ"),
                      lambda m, line: line[:m.start(3)] + f"{float(m.group(3)) / 2:g}" + line[m.end(3):]),
    "timing-target": (re.compile(r'^\s*\("[^"]+",\s*r"[^"]+",\s*(\d+(?:\.\d+)?),'),
                      lambda m, line: line[:m.start(1)] + f"{float(m.group(1)) / 2:g}" + line[m.end(1):]),
    "flow-setting": (re.compile(r"-nowidelut"),
                     lambda m, line: line[:m.start()] + "-abc9" + line[m.end():]),
}

FIELDS = ["id", "file", "line_text", "occurrence", "operator", "check"]
# The design review's rows use R, S, D, C, P and F, so planted faults take M
ID_PREFIX = "M"
ID_PATTERN = re.compile(rf"{ID_PREFIX}[1-9]\d*")


def candidates(path, operator):
    pattern, _ = OPERATORS[operator]
    seen = {}
    for number, line in enumerate(path.read_text().splitlines(keepends=True), 1):
        stripped = line.strip()
        if not stripped or stripped.startswith("//") or stripped.startswith("#"):
            continue
        if operator == "stuck-zero" and "always_comb" in stripped:
            continue
        if re.match(r"(logic|input|output|localparam|parameter|wire|reg)\b", stripped):
            continue
        seen[stripped] = seen.get(stripped, 0) + 1
        if pattern.search(line):
            yield stripped, seen[stripped] - 1


def draw(args):
    table = Path(args.table)
    rows = read_table(table) if table.exists() else []
    rng = random.Random(args.seed)
    taken = {(r["file"], r["line_text"], r["occurrence"]) for r in rows}
    next_id = max((int(r["id"][len(ID_PREFIX):]) for r in rows), default=0) + 1
    for spec in args.site:
        file, operators, check = spec.split("|")
        pool = [(op, text, occ) for op in operators.split(",") for text, occ in candidates(ROOT / file, op)
                if (file, text, str(occ)) not in taken]
        if not pool:
            sys.exit(f"draw: no candidate line in {file} for {operators}")
        op, text, occ = rng.choice(pool)
        rows.append({"id": f"{ID_PREFIX}{next_id}", "file": file, "line_text": text, "occurrence": occ,
                     "operator": op, "check": check})
        taken.add((file, text, str(occ)))
        next_id += 1
    with table.open("w", newline="") as handle:
        handle.write("# Planted faults drawn by tools/plant_faults.py draw; rows are only ever added\n")
        writer = csv.DictWriter(handle, FIELDS)
        writer.writeheader()
        writer.writerows(rows)


def read_table(path):
    lines = [line for line in Path(path).read_text().splitlines() if not line.startswith("#")]
    return list(csv.DictReader(lines))


def apply(row, tree):
    path = tree / row["file"]
    lines = path.read_text().splitlines(keepends=True)
    wanted = int(row["occurrence"])
    count = 0
    for index, line in enumerate(lines):
        if line.strip() != row["line_text"]:
            continue
        if count == wanted:
            pattern, rewrite = OPERATORS[row["operator"]]
            match = pattern.search(line)
            if not match:
                raise RuntimeError(f"{row['id']}: operator {row['operator']} no longer matches its line")
            lines[index] = rewrite(match, line)
            if lines[index] == line:
                raise RuntimeError(f"{row['id']}: rewrite left the line unchanged")
            path.write_text("".join(lines))
            return lines[index].strip()
        count += 1
    raise RuntimeError(f"{row['id']}: line not found in {row['file']}: {row['line_text']}")


def copy_tree(tree):
    if tree.exists():
        shutil.rmtree(tree)
    # Untracked files are taken too, so a check that is new in the working tree runs in the copy
    listing = subprocess.run(["git", "ls-files", "-z", "--cached", "--others", "--exclude-standard"], cwd=ROOT,
                             capture_output=True, text=True, check=True).stdout
    for name in filter(None, listing.split("\0")):
        target = tree / name
        target.parent.mkdir(parents=True, exist_ok=True)
        if (ROOT / name).is_file():
            shutil.copy2(ROOT / name, target)
    (tree / "build").mkdir()


def run_check(command, tree, log, timeout):
    """Exit status of a check, or None when it timed out."""
    try:
        result = subprocess.run(command, shell=True, cwd=tree, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired as expired:
        log.write_text(f"timed out after {timeout} s\n{expired.stdout or ''}{expired.stderr or ''}")
        return None
    log.write_text(result.stdout + result.stderr)
    return result.returncode


def run(args):
    rows = read_table(args.table)
    if len(rows) < 3:
        print(f"run: table has {len(rows)} rows, at least 3 are needed")
        return 1
    ids = [row["id"] for row in rows]
    bad = [i for i in ids if not ID_PATTERN.fullmatch(i)] + sorted({i for i in ids if ids.count(i) > 1})
    if bad:
        print(f"run: fault IDs must be unique and of the form {ID_PREFIX}<n>: {', '.join(bad)}")
        return 1
    unknown = sorted(set(args.only or ()) - set(ids))
    if unknown:
        print(f"run: no row with ID {', '.join(unknown)} in {args.table}")
        return 1
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    rows = [row for row in rows if not args.only or row["id"] in args.only]

    # A check only counts when it passes on the unchanged tree, so a check that cannot run never catches.
    # Every run has a tree of its own, so the baselines and the rows all run side by side, and the
    # verdicts are printed afterwards in table order.
    commands = sorted({row["check"] for row in rows})

    def baseline_run(number, command):
        tree = work / f"baseline{number}"
        copy_tree(tree)
        return run_check(command, tree, work / f"baseline{number}.log", args.timeout)

    def fault_run(row):
        """Exit status of the row's check on its changed copy, with the changed line or the error."""
        tree = work / row["id"]
        copy_tree(tree)
        try:
            mutated = apply(row, tree)
        except RuntimeError as error:
            return "error", str(error)
        return run_check(row["check"], tree, work / f"{row['id']}.log", args.timeout), mutated

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        baseline_jobs = [pool.submit(baseline_run, number, command) for number, command in enumerate(commands, 1)]
        fault_jobs = [pool.submit(fault_run, row) for row in rows]
        statuses = [job.result() for job in baseline_jobs]
        outcomes = [job.result() for job in fault_jobs]

    baseline = {}
    for number, (command, status) in enumerate(zip(commands, statuses), 1):
        baseline[command] = status == 0
        print(f"baseline{number} {'passes' if status == 0 else 'FAILS'}: {command}")

    caught = missed = 0
    for row, (status, text) in zip(rows, outcomes):
        if not baseline[row["check"]]:
            print(f"{row['id']} ERROR its check fails on the unchanged tree")
        elif status == "error":
            print(f"{row['id']} ERROR {text}")
        elif status is None:
            print(f"{row['id']} ERROR check timed out")
        else:
            print(f"{row['id']} {'caught' if status != 0 else 'MISSED'} {row['operator']} {row['file']}: {text}")
            caught += status != 0
            continue
        missed += 1
    print(f"planted faults: {caught} caught, {missed} missed")
    return 0 if missed == 0 else 1


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    d = sub.add_parser("draw")
    d.add_argument("--table", default=str(ROOT / "tests/cases/planted_faults.csv"))
    d.add_argument("--seed", type=int, required=True)
    d.add_argument("--site", action="append", required=True, help="file|operator[,operator]|check command")
    r = sub.add_parser("run")
    r.add_argument("--table", default=str(ROOT / "tests/cases/planted_faults.csv"))
    r.add_argument("--work", default=str(ROOT / "build/faults"))
    r.add_argument("--timeout", type=int, default=900)
    r.add_argument("--only", nargs="*")
    r.add_argument("--jobs", type=int, default=8, help="checks run side by side")
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
        return 0
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
