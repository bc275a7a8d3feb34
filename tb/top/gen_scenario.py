#!/usr/bin/env python3
"""Turn a top-level test case into the testbench's stimulus files and the model's scenario."""

import argparse
import json
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

from gisors_model import frame as model_frame  # noqa: E402
from gisors_model.batch import DOMAINS, State, command_word  # noqa: E402
from gisors_model.scenario import HOSTS, STATES, ScenarioError, expand, reset_domains  # noqa: E402

LOSS_KINDS = {"stop": 0, "dropout": 1, "glitch": 2}
# Jitter defaults are the link budget's assumed figures: 200 ps peak to peak
# on the data and 100 ps on the forwarded clock, drawn uniformly.
LINK_DEFAULTS = {
    "a": {"ppm": 80.0, "skew_ui": 1.0, "clock_skew_ui": 0.0, "jitter_ui": 0.06, "clock_jitter_ui": 0.03,
          "reaction_words": 64, "ignore_pause": False, "seed": 11},
    "b": {"ppm": -60.0, "skew_ui": 1.0, "clock_skew_ui": 0.0, "jitter_ui": 0.06, "clock_jitter_ui": 0.03,
          "reaction_words": 64, "ignore_pause": False, "seed": 23},
}
HARNESS_KEYS = {"links", "host_ppm", "osc_ppm", "timeout_us", "sealed_poll", "expect_pause", "expect_flash",
                "expect_reboot", "phy_int", "first_access_cycles", "preload_pause", "expect_record_bits",
                "expect_markers_at_bin_reset", "expect_split", "reset_fillers", "expect_button_pause"}


def crc32_msb_first(words):
    # Kept apart from the model's table-driven CRC so that the two are checked
    # against each other on every frame we send.
    crc = 0xFFFFFFFF
    for word in words:
        for bit in range(31, -1, -1):
            top = ((crc >> 31) ^ (word >> bit)) & 1
            crc = (crc << 1) & 0xFFFFFFFF
            if top:
                crc ^= 0x04C11DB7
    return crc


def frame_words_of(frame, variant, frame_words):
    frame_type = frame.get("type", 2 if variant == "SUM" else 1)
    words = model_frame.make_frame(frame["seq"], frame["payload"], frame_type, frame_words)
    if crc32_msb_first(words[:-1]) != words[-1]:
        raise SystemExit(f"CRC mismatch against the model on frame {frame['seq']}")
    if frame.get("corrupted"):
        words[-1] ^= 1
    return words


def write_link(path, frames, variant, frame_words):
    with open(path, "w") as out:
        for frame in frames:
            if frame.get("dropped"):
                continue
            words = frame_words_of(frame, variant, frame_words)
            flags = 1 if frame.get("corrupted") else 0
            out.write(f"F {frame['seq']:04x} {flags:x} {len(words)}")
            out.write("".join(f" {w:08x}" for w in words))
            out.write("\n")


def write_steps(path, scenario, fillers):
    frames = {link: scenario["links"][link]["frames"] for link in ("a", "b")}
    queued = {"a": 0, "b": 0}
    transmitted = {"a": 0, "b": 0}
    with open(path, "w") as out:
        for index, step in enumerate(scenario["steps"]):
            kind = step["do"]
            host = HOSTS.index(step.get("host", HOSTS[0]))
            if kind == "send":
                link = step["link"]
                chunk = frames[link][queued[link]:queued[link] + step["count"]]
                queued[link] += step["count"]
                transmitted[link] += sum(1 for f in chunk if not f.get("dropped"))
                out.write(f"{index} send {link} {transmitted[link]}\n")
            elif kind == "write":
                out.write(f"{index} write {step['addr']:x} {step['data']:x} {host}\n")
            elif kind == "read":
                out.write(f"{index} read {step['addr']:x} {host}\n")
            elif kind == "command":
                out.write(f"{index} command {command_word(step['op'], step['batch']):x} {host}\n")
            elif kind == "poll":
                out.write(f"{index} poll {int(STATES[step['state']])} {host} {step.get('every_ns', 1000)} "
                          f"{step.get('limit_us', 2000)}\n")
            elif kind == "reset":
                mask = sum(1 << DOMAINS.index(d) for d in reset_domains(step))
                out.write(f"{index} reset {mask} {fillers.get(index, 8)}\n")
            elif kind == "button":
                out.write(f"{index} button {step['ns']}\n")
            elif kind == "link_loss":
                out.write(f"{index} link_loss {step['link']} {LOSS_KINDS[step['kind']]}\n")
            elif kind == "wait":
                out.write(f"{index} wait {step['ns']}\n")
            elif kind == "preload":
                out.write(f"{index} preload {len(step['bins'])}")
                out.write("".join(f" {b} {c:x} {s:x}" for b, c, s in step["bins"]))
                out.write("\n")
            else:
                out.write(f"{index} {kind}\n")
        out.write("-1 end\n")


