#!/usr/bin/env python3
"""End-to-end runs of the host utility against the top level in Verilator, through a UDP bridge."""

import argparse
import contextlib
import fcntl
import glob
import json
import os
import socket
import struct
import subprocess
import sys
import time

sys.dont_write_bytecode = True

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_scenario  # noqa: E402
from gisors_model.bins import FILTER_RESET, Filter, bin_count, full_mask, removed, table, variant_code  # noqa: E402
from gisors_model.packets import BINS_PER_PACKET  # noqa: E402
from gisors_model.scenario import XorShift, expand  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases", "e2e")
BENCH = ["link_sender.sv", "rgmii_host.sv", "spi_flash.sv", "bridge_host.sv", "tb_e2e.sv", "udp_bridge.cpp"]
STOP_WORD = b"gisors-e2e stop"
FAULTS_WORD = b"gisors-e2e faults on"
ID_WORD = 0x47485354
GOLDEN_VARIANT = 15
VARIANT_NAMES = {0: "COUNT", 1: "SUM", GOLDEN_VARIANT: "golden"}
FILTER_MODES = {"off": 0, "inside": 1, "outside": 2}

# PROGRAMN against the accepted reboot write, in ctrl cycles of 20 ns
CTRL_NS = 20.0
REBOOT_DELAY = 65536
REBOOT_PULSE = 1024
REBOOT_ADDR = 0x0060
GOLDEN_ADDR = 0x800000
FLASH_BYTES = 0x1000000
BLOCK = 1 << 16

# Head of the golden image as the flash model holds it before every update
# run. The bench cannot load a bitstream, so these bytes stand for the image.
GOLDEN_HEAD = bytes.fromhex("ffffbdb347434f4c44454e3100000001")

FAULT_KEYS = ("loss", "duplicate", "delay", "reorder", "delay_min_ms", "delay_max_ms", "hold_ms")
KIND_KEYS = ("aim", "spare")
DIRECTIONS = ("to_device", "to_host")

# Kinds of datagram as the bridge names them (udp_bridge.cpp)
DATAGRAM_KINDS = ("page_write", "page_read", "program", "erase", "write_enable", "flash_read", "flash_command",
                  "length", "flash_status", "reboot", "swap", "read", "read_clear", "clear", "command", "core_read",
                  "core_write", "shell_read", "shell_write", "result", "other")
LATE_ACTIONS = ("late_writes", "late_answered", "late_results")
EVENT_ACTIONS = ("loss", "duplicate") + LATE_ACTIONS


class RunFailed(Exception):
    pass


# Cases

CASE_KEYS = {
    "batch": ({"kind", "map", "read", "harness", "scenario"}, {"filter", "faults", "utility"}),
    "golden": ({"kind", "image_bytes", "image_seed", "blank_pages", "old_bytes", "old_seed", "dump_bytes",
                "timeout_us"}, {"faults", "utility"}),
    "update": ({"kind", "variant", "image_bytes", "image_seed", "blank_pages", "old_bytes", "old_seed",
                "timeout_us"}, {"faults", "utility"}),
}


def split_name(name):
    """A run is a case name or file, with @SEED for one seed of its list."""
    base, _, seed = name.rpartition("@") if "@" in os.path.basename(name) else (name, "", "")
    if seed and not seed.isdigit():
        raise RunFailed(f"run {name!r}: the seed after @ must be a number")
    return base, (int(seed) if seed else None)


def case_path(name):
    base, _ = split_name(name)
    return base if base.endswith(".json") else os.path.join(CASES, f"{base}.json")


def case_name(name):
    base, seed = split_name(name)
    stem = os.path.splitext(os.path.basename(base))[0]
    return stem if seed is None else f"{stem}@{seed}"


def load_case(name):
    path = case_path(name)
    try:
        with open(path) as handle:
            case = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        raise RunFailed(f"case file: {error}")
    kind = case.get("kind")
    if kind not in CASE_KEYS:
        raise RunFailed(f"case file {path}: kind {kind!r} is none of {sorted(CASE_KEYS)}")
    required, optional = CASE_KEYS[kind]
    missing = required - set(case)
    unknown = set(case) - required - optional
    if missing or unknown:
        raise RunFailed(f"case file {path}: missing keys {sorted(missing)}, unknown keys {sorted(unknown)}")
    if kind == "batch" and case["read"] not in ("read-clear", "read-then-clear"):
        raise RunFailed(f"case file {path}: read must be read-clear or read-then-clear")

    # One seed of the case's list, or its only seed
    faults = case.get("faults")
    _, seed = split_name(name)
    if faults is not None:
        seeds = faults.pop("seeds", None)
        if seeds is not None and ("seed" in faults or not seeds or not all(isinstance(s, int) for s in seeds)):
            raise RunFailed(f"case file {path}: give either seed or a list of seeds")
        if seed is not None and seed not in (seeds or [faults.get("seed")]):
            raise RunFailed(f"case file {path}: {seed} is not one of its seeds")
        if seeds is not None:
            faults["seed"] = seed if seed is not None else seeds[0]
            case["seeds"] = seeds
    elif seed is not None:
        raise RunFailed(f"case file {path} has no fault schedule for seed {seed}")
    return case


def expand_names(names):
    """Every seed of a case with a seed list is a run of its own."""
    runs = []
    for name in names:
        case = load_case(name)
        if split_name(name)[1] is None and len(case.get("seeds", [])) > 1:
            runs += [f"{name}@{seed}" for seed in case["seeds"]]
        else:
            runs.append(name)
    return runs


def builds_of(case):
    if case["kind"] == "batch":
        return [(variant_code(case["scenario"]["variant"]), case["scenario"]["frame_words"])]
    if case["kind"] == "golden":
        return [(GOLDEN_VARIANT, 256)]
    return [(variant_code(case["variant"]), 32), (GOLDEN_VARIANT, 256)]


def key_filter(case):
    given = case.get("filter")
    if given is None:
        return FILTER_RESET
    return Filter(given["low"], given["high"], FILTER_MODES[given["mode"]])


# Fault schedule: the case's, with the command line's items on top. Random
# faults can be aimed at kinds of datagram (aim) or kept off them (spare), and
# an event aims one fault at the n-th datagram of a kind.

def parse_event(value):
    parts = value.split(":") if isinstance(value, str) else [str(part) for part in value]
    late = len(parts) == 5 and parts[3] in LATE_ACTIONS
    if (len(parts) not in (4, 5) or parts[0] not in DIRECTIONS or parts[1] not in DATAGRAM_KINDS
            or not parts[2].isdigit() or int(parts[2]) < 1 or parts[3] not in EVENT_ACTIONS
            or late != (len(parts) == 5) or (late and (parts[0] != "to_device" or not parts[4].isdigit()))):
        raise RunFailed(f"fault event {value!r}: expected <direction>:<kind>:<n>:<loss|duplicate> or "
                        f"to_device:<kind>:<n>:<{'|'.join(LATE_ACTIONS)}>:<count>")
    return ":".join(parts)


def parse_kinds(name, value):
    names = value.split("+") if isinstance(value, str) else list(value)
    if not names or any(kind not in DATAGRAM_KINDS for kind in names):
        raise RunFailed(f"fault item {name}: kinds {value!r}, expected some of {', '.join(DATAGRAM_KINDS)}")
    return "+".join(names)


def parse_fault_items(text):
    items = {}
    events = []
    for item in filter(None, text.split(",")):
        name, _, value = item.partition("=")
        direction, _, key = name.partition(".")
        try:
            if name == "seed":
                items["seed"] = int(value)
                continue
            if name == "event":
                events.append(parse_event(value))
                continue
            if direction in DIRECTIONS and key in KIND_KEYS:
                items[name] = parse_kinds(name, value)
                continue
            if direction in DIRECTIONS and key in FAULT_KEYS:
                items[name] = float(value)
                continue
        except ValueError:
            pass
        raise RunFailed(f"fault item {item!r}: expected seed=N, event=..., or "
                        f"<to_device|to_host>.<{'|'.join(FAULT_KEYS + KIND_KEYS)}>=X")
    return items, events


