#!/usr/bin/env python3
"""Full-rate runs of the top-level testbench with queue fill monitors, and their figures."""

import argparse
import concurrent.futures
import glob
import importlib.util
import json
import os
import sys
import time
import types

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))

spec = importlib.util.spec_from_file_location("top_run", os.path.join(ROOT, "tb", "top", "run.py"))
top_run = importlib.util.module_from_spec(spec)
spec.loader.exec_module(top_run)

# The monitor is bound into tb_top, so the top-level bench itself is unchanged.
top_run.BENCH = top_run.BENCH + [os.path.join(HERE, "rate_monitor.sv")]

WORD_RATE = 150e6
PAUSE_ON_USED = 1024 - 512
SKID_WORDS = 343
RATE_MARGIN = 0.999


def parse_monitor(path):
    links, banks, window, end = {}, {}, None, None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "link" and len(fields) == 10 and fields[1] in ("a", "b"):
                links[fields[1]] = {"peak": int(fields[3]), "at_ns": float(fields[5]),
                                    "committed_peak": int(fields[7]), "steady_peak": int(fields[9])}
            elif fields[0] == "bank" and len(fields) == 10:
                banks[int(fields[1])] = {"peak": int(fields[3]), "at_ns": float(fields[5]),
                                         "full_cycles": int(fields[7]), "window_writes": int(fields[9])}
            elif fields[0] == "window" and len(fields) == 3:
                window = (float(fields[1]), float(fields[2]))
            elif fields[0] == "end" and len(fields) == 2:
                end = float(fields[1])
            else:
                raise ValueError(f"unparsed monitor line {line.strip()!r}")
    if set(links) != {"a", "b"} or set(banks) != set(range(8)) or window is None or end is None:
        raise ValueError("monitor report incomplete")
    for bank in banks.values():
        bank["entries_per_s"] = bank["window_writes"] / ((window[1] - window[0]) * 1e-9)
    return links, banks, end


def parse_observed(path):
    commits = {"a": [], "b": []}
    pause = {"a": [], "b": []}
    responses = {}
    payloads = []
    done = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "commit":
                commits[fields[1]].append(float(fields[2]))
            elif fields[0] == "pause":
                pause[fields[1]].append((float(fields[3]), fields[2]))
            elif fields[0] == "response" and fields[3] != "none":
                responses[int(fields[1])] = (float(fields[2]), int(fields[3]))
            elif fields[0] == "payload":
                payloads.append(float(fields[1]))
            elif fields[0] == "done":
                done = float(fields[1])
    return commits, pause, responses, payloads, done


def pause_time(changes, start, end):
    # time with the pin high after the link's first commit
    total, longest, count = 0.0, 0.0, 0
    level, since = "0", start
    for t, value in changes:
        if t < start:
            level = value
            continue
        if level == "1":
            total += t - since
            longest = max(longest, t - since)
        if value == "1" and level != "1":
            count += 1
        level, since = value, max(t, start)
    if level == "1":
        total += end - since
        longest = max(longest, end - since)
    return total, longest, count