def plusargs(harness, out_dir):
    args = [
        f"+steps={os.path.join(out_dir, 'steps.txt')}",
        f"+observed_log={os.path.join(out_dir, 'observed.log')}",
        f"+timeout_us={harness.get('timeout_us', 5000)}",
        f"+host_ppm={harness.get('host_ppm', 30.0)}",
        f"+osc_ppm={harness.get('osc_ppm', 0.0)}",
    ]
    if "preload_pause" in harness:
        step, link, value = harness["preload_pause"]
        args += [f"+pause_preload_step={step}", f"+pause_preload_link={'ab'.index(link)}",
                 f"+pause_preload_value={value:x}"]
    if harness.get("phy_int", False):
        args.append("+phy_int")
    if harness.get("sealed_poll", True):
        args.append(f"+sealed_state={int(State.SEALED)}")
        args.append(f"+clean_state={int(State.CLEAN)}")
    for link in ("a", "b"):
        given = harness.get("links", {}).get(link, {})
        unknown = set(given) - set(LINK_DEFAULTS[link])
        if unknown:
            raise SystemExit(f"harness link {link}: unknown keys {sorted(unknown)}")
        settings = dict(LINK_DEFAULTS[link], **given)
        args += [
            f"+link_{link}_stim={os.path.join(out_dir, f'link_{link}.txt')}",
            f"+link_{link}_ppm={settings['ppm']}",
            f"+link_{link}_skew_ui={settings['skew_ui']}",
            f"+link_{link}_clock_skew_ui={settings['clock_skew_ui']}",
            f"+link_{link}_jitter_ui={settings['jitter_ui']}",
            f"+link_{link}_clock_jitter_ui={settings['clock_jitter_ui']}",
            f"+link_{link}_reaction={settings['reaction_words']}",
            f"+link_{link}_seed={settings['seed']}",
        ]
        if settings["ignore_pause"]:
            args.append(f"+link_{link}_ignore_pause")
    return args


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", help="test case JSON with 'harness' and 'scenario'")
    parser.add_argument("-o", "--out", required=True, help="output directory")
    args = parser.parse_args(argv)

    try:
        with open(args.case) as handle:
            case = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        print(f"error: {args.case}: {error}", file=sys.stderr)
        return 2
    if set(case) != {"harness", "scenario"}:
        print(f"error: {args.case}: needs exactly 'harness' and 'scenario'", file=sys.stderr)
        return 2
    harness = case["harness"]
    unknown = set(harness) - HARNESS_KEYS
    if unknown:
        print(f"error: {args.case}: unknown harness keys {sorted(unknown)}", file=sys.stderr)
        return 2
    try:
        scenario = expand(case["scenario"])
    except ScenarioError as error:
        print(f"error: {args.case}: {error}", file=sys.stderr)
        return 2

    out_dir = os.path.abspath(args.out)
    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "scenario.json"), "w") as handle:
        json.dump(case["scenario"], handle, indent=1)
    for link in ("a", "b"):
        write_link(os.path.join(out_dir, f"link_{link}.txt"), scenario["links"][link]["frames"],
                   scenario["variant"], scenario["frame_words"])
    fillers = {step: count for step, count in harness.get("reset_fillers", [])}
    write_steps(os.path.join(out_dir, "steps.txt"), scenario, fillers)
    with open(os.path.join(out_dir, "plusargs.txt"), "w") as handle:
        handle.write("\n".join(plusargs(harness, out_dir)) + "\n")
    with open(os.path.join(out_dir, "harness.json"), "w") as handle:
        json.dump(harness, handle, indent=1)
    with open(os.path.join(out_dir, "build.txt"), "w") as handle:
        variant = 1 if scenario["variant"] == "SUM" else 0
        handle.write(f"{variant} {scenario['frame_words']}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