def fault_schedule(case, args):
    """The schedule as the bridge takes it, or None without one."""
    if args.no_faults:
        return None
    items = {}
    events = []
    given = case.get("faults")
    if given:
        if set(given) - {"seed", "events", *DIRECTIONS} or "seed" not in given:
            raise RunFailed(f"case faults: keys {sorted(given)}, expected seed, events and {' or '.join(DIRECTIONS)}")
        items["seed"] = given["seed"]
        for direction in DIRECTIONS:
            for key, value in given.get(direction, {}).items():
                if key == "delay_ms":
                    items[f"{direction}.delay_min_ms"], items[f"{direction}.delay_max_ms"] = value
                elif key in KIND_KEYS:
                    items[f"{direction}.{key}"] = parse_kinds(f"{direction}.{key}", value)
                elif key in FAULT_KEYS:
                    items[f"{direction}.{key}"] = value
                else:
                    raise RunFailed(f"case faults: unknown key {direction}.{key}")
        events += [parse_event(event) for event in given.get("events", [])]
    extra, extra_events = parse_fault_items(args.faults or "")
    items.update(extra)
    events += extra_events
    if args.fault_seed is not None:
        items["seed"] = args.fault_seed
    if not items and not events:
        return None
    if "seed" not in items:
        raise RunFailed("a fault schedule needs a seed")
    return ",".join([f"{name}={value}" for name, value in items.items()] + [f"event={e}" for e in events])


def schedule_events(schedule):
    return [item[len("event="):].split(":") for item in (schedule or "").split(",") if item.startswith("event=")]


# Build

def design_sources(golden):
    folders = ["rtl/common", "rtl/shell", "rtl/top"] + (["rtl/golden"] if golden else ["rtl/core"])
    files = []
    for folder in folders:
        files += sorted(glob.glob(os.path.join(ROOT, folder, "*.sv")))
    files += sorted(glob.glob(os.path.join(ROOT, "sim", "ecp5", "*.v")))
    return sorted(files, key=lambda name: not name.endswith("_pkg.sv"))


def build(variant, frame_words, work):
    golden = variant == GOLDEN_VARIANT
    out = os.path.join(work, f"verilator_v{variant}_f{frame_words}")
    os.makedirs(out, exist_ok=True)

    # Runs side by side share the binaries, so one build at a time per folder
    with open(os.path.join(out, "build.lock"), "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        return build_locked(variant, frame_words, out, golden)


def build_locked(variant, frame_words, out, golden):
    sources = design_sources(golden) + [os.path.join(HERE, name) for name in BENCH]
    binary = os.path.join(out, "obj_dir", "tb_e2e")
    stamp = os.path.join(out, "sources.txt")
    listing = "\n".join(sources) + "\n"
    newest = max(os.path.getmtime(f) for f in sources)
    if (os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == listing
            and os.path.getmtime(binary) > newest):
        return binary

    command = ["verilator", "--binary", "--timing", "-j", "3", "--timescale", "1ns/1ps",
               "--top-module", "tb_e2e", f"-GVARIANT={variant}", f"-GFRAME_WORDS={frame_words}",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ZERODLY", "-Wno-MULTIDRIVEN",
               "-Mdir", os.path.join(out, "obj_dir"), "-o", "tb_e2e"]
    if golden:
        command.append("+define+GISORS_GOLDEN")
    log_path = os.path.join(out, "build.log")
    print(f"  building {VARIANT_NAMES[variant]} with {frame_words}-word frames", flush=True)
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command + sources, stdout=log, stderr=subprocess.STDOUT, cwd=out)
        except OSError as error:
            raise RunFailed(f"verilator did not start: {error}")
    if result.returncode != 0 or not os.path.exists(binary):
        raise RunFailed(f"build failed, see {log_path}")
    with open(stamp, "w") as handle:
        handle.write(listing)
    return binary


# Simulation and utility processes

class Simulation:
    """The bench binary, its log and the bridge port."""

    def __init__(self, binary, plusargs, out, deadline):
        self.out = out
        self.log_path = os.path.join(out, "observed.log")
        self.deadline = deadline
        if os.path.exists(self.log_path):
            os.remove(self.log_path)
        self.sim_log = open(os.path.join(out, "sim.log"), "w")
        self.process = subprocess.Popen([binary] + plusargs, stdout=self.sim_log, stderr=subprocess.STDOUT, cwd=out)
        self.port = None

    def lines(self):
        try:
            with open(self.log_path) as handle:
                return handle.read().splitlines()
        except OSError:
            return []

    def wait_for(self, wanted, what):
        """The first log line that starts with wanted, or for which it is true,
        waiting while the simulation runs."""
        while True:
            for line in self.lines():
                if wanted(line) if callable(wanted) else line.startswith(wanted):
                    return line
            if self.process.poll() is not None:
                raise RunFailed(f"the simulation ended before {what}")
            if time.time() > self.deadline:
                raise RunFailed(f"wall-clock limit reached before {what}")
            time.sleep(0.5)

    def wait_ready(self):
        line = self.wait_for("bridge ready ", "the bridge was ready")
        self.port = int(line.split()[2])
        if self.port <= 0:
            errors = [text for text in self.lines() if text.startswith("error bridge")] or ["no error line"]
            raise RunFailed(f"the bridge did not open its socket: {errors[0]}")

    def send_word(self, word):
        with socket.socket(socket.AF_INET, socket.SOCK_DGRAM) as sock:
            sock.sendto(word, ("127.0.0.1", self.port))

    def wait_end(self, utility=None):
        """Waits for a run that ends by itself. It fails if the utility exits first."""
        while self.process.poll() is None:
            if utility and utility.poll() is not None:
                raise RunFailed(f"the utility exited with {utility.returncode} while the "
                                f"simulation in {os.path.basename(self.out)} still ran")
            if time.time() > self.deadline:
                raise RunFailed(f"wall-clock limit reached in {os.path.basename(self.out)}")
            time.sleep(0.2)
        self.sim_log.close()
        if self.process.returncode != 0:
            raise RunFailed(f"the simulation did not end cleanly, see {self.out}/sim.log")

    def stop(self):
        """Sends the stop word and waits for the bench to finish."""
        if self.process.poll() is None and self.port:
            self.send_word(STOP_WORD)
            try:
                self.process.wait(timeout=max(60.0, self.deadline - time.time()))
            except subprocess.TimeoutExpired:
                pass
        if self.process.poll() is None:
            self.process.kill()
            self.process.wait()
            self.sim_log.close()
            raise RunFailed("the simulation did not stop on the stop word and was killed")
        self.sim_log.close()
        if self.process.returncode != 0:
            raise RunFailed(f"the simulation did not end cleanly, see {self.out}/sim.log")

    def abort(self, error):
        """After a failure the bench is asked to stop first, so that its log is
        complete, and killed only if it does not."""
        ended = self.process.poll()
        if ended is None and self.port:
            self.send_word(STOP_WORD)
            try:
                self.process.wait(timeout=30.0)
            except subprocess.TimeoutExpired:
                pass
        if self.process.poll() is None:
            self.process.kill()
            self.process.wait()
        self.sim_log.close()
        if ended is not None:
            return RunFailed(f"{error} (the simulation had ended with exit {ended})")
        return error


class Utility:
    """The host utility as a command-line program, every call logged."""

    def __init__(self, path, port, settings, out, deadline):
        self.command = [sys.executable, path, "--device", "127.0.0.1", "--port", str(port),
                        "--timeout", str(settings["timeout"]), "--retries", str(settings["retries"]),
                        "--wait-limit", str(settings["wait_limit"])]
        self.deadline = deadline
        self.out = out
        self.log = open(os.path.join(out, "utility.log"), "w")
        self.env = dict(os.environ, PYTHONDONTWRITEBYTECODE="1")

    def note(self, command, code, seconds, text):
        self.log.write(f"$ {' '.join(command)}\n# exit {code} after {seconds:.1f} s\n{text}\n")
        self.log.flush()

    def run(self, *words, expect=0):
        command = self.command + list(words)
        started = time.time()
        try:
            result = subprocess.run(command, capture_output=True, text=True, env=self.env,
                                    timeout=max(1.0, self.deadline - started))
        except subprocess.TimeoutExpired:
            raise RunFailed(f"utility {' '.join(words)} still ran at the wall-clock limit")
        seconds = time.time() - started
        self.note(command, result.returncode, seconds, result.stdout + result.stderr)
        print(f"  {' '.join(words)}: exit {result.returncode}, {seconds:.1f} s", flush=True)
        if expect is None:
            return result
        if result.returncode != expect:
            last = (result.stderr.strip().splitlines() or ["no message"])[-1]
            raise RunFailed(f"utility {' '.join(words)} exit {result.returncode}, expected {expect}: {last}")
        return result.stdout

    def json(self, *words):
        text = self.run("--json", *words)
        try:
            return json.loads(text)
        except json.JSONDecodeError as error:
            raise RunFailed(f"utility --json {' '.join(words)} printed no JSON object: {error}")

    def start(self, *words):
        """A utility process that outlives one simulation, for the field update."""
        command = self.command + list(words)
        self.started = (command, time.time(), words)
        self.output = open(os.path.join(self.out, "utility_output.txt"), "w+")
        self.process = subprocess.Popen(command, stdout=self.output, stderr=subprocess.STDOUT, text=True,
                                        env=self.env)
        return self.process

    def finish(self, expect=0):
        command, started, words = self.started
        try:
            self.process.wait(timeout=max(1.0, self.deadline - time.time()))
        except subprocess.TimeoutExpired:
            self.process.kill()
            self.process.wait()
            raise RunFailed(f"utility {' '.join(words)} still ran at the wall-clock limit")
        seconds = time.time() - started
        self.output.seek(0)
        text = self.output.read()
        self.output.close()
        self.note(command, self.process.returncode, seconds, text)
        print(f"  {' '.join(words)}: exit {self.process.returncode}, {seconds:.1f} s", flush=True)
        if self.process.returncode != expect:
            last = (text.strip().splitlines() or ["no message"])[-1]
            raise RunFailed(f"utility {' '.join(words)} exit {self.process.returncode}, expected {expect}: {last}")
        return text

    def stop_running(self):
        if getattr(self, "process", None) and self.process.poll() is None:
            self.process.kill()
            self.process.wait()

    def close(self):
        self.stop_running()
        self.log.close()


