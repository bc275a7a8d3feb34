"""Observations of an ideal device, for testing the checker."""

import argparse
import json
import sys

from . import packets, record, registers
from .batch import BAD_ADDRESS, OK, OPCODES, RECORD_FIRST, RECORD_LAST, BatchControl, State
from .bins import Table
from .frame import ErrorMonitor, event_word, parse_event_word
from .scenario import HOSTS, LINKS, STATES, ScenarioError, load, reset_domains

FORMAT = "gisors-observed/1"
LINK_DOMAIN = {"linka": "a", "linkb": "b"}


class LinkState:
    def __init__(self):
        self.next_frame = 0
        self.pending = {"dropped": 0, "crc_errors": 0, "retrains": 0, "overflow": 0}
        self.previous_seq = None
        self.monitor = ErrorMonitor()
        self.down = False


def _fresh_counters():
    return {link: {"first": 0, "last": 0, "accepted": 0, "removed": 0, "events": []} for link in LINKS}


class Device:
    """Every committed frame is binned at once. At a sort or bin reset the
    pairs in flight are either all kept or all lost (in_flight), which puts the
    bins at one end or the other of the checker's bounds. Frames listed in lose
    vanish from the link FIFO without a trace, as at a link or sort reset, and
    frames listed in overflow are dropped and counted as by a full link FIFO.
    Frames listed in cut are counted as dropped only, as a frame cut by a loss.
    Frames listed in defer are held back and committed after the next SWAP,
    which no correct device does once the link is idle. Frames listed in late
    are held back until the next reset, as frames still queued at the sender
    when the reset strikes. The recovery after a
    sort reset ends at once, and so does that after a bin or ctrl reset or the
    button unless held_recovery is set, which keeps it to the next wait or
    wait_read step, or a poll for another state."""

    def __init__(self, scenario, in_flight="lost", lose=None, overflow=None, defer=None, cut=None,
                 held_recovery=False, late=None):
        if in_flight not in ("lost", "kept"):
            raise ValueError(f"in_flight must be lost or kept, not {in_flight!r}")
        self.in_flight = in_flight
        self.held_recovery = held_recovery
        self.lose = {link: set((lose or {}).get(link, ())) for link in LINKS}
        self.overflow = {link: set((overflow or {}).get(link, ())) for link in LINKS}
        self.defer = {link: set((defer or {}).get(link, ())) for link in LINKS}
        self.cut = {link: set((cut or {}).get(link, ())) for link in LINKS}
        self.late = {link: set((late or {}).get(link, ())) for link in LINKS}
        self.held = []
        self.queued = []
        self.preloads = {}
        self.scenario = scenario
        self.variant = 1 if scenario["variant"] == "SUM" else 0
        self.control = BatchControl(self.variant)
        self.tables = {self.control.active.uid: Table(self.variant)}
        self.counters = {self.control.active.uid: _fresh_counters()}
        self.links = {link: LinkState() for link in LINKS}
        self.time = 0
        self.observed = {"format": FORMAT, "scenario": scenario["name"], "variant": scenario["variant"],
                         "commits": {link: [] for link in LINKS}, "responses": [], "records": [],
                         "payloads": [], "events": []}

    def tick(self, amount=10):
        self.time += amount
        return self.time

    # Link side

    def send(self, link, count):
        state = self.links[link]
        frames = self.scenario["links"][link]["frames"]
        for number in range(state.next_frame, state.next_frame + count):
            frame = frames[number]
            self.tick()
            if frame.get("dropped") or number in self.lose[link]:
                continue
            if number in self.defer[link]:
                self.held.append((link, frame))
                continue
            if number in self.late[link]:
                self.queued.append((link, frame))
                continue
            if number in self.cut[link]:
                state.pending["dropped"] += 1
                continue
            if number in self.overflow[link]:
                state.pending["dropped"] += 1
                state.pending["overflow"] += 1
                continue
            if frame.get("corrupted"):
                state.pending["dropped"] += 1
                state.pending["crc_errors"] += 1
                if state.monitor.frame(True):
                    state.pending["retrains"] += 1
                    self.control.link_loss(link)
                continue
            state.monitor.frame(False)
            self.commit(link, frame)
        state.next_frame += count

    def commit(self, link, frame):
        state = self.links[link]
        word = event_word(**state.pending)
        state.pending = dict.fromkeys(state.pending, 0)
        seq = frame["seq"]
        self.observed["commits"][link].append({"t": self.time, "seq": seq, "event": word})
        active = self.control.active
        counters = self.counters[active.uid][link]
        if counters["accepted"] == 0:
            counters["first"] = seq
        counters["last"] = seq
        counters["accepted"] += 1
        counters["events"].append(parse_event_word(word))
        gap = state.previous_seq is not None and seq != (state.previous_seq + 1) & 0xFFFF
        if gap or word:
            active.flags.add(f"incomplete_{link}")
        state.previous_seq = seq
        state.down = False
        counters["removed"] += self.tables[active.uid].add_payload(frame["payload"], active.shift, active.mask,
                                                                   active.filter)

    # Register side

    def record_words(self):
        retired = self.control.retired
        if retired is None:
            return [0] * record.WORDS
        table = self.tables[retired.uid]
        fields = {"batch": retired.number, "shift": retired.shift, "mask": retired.mask,
                  "count_saturated": table.count_saturated(), "sum_saturated": table.sum_saturated(),
                  **record.filter_fields(retired.filter)}
        for name in retired.flags:
            fields[name] = 1
        for link in LINKS:
            counters = self.counters[retired.uid][link]
            saturated = 0
            fields[f"first_seq_{link}"] = counters["first"]
            fields[f"last_seq_{link}"] = counters["last"]
            value, flag = record.saturating_counter(counters["accepted"], 32)
            fields[f"frames_accepted_{link}"] = value
            saturated |= flag
            for name, (value, flag) in record.counter_totals(counters["events"]).items():
                fields[f"{name}_{link}"] = value
                bit = next(b for n, _, _, b in record.LINK_COUNTERS if n == name)
                saturated |= flag << bit
            value, flag = record.saturating_counter(counters["removed"], record.REMOVED_WIDTH)
            fields[f"removed_{link}"] = value
            saturated |= flag << record.REMOVED_BIT
            fields[f"saturated_{link}"] = saturated
        return record.encode(fields)

    def register_read(self, addr):
        place = registers.window(addr)
        if place is None:
            return BAD_ADDRESS, 0
        kind, offset = place
        if kind == "shell":
            status, data = registers.shell_read(offset, self.variant)
            return OK if status is None else status, data or 0
        if RECORD_FIRST <= offset <= RECORD_LAST:
            return OK, self.record_words()[offset - RECORD_FIRST]
        return self.control.read(offset)

    def register_write(self, addr, data, host=HOSTS[0]):
        place = registers.window(addr)
        if place is None:
            return BAD_ADDRESS
        kind, offset = place
        if kind == "shell":
            status = registers.shell_write(offset)
            return OK if status is None else status
        status = self.control.write(offset, data)
        action = self.control.last_action
        if action is None:
            return status
        retired = self.control.retired
        if action[0] == "swap":
            # The shell holds link_x_lost until a frame is committed again
            for link, state in self.links.items():
                if state.down:
                    self.control.link_loss(link)
            self.tables[self.control.active.uid] = Table(self.variant)
            self.counters[self.control.active.uid] = _fresh_counters()
            for link, frame in self.held:
                self.commit(link, frame)
            self.held = []
        elif action[0] in ("read", "read_and_clear"):
            table = self.tables[retired.uid]
            _, first, count = action
            values = [table.value(b) for b in range(first, first + count)]
            for payload in packets.result_payloads(self.variant, retired.number, first, values,
                                                   clear=action[0] == "read_and_clear"):
                self.observed["payloads"].append({"t": self.tick(), "hex": payload.hex(), "host": host})
            if action[0] == "read_and_clear":
                table.clear()
        elif action[0] == "clear":
            self.tables[retired.uid].clear()
        return status

    # Resets

    def reset(self, domains):
        for domain in domains:
            self.reset_domain(domain)
        control = self.control
        if control.recovery == "sort" or (control.recovery is not None and not self.held_recovery):
            control.finish()
        if "tx" in domains and control.state in (State.READING, State.READ_CLEARING):
            control.finish()
        for link, frame in self.queued:
            self.tick()
            self.commit(link, frame)
        self.queued = []

    def reset_domain(self, domain):
        control = self.control
        if domain == "system":
            for state in self.links.values():
                state.pending = dict.fromkeys(state.pending, 0)
                state.monitor.clear()
                state.previous_seq = None
            control.reset(domain)
            self.tables = {control.active.uid: Table(self.variant)}
            self.counters[control.active.uid] = _fresh_counters()
            self.preloads = {}
            return
        if domain in LINK_DOMAIN:
            state = self.links[LINK_DOMAIN[domain]]
            state.pending = dict.fromkeys(state.pending, 0)
            state.monitor.clear()
            state.down = True
        elif domain == "sort":
            hit = [control.active] + ([control.retired] if control.state == State.SEALING else [])
            for batch in hit:
                self.counters[batch.uid] = _fresh_counters()
                if self.in_flight == "lost":
                    self.tables[batch.uid] = self.preloaded(batch.uid)
            for state in self.links.values():
                state.previous_seq = None
        elif domain == "bin":
            if self.in_flight == "lost":
                self.tables[control.active.uid].clear()
                self.preloads.pop(control.active.uid, None)
            if control.retired is not None:
                self.tables[control.retired.uid].clear()
        elif domain == "ctrl" and control.retired is not None:
            self.tables[control.retired.uid].clear()
        control.reset(domain)

    def preloaded(self, uid):
        table = Table(self.variant)
        for bin_number, count, total in self.preloads.get(uid, []):
            table.add(bin_number, count, total)
        return table

    # Schedule

    def run(self):
        for index, step in enumerate(self.scenario["steps"]):
            kind = step["do"]
            self.tick(100)
            if kind == "send":
                self.send(step["link"], step["count"])
            elif kind in ("wait_idle", "wait_sealed"):
                self.control.settle()
            elif kind == "wait_read":
                self.control.settle(read=True)
            elif kind == "wait" and self.control.recovery is not None:
                self.control.finish()
            elif kind == "write":
                self._respond(index, self.register_write(step["addr"], step["data"], step.get("host", HOSTS[0])), 0)
            elif kind == "command":
                data = (OPCODES[step["op"]] << 28) | step["batch"]
                self._respond(index, self.register_write(0x1000, data, step.get("host", HOSTS[0])), 0)
            elif kind == "poll":
                wanted = STATES[step["state"]]
                while self.control.state != wanted and self.control.pending():
                    self.control.finish()
                status, data = self.register_read(0x1001)
                self._respond(index, status, data)
            elif kind == "button":
                self.observed["events"].append({"t": self.time, "step": index})
                self.reset(["system"])
            elif kind == "read":
                status, data = self.register_read(step["addr"])
                self._respond(index, status, data)
            elif kind == "read_record":
                self.observed["records"].append({"t": self.time, "step": index, "words": self.record_words()})
            elif kind == "reset":
                self.observed["events"].append({"t": self.time, "step": index})
                self.reset(reset_domains(step))
            elif kind == "preload":
                self.observed["events"].append({"t": self.time, "step": index})
                uid = self.control.active.uid
                self.preloads.setdefault(uid, []).extend(step["bins"])
                for bin_number, count, total in step["bins"]:
                    self.tables[uid].add(bin_number, count, total)
            elif kind == "link_loss":
                self.observed["events"].append({"t": self.time, "step": index})
                self.links[step["link"]].pending["retrains"] += 1
                self.links[step["link"]].down = True
                self.control.link_loss(step["link"])
        return self.observed

    def _respond(self, index, status, data):
        self.observed["responses"].append({"t": self.tick(), "step": index, "status": status, "rdata": data})


def run(scenario, in_flight="lost", lose=None, overflow=None, defer=None, cut=None, held_recovery=False,
        late=None):
    return Device(scenario, in_flight, lose, overflow, defer, cut, held_recovery, late).run()


def main(argv=None):
    parser = argparse.ArgumentParser(prog="gisors_model.device")
    parser.add_argument("scenario")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--in-flight", choices=("lost", "kept"), default="lost",
                        help="fate of pairs in flight at a sort or bin reset")
    args = parser.parse_args(argv)
    try:
        scenario = load(args.scenario)
    except ScenarioError as error:
        print(f"error: {error}", file=sys.stderr)
        return 2
    with open(args.output, "w") as handle:
        json.dump(run(scenario, args.in_flight), handle, indent=1)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
