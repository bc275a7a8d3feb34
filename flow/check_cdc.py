#!/usr/bin/env python3
"""Clock-crossing check on a routed nextpnr-ecp5 design."""

import argparse
import json
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_timing import CLOCKS, clock_domain  # noqa: E402

DEVICE_FLAGS = ["--85k", "--package", "CABGA756", "--speed", "8"]

# First to second synchronizer flop, routing only: the destination period
# must keep 4 ns for metastability to resolve after 0.5 ns of clock-to-output
# and setup, which is 2.17 ns at a 150 MHz SCLK
RESOLVE_NS = 4.5
PERIOD_NS = {name: 1000.0 / mhz for name, _, mhz, _ in CLOCKS}


def sync_limit(domain):
    return PERIOD_NS[domain] - RESOLVE_NS if domain in PERIOD_NS else None

# Runs inside nextpnr with the routed design loaded
EXTRACT = """
import json


def walk(wrapped):
    # The binding's iterators have no __iter__, so a comprehension over them fails
    walker = iter(wrapped)
    while True:
        try:
            yield next(walker)
        except StopIteration:
            return


cells = {}
for name, cell in ctx.cells:
    ports = {str(item.first): str(item.second.net.name) for item in walk(cell.ports) if item.second.net}
    cells[str(name)] = [str(cell.type), ports]
nets = {}
for name, net in ctx.nets:
    driver = [str(net.driver.cell.name), str(net.driver.port)] if net.driver.cell else [None, None]
    users = [[str(user.cell.name), str(user.port), ctx.getNetinfoRouteDelay(net, user)] for user in walk(net.users)]
    nets[str(name)] = driver + [users]
with open(ARCS, "w") as handle:
    json.dump({"cells": cells, "nets": nets}, handle)
"""

FLOP_DATA = ("DI", "M", "CE")
COMBINATIONAL = ("LUT4", "TRELLIS_COMB", "CCU2C", "PFUMX", "L6MUX21")

LINK = r"u_shell\.u_link_[ab]\.u_logic"
GRAY, LEVEL, HANDSHAKE, RESET, PIN = "gray", "level", "handshake", "reset", "pin"


class Crossing:
    def __init__(self, name, kind, sources, targets, pattern, bound, count, back=None):
        self.name, self.kind, self.bound, self.count, self.back = name, kind, bound, count, back
        self.sources, self.targets = set(sources.split()), set(targets.split())
        self.pattern = re.compile(pattern)
        self.core = pattern.startswith(r"^(?P<inst>u_core\.")


def fifo(name, inst, write, read, count, write_bound, read_bound):
    return [Crossing(f"{name} write pointer", GRAY, write, read, rf"^(?P<inst>{inst})\.wr_gray_sync1\[\d+\]$",
                     write_bound, count),
            Crossing(f"{name} read pointer", GRAY, read, write, rf"^(?P<inst>{inst})\.rd_gray_sync1\[\d+\]$",
                     read_bound, count)]


def handshake(name, inst, source, target, count, bound, back):
    return Crossing(name, HANDSHAKE, source, target, rf"^(?P<inst>{inst})\.u_req_sync\.chain\[0\]$", bound, count, back)