def utility_settings(case, args):
    settings = {"timeout": 5.0, "retries": 10, "wait_limit": 600.0}
    settings.update(case.get("utility", {}))
    for name in settings:
        if getattr(args, name) is not None:
            settings[name] = getattr(args, name)
    return settings


def bridge_check(port, reads, writes=()):
    """A few requests of our own, so that a failure of the utility is not
    taken for a failure of the bridge."""
    with socket.socket(socket.AF_INET, socket.SOCK_DGRAM) as sock:
        sock.bind(("127.0.0.1", 0))
        sock.settimeout(10.0)

        def request(tag, op, addr, data=0):
            sock.sendto(struct.pack(">HHBBHI", 0x4748, tag, op, 0, addr, data), ("127.0.0.1", port))
            try:
                reply = sock.recv(64)
            except socket.timeout:
                raise RunFailed(f"bridge check: no answer to a request of 0x{addr:04x}")
            if len(reply) != 12:
                raise RunFailed(f"bridge check: answer of {len(reply)} bytes")
            magic, got_tag, got_op, status, got_addr, value = struct.unpack(">HHBBHI", reply)
            if (magic, got_tag, got_op, got_addr) != (0x4748, tag, op | 0x80, addr) or status != 0:
                raise RunFailed(f"bridge check: bad answer {reply.hex()} to 0x{addr:04x}")
            return value

        tag = 0x7E00
        for addr, value in writes:
            tag += 1
            request(tag, 2, addr, value)
            tag += 1
            if request(tag, 1, addr) != value:
                raise RunFailed(f"bridge check: 0x{addr:04x} does not read back 0x{value:x}")
        for addr, value in reads:
            tag += 1
            got = request(tag, 1, addr)
            if got != value:
                raise RunFailed(f"bridge check: 0x{addr:04x} reads 0x{got:x}, expected 0x{value:x}")


def start_run(binary, plusargs, out, deadline, reads, writes, schedule):
    """Starts a bench, checks the bridge with requests of our own and only then
    starts the fault schedule."""
    simulation = Simulation(binary, plusargs, out, deadline)
    try:
        simulation.wait_ready()
        bridge_check(simulation.port, reads, writes)
        if schedule:
            simulation.send_word(FAULTS_WORD)
    except RunFailed as error:
        raise simulation.abort(error)
    return simulation


@contextlib.contextmanager
def guarded(simulation, utility):
    """After a failure the bench is stopped first, and the utility's log is
    closed in any case."""
    try:
        yield
    except RunFailed as error:
        raise simulation.abort(error)
    finally:
        utility.close()


def bridge_plusargs(out, port, schedule):
    plusargs = [f"+bridge_port={port}", f"+bridge_log={os.path.join(out, 'bridge.log')}"]
    if schedule:
        plusargs.append(f"+bridge_faults={schedule}")
    return plusargs


# Outputs

def expect_fields(what, got, wanted):
    wrong = [f"{name} {got.get(name)!r}, expected {value!r}" for name, value in wanted.items()
             if got.get(name) != value]
    if wrong:
        raise RunFailed(f"{what}: " + "; ".join(wrong))


def read_table(path, variant_name, batch, count, clear):
    try:
        with open(path, newline="") as handle:
            text = handle.read()
    except OSError as error:
        raise RunFailed(f"table file: {error}")
    if "\r" in text or not text.endswith("\n") or text.endswith("\n\n"):
        raise RunFailed("table file: line ends or trailing blank line")
    lines = text[:-1].split("\n")
    head = f"# gisors-table/1 variant={variant_name} batch={batch} first=0 count={count} clear={int(clear)}"
    if lines[0] != head:
        raise RunFailed(f"table file: first line {lines[0]!r}, expected {head!r}")
    if len(lines) != count + 2:
        raise RunFailed(f"table file: {len(lines) - 2} bin lines, expected {count}")
    columns = "bin,count,sum" if variant_name == "SUM" else "bin,count"
    if lines[1] != columns:
        raise RunFailed(f"table file: second line {lines[1]!r}, expected {columns!r}")
    values = []
    for number, line in enumerate(lines[2:]):
        fields = line.split(",")
        if (len(fields) != columns.count(",") + 1 or not all(f.isdigit() for f in fields)
                or int(fields[0]) != number):
            raise RunFailed(f"table file: line {number + 3} is {line!r}")
        values.append(tuple(int(f) for f in fields[1:]))
    return values


def read_dump(path):
    contents = bytearray()
    try:
        with open(path) as handle:
            for line in handle:
                addr, data = line.split()
                if int(addr, 16) != len(contents):
                    raise RunFailed(f"flash dump: line for 0x{addr} out of order")
                contents += bytes.fromhex(data)
    except OSError as error:
        raise RunFailed(f"flash dump: {error}")
    return bytes(contents)


def read_flash(path):
    """A flash file of the bench, one 'address byte' line per byte that is not 0xFF."""
    contents = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                try:
                    addr, value = int(fields[0], 16), int(fields[1], 16)
                except (IndexError, ValueError):
                    raise RunFailed(f"flash file {path}: line {number} is {line.strip()!r}")
                if len(fields) != 2 or not 0 <= addr < FLASH_BYTES or not 0 <= value <= 0xFF:
                    raise RunFailed(f"flash file {path}: line {number} is {line.strip()!r}")
                if value != 0xFF:
                    contents[addr] = value
    except OSError as error:
        raise RunFailed(f"flash file: {error}")
    return contents


def write_flash(path, contents):
    with open(path, "w") as handle:
        handle.writelines(f"{addr:06x} {contents[addr]:02x}\n" for addr in sorted(contents))


def save_results(out, results):
    with open(os.path.join(out, "results.json"), "w") as handle:
        json.dump(results, handle, indent=1)


def load_results(out):
    try:
        with open(os.path.join(out, "results.json")) as handle:
            return json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        raise RunFailed(f"no results of the run: {error}")


# A late copy of a program or erase that reaches the flash after its write
# enable has been used is ignored by the flash, and the flash model says so.
LATE_FLASH_ERRORS = ("error flash program without write enable", "error flash block erase without write enable")


def log_of(out, excused=()):
    """The bench log, which must hold no error line and end with done."""
    try:
        with open(os.path.join(out, "observed.log")) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise RunFailed(f"no log of the run: {error}")
    errors = [line for line in lines if line.startswith("error") and line not in excused]
    if errors:
        raise RunFailed(f"{len(errors)} error lines in the log, first: {errors[0]}")
    if not lines or not lines[-1].startswith("done "):
        raise RunFailed("the log does not end with a done line")

    # One run lost blocks of its log on the way to the disk, so the request
    # lines are counted against the bridge's own total.
    closed = [line.split() for line in lines if line.startswith("bridge closed ")]
    requests = sum(1 for line in lines if line.startswith("bridge request "))
    if len(closed) != 1 or int(closed[0][3]) != requests:
        raise RunFailed(f"the log holds {requests} bridge requests, the bridge forwarded "
                        f"{closed[0][3] if closed else 'an unknown number'}")
    return lines


def simulated_us(out):
    return int(log_of(out, LATE_FLASH_ERRORS)[-1].split()[1]) / 1000.0


def remove(*paths):
    for path in paths:
        if os.path.exists(path):
            os.remove(path)


# Device time per register request, from pin to pin

def request_kind(op, addr, data):
    if 0x020 <= addr <= 0x05F:
        return "page-buffer write" if op == 2 else "page-buffer read"
    if addr == 0x010 and op == 2:
        return {0x02: "page program command", 0xD8: "block erase command", 0x20: "sector erase command",
                0x06: "write enable command", 0x03: "flash read command"}.get(data >> 24, "other flash command")
    if addr == 0x012 and op == 1:
        return "flash status read"
    if addr == 0x011 and op == 2:
        return "flash length write"
    if addr == REBOOT_ADDR and op == 2:
        return "reboot write"
    area = "core" if addr >= 0x1000 else "shell"
    return f"other {area} {'write' if op == 2 else 'read'}"


