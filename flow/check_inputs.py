#!/usr/bin/env python3
"""Undefined and unrouted inputs of the primitives in a synthesized or routed netlist."""

import argparse
import collections
import json
import sys


def bus(name, width):
    return [f"{name}{bit}" for bit in range(width)]


# Input pins of the primitives that Yosys writes, as the ECP5 cell library declares them
SYNTH_INPUTS = {
    "DELAYF": ["A", "LOADN", "MOVE", "DIRECTION"],
    "DELAYG": ["A"],
    "IDDRX1F": ["D", "SCLK", "RST"],
    "IDDRX2F": ["D", "SCLK", "ECLK", "RST", "ALIGNWD"],
    "ODDRX1F": ["SCLK", "RST", "D0", "D1"],
    "ODDRX2F": ["SCLK", "ECLK", "RST", "D0", "D1", "D2", "D3"],
    "ECLKSYNCB": ["ECLKI", "STOP"],
    "CLKDIVF": ["CLKI", "RST", "ALIGNWD"],
    "DCCA": ["CLKI", "CE"],
    "EHXPLLL": ["CLKI", "CLKFB", "PHASESEL1", "PHASESEL0", "PHASEDIR", "PHASESTEP", "PHASELOADREG", "STDBY",
                "PLLWAKESYNC", "RST", "ENCLKOP", "ENCLKOS", "ENCLKOS2", "ENCLKOS3"],
    "DP16KD": bus("DIA", 18) + bus("DIB", 18) + bus("ADA", 14) + bus("ADB", 14) + bus("CSA", 3) + bus("CSB", 3)
              + ["CEA", "CEB", "OCEA", "OCEB", "CLKA", "CLKB", "WEA", "WEB", "RSTA", "RSTB"],
    "PDPW16KD": bus("DI", 36) + bus("ADW", 9) + bus("BE", 4) + bus("CSW", 3) + bus("ADR", 14) + bus("CSR", 3)
                + ["CEW", "CLKW", "CER", "OCER", "CLKR", "RST"],
    "TRELLIS_DPR16X4": ["DI", "WAD", "RAD", "WCK", "WRE"],
    "USRMCLK": ["USRMCLKI", "USRMCLKTS"],
}
SYNTH_PLAIN = {"LUT4": ["A", "B", "C", "D"], "TRELLIS_FF": ["CLK", "LSR", "CE", "DI", "M"],
               "CCU2C": ["A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"],
               "PFUMX": ["ALUT", "BLUT", "C0"], "L6MUX21": ["D0", "D1", "SD"]}

# Routed cells that are plain logic, by type and slice mode
ROUTED_PLAIN = {("TRELLIS_FF", None), ("TRELLIS_COMB", "LOGIC"), ("TRELLIS_COMB", "CCU2"), ("TRELLIS_COMB", None)}

# nextpnr feeds each LUT-RAM data input through the write slice, on these pins
RAMW_DATA = {"C1": "WDO0", "A1": "WDO1", "D1": "WDO2", "B1": "WDO3"}


class Netlist:
    def __init__(self, design, top):
        modules = design.get("modules", {})
        if top is None:
            tops = [name for name, module in modules.items() if int(module.get("attributes", {}).get("top", "0"), 2)]
            if len(tops) != 1:
                raise ValueError(f"{len(tops)} top modules, name one with --top")
            top = tops[0]
        if top not in modules:
            raise ValueError(f"no module {top}")
        self.module = modules[top]
        self.cells = self.module["cells"]
        self.routed = any("NEXTPNR_BEL" in cell.get("attributes", {}) for cell in self.cells.values())

        self.drivers = collections.Counter()
        self.readers = collections.defaultdict(list)
        for port, info in self.module.get("ports", {}).items():
            for bit in info["bits"]:
                if isinstance(bit, int):
                    if info["direction"] in ("input", "inout"):
                        self.drivers[bit] += 1
                    if info["direction"] in ("output", "inout"):
                        self.readers[bit].append((None, port))
        self.unknown = set()
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                direction = self.direction(cell, port)
                if direction is None:
                    self.unknown.add(cell["type"])
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if direction in ("output", "inout"):
                        self.drivers[bit] += 1
                    if direction in ("input", "inout"):
                        self.readers[bit].append((name, port))

        self.routing, self.names = {}, {}
        for name, info in sorted(self.module.get("netnames", {}).items(), key=lambda item: item[1].get("hide_name", 0)):
            route = info.get("attributes", {}).get("ROUTING", "").strip()
            for bit in info["bits"]:
                if isinstance(bit, int):
                    self.routing[bit] = self.routing.get(bit) or route
                    self.names.setdefault(bit, name)

    def direction(self, cell, port):
        if "port_directions" in cell and port in cell["port_directions"]:
            return cell["port_directions"][port]
        known = SYNTH_INPUTS.get(cell["type"]) or SYNTH_PLAIN.get(cell["type"])
        if known is None:
            return None
        return "input" if port in known else "output"

    def used(self, bits):
        return any(isinstance(bit, int) and self.readers.get(bit) for bit in bits)