# The crossings of the specification's clock crossing table, by first synchronizer flop
CROSSINGS = [
    Crossing("link FIFO commit count", GRAY, "linka linkb", "sort",
             rf"^(?P<inst>{LINK}\.u_fifo)\.g_frame_sync\[\d+\]\.u_sync\.chain\[0\]$", 6.67, 2),
    Crossing("link FIFO read pointer", GRAY, "sort", "linka linkb",
             rf"^(?P<inst>{LINK}\.u_fifo)\.g_read_sync\[\d+\]\.u_sync\.chain\[0\]$", 6.67, 2),
    Crossing("link word-clock count", GRAY, "ctrl", "linka linkb",
             rf"^(?P<inst>{LINK})\.g_tick_sync\[\d+\]\.u_sync\.chain\[0\]$", 6.67, 2),
    Crossing("link lost, to sort", LEVEL, "ctrl", "sort", rf"^(?P<inst>{LINK}\.u_lost_sync)\.chain\[0\]$", 8.0, 2),
    Crossing("link lost, to core ctrl", LEVEL, "sort", "ctrl", r"^(?P<inst>u_core\.u_lost_[ab])\.chain\[0\]$", 20.0, 2),
    *fifo("bank FIFO", r"u_core\.u_sort\.g_bank\[\d+\]\.u_fifo\.u_fifo", "sort", "bin", 8, 8.0, 8.0),
    *fifo("readout FIFO", r"u_core\.u_readout_fifo", "bin", "tx", 1, 8.0, 8.0),
    *fifo("request FIFO", r"u_shell\.u_host_if\.u_request_fifo", "rx", "ctrl", 1, 8.0, 8.0),
    *fifo("response FIFO", r"u_shell\.u_host_if\.u_response_fifo", "ctrl", "tx", 1, 8.0, 8.0),
    *fifo("ARP FIFO", r"u_shell\.u_host_if\.u_arp_fifo", "rx", "tx", 1, 8.0, 8.0),
    handshake("sort commands", r"u_core\.g_extract_cmd\[\d\]\.u_handshake", "ctrl", "sort", 2, 8.0, 20.0),
    handshake("sort acknowledgements and records", r"u_core\.g_ack\[\d+\]\.u_ack", "sort", "ctrl", 2, 20.0, 8.0),
    handshake("bin commands", r"u_core\.u_bin_cmd", "ctrl", "bin", 1, 10.67, 20.0),
    handshake("bin completion", r"u_core\.u_bin_done", "bin", "ctrl", 1, 20.0, 10.67),
    handshake("seal reports", r"u_core\.g_seal\[\d+\]\.u_seal", "bin", "ctrl", 8, 20.0, 10.67),
    handshake("read sent", r"u_core\.u_read_sent", "tx", "bin", 1, 10.67, 8.0),
    Crossing("framer busy", LEVEL, "tx", "bin", r"^(?P<inst>u_core\.u_framer_busy)\.chain\[0\]$", 10.67, 1),
    handshake("register answer", r"u_shell\.u_host_if\.u_answer_cdc", "ctrl", "tx", 1, 8.0, 20.0),
    handshake("answer fetch", r"u_shell\.u_host_if\.u_fetch_cdc", "tx", "ctrl", 1, 20.0, 8.0),
    Crossing("link status", LEVEL, "linka linkb", "ctrl",
             rf"^(?P<inst>{LINK}\.u_(ack|aligned|up|fault|pause)_sync)\.chain\[0\]$", 20.0, 10),
    Crossing("retrain request, cut and forced pause", LEVEL, "ctrl", "linka linkb",
             rf"^(?P<inst>{LINK}\.u_(request|cut|force)_sync)\.chain\[0\]$", 6.67, 6),
    Crossing("clock monitor", GRAY, "fwd_A fwd_B", "ctrl",
             rf"^(?P<inst>{LINK}\.u_monitor)\.g_gray_sync\[\d+\]\.u_sync\.chain\[0\]$", 20.0, 2),
    Crossing("domain reset synchronizers", RESET, "", "osc linka linkb sort bin ctrl tx rx",
             r"^(?P<inst>u_shell\.u_clock_reset\.u_rst_\w+)\.chain\[0\]$", None, 6),
    # Synthesis merges the reset synchronizers that share a clock and an input, so only some keep their names
    Crossing("crossing reset synchronizers", RESET, "", "linka linkb sort bin ctrl tx rx",
             r"^(?P<inst>(?!u_shell\.u_clock_reset\.).*\.u_\w*(rst|reset|hold)\w*)\.chain\[0\]$", None, None),
    Crossing("pin synchronizers", PIN, "", "osc ctrl",
             r"^(?P<inst>u_shell\..*\.u_(button|lock|mdio|int)_sync)\.chain\[0\]$", None, 4),
]

# Memories read across clocks, safe because a word is read only after its pointer has crossed
STORAGE = re.compile(r"^(u_core\.u_sort\.g_bank\[\d+\]\.u_fifo\.u_fifo|u_core\.u_readout_fifo"
                     r"|u_shell\.u_host_if\.u_(request|response|arp)_fifo|u_shell\.u_link_[ab]\.u_logic\.u_fifo)\.")
