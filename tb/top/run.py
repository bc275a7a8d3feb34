#!/usr/bin/env python3
"""Run top-level test cases: stimulus, simulation, observations and the model's check."""

import argparse
import glob
import json
import os
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
BENCH = ["link_sender.sv", "rgmii_host.sv", "spi_flash.sv", "mdio_phy.sv", "tb_top.sv", "design_checks.sv"]

KNOWN_FAILURES = os.path.join(ROOT, "tests", "cases", "top", "known_failures.txt")


def design_sources():
    files = []
    for folder in ("rtl/common", "rtl/shell", "rtl/core", "rtl/top"):
        files += sorted(glob.glob(os.path.join(ROOT, folder, "*.sv")))
    files += sorted(glob.glob(os.path.join(ROOT, "sim", "ecp5", "*.v")))

    # packages first, so every unit that imports one sees it
    return sorted(files, key=lambda name: not name.endswith("_pkg.sv"))


def verilator_version():
    try:
        text = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout
        major, minor = text.split()[1].split(".")[:2]
        return int(major), int(minor)
    except (OSError, IndexError, ValueError):
        return None


def build(sim, sources, variant, frame_words, defines, work, coverage=False, watch=False, incdirs=()):
    tag = f"{sim}_v{variant}_f{frame_words}" + ("_cov" if coverage else "") + ("_watch" if watch else "")
    out = os.path.join(work, tag)
    os.makedirs(out, exist_ok=True)
    bench = [os.path.join(HERE, name) for name in BENCH + (["control_watch.sv"] if watch else [])]
    stamp = os.path.join(out, "sources.txt")
    listing = "\n".join(sources + bench + defines + list(incdirs)) + "\n"
    binary = os.path.join(out, "obj_dir", "tb") if sim == "verilator" else os.path.join(out, "tb.vvp")
    newest = max(os.path.getmtime(f) for f in sources + bench)
    if (os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == listing
            and os.path.getmtime(binary) > newest):
        return binary, None

    if sim == "verilator":
        command = ["verilator", "--binary", "--timing", "-j", "3", "--timescale", "1ns/1ps",
                   "--top-module", "tb_top", f"-GVARIANT={variant}", f"-GFRAME_WORDS={frame_words}",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ZERODLY", "-Wno-MULTIDRIVEN",
                   "-Mdir", os.path.join(out, "obj_dir"), "-o", "tb"]
        if coverage:
            command.append("--coverage-line")
    else:
        command = ["iverilog", "-g2012", "-s", "tb_top", "-s", "design_checks"] + \
                  (["-s", "control_watch"] if watch else []) + [
                   f"-Ptb_top.VARIANT={variant}",
                   f"-Ptb_top.FRAME_WORDS={frame_words}", f"-Pdesign_checks.VARIANT={variant}", "-o", binary]
    command += [f"+define+{d}" if sim == "verilator" else f"-D{d}" for d in defines]
    command += [f"-I{d}" for d in incdirs]
    command += sources + bench
    with open(os.path.join(out, "build.log"), "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=out)
        except OSError as error:
            log.write(f"{error}\n")
            return None, os.path.join(out, "build.log")
    if result.returncode != 0 or not os.path.exists(binary):
        return None, os.path.join(out, "build.log")
    with open(stamp, "w") as handle:
        handle.write(listing)
    return binary, None


def run_case(case, args, sources, work):
    name = os.path.splitext(os.path.basename(case))[0]
    out = os.path.join(work, name)
    os.makedirs(out, exist_ok=True)
    env = dict(os.environ, PYTHONPATH=os.path.join(ROOT, "model"))

    # A netlist is built for one variant and the product frame length, so the
    # case is rewritten to match it.
    if args.variant or args.frame_words:
        with open(case) as handle:
            rewritten = json.load(handle)
        if args.variant:
            rewritten["scenario"]["variant"] = args.variant
        if args.frame_words:
            rewritten["scenario"]["frame_words"] = args.frame_words
        case = os.path.join(out, "case.json")
        with open(case, "w") as handle:
            json.dump(rewritten, handle, indent=1)

    generated = subprocess.run([sys.executable, os.path.join(HERE, "gen_scenario.py"), case, "-o", out],
                               capture_output=True, text=True, env=env)
    if generated.returncode != 0:
        return "error", f"stimulus generation failed: {generated.stderr.strip()}"
    with open(os.path.join(out, "build.txt")) as handle:
        variant, frame_words = (int(v) for v in handle.read().split())

    log_path = os.path.join(out, "observed.log")
    if args.checks_only:
        if not os.path.exists(log_path):
            return "error", f"--checks-only needs an earlier run's {log_path}"
        seconds = 0.0
    else:
        binary, failed_log = build(args.sim, sources, variant, frame_words, args.define, work, args.coverage,
                                   args.watch, args.incdir)
        if binary is None:
            return "error", f"build failed, see {failed_log}"

        with open(os.path.join(out, "plusargs.txt")) as handle:
            plusargs = handle.read().split()
        command = [binary] + plusargs if args.sim == "verilator" else ["vvp", "-n", binary] + plusargs
        if args.coverage:
            command.append(f"+verilator+coverage+file+{os.path.join(out, 'coverage.dat')}")
        if os.path.exists(log_path):
            os.remove(log_path)
        started = time.time()
        try:
            with open(os.path.join(out, "sim.log"), "w") as sim_log:
                simulated = subprocess.run(command, stdout=sim_log, stderr=subprocess.STDOUT, cwd=out,
                                           timeout=args.wall_limit)
        except subprocess.TimeoutExpired:
            return "error", f"simulation passed the wall-clock limit of {args.wall_limit} s"
        except OSError as error:
            return "error", f"simulator did not start: {error}"
        seconds = time.time() - started
        if simulated.returncode != 0:
            return "error", f"simulator exit {simulated.returncode}, see {out}/sim.log"

    observed = os.path.join(out, "observed.json")
    scenario = os.path.join(out, "scenario.json")
    converted = subprocess.run([sys.executable, os.path.join(HERE, "observed.py"), "--log", log_path,
                                "--scenario", scenario, "--harness", os.path.join(out, "harness.json"),
                                "-o", observed], capture_output=True, text=True)
    notes = converted.stdout.strip().splitlines() + converted.stderr.strip().splitlines()
    with open(os.path.join(out, "observations.log"), "w") as handle:
        handle.write(converted.stdout + converted.stderr)

    checked = subprocess.run([sys.executable, "-m", "gisors_model.check", "--scenario", scenario,
                              "--observed", observed], capture_output=True, text=True, env=env)
    with open(os.path.join(out, "check.log"), "w") as handle:
        handle.write(checked.stdout + checked.stderr)
    notes += [line for line in (checked.stdout + checked.stderr).strip().splitlines()][:20]
    # observations exit 3 when the bench's batch checks found a mismatch, which
    # is a verdict on the design like the model checker's exit 1
    if converted.returncode == 0 and checked.returncode == 0:
        verdict = "pass"
    elif converted.returncode in (0, 3) and checked.returncode in (0, 1):
        verdict = "mismatch"
    else:
        verdict = "error"
    summary = f"{seconds:.0f} s simulated, observations exit {converted.returncode}, check exit {checked.returncode}"
    return verdict, "\n    ".join([summary] + notes)


def known_failures(path=KNOWN_FAILURES):
    """Listed case names with their reasons. A line without a reason is an error."""
    listed = {}
    if not os.path.exists(path):
        return listed
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            name, _, reason = line.partition(" ")
            if not reason.strip():
                raise SystemExit(f"error: {path} line {number}: case {name} has no reason")
            listed[os.path.splitext(name)[0]] = reason.strip()
    return listed


def coverage_summary(work, cases):
    data = [os.path.join(work, os.path.splitext(os.path.basename(c))[0], "coverage.dat") for c in cases]
    missing = [d for d in data if not os.path.exists(d)]
    if missing:
        print(f"error: no coverage data for {len(missing)} cases, first {missing[0]}")
        return False
    info = os.path.join(work, "coverage.info")
    if subprocess.run(["verilator_coverage", "--write-info", info] + data).returncode != 0:
        print("error: the coverage data could not be merged")
        return False

    # Only rtl/ counts. The primitive models in sim/ecp5 and the bench are left out.
    totals = {}
    missed = {}
    current = None
    with open(info) as handle:
        for line in handle:
            if line.startswith("SF:"):
                current = os.path.relpath(line[3:].strip(), ROOT)
            elif line.startswith("DA:") and current and current.startswith("rtl/"):
                number, hits = (int(v) for v in line[3:].split(",")[:2])
                found, hit = totals.get(current, (0, 0))
                totals[current] = (found + 1, hit + (hits > 0))
                if hits == 0:
                    missed.setdefault(current, []).append(number)
    if not totals:
        print("error: the coverage data holds no line of rtl/")
        return False
    found = sum(f for f, _ in totals.values())
    hit = sum(h for _, h in totals.values())
    with open(os.path.join(work, "uncovered.txt"), "w") as handle:
        for name in sorted(missed):
            handle.write(f"{name}: {' '.join(str(n) for n in sorted(missed[name]))}\n")
    for name, (f, h) in sorted(totals.items()):
        print(f"  {name}: {h}/{f} lines ({100.0 * h / f:.1f} %)")
    print(f"line coverage of rtl/: {hit}/{found} ({100.0 * hit / max(found, 1):.1f} %), "
          f"uncovered lines in {os.path.join(work, 'uncovered.txt')}")
    return True


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="+")
    parser.add_argument("--sim", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--dut", nargs="*", help="design sources in place of the repository's")
    parser.add_argument("--define", action="append", default=[], help="macro for the testbench build")
    parser.add_argument("--incdir", action="append", default=[], help="include folder for the testbench build")
    parser.add_argument("--variant", choices=("COUNT", "SUM"), help="run every case on this variant")
    parser.add_argument("--frame-words", type=int, help="run every case with frames of this many words")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "tb_top"))
    parser.add_argument("--wall-limit", type=int, default=900, help="seconds per simulation")
    parser.add_argument("--coverage", action="store_true", help="Verilator line coverage of the design")
    parser.add_argument("--watch", action="store_true",
                        help="fail on an unknown control output from 16 cycles after each reset (control_watch.sv)")
    parser.add_argument("--checks-only", action="store_true",
                        help="judge the observation logs of an earlier run of the cases again, without simulating")
    parser.add_argument("--report-only", action="store_true",
                        help="with --coverage, merge the data of earlier runs of the cases without running them")
    args = parser.parse_args(argv)

    sources = [os.path.abspath(f) for f in args.dut] if args.dut else design_sources()
    sources = sorted(sources, key=lambda name: not name.endswith("_pkg.sv"))
    if not any(os.path.basename(f) == "gisors_pkg.sv" for f in sources):
        sources.insert(0, os.path.join(ROOT, "rtl", "common", "gisors_pkg.sv"))
    missing = [f for f in sources if not os.path.exists(f)]
    if missing:
        print(f"error: missing sources {missing}")
        return 2
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)

    # Verilator 5.032 was seen to mis-simulate the register bus of this bench
    if args.sim == "verilator":
        version = verilator_version()
        if version is None or version < (5, 46):
            print(f"error: Verilator 5.046 or later is needed, found {version}")
            print("0 passed, 1 failed")
            return 2

    # A listed case must still fail, and only on the checker's verdict. One that
    # passes, or that fails to build or run, is a failure of the run.
    listed = known_failures()
    passed = failed = missed = 0

    # the bench's batch checks must reject every doctored input before they judge a run
    tested = subprocess.run([sys.executable, os.path.join(HERE, "observed.py"), "--self-test"],
                            capture_output=True, text=True)
    summary = (tested.stdout + tested.stderr).strip().splitlines()
    print(f"{'PASS' if tested.returncode == 0 else 'FAIL'} batch check self-test: "
          f"{summary[-1] if summary else 'no output'}", flush=True)
    failed += tested.returncode != 0
    for case in [] if args.report_only else args.cases:
        verdict, detail = run_case(case, args, sources, args.work)
        name = os.path.basename(case)
        reason = listed.get(os.path.splitext(name)[0])
        if reason is not None and verdict == "mismatch":
            print(f"LISTED MISS {name}: {reason}\n    {detail}", flush=True)
            missed += 1
        elif reason is not None and verdict == "pass":
            print(f"FAIL {name}: listed miss now passes, take it off the known failures\n    {detail}", flush=True)
            failed += 1
        else:
            print(f"{'PASS' if verdict == 'pass' else 'FAIL'} {name}: {detail}", flush=True)
            passed += verdict == "pass"
            failed += verdict != "pass"
    if args.coverage and not coverage_summary(args.work, args.cases):
        failed += 1
    print(f"{passed} passed, {failed} failed" + (f", {missed} listed misses" if missed else ""))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
