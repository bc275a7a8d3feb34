#!/usr/bin/env python3
"""Broken copies of the host utility for the end-to-end runner's own checks."""

import argparse
import os
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

COPIES = {
    # writes the table with the lost bins as zeros and exits 0
    "lost_bins_as_zero": [
        ("        missing = collector.missing()\n        if missing:\n            raise CheckFailed(f\"READ-AND-CLEAR",
         "        missing = collector.missing()\n        if missing and False:\n            raise CheckFailed(f\"READ-AND-CLEAR"),
        ("[collector.values[b] for b in range(size)]", "[collector.values.get(b, (0, 0)) for b in range(size)]"),
    ],
    # names the bins one packet's worth off
    "lost_bins_misnamed": [
        ("lost bins {describe_ranges(missing)}", "lost bins {describe_ranges([(f + 1, c) for f, c in missing])}"),
    ],
    # sends CLEAR after its READ-AND-CLEAR and ignores the answer
    "clear_after_read_clear": [
        ("        result = device.read_clear(args.batch)\n",
         "        result = device.read_clear(args.batch)\n        device._command(\"CLEAR\", args.batch)\n"),
    ],
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("copy", choices=sorted(COPIES))
    parser.add_argument("folder", help="gets host/gisors_host.py and a link to model/")
    args = parser.parse_args()
    with open(os.path.join(ROOT, "host", "gisors_host.py")) as handle:
        text = handle.read()
    for old, new in COPIES[args.copy]:
        if text.count(old) != 1:
            sys.exit(f"{args.copy}: {old.strip()[:60]!r} found {text.count(old)} times")
        text = text.replace(old, new)
    os.makedirs(os.path.join(args.folder, "host"), exist_ok=True)
    link = os.path.join(args.folder, "model")
    if not os.path.exists(link):
        os.symlink(os.path.join(ROOT, "model"), link)
    path = os.path.join(args.folder, "host", "gisors_host.py")
    with open(path, "w") as handle:
        handle.write(text)
    print(path)


if __name__ == "__main__":
    main()