MEMORY_CLOCKS = {"TRELLIS_COMB": ("WCK",), "DP16KD": ("CLKA", "CLKB"), "PDPW16KD": ("CLKW", "CLKR")}
LUT_RAM_READ = ("A", "B", "C", "D")


class Design:
    def __init__(self, arcs):
        self.cells = arcs["cells"]
        self.nets = arcs["nets"]
        self.q_net = {}
        for name, (kind, ports) in self.cells.items():
            if kind == "TRELLIS_FF" and "Q" in ports:
                self.q_net[name] = ports["Q"]
        self.memo = {}

    def domain(self, cell):
        kind, ports = self.cells[cell]
        if kind != "TRELLIS_FF" or "CLK" not in ports:
            return None
        name = ports["CLK"]
        return (clock_domain(name) or name).replace(" ", "_")

    def data_arcs(self, cell):
        """(net, driver cell, route ns, port) for each data input of a flop."""
        _, ports = self.cells[cell]
        arcs = []
        for port in FLOP_DATA:
            net = ports.get(port)
            if net is None or net not in self.nets:
                continue
            driver, _, users = self.nets[net]
            delay = [d for c, p, d in users if c == cell and p == port]
            arcs.append((net, driver, delay[0] / 1000.0 if delay else None, port))
        return arcs

    def flop_users(self, net):
        _, _, users = self.nets[net]
        return users

    def clock_of(self, net):
        return (clock_domain(net) or net).replace(" ", "_")

    def source_domains(self, net, depth=0):
        """Clock domains of the flops and memories that reach a net through logic only."""
        if net in self.memo:
            return self.memo[net]
        self.memo[net] = set()
        driver = self.nets.get(net, [None])[0]
        found = set()
        if driver is not None and driver in self.cells:
            kind, ports = self.cells[driver]
            inputs = []
            if kind == "TRELLIS_FF":
                found.add(self.domain(driver))

            # Read data carries the clocks that write the memory, and a block
            # RAM's read clock too. Only the listed storage is read across clocks.
            elif kind in MEMORY_CLOCKS and any(port in ports for port in MEMORY_CLOCKS[kind]):
                if not STORAGE.match(driver):
                    found |= {self.clock_of(ports[port]) for port in MEMORY_CLOCKS[kind] if port in ports}
                if kind == "TRELLIS_COMB":
                    inputs = [port for port in LUT_RAM_READ if port in ports]
            elif kind in COMBINATIONAL:
                inputs = list(ports)
            if depth < 40:
                for port in inputs:
                    inner = ports[port]
                    if self.nets.get(inner, [None, None])[:2] != [driver, port]:
                        found |= self.source_domains(inner, depth + 1)
        self.memo[net] = found
        return found


def measure(design, crossing, problems):
    """Rows of (instance, figures) for one listed crossing."""
    groups = defaultdict(list)
    for cell, net in design.q_net.items():
        match = crossing.pattern.match(net)
        if match:
            groups[match.group("inst")].append(cell)
    if crossing.count is None and not groups:
        problems.append(f"{crossing.name}: none in the routed design")
    elif crossing.count is not None and len(groups) != crossing.count:
        problems.append(f"{crossing.name}: {len(groups)} instances in the routed design, {crossing.count} listed")
    rows, claimed = [], set()
    for inst, flops in sorted(groups.items()):
        claimed.update(flops)
        text = check_group(design, crossing, inst, flops, problems, claimed)
        rows.append((crossing.name, inst, text))
    return rows, claimed


def sync_net(design, crossing, inst, first, problems):
    """Route delay from a first synchronizer flop to its second, and checks on its fanout."""
    users = design.flop_users(design.q_net[first])
    flops = [(c, p, d) for c, p, d in users if design.cells[c][0] == "TRELLIS_FF"]
    if len(users) != 1 or len(flops) != 1 or flops[0][1] not in ("M", "DI"):
        problems.append(f"{crossing.name} {inst}: {first} drives {len(users)} inputs, one flop expected")
        return None
    second, _, delay = flops[0]
    if design.domain(second) != design.domain(first):
        problems.append(f"{crossing.name} {inst}: second flop {second} is on another clock")
    delay /= 1000.0
    limit = sync_limit(design.domain(second))
    if limit is None:
        problems.append(f"{crossing.name} {inst}: second flop {second} has no known clock period")
    elif delay >= limit:
        problems.append(f"{crossing.name} {inst}: first to second flop {delay:.2f} ns, limit {limit:.2f}")
    return delay


