"""Checker of a testbench run against the reference model."""

import argparse
import json
import sys

from . import packets, record, registers
from .batch import BAD_ADDRESS, COMMAND, OPCODES, STATUS, BatchControl, State
from .bins import SUM, Table, removed, variant_code
from .frame import ErrorMonitor, parse_event_word
from .scenario import HOSTS, LINKS, STATES, ScenarioError, expand, reset_domains

OBSERVED_FORMAT = "gisors-observed/1"
LINK_DOMAIN = {"linka": "a", "linkb": "b"}
MAX_BIN_REPORTS = 20
LINK_FIFO_WORDS = 1024


class InputError(Exception):
    pass


# Observed file

def _is_int(value, low=None, high=None):
    if isinstance(value, bool) or not isinstance(value, int):
        return False
    return (low is None or value >= low) and (high is None or value <= high)


def _entry(obj, required, optional, where):
    if not isinstance(obj, dict):
        raise InputError(f"{where}: expected an object")
    missing = required - obj.keys()
    extra = obj.keys() - required - optional
    if missing or extra:
        raise InputError(f"{where}: missing {sorted(missing)}, unknown {sorted(extra)}")
    time = obj["t"]
    if isinstance(time, bool) or not isinstance(time, (int, float)) or time < 0:
        raise InputError(f"{where}: bad time {time!r}")


def validate_observed(observed, scenario):
    keys = {"format", "scenario", "variant", "commits", "responses", "records", "payloads", "events"}
    if not isinstance(observed, dict) or observed.keys() != keys:
        raise InputError(f"observed: top-level keys must be exactly {sorted(keys)}")
    if observed["format"] != OBSERVED_FORMAT:
        raise InputError(f"observed: format must be {OBSERVED_FORMAT!r}")
    if observed["scenario"] != scenario["name"] or observed["variant"] != scenario["variant"]:
        raise InputError("observed: scenario name or variant does not match the scenario")
    commits = observed["commits"]
    if not isinstance(commits, dict) or commits.keys() != set(LINKS):
        raise InputError("observed: commits must hold exactly 'a' and 'b'")
    for link in LINKS:
        if not isinstance(commits[link], list):
            raise InputError(f"commits {link}: expected a list")
        for number, commit in enumerate(commits[link]):
            where = f"commits {link}[{number}]"
            _entry(commit, {"t", "seq", "event"}, set(), where)
            if not (_is_int(commit["seq"], 0, 0xFFFF) and _is_int(commit["event"], 0, 0xFFFFFFFF)):
                raise InputError(f"{where}: bad seq or event")
    steps = scenario["steps"]
    kinds = {"responses": ("write", "read", "command", "poll"), "records": ("read_record",),
             "events": ("reset", "link_loss", "preload", "button")}
    for name, allowed in kinds.items():
        if not isinstance(observed[name], list):
            raise InputError(f"observed: {name} must be a list")
        seen = set()
        for number, entry in enumerate(observed[name]):
            where = f"{name}[{number}]"
            if name == "responses":
                _entry(entry, {"t", "step", "status", "rdata"}, set(), where)
                if not (entry["status"] is None or _is_int(entry["status"], 0, 3)):
                    raise InputError(f"{where}: bad status")
                if not _is_int(entry["rdata"], 0, 0xFFFFFFFF):
                    raise InputError(f"{where}: bad rdata")
            elif name == "records":
                _entry(entry, {"t", "step"}, {"words", "status"}, where)
                if ("words" in entry) == ("status" in entry):
                    raise InputError(f"{where}: needs exactly one of words or status")
                if "words" in entry and not (isinstance(entry["words"], list) and all(
                        _is_int(w, 0, 0xFFFFFFFF) for w in entry["words"])):
                    raise InputError(f"{where}: words must be 32-bit integers")
                if "status" in entry and not (entry["status"] is None or _is_int(entry["status"], 0, 3)):
                    raise InputError(f"{where}: bad status")
            else:
                _entry(entry, {"t", "step"}, set(), where)
            step = entry["step"]
            if not _is_int(step, 0, len(steps) - 1) or steps[step]["do"] not in allowed:
                raise InputError(f"{where}: step {step!r} is not a {'/'.join(allowed)} step")
            if step in seen:
                raise InputError(f"{where}: second entry for step {step}")
            seen.add(step)
    if not isinstance(observed["payloads"], list):
        raise InputError("observed: payloads must be a list")
    for number, entry in enumerate(observed["payloads"]):
        where = f"payloads[{number}]"
        _entry(entry, {"t", "hex"}, {"host"}, where)
        if entry.get("host", HOSTS[0]) not in HOSTS:
            raise InputError(f"{where}: host must be one of {list(HOSTS)}")
        try:
            entry["bytes"] = bytes.fromhex(entry["hex"])
        except (TypeError, ValueError):
            raise InputError(f"{where}: hex is not a hex string") from None


# Checker

class UidInfo:
    def __init__(self):
        self.records = []
        self.bin_resets = []
        self.sort_resets = []
        self.sort_sealing = False
        self.preloads = []
        self.tolerated = set()
        self.range = {}
        self.candidates = {}
        self.derived = set()