def request_times(lines):
    """Nanoseconds from the end of each request frame at the receive pins to the
    start of its response frame at the transmit pins, by kind of request. A
    response with a status other than 0 is counted under its own name, and so
    is a write that reaches the device again under its device tag, which the
    device answers from its saved responses."""
    waiting = {}
    times = {}
    seen = set()
    for line in lines:
        if line.startswith("pin request "):
            fields = line.split()
            if len(fields) != 8:
                raise RunFailed(f"unparsed line {line!r}")
            again = fields[2] in seen and fields[3] == "02"
            seen.add(fields[2])
            waiting.setdefault(fields[2], []).append(
                (int(fields[3], 16), int(fields[4], 16), int(fields[5], 16), float(fields[7]), again))
        elif line.startswith("pin response "):
            fields = line.split()
            if len(fields) != 8:
                raise RunFailed(f"unparsed line {line!r}")
            if not waiting.get(fields[2]):
                raise RunFailed(f"response at the pins to no request: {line!r}")
            op, addr, data, end, again = waiting[fields[2]].pop(0)
            kind = "write sent again under its tag" if again else request_kind(op, addr, data)
            status = int(fields[4], 16)
            if status:
                kind += f" (status {status})"
            times.setdefault(kind, []).append(float(fields[6]) - end)
    unanswered = sum(len(queue) for queue in waiting.values())
    summary = {kind: {"count": len(spans), "min_ns": min(spans), "mean_ns": sum(spans) / len(spans),
                      "max_ns": max(spans)} for kind, spans in sorted(times.items())}
    return summary, unanswered


def save_times(out, lines_of_phases):
    merged = {}
    spans = {}
    unanswered = 0
    for lines in lines_of_phases:
        summary, missing = request_times(lines)
        unanswered += missing
        for kind, entry in summary.items():
            spans.setdefault(kind, []).append(entry)
    for kind, entries in spans.items():
        count = sum(e["count"] for e in entries)
        merged[kind] = {"count": count, "min_ns": min(e["min_ns"] for e in entries),
                        "mean_ns": sum(e["mean_ns"] * e["count"] for e in entries) / count,
                        "max_ns": max(e["max_ns"] for e in entries)}
    with open(os.path.join(out, "times.json"), "w") as handle:
        json.dump({"unanswered": unanswered, "kinds": merged}, handle, indent=1)
    return merged, unanswered


def page_buffer_flow(lines):
    """Mean spacing in ns between the starts of consecutive page-buffer
    requests at the receive pins, and the most requests the device held
    unanswered at once, which shows the utility's window."""
    gaps = []
    previous = None
    in_flight = most = 0
    for line in lines:
        if line.startswith("pin request "):
            fields = line.split()
            in_flight += 1
            most = max(most, in_flight)
            if 0x020 <= int(fields[4], 16) <= 0x05F:
                start = float(fields[6])
                if previous is not None:
                    gaps.append(start - previous)
                previous = start
            else:
                previous = None
        elif line.startswith("pin response "):
            in_flight -= 1
    return (sum(gaps) / len(gaps) if gaps else 0.0), most


def print_times(merged, unanswered):
    print(f"  device time per request, end of request to start of response at the pins "
          f"({unanswered} requests unanswered):")
    for kind, entry in sorted(merged.items()):
        print(f"    {kind:34} {entry['count']:6}  min {entry['min_ns']:8.1f}  mean {entry['mean_ns']:8.1f}  "
              f"max {entry['max_ns']:8.1f} ns")


# Fault log

FAULT_DECISIONS = ("loss", "duplicate", "delay", "reorder", "late")


def fault_summary(out, schedule):
    """The bridge's decisions, counted. A run with a schedule must have a
    complete log of it in which every line parses."""
    path = os.path.join(out, "bridge.log")
    if not schedule:
        if os.path.exists(path):
            raise RunFailed("the bridge wrote a fault log although the run had no schedule")
        return None
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise RunFailed(f"no fault log of the bridge: {error}")
    faults = {direction: {} for direction in DIRECTIONS}
    datagrams = []
    started = closed = False
    for line in lines:
        fields = line.split()
        if line.startswith("schedule "):
            continue
        if line.startswith("faults on "):
            started = True
            continue
        if line.startswith("closed "):
            closed = True
            continue
        if (len(fields) < 6 or fields[0] not in DIRECTIONS or not fields[1].isdigit()
                or fields[2] not in FAULT_DECISIONS + ("pass", "released", "dropped")):
            raise RunFailed(f"fault log: unparsed line {line!r}")
        if fields[2] in ("released", "dropped"):
            continue
        sort = fields[5] if fields[2] == "delay" else fields[3]
        if sort not in ("register", "result", "other"):
            raise RunFailed(f"fault log: unparsed line {line!r}")
        entry = {"direction": fields[0], "decision": fields[2], "sort": sort,
                 "port": fields[fields.index("port") + 1]}
        if sort == "register":
            at = fields.index("register")
            entry.update(tag=fields[at + 2], op=int(fields[at + 4], 16), addr=int(fields[at + 6], 16),
                         data=int(fields[at + 8], 16))
        elif sort == "result":
            at = fields.index("result")
            entry.update(batch=int(fields[at + 2]), packet=int(fields[at + 4]), first_bin=int(fields[at + 8]))
        datagrams.append(entry)
        if fields[2] in FAULT_DECISIONS:
            key = f"{fields[2]} {sort}"
            faults[fields[0]][key] = faults[fields[0]].get(key, 0) + 1
    if not started or not closed:
        raise RunFailed("the fault log lacks its 'faults on' or 'closed' line")
    return {"faults": faults, "datagrams": datagrams}


def fault_text(summary):
    if not summary:
        return ""
    parts = []
    for direction in DIRECTIONS:
        faults = summary["faults"][direction]
        parts.append(f"{direction} " + (", ".join(f"{n} {k}" for k, n in sorted(faults.items())) or "none"))
    return "; faults " + "; ".join(parts)


def recovery_text(lines, results, summary):
    """What the utility did about the faults. A lost request must have been
    sent again, except a READ or READ-AND-CLEAR, which the utility never
    resends, or answered through an earlier copy, and a lost result packet
    must have been read again."""
    requests = [d for d in summary["datagrams"] if d["direction"] == "to_device" and d["sort"] == "register"]
    answered = {(d["tag"], d["port"]) for d in summary["datagrams"]
                if d["direction"] == "to_host" and d["sort"] == "register" and d["decision"] != "loss"}
    for index, lost in enumerate(requests):
        if lost["decision"] != "loss":
            continue
        read_command = lost["op"] == 2 and lost["addr"] == 0x1000 and lost["data"] >> 28 in (2, 3)
        again = any(later["tag"] == lost["tag"] and later["port"] == lost["port"] for later in requests[index + 1:])
        again = again or (lost["tag"], lost["port"]) in answered
        if not again and not read_command:
            raise RunFailed(f"the request with tag {lost['tag']} to 0x{lost['addr']:04x} was lost and never sent again")
    sent = {}
    for request in requests:
        key = (request["tag"], request["port"])
        sent[key] = sent.get(key, 0) + 1
    resent = sum(1 for count in sent.values() if count > 1)

    # A SWAP or CLEAR that reaches the device twice under one tag and is
    # answered 0 both times was answered from the replay, because running it
    # again would have been refused.
    at_pins = {}
    for line in lines:
        fields = line.split()
        if line.startswith("pin request "):
            at_pins.setdefault(fields[2], {"request": (int(fields[3], 16), int(fields[4], 16), int(fields[5], 16)),
                                           "statuses": []})
        elif line.startswith("pin response ") and fields[2] in at_pins:
            at_pins[fields[2]]["statuses"].append(int(fields[4], 16))
    replayed = [entry for entry in at_pins.values()
                if entry["request"][:2] == (2, 0x1000) and entry["request"][2] >> 28 in (1, 4)
                and len(entry["statuses"]) > 1 and set(entry["statuses"]) == {0}]
    twice = sum(1 for entry in at_pins.values() if entry["request"][0] == 2 and len(entry["statuses"]) > 1)

    read_output = "; ".join(results.get("read_output", "").strip().splitlines())
    lost_results = summary["faults"]["to_host"].get("loss result", 0)
    if lost_results and "read again" not in read_output:
        raise RunFailed(f"{lost_results} result packets were lost, but the utility read nothing again: "
                        f"{read_output!r}")
    return (f"; {resent} requests sent more than once, {twice} writes answered twice under one device tag, "
            f"{len(replayed)} of them a SWAP or CLEAR answered 0 both times; read: {read_output}")