def crossing_arcs(design, crossing, inst, flops, sources, targets, problems):
    """Route delays into the first flops, each driven straight from a flop in a source domain."""
    delays = []
    for flop in flops:
        target = design.domain(flop)
        if target not in targets:
            problems.append(f"{crossing.name} {inst}: {flop} is clocked by {target}, not {sorted(targets)}")
        arcs = [a for a in design.data_arcs(flop) if a[3] in ("M", "DI")]
        if len(arcs) != 1:
            problems.append(f"{crossing.name} {inst}: {flop} has {len(arcs)} data inputs")
            continue
        net, driver, delay, _ = arcs[0]
        if driver is None or design.cells.get(driver, [None])[0] != "TRELLIS_FF":
            problems.append(f"{crossing.name} {inst}: {flop} is fed through logic ({net})")
            continue
        source = design.domain(driver)
        if source not in sources:
            problems.append(f"{crossing.name} {inst}: {flop} is fed from {source}, not {sorted(sources)}")
        delays.append(delay)
    return delays


def check_group(design, crossing, inst, flops, problems, claimed):
    sync = [sync_net(design, crossing, inst, f, problems) for f in flops]
    sync = [d for d in sync if d is not None]
    worst_sync = f"sync net {max(sync):.2f} ns" if sync else "sync net ?"
    if crossing.kind in (RESET, PIN):
        for flop in flops:
            if design.domain(flop) not in crossing.targets:
                problems.append(f"{crossing.name} {inst}: {flop} is clocked by {design.domain(flop)}")
        return worst_sync

    delays = crossing_arcs(design, crossing, inst, flops, crossing.sources, crossing.targets, problems)
    if len(delays) != len(flops):
        return f"{worst_sync}, crossing not measured"
    if crossing.kind == GRAY:
        skew = max(delays) - min(delays)
        if skew >= crossing.bound:
            problems.append(f"{crossing.name} {inst}: bit skew {skew:.2f} ns, bound {crossing.bound:.2f}")
        return f"{len(flops)} bits, skew {skew:.2f} ns (bound {crossing.bound:.2f}), {worst_sync}"
    if crossing.kind == LEVEL:
        if delays[0] >= crossing.bound:
            problems.append(f"{crossing.name} {inst}: route {delays[0]:.2f} ns, bound {crossing.bound:.2f}")
        return f"route {delays[0]:.2f} ns (bound {crossing.bound:.2f}), {worst_sync}"

    # handshake: held data against the request toggle, and the returning acknowledge
    toggle = min(delays)
    data = []
    for cell, net in design.q_net.items():
        if re.match(rf"^{re.escape(inst)}\.held(\[\d+\])?$", net):
            for user, port, delay in design.flop_users(net):
                if design.cells[user][0] == "TRELLIS_FF" and port in ("M", "DI"):
                    if design.domain(user) not in crossing.targets:
                        problems.append(f"{crossing.name} {inst}: held data reaches {user} on {design.domain(user)}")
                    data.append(delay / 1000.0)
                    claimed.add(user)
    lead = (max(data) - toggle) if data else 0.0
    if lead >= crossing.bound:
        problems.append(f"{crossing.name} {inst}: data {max(data):.2f} ns against toggle {toggle:.2f} ns, "
                        f"bound {crossing.bound:.2f}")
    back = [cell for cell, net in design.q_net.items() if net == f"{inst}.u_ack_sync.chain[0]"]
    if len(back) != 1:
        problems.append(f"{crossing.name} {inst}: acknowledge synchronizer not found")
        return f"{len(data)} data bits, data minus toggle {lead:.2f} ns, {worst_sync}"
    claimed.update(back)
    sync_net(design, crossing, inst, back[0], problems)
    returned = crossing_arcs(design, crossing, inst, back, crossing.targets, crossing.sources, problems)
    if returned and returned[0] >= crossing.back:
        problems.append(f"{crossing.name} {inst}: acknowledge route {returned[0]:.2f} ns, bound {crossing.back:.2f}")
    ack = f"{returned[0]:.2f}" if returned else "?"
    return (f"{len(data)} data bits, data minus toggle {lead:.2f} ns (bound {crossing.bound:.2f}), "
            f"acknowledge {ack} ns, {worst_sync}")