class Checker:
    def __init__(self, scenario, observed):
        self.scenario = scenario
        self.observed = observed
        self.variant = variant_code(scenario["variant"])
        self.errors = []
        self.notes = []
        self.checked = 0
        self.control = BatchControl(self.variant)
        self.info = {}
        self.reads = []
        self.sent = {link: [] for link in LINKS}
        self.disturbances = {link: [] for link in LINKS}
        self.losses = {link: [] for link in LINKS}
        self.link_resets = {link: [] for link in LINKS}
        self.sort_reset_times = []
        self.restart_times = []
        self.mapping = {link: [] for link in LINKS}
        self.loss_before = {link: set() for link in LINKS}
        self.shared = set()
        self.read_bins = {}
        self.swaps = []
        self.idle_steps = []
        self.swap_times = {}
        self.step_times = {}
        self.outages = {link: [] for link in LINKS}

    def fail(self, message):
        self.errors.append(message)

    def expect(self, condition, message):
        self.checked += 1
        if not condition:
            self.fail(message)
        return condition

    def uid(self, batch):
        return self.info.setdefault(batch.uid, UidInfo())

    # Replay of the steps

    def replay(self):
        by_step = {name: {e["step"]: e for e in self.observed[name]}
                   for name in ("responses", "records", "events")}
        for entries in by_step.values():
            for step, entry in entries.items():
                self.step_times[step] = entry["t"]
        monitors = {link: ErrorMonitor() for link in LINKS}
        queued = {link: 0 for link in LINKS}
        self.uid(self.control.active)
        carry = set()
        after_reset = None

        for index, step in enumerate(self.scenario["steps"]):
            kind = step["do"]
            previous_reset, after_reset = after_reset, None

            if kind == "send":
                link = step["link"]
                frames = self.scenario["links"][link]["frames"]
                for frame in frames[queued[link]:queued[link] + step["count"]]:
                    if frame.get("dropped"):
                        continue
                    loss = monitors[link].frame(bool(frame.get("corrupted")))
                    self.sent[link].append({"frame": frame, "loss": loss, "step": index})
                queued[link] += step["count"]

            elif kind in ("wait_idle", "wait_sealed"):
                self.control.settle()
                if kind == "wait_idle":
                    carry = set()
                    self.idle_steps.append(index)

            elif kind == "wait_read":
                self.control.settle(read=True)

            elif kind in ("write", "read", "command", "poll"):
                response = by_step["responses"].get(index)
                if not self.expect(response is not None, f"step {index} ({kind}): no response recorded"):
                    continue
                self.access(index, step, response, previous_reset)
                if self.control.active.uid not in self.info:
                    self.uid(self.control.active).tolerated |= carry
                    carry = set()

            elif kind == "read_record":
                entry = by_step["records"].get(index)
                if self.expect(entry is not None, f"step {index}: no record recorded"):
                    self.record_read(index, entry, previous_reset)

            elif kind in ("reset", "link_loss", "preload", "button"):
                event = by_step["events"].get(index)
                if not self.expect(event is not None, f"step {index} ({kind}): no event recorded"):
                    continue
                time = event["t"]
                active = self.control.active
                if kind == "preload":
                    self.uid(active).preloads.append((time, step["bins"]))
                    continue
                if kind == "link_loss":
                    link = step["link"]
                    self.disturbances[link].append(time)
                    self.losses[link].append(time)
                    self.outages[link].append({"t": time, "step": index, "end": None})
                    monitors[link].clear()
                    self.control.link_loss(link)
                    carry |= {f"link_lost_{link}", f"incomplete_{link}"}
                    continue
                if kind == "button":
                    # Every domain restarts, so the links come up as after power-up
                    for link in LINKS:
                        self.disturbances[link].append(time)
                        self.link_resets[link].append(time)
                        monitors[link].clear()
                    self.restart_times.append(time)
                    if self.control.state in (State.READING, State.READ_CLEARING) and self.reads:
                        self.reads[-1]["may_stop"] = True
                    self.control.reset("system")
                    carry = set()
                    continue
                domains = reset_domains(step)
                after_reset = "ctrl" if "ctrl" in domains else domains[-1]
                for domain in domains:
                    if domain in LINK_DOMAIN:
                        link = LINK_DOMAIN[domain]
                        self.disturbances[link].append(time)
                        self.link_resets[link].append(time)
                        self.outages[link].append({"t": time, "step": index, "end": None})
                        monitors[link].clear()
                        carry |= {f"link_lost_{link}", f"incomplete_{link}"}
                    elif domain == "sort":
                        for link in LINKS:
                            self.disturbances[link].append(time)
                        self.sort_reset_times.append(time)
                        self.uid(active).sort_resets.append(time)
                        if self.control.state == State.SEALING:
                            self.uid(self.control.retired).sort_sealing = True
                    elif domain == "bin":
                        self.uid(active).bin_resets.append(time)
                    if domain in ("bin", "tx", "ctrl") and self.control.state in (State.READING,
                                                                                  State.READ_CLEARING):
                        if self.reads:
                            self.reads[-1]["may_stop"] = True
                    self.control.reset(domain)

    def access(self, index, step, response, previous_reset):
        kind = step["do"]
        status = response["status"]
        if kind == "command":
            addr, data = 0x1000, (OPCODES[step["op"]] << 28) | step["batch"]
        elif kind == "poll":
            addr, data = 0x1000 + STATUS, 0
        else:
            addr, data = step["addr"], step.get("data", 0)
        reading = kind in ("read", "poll")
        place = registers.window(addr)
        core = place[1] if place is not None and place[0] == "core" else None

        # Outcome after each number of pending completions
        branches = []
        for control in self.control.outcomes():
            if place is None:
                predicted = BAD_ADDRESS
            elif place[0] == "shell" and reading:
                predicted = registers.shell_read(place[1], self.variant)[0]
            elif place[0] == "shell":
                predicted = registers.shell_write(place[1])
            elif reading:
                predicted = control.read(core)[0]
            else:
                predicted = control.write(core, data)
            branches.append((predicted, control))

        allowed = None
        if "expect" in step:
            allowed = set(step["expect"] if isinstance(step["expect"], list) else [step["expect"]])
        lost = (previous_reset == "ctrl" and status == 3) or (
            previous_reset in ("rx", "tx") and status is None)
        if lost:
            self.notes.append(f"step {index}: request lost to the {previous_reset} reset just before")
            # Behind a tx reset only the answer is lost, the request itself ran
            if previous_reset == "tx" and branches[0][0] is not None:
                self.control = branches[0][1]
            return

        predictions = {p for p, _ in branches if p is not None}
        where = f"step {index} ({kind} 0x{addr:04x})"
        if status is None:
            self.fail(f"{where}: no answer")
            return
        if allowed is not None:
            self.expect(status in allowed, f"{where}: status {status}, scenario expects {sorted(allowed)}")
        if predictions:
            self.expect(status in predictions, f"{where}: status {status}, model gives {sorted(predictions)}")
        chosen = next((c for p, c in branches if p == status), branches[0][1])
        if kind == "poll":
            wanted = STATES[step["state"]]
            self.expect(status == 0 and response["rdata"] >> 28 == int(wanted),
                        f"{where}: polling ended on status {status} and state {response['rdata'] >> 28}, "
                        f"the step waits for state {int(wanted)} ({step['state']})")
        if reading and core == STATUS and status == 0:
            codes = [int(c.state) for p, c in branches if p == status]
            if self.expect(response["rdata"] >> 28 in codes,
                           f"{where}: retired state {response['rdata'] >> 28}, model gives {sorted(set(codes))}"):
                chosen = next(c for p, c in branches if p == status and int(c.state) == response["rdata"] >> 28)
            self.expect((response["rdata"] & 0xFFFF) == chosen.active.number,
                        f"{where}: active batch {response['rdata'] & 0xFFFF}, model {chosen.active.number}")
        elif reading and status == 0 and place is not None:
            if core is not None:
                known = chosen.read(core)[1]
            else:
                known = registers.shell_read(place[1], self.variant)[1]
            if known is not None:
                self.expect(response["rdata"] == known,
                            f"{where}: read 0x{response['rdata']:08x}, model 0x{known:08x}")
        if kind == "read" and "expect_data" in step:
            self.expect(response["rdata"] == step["expect_data"],
                        f"{where}: read 0x{response['rdata']:08x}, scenario expects 0x{step['expect_data']:08x}")
        self.control = chosen
        self.note_read_end(index, kind, core, status, response)
        action = self.control.last_action if core == COMMAND and not reading else None
        if action == ("swap",):
            self.swaps.append((index, self.control.active.uid))
            self.swap_times[self.control.active.uid] = (index, response["t"])
        if action and action[0] in ("read", "read_and_clear"):
            retired = self.control.retired
            self.reads.append({"uid": retired.uid, "number": retired.number, "first": action[1],
                               "count": action[2], "clear": action[0] == "read_and_clear",
                               "step": index, "may_stop": False, "host": step.get("host", HOSTS[0]),
                               "ended": None})

    def note_read_end(self, index, kind, core, status, response):
        """The first answer that shows the last read over: batch status out of
        its reading state, or an accepted command. A read ends only once its
        last packet has left the device, so every packet must arrive before
        that answer. A read that a reset may cut is left out."""
        if not self.reads or self.reads[-1]["ended"] is not None or self.reads[-1]["may_stop"]:
            return
        read = self.reads[-1]
        running = State.READ_CLEARING if read["clear"] else State.READING
        over = (kind in ("read", "poll") and core == STATUS and status == 0
                and response["rdata"] >> 28 != int(running))
        over |= kind in ("write", "command") and core == COMMAND and status == 0
        if over:
            read["ended"] = (index, response["t"])

    def record_read(self, index, entry, previous_reset):
        where = f"step {index} (record)"
        if "status" in entry:
            if previous_reset in ("ctrl", "rx", "tx"):
                self.notes.append(f"{where}: record read failed after the {previous_reset} reset")
                return
            self.fail(f"{where}: record read answered status {entry['status']}")
            return
        try:
            fields = record.decode(entry["words"])
        except ValueError as error:
            self.fail(f"{where}: {error}")
            return
        retired = self.control.retired
        self.expect(fields["batch"] == self.control.retired_number,
                    f"{where}: batch {fields['batch']}, model {self.control.retired_number}")
        if retired is None:
            self.expect(not any(entry["words"]), f"{where}: no retired batch, but the record is not all zero")
            return
        self.expect((fields["shift"], fields["mask"]) == (retired.shift, retired.mask),
                    f"{where}: map shift {fields['shift']} mask 0x{fields['mask']:x}, "
                    f"model shift {retired.shift} mask 0x{retired.mask:x}")
        used = (fields["filter_low"], fields["filter_high"], fields["filter_mode"])
        self.expect(used == tuple(retired.filter),
                    f"{where}: filter low 0x{used[0]:08x} high 0x{used[1]:08x} mode {used[2]}, model low "
                    f"0x{retired.filter.low:08x} high 0x{retired.filter.high:08x} mode {retired.filter.mode}")
        if self.control.state == State.SEALING:
            self.notes.append(f"{where}: batch {retired.number} may still be sealing, record not checked")
            return
        self.uid(retired).records.append((index, fields, set(retired.flags)))

    # Commits against sent frames

    def match_commits(self):
        for link in LINKS:
            commits = self.observed["commits"][link]
            sent = self.sent[link]
            disturbances = sorted([(t, "loss") for t in self.losses[link]]
                                  + [(t, "link_reset") for t in self.link_resets[link]]
                                  + [(t, "sort") for t in self.sort_reset_times])
            pending = []
            position = 0
            previous_time = -1.0
            for number, commit in enumerate(commits):
                where = f"link {link} commit {number} (seq {commit['seq']})"
                while disturbances and disturbances[0][0] <= commit["t"]:
                    time, kind = disturbances.pop(0)
                    pending.append({"t": time, "kind": kind, "lag": 0})
                match = next((q for q in range(position, len(sent))
                              if sent[q]["frame"]["seq"] == commit["seq"]), None)
                if not self.expect(match is not None, f"{where}: matches no frame sent after the previous "
                                                      "commit (stray or repeated frame)"):
                    self.mapping[link].append(None)
                    continue
                self.expect(not sent[match]["frame"].get("corrupted"),
                            f"{where}: a frame sent with a bad CRC was committed")
                skipped = sent[position:match]
                if any(s["loss"] for s in skipped):
                    self.loss_before[link].add(number)
                if self.check_event(link, where, commit, skipped, pending):
                    for outage in self.outages[link]:
                        if outage["end"] is None and outage["t"] <= commit["t"]:
                            outage["end"] = commit["t"]
                            outage["end_step"] = sent[match]["step"]
                    pending = []
                self.mapping[link].append(sent[match])
                position = match + 1
                previous_time = commit["t"]
            lost = [s["frame"]["seq"] for s in sent[position:] if not s["frame"].get("corrupted")]
            if lost and not any(t > previous_time for t in self.disturbances[link]):
                self.fail(f"link {link}: frames never committed, seq {lost[:10]}{' ...' if len(lost) > 10 else ''}")

    def lag_limit(self, kind):
        """Commits after a disturbance that may still be frames received before it."""
        if kind == "loss":
            return LINK_FIFO_WORDS // self.scenario["frame_words"] + 1
        return 1 if kind == "link_reset" else 0

    @staticmethod
    def exact_event(event, skipped):
        """Mismatches of an event word against the frames skipped on a quiet link."""
        corrupted = sum(1 for s in skipped if s["frame"].get("corrupted"))
        clean = len(skipped) - corrupted
        errors = []
        if event["crc_errors"] != min(corrupted, 255):
            errors.append(f"event crc_errors {event['crc_errors']}, {corrupted} corrupted frames skipped")
        if event["overflow"] != min(clean, 255):
            errors.append(f"{clean} clean frames missing, event overflow {event['overflow']}")
        if event["dropped"] != min(corrupted + clean, 255):
            errors.append(f"event dropped {event['dropped']}, model {corrupted + clean}")
        if event["retrains"] != 0:
            errors.append(f"event retrains {event['retrains']} without a loss")
        return errors

    def check_event(self, link, where, commit, skipped, pending):
        """Check one commit's event word. Returns True when it settles the
        pending disturbances, False while it may still be an earlier frame."""
        event = parse_event_word(commit["event"])
        predicted_loss = any(s["loss"] for s in skipped)
        exact = self.exact_event(event, skipped)
        if not pending:
            if predicted_loss:
                self.expect(event["retrains"] >= 1, f"{where}: the link was lost but event retrains is 0")
            else:
                for message in exact:
                    self.fail(f"{where}: {message}")
                self.checked += 4
            return True

        # A frame received before the disturbance can leave the FIFO after it, with its own word
        if not exact and not predicted_loss and all(p["lag"] < self.lag_limit(p["kind"]) for p in pending):
            for entry in pending:
                entry["lag"] += 1
            self.checked += 1
            return False

        kinds = {p["kind"] for p in pending}
        last_reset = max((p["t"] for p in pending if p["kind"] == "link_reset"), default=None)
        lost_after_reset = any(p["kind"] == "loss" and (last_reset is None or p["t"] > last_reset)
                               for p in pending)
        if "sort" in kinds:
            if (lost_after_reset or predicted_loss) and last_reset is None:
                self.expect(event["retrains"] >= 1, f"{where}: the link was lost but event retrains is 0")
            return True
        if lost_after_reset or (predicted_loss and last_reset is None):
            self.expect(event["retrains"] >= 1, f"{where}: the link was lost but event retrains is 0")
        elif last_reset is not None and not predicted_loss:
            self.expect(event["retrains"] == 0,
                        f"{where}: event retrains {event['retrains']} counts the bring-up after a link reset")

        # Only frames that really went missing can be counted, and a reset clears earlier counts
        corrupted = sum(1 for s in skipped if s["frame"].get("corrupted"))
        clean = len(skipped) - corrupted
        self.expect(event["crc_errors"] <= min(corrupted, 255),
                    f"{where}: event crc_errors {event['crc_errors']}, only {corrupted} corrupted frames skipped "
                    "(a frame cut by a loss is dropped, not a CRC error)")
        self.expect(event["overflow"] <= min(clean, 255),
                    f"{where}: event overflow {event['overflow']}, only {clean} clean frames skipped")
        self.expect(max(event["crc_errors"], event["overflow"]) <= event["dropped"] <= min(len(skipped), 255),
                    f"{where}: event dropped {event['dropped']}, model between "
                    f"{max(event['crc_errors'], event['overflow'])} and {min(len(skipped), 255)}")
        if lost_after_reset and clean:
            self.expect(event["dropped"] >= 1, f"{where}: frames skipped across the loss but event dropped is 0")
        return True

    # Batches

    def partition(self):
        batches = self.control.batches
        for link in LINKS:
            commits = self.observed["commits"][link]
            cursor = 0
            claimant = None
            between = []
            for batch in batches:
                info = self.uid(batch)
                if not info.records:
                    between.append(batch)
                    continue
                fields = info.records[0][1]
                accepted = fields[f"frames_accepted_{link}"]
                if accepted == 0:
                    for name in ("first_seq", "last_seq"):
                        self.expect(fields[f"{name}_{link}"] == 0,
                                    f"batch {batch.number}: {name}_{link} is not 0 with no frames accepted")
                    info.range[link] = []
                    between.append(batch)
                    continue
                first = fields[f"first_seq_{link}"]
                start = next((k for k in range(cursor, len(commits)) if commits[k]["seq"] == first), None)
                end = None if start is None else start + accepted - 1
                if start is None or end >= len(commits) or commits[end]["seq"] != fields[f"last_seq_{link}"]:
                    self.fail(f"batch {batch.number} link {link}: record range seq {first} to "
                              f"{fields[f'last_seq_{link}']} with {accepted} frames is not in the commit log")
                    info.range[link] = None
                    between.append(batch)
                    continue
                info.range[link] = list(range(start, end + 1))
                self.settle_gap(link, claimant, between, batch, list(range(cursor, start)))
                claimant, between, cursor = batch, [], end + 1
            self.settle_gap(link, claimant, between, None, list(range(cursor, len(commits))))

    def settle_gap(self, link, before, between, after, orphans):
        """Commits between two located ranges. Only a batch whose range is
        unknown, or one that saw a sort reset, can account for them."""
        if not orphans:
            return
        around = between + [b for b in (before, after) if b is not None]
        hit = [b for b in around if self.uid(b).sort_resets or self.uid(b).sort_sealing]
        unknown = [b for b in between if not self.uid(b).records]
        if not hit and not unknown:
            seqs = [self.observed["commits"][link][k]["seq"] for k in orphans]
            self.fail(f"link {link}: commits seq {seqs[:10]} are charged to no batch")
            return
        for batch in hit:
            self.uid(batch).candidates.setdefault(link, []).extend(orphans)
        if len(hit) > 1:
            self.shared.add(tuple(sorted({b.uid for b in hit})))

    def check_switch_points(self):
        """A frame sent after a SWAP was answered belongs to a later batch, and
        one sent before a wait_idle that precedes the SWAP to an earlier one."""
        batches = {b.uid: b for b in self.control.batches}
        for link in LINKS:
            owner = {}
            for batch in self.control.batches:
                for k in self.uid(batch).range.get(link) or []:
                    owner[k] = batch.uid
            for k, entry in enumerate(self.mapping[link]):
                if entry is None or k not in owner:
                    continue
                for swap_step, new_uid in self.swaps:
                    sent_step = entry["step"]
                    settled = any(sent_step < w < swap_step for w in self.idle_steps)
                    if sent_step > swap_step and owner[k] < new_uid or settled and owner[k] >= new_uid:
                        side = "after" if sent_step > swap_step else "before"
                        self.fail(f"link {link} seq {entry['frame']['seq']}: sent {side} the SWAP of step "
                                  f"{swap_step} but counted in batch {batches[owner[k]].number}")
                        break

    def batch_tables(self, batch):
        """(sure, possible) tables of a batch, or None if its frames are unknown."""
        info = self.uid(batch)
        sure = Table(self.variant)
        possible = Table(self.variant)
        last_bin_reset = max(info.bin_resets, default=None)
        for time, entries in info.preloads:
            for bin_number, count, total in entries:
                possible.add(bin_number, count, total)
                if last_bin_reset is None or time > last_bin_reset:
                    sure.add(bin_number, count, total)
        for link in LINKS:
            commits = self.observed["commits"][link]
            own = info.range.get(link)
            if own is None:
                return None
            own_set = set(own)
            for k in own + info.candidates.get(link, []):
                entry = self.mapping[link][k]
                if entry is None:
                    return None
                frame = entry["frame"]
                possible.add_payload(frame["payload"], batch.shift, batch.mask, batch.filter)
                surely = (k in own_set and not info.sort_sealing
                          and (last_bin_reset is None or commits[k]["t"] > last_bin_reset))
                if surely:
                    sure.add_payload(frame["payload"], batch.shift, batch.mask, batch.filter)
        return sure, possible

    def derived_flags(self, batch):
        """Flags the stream forces (required) and those it may cause (tolerated)."""
        info = self.uid(batch)
        flags = set()
        tolerated = set()
        for link in LINKS:
            commits = self.observed["commits"][link]
            own = info.range.get(link) or []
            for k in own:
                # An alignment loss from CRC errors lands in the batch active at the time
                if k in self.loss_before[link]:
                    (flags if k - 1 in own else tolerated).add(f"link_lost_{link}")
                if k + 1 in self.loss_before[link]:
                    tolerated.add(f"link_lost_{link}")
                if commits[k]["event"]:
                    flags.add(f"incomplete_{link}")
                if k == 0:
                    continue
                reset_between = any(commits[k - 1]["t"] < t <= commits[k]["t"]
                                    for t in self.sort_reset_times + self.restart_times)
                if not reset_between and commits[k]["seq"] != (commits[k - 1]["seq"] + 1) & 0xFFFF:
                    flags.add(f"incomplete_{link}")
            down = self.down_at_switch(batch, link)
            names = {f"link_lost_{link}", f"incomplete_{link}"}
            if down == "whole":
                flags |= names
            elif down == "maybe":
                tolerated |= names
        return flags, tolerated

    def down_at_switch(self, batch, link):
        """How a batch that started after a loss or reset of the link relates to
        the outage. The shell holds link_x_lost until the first commit after
        retraining, so a batch that started and was retired before that commit
        was seen ("whole") must be flagged, and one whose SWAP may have been
        accepted before it ("maybe") can be. A wait_idle between the sending of
        that frame and the SWAP settles it."""
        start = self.swap_times.get(batch.uid)
        if start is None:
            return None
        retire = self.swap_times.get(batch.uid + 1)
        sent_after = max((t for step, t in self.step_times.items() if step < start[0]), default=0)
        verdict = None
        for outage in self.outages[link]:
            if outage["step"] >= start[0]:
                continue
            if outage["end"] is None or (retire is not None and retire[1] < outage["end"]):
                return "whole"
            settled = any(outage["end_step"] < w < start[0] for w in self.idle_steps)
            if sent_after < outage["end"] and not settled:
                verdict = "maybe"
        return verdict

    def check_records(self):
        for batch in self.control.batches:
            info = self.uid(batch)
            if not info.records:
                continue
            tables = self.batch_tables(batch)
            derived, tolerated = self.derived_flags(batch)
            steady = {k: v for k, v in info.records[0][1].items() if k not in record.FLAG_BITS and k != "flags"}
            for index, fields, flags_then in info.records:
                where = f"step {index} (record of batch {fields['batch']})"
                required = flags_then | derived
                allowed = required | info.tolerated | tolerated
                if {k: v for k, v in fields.items() if k in steady} != steady:
                    self.fail(f"{where}: differs from the earlier read of the same record")
                    continue
                for name in record.FLAG_BITS:
                    if fields[name]:
                        self.expect(name in allowed, f"{where}: flag {name} is set without a cause")
                    else:
                        self.expect(name not in required, f"{where}: flag {name} must be set")
                if tables is not None:
                    sure, possible = tables
                    for name, low, high in (("count_saturated", sure.count_saturated(), possible.count_saturated()),
                                            ("sum_saturated", sure.sum_saturated(), possible.sum_saturated())):
                        self.expect(fields[name] & low == low and fields[name] & ~high == 0,
                                    f"{where}: {name} 0x{fields[name]:02x}, model between 0x{low:02x} and 0x{high:02x}")
                for link in LINKS:
                    self.check_counters(where, batch, info, fields, link)

    def check_counters(self, where, batch, info, fields, link):
        saturated = fields[f"saturated_{link}"]
        pause_bit = 1 << 5
        if saturated & pause_bit:
            self.expect(fields[f"pause_us_{link}"] == 0xFFFFFFFF,
                        f"{where}: pause_us_{link} saturated but not all ones")
        own = info.range.get(link)
        if info.sort_sealing:
            # Counters restart at the reset and no later frame is charged to a sealing batch
            for name in [c[0] for c in record.LINK_COUNTERS[:-1]] + ["removed"]:
                self.expect(fields[f"{name}_{link}"] == 0,
                            f"{where}: {name}_{link} {fields[f'{name}_{link}']} after a sort reset while sealing, model 0")
            self.expect(saturated & ~pause_bit == 0, f"{where}: saturated_{link} 0x{saturated:02x}, model 0")
            return
        if own is None:
            return
        commits = self.observed["commits"][link]
        for sort_time in info.sort_resets:
            late = [commits[k]["seq"] for k in own if commits[k]["t"] <= sort_time]
            self.expect(not late, f"{where}: link {link} frames seq {late[:5]} before the sort reset are still counted")
        events = [parse_event_word(commits[k]["event"]) for k in own]
        expected = {name: value for name, value in record.counter_totals(events).items()}
        expected["frames_accepted"] = record.saturating_counter(len(own), 32)
        bits = 0

        # Removals are counted at the take, so a reset downstream of the extract leaves them exact
        removal = self.removed_count(batch, link, own)
        if self.expect(removal is not None, f"{where}: removed_{link} not checked, a commit in the "
                                            "range matches no sent frame"):
            value, flag = removal
            bits |= flag << record.REMOVED_BIT
            self.expect(fields[f"removed_{link}"] == value,
                        f"{where}: removed_{link} {fields[f'removed_{link}']}, model {value}")
        for name, _, _, bit in record.LINK_COUNTERS:
            if name == "pause_us":
                continue
            value, flag = expected[name]
            bits |= flag << bit
            self.expect(fields[f"{name}_{link}"] == value,
                        f"{where}: {name}_{link} {fields[f'{name}_{link}']}, model {value}")
        self.expect(saturated & ~pause_bit == bits,
                    f"{where}: saturated_{link} 0x{saturated:02x}, model 0x{bits:02x} (pause bit aside)")

    def removed_count(self, batch, link, own):
        """(count, saturated) of the keys or records that the batch's filter
        removed from a link's frames, or None if a frame is unknown."""
        entries = [self.mapping[link][k] for k in own]
        if any(entry is None for entry in entries):
            return None
        total = sum(removed(self.variant, entry["frame"]["payload"], batch.filter) for entry in entries)
        return record.saturating_counter(total, record.REMOVED_WIDTH)

    # Result payloads

    def check_payloads(self):
        series = []
        for number, entry in enumerate(self.observed["payloads"]):
            try:
                head, values = packets.parse_payload(self.variant, entry["bytes"])
            except ValueError as error:
                self.fail(f"payload {number}: {error}")
                continue
            if head["packet_index"] == 0 or not series:
                series.append([])
            series[-1].append((number, head, values))
        per_packet = packets.BINS_PER_PACKET[self.variant]
        position = 0
        batches = {b.uid: b for b in self.control.batches}
        for read in self.reads:
            total = -(-read["count"] // per_packet)
            where = f"step {read['step']} (read of batch {read['number']})"
            candidate = series[position] if position < len(series) else None
            fits = candidate is not None and candidate[0][1]["packet_index"] == 0 and (
                candidate[0][1]["batch"], candidate[0][1]["first_bin"], candidate[0][1]["packet_total"],
                bool(candidate[0][1]["flags"] & packets.FLAG_CLEAR)) == (
                read["number"], read["first"], total, read["clear"])
            if not fits:
                if read["may_stop"]:
                    self.notes.append(f"{where}: no payloads, read abandoned by a reset")
                else:
                    self.fail(f"{where}: no matching result payloads")
                continue
            position += 1
            self.check_series(where, read, candidate, total, batches[read["uid"]])
        for extra in series[position:]:
            self.fail(f"payload {extra[0][0]}: series of batch {extra[0][1]['batch']} answers no accepted read")

    def check_series(self, where, read, series, total, batch):
        per_packet = packets.BINS_PER_PACKET[self.variant]
        if len(series) != total:
            if read["may_stop"] and len(series) < total:
                self.notes.append(f"{where}: {len(series)} of {total} payloads, read abandoned by a reset")
            else:
                self.fail(f"{where}: {len(series)} payloads, model {total}")
        tables = self.batch_tables(batch)
        if not self.expect(tables is not None, f"{where}: bins not checked, the batch's frames are unknown "
                                               "(record not read or not matched)"):
            return
        sure, possible = tables
        reports = 0
        seen = {}
        for index, (number, head, values) in enumerate(series):
            first = read["first"] + index * per_packet
            count = min(per_packet, read["count"] - index * per_packet)
            header_ok = (head["packet_index"], head["first_bin"], head["bin_count"],
                         head["packet_total"], head["batch"]) == (index, first, count, total, read["number"])
            if not self.expect(header_ok, f"payload {number}: header {head}, model index {index} first_bin "
                                          f"{first} bin_count {count} total {total}"):
                continue
            entry = self.observed["payloads"][number]
            host = entry.get("host", HOSTS[0])
            self.expect(host == read["host"], f"payload {number}: packet {index} of {where} went to host {host}, "
                                              f"the READ came from host {read['host']}")
            if read["ended"] is not None:
                step, ended = read["ended"]
                self.expect(entry["t"] < ended, f"payload {number}: packet {index} of {where} arrived at "
                                                f"{entry['t']} ns, after the answer of step {step} at {ended} ns "
                                                "showed the read over")
            for offset, value in enumerate(values):
                bin_number = first + offset
                seen[bin_number] = value
                low, high = sure.value(bin_number), possible.value(bin_number)
                self.checked += 1
                if not (low[0] <= value[0] <= high[0] and low[1] <= value[1] <= high[1]):
                    reports += 1
                    if reports <= MAX_BIN_REPORTS:
                        model = f"{low}" if low == high else f"between {low} and {high}"
                        self.fail(f"payload {number}: bin {bin_number} holds {value}, model {model}")
        if reports > MAX_BIN_REPORTS:
            self.fail(f"{where}: {reports - MAX_BIN_REPORTS} more wrong bins not listed")
        if len(series) == total:
            self.read_bins.setdefault(batch.uid, {}).update(seen)

    def check_shared(self):
        """Batches that share candidate frames after a sort reset may split
        them in any way, but no frame may be counted in two of them."""
        batches = {b.uid: b for b in self.control.batches}
        for group in sorted(self.shared):
            if len({(batches[u].shift, batches[u].mask, batches[u].filter) for u in group}) > 1:
                self.notes.append(f"batches {[batches[u].number for u in group]} share frames under different "
                                  "bin maps or filters, the joint bound is not checked")
                continue
            if not all(uid in self.read_bins for uid in group):
                self.notes.append(f"batches {[batches[u].number for u in group]} share frames but were "
                                  "not all read, the joint bound is not checked")
                continue
            union = Table(self.variant)
            for link in LINKS:
                commits = set()
                for uid in group:
                    info = self.uid(batches[uid])
                    commits |= set(info.range.get(link) or []) | set(info.candidates.get(link, []))
                for k in sorted(commits):
                    entry = self.mapping[link][k]
                    if entry is not None:
                        union.add_payload(entry["frame"]["payload"], batches[group[0]].shift,
                                          batches[group[0]].mask, batches[group[0]].filter)
            for uid in group:
                for _, entries in self.uid(batches[uid]).preloads:
                    for bin_number, count, total in entries:
                        union.add(bin_number, count, total)
            names = [batches[u].number for u in group]
            reports = 0
            for bin_number in set().union(*(self.read_bins[u] for u in group)):
                count = sum(self.read_bins[u].get(bin_number, (0, 0))[0] for u in group)
                total = sum(self.read_bins[u].get(bin_number, (0, 0))[1] for u in group)
                high = union.value(bin_number)
                self.checked += 1
                if count > high[0] or total > high[1]:
                    reports += 1
                    if reports <= MAX_BIN_REPORTS:
                        self.fail(f"batches {names}: bin {bin_number} holds ({count}, {total}) between them, "
                                  f"more than the {high} their shared frames give")

    def run(self):
        self.replay()
        self.match_commits()
        self.partition()
        self.check_switch_points()
        self.check_records()
        self.check_payloads()
        self.check_shared()
        return self.errors


def load_json(path, what):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        raise InputError(f"{what} {path}: {error}") from None


def check(scenario_raw, observed):
    """Mismatch messages of one run. Raises InputError on a malformed input."""
    try:
        scenario = expand(scenario_raw)
    except ScenarioError as error:
        raise InputError(f"scenario: {error}") from None
    validate_observed(observed, scenario)
    checker = Checker(scenario, observed)
    return checker.run(), checker


def main(argv=None):
    parser = argparse.ArgumentParser(prog="gisors_model.check")
    parser.add_argument("--scenario", required=True)
    parser.add_argument("--observed", required=True)
    parser.add_argument("--quiet", action="store_true", help="print mismatches and the verdict only")
    args = parser.parse_args(argv)
    try:
        scenario = load_json(args.scenario, "scenario")
        observed = load_json(args.observed, "observed")
        errors, checker = check(scenario, observed)
    except InputError as error:
        print(f"error: {error}")
        print("FAIL (input)")
        return 2
    for message in errors:
        print(f"mismatch: {message}")
    if not args.quiet:
        for message in checker.notes:
            print(f"note: {message}")
    if errors:
        print(f"FAIL: {len(errors)} mismatches, {checker.checked} items checked")
        return 1
    if checker.checked == 0:
        print("FAIL: nothing was checked")
        return 1
    print(f"PASS: {checker.checked} items checked")
    return 0


if __name__ == "__main__":
    sys.exit(main())
