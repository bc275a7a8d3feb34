#!/usr/bin/env python3
"""Counts the register requests of a field update against the stand-in device."""

import argparse
import importlib.util
import random
import sys
import time
from collections import Counter
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(HERE))

from gisors_model.packets import OP_READ, OP_WRITE  # noqa: E402
from standin import (FLASH_COMMAND, FLASH_LENGTH, FLASH_SIZE, FLASH_STATUS, GOLDEN_ADDR,  # noqa: E402
                     PAGE_FIRST, PAGE_LAST, VARIANT_START, StandIn)

OPCODE_NAMES = {0x02: "program", 0x03: "read", 0x06: "write enable", 0xD8: "erase"}
RECENT = 64
KINDS = ["page-buffer write", "page-buffer read", "flash length", "write enable", "program", "erase",
         "read", "flash status", "other"]


def load_host():
    spec = importlib.util.spec_from_file_location("gisors_host", ROOT / "host" / "gisors_host.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def kind(entry):
    if PAGE_FIRST <= entry.addr <= PAGE_LAST:
        return "page-buffer write" if entry.op == OP_WRITE else "page-buffer read"
    if entry.addr == FLASH_LENGTH and entry.op == OP_WRITE:
        return "flash length"
    if entry.addr == FLASH_COMMAND and entry.op == OP_WRITE:
        return OPCODE_NAMES.get(entry.data >> 24, "other")
    if entry.addr == FLASH_STATUS and entry.op == OP_READ:
        return "flash status"
    return "other"


def synthetic_flash(length, seed):
    """A 16 MB flash file whose variant range holds length bytes from 0x000100 with no blank page."""
    flash = bytearray(b"\xff") * FLASH_SIZE
    body = bytearray(random.Random(seed).randbytes(length - VARIANT_START))
    body[:2] = b"\xff\x00"
    body[-1] = 0x5A
    flash[VARIANT_START:length] = body
    return bytes(flash)


def measure(host, flash, window, round_trip):
    with StandIn(image="golden", response_delay=round_trip) as standin:
        standin.write_flash(GOLDEN_ADDR, flash[GOLDEN_ADDR:])
        device = host.Device(address="127.0.0.1", port=standin.port, timeout=0.2, wait_limit=30.0)
        start = time.monotonic()
        with device:
            summary = device.update(flash, window=window)
        seconds = time.monotonic() - start
        if standin.flash[:GOLDEN_ADDR] != flash[:GOLDEN_ADDR] or standin.boot_id != 0:
            raise RuntimeError("the stand-in does not hold the image after the update")

        # Tags wrap after 65,536 requests, so a resend is told by its tag among the last few arrivals
        counts = Counter()
        recent = []
        for entry in standin.arrivals:
            if entry.tag not in recent:
                counts[kind(entry)] += 1
            recent = (recent + [entry.tag])[-RECENT:]
        return summary, counts, len(standin.arrivals), seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flash", action="append", default=[], help="flash file of make flash")
    parser.add_argument("--length", action="append", default=[], type=lambda text: int(text, 0),
                        help="end of a synthetic variant image, for example 0x228308")
    parser.add_argument("--window", action="append", type=int, help="window sizes (default 1 and 4)")
    parser.add_argument("--round-trip", type=float, default=0.0,
                        help="seconds the stand-in holds every response, for the round trip of a link")
    args = parser.parse_args()
    host = load_host()
    cases = [(path, Path(path).read_bytes()) for path in args.flash]
    cases += [(f"synthetic, ends at 0x{length:06x}", synthetic_flash(length, length)) for length in args.length]
    if not cases:
        parser.error("give --flash or --length")
    for name, flash in cases:
        if not host.is_flash_image(flash):
            raise SystemExit(f"{name}: {len(flash)} bytes is no flash image")
        for window in args.window or [1, 4]:
            summary, counts, datagrams, seconds = measure(host, flash, window, args.round_trip)
            parts = ", ".join(f"{label} {counts[label]}" for label in KINDS if counts[label])
            print(f"{name}: window {window}: {summary['bytes']} bytes, {summary['pages']} pages programmed, "
                  f"{summary['blocks']} blocks, {sum(counts.values())} requests, {datagrams} datagrams, "
                  f"{seconds:.1f} s with a round trip of {args.round_trip * 1e6:.0f} us")
            print(f"    {parts}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