def unlisted(design, claimed, problems):
    """Flops fed from another clock domain that no listed crossing accounts for."""
    found = defaultdict(set)
    for cell, (kind, _) in design.cells.items():
        if kind != "TRELLIS_FF" or cell in claimed:
            continue
        own = design.domain(cell)
        if own is None:
            continue
        foreign = set()
        for net, _, _, _ in design.data_arcs(cell):
            foreign |= design.source_domains(net)
        foreign -= {own, None}
        if foreign:
            name = re.sub(r"_\d+$", "", re.sub(r"\[\d+\]", "[]", cell))
            found[(name, own)] |= foreign
    for (name, own), foreign in sorted(found.items()):
        problems.append(f"unlisted crossing into {name} ({own}) from {', '.join(sorted(foreign))}")


def required(crossings, image):
    """Rows that a routed image must hold. The golden image has no variant core."""
    return [crossing for crossing in crossings if not (image == "golden" and crossing.core)]


def extract(routed, out):
    out.mkdir(parents=True, exist_ok=True)
    arcs = out / "arcs.json"
    script = out / "extract_arcs.py"
    script.write_text(f"ARCS = {str(arcs)!r}\n" + EXTRACT)
    arcs.unlink(missing_ok=True)
    result = subprocess.run(["nextpnr-ecp5", *DEVICE_FLAGS, "--json", str(routed), "--run", str(script),
                             "--log", str(out / "extract.log")], capture_output=True, text=True)
    if result.returncode != 0 or not arcs.exists():
        raise RuntimeError(f"nextpnr could not read the routed design (exit {result.returncode}), "
                           f"see {out / 'extract.log'}")
    return arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--routed", help="routed design written by nextpnr --write")
    source.add_argument("--arcs", help="arcs already extracted from a routed design")
    parser.add_argument("--out", help="folder for the extracted arcs and the report (default build/cdc with --routed)")
    parser.add_argument("--image", choices=("variant", "golden"), default="variant",
                        help="the golden image has no variant core, so only the shell's crossings are required")
    args = parser.parse_args()
    out = Path(args.out) if args.out else (Path("build/cdc") if args.routed else None)

    lines = []
    if out:
        out.mkdir(parents=True, exist_ok=True)
        (out / "report.txt").unlink(missing_ok=True)
    try:
        arcs_path = Path(args.arcs) if args.arcs else extract(Path(args.routed), out)
        design = Design(json.loads(arcs_path.read_text()))
    except (OSError, ValueError, KeyError, RuntimeError) as error:
        lines.append(f"check_cdc: {error}")
        design = None

    problems, claimed, rows = [], set(), []
    if design is not None:
        crossings = required(CROSSINGS, args.image)
        for crossing in crossings:
            found, owned = measure(design, crossing, problems)
            rows += found
            claimed |= owned
        unlisted(design, claimed, problems)
        if args.image == "golden":
            lines.append(f"golden image: {len(CROSSINGS) - len(crossings)} rows of the variant core not required")
        lines += [f"{name:38s} {inst:52s} {text}" for name, inst, text in rows]
        lines += [f"check_cdc: {problem}" for problem in problems]
        passed = not problems
        lines.append(f"check_cdc: {'PASS' if passed else 'FAIL'} ({len(rows)} crossings measured, "
                     f"{len(problems)} problems)")
    else:
        passed = False
        lines.append("check_cdc: FAIL")

    for line in lines:
        print(line, file=sys.stderr if line.startswith("check_cdc: ") and line != lines[-1] else sys.stdout)
    if out:
        (out / "report.txt").write_text("\n".join(lines) + "\n")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