def analyse(out, case):
    scenario = case["scenario"]
    variant = scenario["variant"]
    harness = case["harness"]
    steps = scenario["steps"]
    figures = {"case": os.path.basename(out), "variant": variant, "problems": []}
    problems = figures["problems"]

    try:
        links, banks, _ = parse_monitor(os.path.join(out, "rate_monitor.log"))
    except (OSError, ValueError) as error:
        problems.append(f"monitor: {error}")
        return figures
    commits, pause, responses, payloads, done = parse_observed(os.path.join(out, "observed.log"))
    if done is None:
        problems.append("observed log has no done line")
        return figures

    # rate over the run, from the commit times at the shell to core port
    frame_words = scenario["frame_words"]
    keys_per_frame = (frame_words - 2) // (2 if variant == "SUM" else 1)
    nominal = WORD_RATE * keys_per_frame / frame_words
    expect_pause = harness.get("expect_pause", {})
    figures["links"] = {}
    for link in ("a", "b"):
        times = commits[link]
        entry = {"frames": len(times), "fifo_peak": links[link]["peak"], "fifo_peak_ns": links[link]["at_ns"],
                 "committed_peak": links[link]["committed_peak"], "steady_peak": links[link]["steady_peak"]}
        if len(times) >= 2:
            span = (times[-1] - times[0]) * 1e-9
            entry["keys_per_s"] = (len(times) - 1) * keys_per_frame / span
            entry["span_us"] = span * 1e6
        first = times[0] if times else 0.0
        entry["pause_ns"], entry["pause_longest_ns"], entry["pause_count"] = pause_time(pause[link], first, done)
        figures["links"][link] = entry

        if len(times) < 2:
            problems.append(f"link {link}: fewer than two commits")
        elif expect_pause.get(link) is False and entry["keys_per_s"] < RATE_MARGIN * nominal:
            problems.append(f"link {link}: {entry['keys_per_s'] / 1e6:.3f} M/s, below "
                            f"{RATE_MARGIN * nominal / 1e6:.3f}")
        if expect_pause.get(link) is False and entry["pause_count"]:
            problems.append(f"link {link}: pause asserted {entry['pause_count']} times")
        if entry["fifo_peak"] > PAUSE_ON_USED + SKID_WORDS:
            problems.append(f"link {link}: FIFO peak {entry['fifo_peak']} beyond the skid budget")

    figures["banks"] = {str(b): banks[b] for b in range(8)}

    # SWAP-to-SWAP periods with a whole READ-AND-CLEAR between them
    swaps, reads = [], []
    for index, step in enumerate(steps):
        if step["do"] == "command" and index in responses and responses[index][1] == 0:
            (swaps if step["op"] == "SWAP" else reads).append((responses[index][0], index, step["op"]))
    periods = []
    for (t0, i0, _), (t1, i1, _) in zip(swaps, swaps[1:]):
        between = [r for r in reads if i0 < r[1] < i1 and r[2] == "READ_AND_CLEAR"]
        if between:
            packets = [p for p in payloads if between[0][0] < p < t1]
            periods.append({"from_step": i0, "to_step": i1, "period_us": (t1 - t0) / 1000.0,
                            "packets": len(packets),
                            "series_us": (packets[-1] - between[0][0]) / 1000.0 if packets else None,
                            "traffic": all(commits[link] and commits[link][-1] > t1 for link in ("a", "b"))})
    figures["swap_periods"] = periods

    # each READ-AND-CLEAR series, from the command's answer to its last packet
    commands = sorted(swaps + reads)
    series = []
    for position, (t0, index, op) in enumerate(commands):
        if op != "READ_AND_CLEAR":
            continue
        until = commands[position + 1][0] if position + 1 < len(commands) else done
        packets = [p for p in payloads if t0 < p < until]
        series.append({"step": index, "packets": len(packets),
                       "series_us": (packets[-1] - t0) / 1000.0 if packets else None})
    figures["read_series"] = series
    return figures


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "rates"))
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--wall-limit", type=int, default=5400, help="seconds per simulation")
    parser.add_argument("--analyse-only", action="store_true", help="figures of earlier runs of the cases")
    args = parser.parse_args(argv)

    cases = args.cases or sorted(glob.glob(os.path.join(ROOT, "tests", "cases", "rate", "*.json")))
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    sources = top_run.design_sources()
    options = types.SimpleNamespace(sim="verilator", variant=None, frame_words=None, define=[], incdir=[],
                                    coverage=False, watch=False, checks_only=False, wall_limit=args.wall_limit)
    loaded = {}
    for case in cases:
        with open(case) as handle:
            loaded[case] = json.load(handle)

    # One build per variant before the runs, so that parallel runs never build.
    if not args.analyse_only:
        version = top_run.verilator_version()
        if version is None or version < (5, 46):
            print(f"error: Verilator 5.046 or later is needed, found {version}")
            print(f"0 passed, {len(cases)} failed")
            return 2
        for variant, frame_words in sorted({(c["scenario"]["variant"], c["scenario"]["frame_words"])
                                            for c in loaded.values()}):
            binary, failed_log = top_run.build("verilator", sources, 1 if variant == "SUM" else 0, frame_words,
                                               [], work)
            if binary is None:
                print(f"error: build failed, see {failed_log}")
                print(f"0 passed, {len(cases)} failed")
                return 1

    def one(case):
        started = time.time()
        out = os.path.join(work, os.path.splitext(os.path.basename(case))[0])
        earlier = {}
        if args.analyse_only:
            # the verdict and wall-clock time of the run are kept
            try:
                with open(os.path.join(out, "figures.json")) as handle:
                    earlier = json.load(handle)
            except (OSError, json.JSONDecodeError):
                pass
            ok, detail = earlier.get("check_passed", False), earlier.get("detail", "no earlier run")
        else:
            ok, detail = top_run.run_case(case, options, sources, work)
        wall = time.time() - started
        figures = analyse(out, loaded[case])
        if args.analyse_only:
            if "wall_s" in earlier:
                figures["wall_s"] = earlier["wall_s"]
        else:
            figures["wall_s"] = wall
        figures["check_passed"] = ok
        figures["detail"] = detail
        with open(os.path.join(out, "figures.json"), "w") as handle:
            json.dump(figures, handle, indent=1)
        return case, ok and not figures["problems"], figures

    passed = failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        for case, ok, figures in pool.map(one, cases):
            name = os.path.basename(case)
            print(f"{'PASS' if ok else 'FAIL'} {name}: {figures['detail']}")
            for problem in figures["problems"]:
                print(f"    {problem}")
            unit = "records" if figures["variant"] == "SUM" else "keys"
            for link, entry in figures.get("links", {}).items():
                rate = entry.get("keys_per_s", 0.0) / 1e6
                print(f"    link {link}: {entry['frames']} frames, {rate:.3f} M {unit}/s, FIFO peak "
                      f"{entry['fifo_peak']} words (committed {entry['committed_peak']}, steady "
                      f"{entry['steady_peak']}), pause {entry['pause_count']} times, "
                      f"{entry['pause_ns'] / 1000.0:.1f} us")
            if "banks" in figures:
                banks = [figures["banks"][str(b)] for b in range(8)]
                print("    bank FIFO peaks " + " ".join(str(b["peak"]) for b in banks)
                      + ", full cycles " + " ".join(str(b["full_cycles"]) for b in banks)
                      + ", M entries/s " + " ".join(f"{b['entries_per_s'] / 1e6:.2f}" for b in banks))
            for period in figures.get("swap_periods", []):
                print(f"    SWAP step {period['from_step']} to {period['to_step']}: {period['period_us']:.1f} us, "
                      f"{period['packets']} packets, traffic throughout {period['traffic']}")
            for read in figures.get("read_series", []):
                print(f"    READ-AND-CLEAR step {read['step']}: {read['packets']} packets in {read['series_us']:.1f} us")
            if "wall_s" in figures:
                print(f"    wall clock {figures['wall_s']:.0f} s")
            passed += ok
            failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
