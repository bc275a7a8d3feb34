#!/usr/bin/env python3
"""Kept register copies check on a synthesized ECP5 netlist."""

import argparse
import json
import sys
from collections import defaultdict
from typing import NamedTuple

BANKS = 8
FLOP = "TRELLIS_FF"
DATA_PORT = "DI"


class Group(NamedTuple):
    name: str
    source: str
    output: str = ""
    data: str = ""
    reset: str = ""
    copies: tuple = tuple(range(BANKS))


# A copy is found by the net its flip-flop drives. Synthesis drops that name
# for the clear enable and load valid copies in both variants, so those are
# found by the named nets on their data and reset inputs instead.
BANK_PORT = "u_core.g_bank[{bank}].u_port"
BANK_FIFO = "u_core.u_sort.g_bank[{bank}].u_fifo"
EXTRACT = "u_core.u_sort.u_path_{bank}.u_extract"

GROUPS = [
    Group("bank FIFO write reset", "rtl/core/bank_fifo.sv", output=f"{BANK_FIFO}.wr_rst_copy"),
    Group("bank FIFO read reset", "rtl/core/bank_fifo.sv", output=f"{BANK_FIFO}.rd_rst_copy"),
    Group("bank reset", "rtl/core/bank_port.sv", output=f"{BANK_PORT}.bank_rst"),
    Group("bank read enable", "rtl/core/bank_port.sv", output=f"{BANK_PORT}.bank_rd_en"),
    Group("bank clear enable", "rtl/core/bank_port.sv",
          data=f"{BANK_PORT}.ret_clr_en", reset=f"{BANK_PORT}.bank_rst"),
    Group("bank load valid", "rtl/core/bank_port.sv",
          data=f"{BANK_PORT}.load_valid", reset=f"{BANK_PORT}.bank_rst"),
    Group("bank table select", "rtl/core/bank_port.sv", output=f"{BANK_PORT}.bank_table"),
    Group("bank load epoch", "rtl/core/bank_port.sv", output=f"{BANK_PORT}.bank_load_epoch"),
    Group("bank load recover", "rtl/core/bank_port.sv", output=f"{BANK_PORT}.bank_load_recover"),
    Group("seal crossing ctrl reset", "rtl/core/core.sv", output="u_core.g_seal[{bank}].ctrl_rst_copy"),
    Group("extract command epoch", "rtl/core/key_extract.sv", output=f"{EXTRACT}.pending_epoch", copies=("a", "b")),
    Group("extract command copy", "rtl/core/key_extract.sv", output=f"{EXTRACT}.copy_epoch", copies=("a", "b")),
    Group("sort command crossing", "rtl/core/core.sv", output="u_core.g_extract_cmd[{bank}].u_handshake.dst_valid",
          copies=(0, 1)),
]


class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.nets = module["netnames"]
        self.driver = {}
        self.loads = defaultdict(list)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    if directions.get(port) == "output":
                        self.driver[bit] = (name, port)
                    else:
                        self.loads[bit].append((name, port))

    def bit(self, net):
        bits = self.nets.get(net, {}).get("bits", [])
        if len(bits) != 1 or isinstance(bits[0], str):
            return None
        return bits[0]

    def pin(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        return bits[0] if len(bits) == 1 else None

    def flops_on(self, data, reset):
        found = []
        for cell, port in self.loads[data]:
            if self.cells[cell]["type"] == FLOP and port == DATA_PORT and self.pin(cell, "LSR") == reset:
                found.append(cell)
        return found


def unit(group):
    return "bank" if group.copies == tuple(range(BANKS)) else "link"


def locate(netlist, group, bank, problems):
    where = f"{group.name}, {unit(group)} {bank}"
    if group.output:
        net = group.output.format(bank=bank)
        bit = netlist.bit(net)
        if bit is None:
            problems.append(f"{where}: no single-bit net {net}")
            return None
        cell, port = netlist.driver.get(bit, (None, None))
        if cell is None or netlist.cells[cell]["type"] != FLOP or port != "Q":
            problems.append(f"{where}: {net} is not driven by a flip-flop")
            return None
        return cell

    data, reset = group.data.format(bank=bank), group.reset.format(bank=bank)
    data_bit, reset_bit = netlist.bit(data), netlist.bit(reset)
    if data_bit is None or reset_bit is None:
        problems.append(f"{where}: no single-bit net {data if data_bit is None else reset}")
        return None
    found = netlist.flops_on(data_bit, reset_bit)
    if len(found) != 1:
        problems.append(f"{where}: {len(found)} flip-flops take {data} with reset {reset}, expected 1")
        return None
    return found[0]


def check(module, groups=GROUPS, banks=BANKS):
    """Returns the summary lines and the problems found."""
    netlist = Netlist(module)
    lines, problems = [], []
    for group in groups:
        copies = group.copies if banks == BANKS else range(banks)
        flops = {bank: locate(netlist, group, bank, problems) for bank in copies}

        owners = defaultdict(list)
        for bank, flop in flops.items():
            if flop:
                owners[flop].append(bank)
        for flop, sharing in owners.items():
            if len(sharing) > 1:
                problems.append(f"{group.name}: {unit(group)}s {', '.join(map(str, sharing))} share the flip-flop {flop}")

        loads = []
        for flop, sharing in owners.items():
            count = len(netlist.loads[netlist.pin(flop, "Q")])
            loads.append(count)
            if count == 0:
                problems.append(f"{group.name}: the flip-flop {flop} of {unit(group)} {sharing[0]} drives nothing")
        if not loads:
            spread = "no loads"
        elif min(loads) == max(loads):
            spread = f"{loads[0]} load{'s' if loads[0] != 1 else ''} each"
        else:
            spread = f"{min(loads)} to {max(loads)} loads each"
        lines.append(f"{len(owners):2d} of {len(copies)} flip-flops  {group.name} ({spread})")
    return lines, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="gisors_top")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            module = json.load(handle)["modules"][args.top]
    except (OSError, ValueError, KeyError) as error:
        print(f"check_kept_copies: cannot read {args.netlist}: {error}", file=sys.stderr)
        return 2

    lines, problems = check(module)
    print("\n".join(lines))
    for problem in problems:
        print(f"check_kept_copies: {problem}", file=sys.stderr)
    if problems:
        print(f"check_kept_copies: FAIL, {len(problems)} problem{'s' if len(problems) != 1 else ''}", file=sys.stderr)
        return 1
    print(f"check_kept_copies: PASS, {len(GROUPS)} groups of separate flip-flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