def number(value):
    """A parameter as Yosys writes it, either 32 binary digits or a decimal string."""
    text = str(value)
    return int(text, 2) if len(text) == 32 and set(text) <= {"0", "1"} else int(text)


def synth_unused(netlist, cell, port, index):
    """Reason why a primitive never reads this input bit, or None."""
    connections, parameters = cell["connections"], cell.get("parameters", {})
    if cell["type"] == "TRELLIS_DPR16X4" and port == "DI":
        if not netlist.used(connections.get("DO", [])[index:index + 1]):
            return "its read bit drives nothing"
    if cell["type"] == "DP16KD" and port[:3] in ("DIA", "DIB"):
        widths = {number(parameters.get(key, "18")) for key in ("DATA_WIDTH_A", "DATA_WIDTH_B")}
        if 36 not in widths and connections.get("WE" + port[2]) == ["0"]:
            return f"port {port[2]} never writes"
    return None


def check_synth(netlist, problems, accepted):
    """x, unconnected and undriven inputs of every primitive of a synthesized netlist."""
    checked = 0
    for name, cell in sorted(netlist.cells.items()):
        kind = cell["type"]
        if kind in SYNTH_PLAIN:
            continue
        if kind not in SYNTH_INPUTS:
            problems.append(f"{name}: no input list for primitive {kind}")
            continue
        checked += 1
        connections = cell["connections"]
        for port in SYNTH_INPUTS[kind]:
            if port not in connections:
                problems.append(f"{name} ({kind}) {port}: unconnected")
                continue
            bits = connections[port]
            for index, bit in enumerate(bits):
                label = f"{port}[{index}]" if len(bits) > 1 else port
                if bit in ("0", "1"):
                    continue
                if isinstance(bit, int):
                    if not netlist.drivers[bit]:
                        problems.append(f"{name} ({kind}) {label}: net {netlist.names.get(bit, bit)} has no driver")
                    continue
                reason = synth_unused(netlist, cell, port, index)
                if reason is None:
                    problems.append(f"{name} ({kind}) {label}: connected to {bit}")
                else:
                    accepted[f"{kind} {port[:3] if kind == 'DP16KD' else port}, {reason}"] += 1
    return checked