# Batch cycle: one batch driven by the utility alone

def batch_frames(case):
    scenario = expand(case["scenario"])
    frames = {link: scenario["links"][link]["frames"] for link in ("a", "b")}
    if any(f.get("dropped") or f.get("corrupted") for f in frames["a"] + frames["b"]):
        raise RunFailed("the case's frames must all arrive whole")
    return scenario, frames


def batch_live(args, case, out):
    scenario, frames = batch_frames(case)
    variant = variant_code(scenario["variant"])
    shift, mask = case["map"]["shift"], case["map"]["mask"]
    schedule = fault_schedule(case, args)
    remove(os.path.join(out, "table.txt"), os.path.join(out, "results.json"), os.path.join(out, "bridge.log"))
    for link in ("a", "b"):
        gen_scenario.write_link(os.path.join(out, f"link_{link}.txt"), frames[link], scenario["variant"],
                                scenario["frame_words"])
    plusargs = [p for p in gen_scenario.plusargs(case["harness"], out)
                if not p.startswith(("+steps=", "+sealed_state", "+clean_state"))]
    plusargs += bridge_plusargs(out, args.port, schedule)

    binary = build(variant, scenario["frame_words"], args.work)
    simulation = start_run(binary, plusargs, out, time.time() + args.wall_limit,
                           [(0x0000, ID_WORD), (0x0002, variant), (0x0003, 0)], [(0x1004, 0)], schedule)
    results = {"schedule": schedule, "utility_settings": utility_settings(case, args)}
    utility = Utility(args.utility, simulation.port, results["utility_settings"], out, simulation.deadline)
    with guarded(simulation, utility):
        results["info_before"] = utility.json("info")
        save_results(out, results)
        utility.run("map", "--shift", str(shift), "--mask", f"0x{mask:x}")
        if "filter" in case:
            given = case["filter"]
            utility.run("filter", "set", given["mode"], "--low", str(given["low"]), "--high", str(given["high"]))
        utility.run("swap")
        utility.run("wait-sealed", "1")
        utility.run("clear", "1")

        # The bench starts the frames once SWAP 1 is accepted, so they carry
        # the new map and filter, and batch 2 is retired only after all are committed.
        simulation.wait_for("links idle ", "the links had sent every frame")
        utility.run("swap", "--batch", "2")
        utility.run("wait-sealed", "2")
        results["record"] = utility.json("record")
        save_results(out, results)
        table_path = os.path.join(out, "table.txt")
        if case["read"] == "read-clear" and schedule:
            # Under faults a READ-AND-CLEAR may fail by design, so its outcome is judged afterwards
            outcome = utility.run("read-clear", "2", "--out", table_path, expect=None)
            results["read_output"] = outcome.stdout
            results["read_clear"] = {"exit": outcome.returncode, "stderr": outcome.stderr}
        elif case["read"] == "read-clear":
            results["read_output"] = utility.run("read-clear", "2", "--out", table_path)
        else:
            results["read_output"] = utility.run("read", "2", "--out", table_path, "--clear")
        results["info_after"] = utility.json("info")
        save_results(out, results)
        simulation.stop()


def batch_check(case, out):
    _, frames = batch_frames(case)
    variant_name = case["scenario"]["variant"]
    variant = variant_code(variant_name)
    shift, mask = case["map"]["shift"], case["map"]["mask"]
    keys = key_filter(case)
    results = load_results(out)
    lines = log_of(out)

    expect_fields("info before the batch", results.get("info_before", {}), {
        "id": ID_WORD, "variant": variant, "boot_id": 0, "retired_state": "clean", "active_batch": 1})
    info = results.get("info_after", {})
    expect_fields("info after the read", info, {"retired_state": "clean", "active_batch": 3})
    for link in ("link_a", "link_b"):
        if not isinstance(info.get(link), dict) or info[link].get("up") is not True:
            raise RunFailed(f"info after the read: {link} {info.get(link)!r} is not up")

    last = {link: (frames[link][0]["seq"] + len(frames[link]) - 1) & 0xFFFF for link in ("a", "b")}
    removals = {link: sum(removed(variant, f["payload"], keys) for f in frames[link]) for link in ("a", "b")}
    expect_fields("record of batch 2", results.get("record", {}), {
        "batch": 2, "shift": shift, "mask": mask & full_mask(variant), "flags": 0,
        "frames_accepted_a": len(frames["a"]), "first_seq_a": frames["a"][0]["seq"], "last_seq_a": last["a"],
        "frames_accepted_b": len(frames["b"]), "first_seq_b": frames["b"][0]["seq"], "last_seq_b": last["b"],
        "frames_dropped_a": 0, "frames_dropped_b": 0, "crc_errors_a": 0, "crc_errors_b": 0,
        "filter_low": keys.low, "filter_high": keys.high, "filter_mode": keys.mode,
        "removed_a": removals["a"], "removed_b": removals["b"],
        "removed_saturated_a": 0, "removed_saturated_b": 0})

    # every frame committed once, in order, between the first SWAP and the idle line
    marks = [i for i, line in enumerate(lines) if line.startswith(("links start", "links idle"))]
    if len(marks) != 2:
        raise RunFailed("the log lacks the links' start or idle line")
    idle = lines[marks[1]].split()
    wanted = [len(frames["a"]), len(frames["b"])]
    if [int(idle[4]), int(idle[5])] != wanted or [int(idle[7]), int(idle[8])] != wanted:
        raise RunFailed(f"links idle line {lines[marks[1]]!r}, expected {wanted} frames sent and committed")
    for link in ("a", "b"):
        seen = [(i, int(line.split()[3], 16)) for i, line in enumerate(lines) if line.startswith(f"commit {link} ")]
        if any(not marks[0] < i < marks[1] for i, _ in seen) or [s for _, s in seen] != [f["seq"] for f in frames[link]]:
            raise RunFailed(f"link {link}: the commits do not match the frames sent after the first SWAP")

    payloads = [f["payload"] for f in frames["a"] + frames["b"]]
    expected = table(variant_name, shift, mask, payloads, keys)
    empty = (0, 0) if variant_name == "SUM" else (0,)
    clear = case["read"] == "read-clear"
    summary = fault_summary(out, results.get("schedule"))
    clears = clear_commands(lines, clear)
    if summary and clear:
        clears += f", READ-AND-CLEAR answered {read_clear_answers(lines, summary)}"
        outcome = read_clear_outcome(results, summary, variant_name, os.path.join(out, "table.txt"))
        if outcome:
            records = sum(len(p) for p in payloads) // (2 if variant_name == "SUM" else 1)
            return (f"{records} {'records' if variant_name == 'SUM' else 'keys'}, {outcome}, "
                    f"{clears}{fault_text(summary)}"), save_times(out, [lines])
    values = read_table(os.path.join(out, "table.txt"), variant_name, 2, bin_count(variant_name), clear)
    want = [expected.get(b, (0, 0))[:len(empty)] for b in range(len(values))]
    wrong = [b for b in range(len(values)) if values[b] != want[b]]
    if wrong:
        first = wrong[0]
        raise RunFailed(f"{len(wrong)} bins differ from the model, first bin {first}: "
                        f"{','.join(map(str, values[first]))}, expected {','.join(map(str, want[first]))}")

    detail = ""
    if summary:
        detail = recovery_text(lines, results, summary)
    records = sum(len(p) for p in payloads) // (2 if variant_name == "SUM" else 1)
    times = save_times(out, [lines])
    return (f"{records} {'records' if variant_name == 'SUM' else 'keys'}, {sum(removals.values())} removed by the "
            f"filter, in {len(expected)} bins equal the model, record, info and commits checked, {clears}"
            f"{fault_text(summary)}{detail}"), times


def clear_commands(lines, read_clear):
    """Checks that batch 2 was cleared once. The utility sends exactly one
    READ-AND-CLEAR or one CLEAR of it (copies under one device tag are the
    same request), and the device accepts one READ-AND-CLEAR at most, because
    it never saves one for replay."""
    requests = {}
    accepted = []
    for line in lines:
        fields = line.split()
        if line.startswith("bridge request ") and int(fields[3], 16) == 2 and int(fields[4], 16) == 0x1000:
            data = int(fields[5], 16)
            if data >> 28 in (3, 4) and data & 0xFFFF == 2:
                requests.setdefault(fields[2], data >> 28)
        elif line.startswith("reply ") and fields[1] in requests and int(fields[3], 16) == 0:
            accepted.append(requests[fields[1]])
    sent = sorted(requests.values())
    wanted = [3] if read_clear else [4]
    if sent != wanted or accepted.count(3) > 1:
        names = {3: "READ-AND-CLEAR", 4: "CLEAR"}
        raise RunFailed(f"batch 2 cleared more than once or not as the case reads it: the utility sent "
                        f"{[names[c] for c in sent] or 'nothing'}, and {accepted.count(3)} READ-AND-CLEAR were "
                        f"accepted")
    return "batch 2 cleared once"


