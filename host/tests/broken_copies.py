#!/usr/bin/env python3
"""Runs the host tests on broken copies of gisors_host.py. Each copy must fail them."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
UTILITY = ROOT / "host" / "gisors_host.py"
TESTS = ["host/tests/test_gisors_host_window.py", "host/tests/test_gisors_host_update.py",
         "host/tests/test_gisors_host_tables.py"]

COPIES = {
    "program sent while the last write is unanswered": [
        ("        self._checked_window(writes)\n",
         "        self._checked_window(writes[:-1])\n"
         "        self._send(packets.request(self._new_tag(), *writes[-1]))\n"),
    ],
    "window returns before its last answer": [
        ("        while oldest < len(requests):\n", "        while oldest < len(requests) - 1:\n"),
        ("zip(requests, answers)", "zip(requests, [answer or (OK, 0) for answer in answers])"),
        ("return [value for _, value in answers]", "return [(answer or (OK, 0))[1] for answer in answers]"),
    ],
    "window slides past an unanswered request": [
        ("following < len(requests) and following < oldest + window",
         "following < len(requests) and len(flight) < window"),
    ],
    "each window reuses the tags of the last one": [
        ("                tag = self._new_tag()\n                flight[tag]",
         "                tag = (self.tag + 1 + following) & 0xFFFF\n                flight[tag]"),
    ],
    "status 3 taken as the answer": [
        ('            if answer["status"] == NOT_READY:\n                now',
         '            if answer["status"] == NOT_READY and False:\n                now'),
    ],
    "default window 1": [
        ("\nWINDOW = 4\n", "\nWINDOW = 1\n"),
    ],
    "window of 8, past the replay store": [
        ("\nREPLAY_ENTRIES = 4\nWINDOW = 4\n", "\nREPLAY_ENTRIES = 8\nWINDOW = 8\n"),
    ],
    "no repair after a read-back difference": [
        ("\nREPAIRS = 2\n", "\nREPAIRS = 0\n"),
    ],
    "refused copy of a READ-AND-CLEAR taken as its outcome": [
        ('if refused and (op != "READ_AND_CLEAR" or status == BAD_ADDRESS):', "if refused:"),
    ],
}


def run_tests(utility, tests):
    environment = dict(os.environ, GISORS_HOST_MODULE=str(utility), PYTHONDONTWRITEBYTECODE="1")
    run = subprocess.run([sys.executable, "-m", "pytest", "-q", "-p", "no:cacheprovider", *tests],
                         cwd=ROOT, env=environment, capture_output=True, text=True)
    summary = run.stdout.strip().splitlines()[-1] if run.stdout.strip() else "no output"
    failed = sorted(set(re.findall(r"^FAILED \S+::(\S+)", run.stdout, re.MULTILINE)))
    return run.returncode, summary, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tests", nargs="+", default=TESTS, help="test files, relative to the repository")
    args = parser.parse_args()
    source = UTILITY.read_text()
    good = True

    code, summary, _ = run_tests(UTILITY, args.tests)
    print(f"unchanged utility: {summary}")
    if code != 0:
        print("the unchanged utility must pass")
        good = False

    with tempfile.TemporaryDirectory() as work:
        for name, edits in COPIES.items():
            text = source
            for old, new in edits:
                if text.count(old) != 1:
                    print(f"{name}: cannot be made, {old.strip()!r} found {text.count(old)} times")
                    good = False
                    break
                text = text.replace(old, new)
            else:
                copy = Path(work) / "gisors_host.py"
                copy.write_text(text)
                code, summary, failed = run_tests(copy, args.tests)
                caught = code == 1 and failed
                print(f"{name}: {'caught' if caught else 'SURVIVED'}, {summary}")
                for test in failed:
                    print(f"    {test}")
                good = good and bool(caught)

    print("broken_copies: PASS" if good else "broken_copies: FAIL")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