def routed_needs(netlist, cell):
    """Inputs that a placed primitive must have connected, or None for a type with no rule."""
    kind, parameters = cell["type"], cell.get("parameters", {})
    connected = {port for port, bits in cell["connections"].items() if bits}

    # nextpnr inserts every global buffer itself and always leaves its CE open
    if kind == "DCCA":
        return ["CLKI"]
    if kind == "TRELLIS_ECLKBUF":
        return ["ECLKI"]
    if kind == "ECLKSYNCB":
        return ["ECLKI", "STOP"]
    if kind == "CLKDIVF":
        return ["CLKI", "RST", "ALIGNWD"]
    if kind == "USRMCLK":
        return ["PADDO", "PADDT"]
    if kind == "EHXPLLL":
        internal = str(parameters.get("FEEDBK_PATH", "CLKOP")).startswith("INT")
        return [port for port in SYNTH_INPUTS["EHXPLLL"] if not (internal and port == "CLKFB")]

    # The bitstream writer ties every open block-RAM input to its inactive level or to 0
    if kind == "DP16KD":
        return []

    # A LUT RAM is split into read slices and a write slice. A data bit is
    # needed only when the read slice that stores it drives something.
    if kind == "TRELLIS_COMB" and parameters.get("MODE") == "DPRAM":
        return ["A", "B", "C", "D", "WCK", "WRE", "WAD0", "WAD1", "WAD2", "WAD3", "WD"]
    if kind == "TRELLIS_COMB" and parameters.get("MODE") == "RAMW_BLOCK":
        return []
    if kind == "TRELLIS_RAMW":
        needs = ["A0", "B0", "C0", "D0"]
        for pin, out in RAMW_DATA.items():
            rams = [reader for bit in cell["connections"].get(out, []) for reader, port in netlist.readers[bit]
                    if port == "WD"]
            if any(netlist.used(netlist.cells[ram]["connections"].get("F", [])) for ram in rams):
                needs.append(pin)
        return needs

    if kind == "TRELLIS_IO":
        return [] if parameters.get("DIR", "INPUT") == "INPUT" or connected & {"I", "IOLDO"} else ["I"]

    # I/O logic: the delay's three controls go together, and each gearing mode needs its clocks and data
    if kind in ("IOLOGIC", "SIOLOGIC"):
        needs = []
        delay = ["LOADN", "MOVE", "DIRECTION"]
        if connected & set(delay):
            needs += delay
        if parameters.get("MODE", "NONE") != "NONE":
            needs.append("CLK")
            if parameters.get("LSRMUX", "LSR") == "LSR":
                needs.append("LSR")
        if parameters.get("IDDRXN.MODE") == "IDDRX2":
            needs += ["ECLK", "SLIP"]
        if parameters.get("ODDRXN.MODE") == "ODDRX2":
            needs += ["ECLK", "TXDATA0", "TXDATA1", "TXDATA2", "TXDATA3"]
        elif connected & {"TXDATA0", "TXDATA1"}:
            needs += ["TXDATA0", "TXDATA1"]
        return needs
    return None


def check_routed(netlist, problems):
    """Open inputs where the primitive needs one, and connected inputs without a driver or a route."""
    checked = 0
    for name, cell in sorted(netlist.cells.items()):
        kind, parameters = cell["type"], cell.get("parameters", {})
        if (kind, parameters.get("MODE")) in ROUTED_PLAIN:
            continue
        needs = routed_needs(netlist, cell)
        if needs is None:
            problems.append(f"{name}: no input rule for placed primitive {kind} (mode {parameters.get('MODE')})")
            continue
        checked += 1
        for port, bits in sorted(cell["connections"].items()):
            if cell.get("port_directions", {}).get(port) != "input":
                continue
            if not bits:
                if port in needs:
                    problems.append(f"{name} ({kind}) {port}: unconnected")
                continue
            for bit in bits:
                if not isinstance(bit, int):
                    problems.append(f"{name} ({kind}) {port}: connected to {bit}")
                elif not netlist.drivers[bit]:
                    problems.append(f"{name} ({kind}) {port}: net {netlist.names.get(bit, bit)} has no driver")
                elif not netlist.routing.get(bit):
                    problems.append(f"{name} ({kind}) {port}: net {netlist.names.get(bit, bit)} is not routed")
    return checked


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Yosys JSON netlist, or a routed design from nextpnr --write")
    parser.add_argument("--top", help="module to check (default: the top module)")
    parser.add_argument("--list", type=int, default=40, help="problems to print (default %(default)s)")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            netlist = Netlist(json.load(handle), args.top)
    except (OSError, ValueError, KeyError) as error:
        print(f"check_inputs: cannot read {args.netlist}: {error}", file=sys.stderr)
        print("check_inputs: FAIL")
        return 1

    problems, accepted = [], collections.Counter()
    if netlist.routed:
        checked = check_routed(netlist, problems)
    else:
        for kind in sorted(netlist.unknown - set(SYNTH_INPUTS) - set(SYNTH_PLAIN)):
            problems.append(f"no port directions for cell type {kind}")
        checked = check_synth(netlist, problems, accepted)

    for what, count in sorted(accepted.items()):
        print(f"check_inputs: {count} undefined inputs never read ({what})")

    for problem in problems[:args.list]:
        print(f"check_inputs: {problem}", file=sys.stderr)
    if len(problems) > args.list:
        print(f"check_inputs: and {len(problems) - args.list} more", file=sys.stderr)
    what = "routed" if netlist.routed else "synthesized"
    print(f"check_inputs: {'PASS' if not problems else 'FAIL'} ({checked} primitives of the {what} netlist "
          f"{args.netlist}, {len(problems)} problems)")
    return 0 if not problems else 1


if __name__ == "__main__":
    sys.exit(main())