def read_clear_answers(lines, summary):
    """The device's answers to the READ-AND-CLEAR and its copies, in order,
    each with what the bridge did with it on the way to the host."""
    statuses = []
    tags = set()
    for line in lines:
        fields = line.split()
        if (line.startswith("bridge request ") and fields[3] == "02" and int(fields[4], 16) == 0x1000
                and int(fields[5], 16) >> 28 == 3):
            tags.add(fields[2])
        elif line.startswith("reply ") and fields[1] in tags:
            statuses.append(int(fields[3], 16))
    host_tags = {d["tag"] for d in summary["datagrams"] if d["direction"] == "to_device" and d["sort"] == "register"
                 and d["addr"] == 0x1000 and d["op"] == 2 and d["data"] >> 28 == 3}
    fates = [d["decision"] for d in summary["datagrams"] if d["direction"] == "to_host" and d["sort"] == "register"
             and d["tag"] in host_tags and d["addr"] == 0x1000]
    fates += ["?"] * (len(statuses) - len(fates))
    names = {"loss": "lost", "pass": "passed"}
    return ", ".join(f"{status} {names.get(fate, fate)}" for status, fate in zip(statuses, fates))


def lost_result_bins(summary, variant_name):
    """Bins of the result packets of batch 2 that the bridge lost, as (first, count) runs."""
    per_packet = BINS_PER_PACKET[variant_code(variant_name)]
    total = bin_count(variant_name)
    lost = set()
    for datagram in summary["datagrams"]:
        if datagram["direction"] == "to_host" and datagram["sort"] == "result" and datagram["decision"] == "loss":
            first = datagram["first_bin"]
            lost.update(range(first, min(first + per_packet, total)))
    runs = []
    for number in sorted(lost):
        if runs and runs[-1][0] + runs[-1][1] == number:
            runs[-1][1] += 1
        else:
            runs.append([number, 1])
    return [tuple(run) for run in runs]


def read_clear_outcome(results, summary, variant_name, table_path):
    """A READ-AND-CLEAR under faults must write the whole table, or, when the
    bridge lost result packets, write no file, name exactly the lost bins and
    exit nonzero. Returns the outcome when the run failed as it must, and
    None when the table is to be checked against the model."""
    outcome = results.get("read_clear")
    if not outcome:
        raise RunFailed("no outcome of the READ-AND-CLEAR in the results")
    lost = lost_result_bins(summary, variant_name)
    message = (outcome["stderr"].strip().splitlines() or ["no message"])[-1]
    if not lost:
        if outcome["exit"] != 0:
            raise RunFailed(f"every result packet reached the utility, but read-clear exit {outcome['exit']}: "
                            f"{message}")
        return None
    named = ", ".join(str(first) if count == 1 else f"{first}-{first + count - 1}" for first, count in lost)
    if outcome["exit"] == 0 or os.path.exists(table_path):
        raise RunFailed(f"the bridge lost result packets of bins {named}, but read-clear exit {outcome['exit']} "
                        f"and {'a' if os.path.exists(table_path) else 'no'} table file was written")
    if f"lost bins {named}," not in message:
        raise RunFailed(f"read-clear exit {outcome['exit']} without naming the lost bins {named}: {message}")
    return f"bins {named} lost on the wire, read-clear exit {outcome['exit']} naming them and no table file"


# Field update from the golden image, ending in its PROGRAMN pulse

def update_image(case):
    generator = XorShift(case["image_seed"])
    image = bytearray(b"\xff\xff\xbd\xb3" + bytes(generator.next() & 0xFF for _ in range(case["image_bytes"] - 4)))
    for page in case["blank_pages"]:
        image[page * 256:(page + 1) * 256] = b"\xff" * 256
    return bytes(image)


def flash_before(case):
    """An older, longer variant image in the same block, and the golden image's head."""
    generator = XorShift(case["old_seed"])
    contents = {0x100 + i: generator.next() & 0xFF for i in range(case["old_bytes"])}
    contents.update({GOLDEN_ADDR + 0x100 + i: value for i, value in enumerate(GOLDEN_HEAD)})
    return {addr: value for addr, value in contents.items() if value != 0xFF}


def write_flash_file(out, image):
    # The utility takes the whole flash image of make flash, so the short
    # variant image goes at 0x000100 of a 16 MB file that is 0xFF elsewhere.
    whole = bytearray(b"\xff") * FLASH_BYTES
    whole[0x100:0x100 + len(image)] = image
    image_path = os.path.join(out, "flash.bin")
    with open(image_path, "wb") as handle:
        handle.write(whole)
    return image_path


def reboot_pulse(lines, key):
    """Checks that one reboot write of the key was accepted and that PROGRAMN
    fell between the write's request plus 65,536 ctrl cycles and its answer plus
    65,538, and stayed low 1,024 cycles. The write executes between its request
    and its answer, and the pin is one register behind."""
    requests = {}
    accepted = {}
    edges = []
    for line in lines:
        fields = line.split()
        if line.startswith("bridge request "):
            requests[fields[2]] = (int(fields[3], 16), int(fields[4], 16), int(fields[5], 16), int(fields[6]))
        elif line.startswith("reply ") and fields[1] in requests:
            op, addr, data, sent = requests.pop(fields[1])

            # A resend under the same device tag is answered from the replay store
            if op == 2 and addr == REBOOT_ADDR and int(fields[3], 16) == 0:
                accepted.setdefault(fields[1], (data, sent, int(fields[6])))
        elif line.startswith("pin reboot_n "):
            edges.append((fields[2], int(fields[3])))
    accepted = list(accepted.values())
    falls = [t for value, t in edges if value == "0" and t > 1000]
    rises = [t for value, t in edges if value == "1" and falls and t > falls[0]]
    if len(accepted) != 1 or accepted[0][0] != key or len(falls) != 1 or len(rises) != 1:
        raise RunFailed(f"expected one accepted reboot write of 0x{key:x} and one PROGRAMN pulse, saw "
                        f"{[hex(a[0]) for a in accepted]} accepted, {len(falls)} falls and {len(rises)} rises")
    _, sent, replied = accepted[0]
    earliest = sent + REBOOT_DELAY * CTRL_NS
    latest = replied + (REBOOT_DELAY + 2) * CTRL_NS
    if not earliest <= falls[0] <= latest:
        raise RunFailed(f"PROGRAMN fell at {falls[0]} ns, outside {earliest:.0f} to {latest:.0f} ns")
    width = rises[0] - falls[0]
    if abs(width - REBOOT_PULSE * CTRL_NS) > 1.0:
        raise RunFailed(f"PROGRAMN pulse {width} ns long, expected {REBOOT_PULSE * CTRL_NS:.0f} ns")
    return (falls[0] - sent) / CTRL_NS, width / CTRL_NS


def flash_writes(lines):
    return [(int(f[1], 16), int(f[2], 16)) for f in (line.split() for line in lines if line.startswith("flash "))
            if int(f[1], 16) in (0x02, 0x20, 0xD8)]


def flash_effects(lines):
    """Programs and erases that the flash carried out (write enabled, not
    busy), and the pages programmed twice with no erase of their block in
    between."""
    programmed = set()
    twice = []
    done = {"program": 0, "erase": 0}
    for line in lines:
        if not line.startswith("flash "):
            continue
        fields = line.split()
        opcode, addr, enabled, busy = int(fields[1], 16), int(fields[2], 16), fields[4], fields[5]
        if enabled != "1" or busy != "0":
            continue
        if opcode == 0x02:
            done["program"] += 1
            if addr & ~0xFF in programmed:
                twice.append((addr & ~0xFF, int(fields[6])))
            programmed.add(addr & ~0xFF)
        elif opcode in (0xD8, 0x20):
            done["erase"] += 1
            size = BLOCK if opcode == 0xD8 else 0x1000
            programmed = {page for page in programmed if page & ~(size - 1) != addr & ~(size - 1)}
    return done, twice


def late_copies(schedule, out):
    """The late copies that the bridge released to the device, from its log."""
    if not any(event[3] in LATE_ACTIONS for event in schedule_events(schedule)):
        return []
    try:
        with open(os.path.join(out, "bridge.log")) as handle:
            lines = handle.read().splitlines()
    except OSError:
        return []

    # each with the request it followed to the device
    released = []
    previous = "nothing"
    for line in lines:
        if " released late " in line:
            released.append((line, previous))
        elif (line.startswith("to_device ") and " register " in line
              and line.split()[2] in ("pass", "duplicate", "released", "late")):
            previous = line.split(" register ")[1].split(" port ")[0]
    return released


def flash_hazards(lines, schedule, out):
    """What a late copy did. The flash model's complaint of a program or erase
    without write enable is excused only in a run that released a late copy,
    because the utility itself always enables the write first. A page
    programmed twice without an erase is a failure in every run."""
    released = late_copies(schedule, out)
    ignored = [line for line in lines if line in LATE_FLASH_ERRORS]
    _, twice = flash_effects(lines)
    if ignored and not released:
        raise RunFailed(f"{ignored[0]}, and no late copy was released")
    notes = []
    if released:
        copy, behind = released[0]
        notes.append(f"{len(released)} late copy released ({copy.split(' register ')[1].split(' port ')[0]}) "
                     f"behind {behind}, {len(ignored)} program or erase ignored by the flash for want of a "
                     f"write enable")
    return twice, notes


def check_writes_covered(lines, image):
    content_end = 0x100 + len(image.rstrip(b"\xff"))
    covered = -(-content_end // BLOCK) * BLOCK
    writes = flash_writes(lines)
    stray = [(op, addr) for op, addr in writes if addr >= covered]
    if stray:
        raise RunFailed(f"flash opcode {stray[0][0]:02x} at 0x{stray[0][1]:06x}, past the covered 0x{covered:06x}")

    # counted as carried out, so a late copy that the flash ignored is left out
    done, _ = flash_effects(lines)
    return done["erase"], done["program"]


# The golden image alone: an update with --no-wait

def golden_live(args, case, out):
    image = update_image(case)
    schedule = fault_schedule(case, args)
    dump_path = os.path.join(out, "flash_dump.txt")
    remove(dump_path, os.path.join(out, "results.json"), os.path.join(out, "bridge.log"))
    image_path = write_flash_file(out, image)
    preload_path = os.path.join(out, "flash_before.txt")
    write_flash(preload_path, flash_before(case))

    plusargs = [f"+observed_log={os.path.join(out, 'observed.log')}", f"+timeout_us={case['timeout_us']}",
                f"+flash_image={preload_path}", f"+flash_dump={dump_path}",
                f"+flash_dump_bytes={case['dump_bytes']}"] + bridge_plusargs(out, args.port, schedule)
    binary = build(GOLDEN_VARIANT, 256, args.work)
    simulation = start_run(binary, plusargs, out, time.time() + args.wall_limit,
                           [(0x0000, ID_WORD), (0x0002, GOLDEN_VARIANT), (0x0003, 1)], [(0x0011, 0)], schedule)
    results = {"schedule": schedule, "utility_settings": utility_settings(case, args)}
    utility = Utility(args.utility, simulation.port, results["utility_settings"], out, simulation.deadline)
    with guarded(simulation, utility):
        results["info"] = utility.json("info")
        save_results(out, results)
        utility.run("update", image_path, "--no-wait")
        simulation.wait_for(lambda line: line.startswith("pin reboot_n 1 ") and int(line.split()[3]) > 1000,
                            "the PROGRAMN pulse had ended")
        simulation.stop()


def golden_check(case, out):
    image = update_image(case)
    dump_bytes = case["dump_bytes"]
    results = load_results(out)
    expect_fields("info of the golden image", results.get("info", {}),
                  {"id": ID_WORD, "variant": GOLDEN_VARIANT, "boot_id": 1})
    lines = log_of(out, LATE_FLASH_ERRORS)
    twice, notes = flash_hazards(lines, results.get("schedule"), out)
    after, low = reboot_pulse(lines, 0x5A01)
    erases, programs = check_writes_covered(lines, image)

    expected = (b"\xff" * 0x100 + image).ljust(dump_bytes, b"\xff")
    contents = read_dump(os.path.join(out, "flash_dump.txt"))
    if len(contents) != dump_bytes:
        raise RunFailed(f"flash dump holds {len(contents)} bytes, expected {dump_bytes}")
    if contents != expected:
        first = next(i for i in range(dump_bytes) if contents[i] != expected[i])
        differ = sum(1 for a, b in zip(contents, expected) if a != b)
        raise RunFailed(f"flash differs from the image in {differ} bytes, first at 0x{first:06x}: "
                        f"0x{contents[first]:02x}, expected 0x{expected[first]:02x}")
    summary = fault_summary(out, results.get("schedule"))
    times = save_times(out, [lines])
    spacing, most = page_buffer_flow(lines)
    detail = (f"{len(image)}-byte image, {erases} block erase and {programs} page programs, flash equal over "
              f"{dump_bytes} bytes, PROGRAMN {after:.0f} ctrl cycles after the write and {low:.0f} low, "
              f"page-buffer requests {spacing:.0f} ns apart with at most {most} in flight"
              f"{''.join('; ' + note for note in notes)}{fault_text(summary)}")
    refuse_twice(twice, detail)
    return detail, times


def refuse_twice(twice, detail):
    if twice:
        page, when = twice[0]
        raise RunFailed(f"page 0x{page:06x} programmed twice with no erase between, the second time at "
                        f"{when} ns ({len(twice)} such programs); the other checks passed: {detail}")


# Field update from a running variant image: variant, golden, variant again.
# The configuration engine is not simulated. Each image is its own bench run,
# which ends when its PROGRAMN pulse is over, and the runner starts the image
# that the pulse loads by the specification's table on the flash contents that
# the last run left.

def next_image(running, flash, image, variant):
    if running != GOLDEN_VARIANT:
        if any(flash.get(GOLDEN_ADDR + 0x100 + i, 0xFF) != value for i, value in enumerate(GOLDEN_HEAD)):
            raise RunFailed("the flash holds no golden image head at 0x800100 for the PROGRAMN pulse to load")
        return GOLDEN_VARIANT
    # The variant image loads when the flash holds exactly the image the case
    # wrote, which stands for a good CRC. Otherwise the golden image comes back.
    wanted = {0x100 + i: value for i, value in enumerate(image) if value != 0xFF}
    held = {addr: value for addr, value in flash.items() if addr < GOLDEN_ADDR}
    return variant if held == wanted else GOLDEN_VARIANT


def update_live(args, case, out):
    image = update_image(case)
    variant = variant_code(case["variant"])
    schedule = fault_schedule(case, args)
    remove(os.path.join(out, "results.json"))
    image_path = write_flash_file(out, image)
    flash_path = os.path.join(out, "flash_before.txt")
    write_flash(flash_path, flash_before(case))
    binaries = {variant: build(variant, 32, args.work), GOLDEN_VARIANT: build(GOLDEN_VARIANT, 256, args.work)}

    deadline = time.time() + args.wall_limit
    results = {"schedule": schedule, "utility_settings": utility_settings(case, args), "phases": []}
    utility = None
    running = variant
    port = args.port
    try:
        for number in (1, 2, 3):
            phase_out = os.path.join(out, f"phase{number}")
            os.makedirs(phase_out, exist_ok=True)
            after_path = os.path.join(phase_out, "flash_after.txt")
            remove(after_path, os.path.join(phase_out, "bridge.log"))
            golden = running == GOLDEN_VARIANT
            plusargs = [f"+observed_log={os.path.join(phase_out, 'observed.log')}",
                        f"+timeout_us={case['timeout_us']['golden' if golden else 'variant']}",
                        f"+flash_image={flash_path}", f"+flash_out={after_path}", "+reboot_ends_run"]
            plusargs += bridge_plusargs(phase_out, port, schedule)
            if not golden:
                # a running image with its links up and no frames to send
                for link in ("a", "b"):
                    open(os.path.join(phase_out, f"link_{link}.txt"), "w").close()
                    plusargs.append(f"+link_{link}_stim={os.path.join(phase_out, f'link_{link}.txt')}")
            simulation = start_run(binaries[running], plusargs, phase_out, deadline,
                                   [(0x0000, ID_WORD), (0x0002, running), (0x0003, 1 if golden else 0)], [],
                                   schedule)
            port = simulation.port
            try:
                results["phases"].append({"image": VARIANT_NAMES[running], "dir": f"phase{number}"})
                save_results(out, results)
                print(f"  phase {number}: {VARIANT_NAMES[running]} image answers on port {port}", flush=True)
                if number == 1:
                    utility = Utility(args.utility, port, results["utility_settings"], out, deadline)
                    utility.start("-v", "update", image_path, *args.update_option)
                if number < 3:
                    simulation.wait_end(utility.process)
                    flash_path = after_path
                    running = next_image(running, read_flash(flash_path), image, variant)
                else:
                    results["update_output"] = utility.finish()
                    save_results(out, results)
                    simulation.stop()
            except RunFailed as error:
                raise simulation.abort(error)
        results["final_image"] = VARIANT_NAMES[running]
        save_results(out, results)
    finally:
        if utility:
            utility.close()


def update_check(case, out):
    image = update_image(case)
    variant = variant_code(case["variant"])
    results = load_results(out)
    phases = results.get("phases", [])
    order = [phase["image"] for phase in phases]
    wanted = [VARIANT_NAMES[variant], "golden", VARIANT_NAMES[variant]]
    if order != wanted:
        raise RunFailed(f"images ran in the order {order}, expected {wanted}")
    output = results.get("update_output", "").strip().splitlines()
    if not output or output[-1] != "variant image running":
        raise RunFailed(f"the utility did not end with 'variant image running': {output[-2:]!r}")

    logs = [log_of(os.path.join(out, phase["dir"]), LATE_FLASH_ERRORS) for phase in phases]
    schedule = results.get("schedule")
    hazards = [flash_hazards(lines, schedule, os.path.join(out, phase["dir"])) for lines, phase in zip(logs, phases)]
    first_after, _ = reboot_pulse(logs[0], 0x5A00)
    if flash_writes(logs[0]):
        raise RunFailed("the variant image's run programmed or erased the flash")
    second_after, low = reboot_pulse(logs[1], 0x5A01)
    erases, programs = check_writes_covered(logs[1], image)
    if any(line.startswith("pin reboot_n 0 ") and int(line.split()[3]) > 1000 for line in logs[2]):
        raise RunFailed("the last image pulsed PROGRAMN")

    expected = {0x100 + i: value for i, value in enumerate(image) if value != 0xFF}
    expected.update({GOLDEN_ADDR + 0x100 + i: value for i, value in enumerate(GOLDEN_HEAD) if value != 0xFF})
    flash = read_flash(os.path.join(out, phases[1]["dir"], "flash_after.txt"))
    if flash != expected:
        differ = sorted(set(flash) ^ set(expected) | {a for a in flash if a in expected and flash[a] != expected[a]})
        first = differ[0]
        raise RunFailed(f"flash after the update differs from the image in {len(differ)} bytes, first at "
                        f"0x{first:06x}: 0x{flash.get(first, 0xFF):02x}, expected 0x{expected.get(first, 0xFF):02x}")

    faults = [fault_summary(os.path.join(out, phase["dir"]), schedule) for phase in phases]
    times = save_times(out, logs)
    simulated = [int(lines[-1].split()[1]) / 1000.0 for lines in logs]
    spacing, most = page_buffer_flow(logs[1])
    text = " | ".join(fault_text(f)[2:] for f in faults if f)
    notes = "".join(f"; {note}" for _, phase_notes in hazards for note in phase_notes)
    detail = (f"{' to '.join(order)}, PROGRAMN {first_after:.0f} and {second_after:.0f} ctrl cycles after the "
              f"reboot writes and {low:.0f} low, {erases} block erase and {programs} page programs, whole flash "
              f"equal to the image and the golden head, boot ID 0 at the end, "
              f"{' + '.join(f'{us:.0f}' for us in simulated)} us simulated, page-buffer requests "
              f"{spacing:.0f} ns apart with at most {most} in flight{notes}{'; ' + text if text else ''}")
    refuse_twice([page for twice, _ in hazards for page in twice], detail)
    return detail, times


KINDS = {"batch": (batch_live, batch_check), "golden": (golden_live, golden_check),
         "update": (update_live, update_check)}


def run_case(args, name):
    case = load_case(name)
    live, check = KINDS[case["kind"]]
    out = os.path.join(args.work, case_name(name))
    os.makedirs(out, exist_ok=True)
    if not args.check_only:
        if not os.path.isfile(args.utility):
            raise RunFailed(f"no utility at {args.utility}")
        live(args, case, out)
    detail, (merged, unanswered) = check(case, out)
    print_times(merged, unanswered)
    if case["kind"] == "update":
        return detail
    return f"{detail}, {simulated_us(out):.0f} us simulated"


def child_options(args):
    options = ["--utility", args.utility, "--work", args.work, "--wall-limit", str(args.wall_limit)]
    for name in ("timeout", "retries", "wait_limit", "faults", "fault_seed"):
        if getattr(args, name) is not None:
            options += [f"--{name.replace('_', '-')}", str(getattr(args, name))]
    if args.no_faults:
        options.append("--no-faults")
    for word in args.update_option:
        options.append(f"--update-option={word}")
    return options


def run_side_by_side(args, names):
    """Builds every bench once, then runs up to --jobs cases at a time, each
    as its own runner process."""
    for variant, frame_words in sorted({b for name in names for b in builds_of(load_case(name))}):
        build(variant, frame_words, args.work)

    # The longest runs start first, so that none of them starts last
    order = {"update": 0, "golden": 1, "batch": 2}
    pending = sorted(names, key=lambda name: (order[load_case(name)["kind"]], "faults" not in load_case(name)))
    running = {}
    verdicts = []
    while pending or running:
        while pending and len(running) < args.jobs:
            name = pending.pop(0)
            out = os.path.join(args.work, case_name(name))
            os.makedirs(out, exist_ok=True)
            handle = open(os.path.join(out, "runner.txt"), "w")
            process = subprocess.Popen([sys.executable, os.path.abspath(__file__), name] + child_options(args),
                                       stdout=handle, stderr=subprocess.STDOUT)
            running[name] = (process, handle, out)
            print(f"{case_name(name)}: started, output in {out}/runner.txt", flush=True)
        for name, (process, handle, out) in list(running.items()):
            if process.poll() is None:
                continue
            handle.close()
            del running[name]
            with open(os.path.join(out, "runner.txt")) as text:
                found = [line.rstrip("\n") for line in text if line.startswith(("PASS ", "FAIL "))]
            if len(found) != 1:
                found = [f"FAIL {case_name(name)}: the runner exited {process.returncode} with {len(found)} "
                         f"verdicts, see {out}/runner.txt"]
            verdicts += found
            print(found[0], flush=True)
        time.sleep(1.0)
    failed = sum(1 for line in verdicts if line.startswith("FAIL "))
    return len(names) - failed, failed


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help="case names in tests/cases/e2e or case files (default all)")
    parser.add_argument("--utility", default=os.path.join(ROOT, "host", "gisors_host.py"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "e2e"))
    parser.add_argument("--port", type=int, default=0, help="bridge register port, 0 for any free port")
    parser.add_argument("--timeout", type=float, help="utility --timeout (case file, else 5)")
    parser.add_argument("--retries", type=int, help="utility --retries (case file, else 10)")
    parser.add_argument("--wait-limit", type=float, help="utility --wait-limit (case file, else 600)")
    parser.add_argument("--wall-limit", type=float, default=3600.0, help="seconds for one case")
    parser.add_argument("--faults", help="fault items over the case's, as seed=N,to_host.loss=0.05,...")
    parser.add_argument("--fault-seed", type=int, help="seed of the fault schedule")
    parser.add_argument("--no-faults", action="store_true", help="run without the case's fault schedule")
    parser.add_argument("--update-option", action="append", default=[],
                        help="extra word for the utility's update command, repeatable")
    parser.add_argument("--jobs", type=int, default=1, help="cases run side by side")
    parser.add_argument("--check-only", action="store_true",
                        help="check the outputs of an earlier run again, without simulating")
    args = parser.parse_args(argv)
    names = args.cases or sorted(case_name(path) for path in glob.glob(os.path.join(CASES, "*.json")))
    if args.fault_seed is None:
        try:
            names = expand_names(names)
        except RunFailed as error:
            print(f"FAIL cases: {error}")
            return 1
    args.utility = os.path.abspath(args.utility)
    args.work = os.path.abspath(args.work)

    if args.jobs > 1 and len(names) > 1 and not args.check_only:
        if args.port:
            parser.error("--port needs --jobs 1, because cases side by side need ports of their own")
        try:
            passed, failed = run_side_by_side(args, names)
        except RunFailed as error:
            print(f"FAIL build: {error}")
            passed, failed = 0, len(names)
        print(f"{passed} passed, {failed} failed")
        return 0 if failed == 0 else 1

    failed = 0
    for name in names:
        started = time.time()
        print(f"{case_name(name)}:", flush=True)
        try:
            detail = run_case(args, name)
            print(f"PASS {case_name(name)}: {detail}, {time.time() - started:.0f} s", flush=True)
        except RunFailed as error:
            failed += 1
            print(f"FAIL {case_name(name)}: {error}, {time.time() - started:.0f} s", flush=True)
    print(f"{len(names) - failed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
