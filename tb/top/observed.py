#!/usr/bin/env python3
"""Turn the testbench's observation log into observed.json for the model's checker."""

import argparse
import copy
import json
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from gisors_model import device, packets, record  # noqa: E402
from gisors_model.bins import Filter, removed, variant_code  # noqa: E402
from gisors_model.scenario import expand, reset_domains  # noqa: E402

# program and erase are refused from the golden image up, which takes in the top sector
GOLDEN_ADDR = 0x800000
WRITING_OPCODES = {0x02, 0x20, 0xD8}
READ_STATUS = 0x05

# PROGRAMN pulse and PHY reset in ctrl cycles of 20 ns, and the register that starts a reboot
REBOOT_DELAY = 65536
REBOOT_PULSE = 1024
PHY_RESET_CYCLES = 1 << 19
CTRL_NS = 20.0
REBOOT_ADDR = 0x0060
BUTTON_RELEASE_NS = 1000
DOMAINS = ("linka", "linkb", "sort", "bin", "rx", "tx", "ctrl")
FILLER_TAG = 0xD000
FIRST_ACCESS_NS = 5000
CTRL_CORE = 6
# pause counter against the pins: the count is in whole microseconds and the
# level crosses into ctrl through a synchronizer
PAUSE_SLACK_US = 3


def parse_flight(fields):
    """Markers in flight at a bin reset: {t, recovering, a: {sort, bank}, b: {...}}, eight counts each."""
    if len(fields) != 43 or fields[1] != "bin_reset" or fields[3] != "recovering" \
            or fields[5:7] != ["a", "sort"] or fields[15] != "bank" or fields[24:26] != ["b", "sort"] \
            or fields[34] != "bank":
        raise ValueError("bad markers line")
    entry = {"t": int(fields[2]), "recovering": fields[4] == "1"}
    for link, first in (("a", 7), ("b", 26)):
        entry[link] = {"sort": [int(v) for v in fields[first:first + 8]],
                       "bank": [int(v) for v in fields[first + 9:first + 17]]}
    return entry


def parse(lines, scenario, harness):
    notes = []
    observed = {"format": "gisors-observed/1", "scenario": scenario["name"], "variant": scenario["variant"],
                "commits": {"a": [], "b": []}, "responses": [], "records": [], "payloads": [], "events": []}
    errors = []
    done = False
    # The receiver holds pause while it trains, so pause counts only once the
    # link has committed its first frame.
    paused = {"a": False, "b": False}
    committed = {"a": False, "b": False}
    flash_commands = []
    requests = {}
    answered = {}
    pins = {"reboot_n": [], "phy_reset_n": []}
    accesses = []
    releases = []
    reset_edges = []
    event_times = {}
    replies = []
    extract = {"a": [], "b": []}
    flight = []
    pause_edges = {"a": [], "b": []}
    buttons = []

    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        try:
            if kind == "commit":
                link, t, seq, event = fields[1], int(fields[2]), int(fields[3], 16), int(fields[4], 16)
                if link not in ("a", "b") or len(fields) != 6:
                    raise ValueError("bad commit")
                observed["commits"][link].append({"t": t, "seq": seq, "event": event})
                committed[link] = True
            elif kind == "response":
                step, t = int(fields[1]), int(fields[2])
                status = None if fields[3] == "none" else int(fields[3])
                answered[step] = (t, status)
                observed["responses"].append({"t": t, "step": step, "status": status,
                                              "rdata": int(fields[4], 16)})
            elif kind == "record":
                step, t = int(fields[1]), int(fields[2])
                words = [int(w, 16) for w in fields[3:]]
                if len(words) != 48:
                    raise ValueError("record needs 48 words")
                observed["records"].append({"t": t, "step": step, "words": words})
            elif kind == "record_status":
                step, t, status = int(fields[1]), int(fields[2]), int(fields[3])
                observed["records"].append({"t": t, "step": step, "status": None if status == 256 else status})
            elif kind == "payload":
                if len(fields) < 3 or fields[2] not in ("a", "b"):
                    raise ValueError("bad payload line")
                observed["payloads"].append({"t": int(fields[1]), "host": fields[2],
                                             "hex": fields[3] if len(fields) > 3 else ""})
            elif kind == "event":
                observed["events"].append({"t": int(fields[2]), "step": int(fields[1])})
                event_times[int(fields[1])] = int(fields[2])
            elif kind == "domain_reset":
                reset_edges.append((int(fields[1]), fields[2], int(fields[3])))
            elif kind == "flash":
                opcode, address = int(fields[1], 16), int(fields[2], 16)
                if opcode in WRITING_OPCODES and address >= GOLDEN_ADDR:
                    errors.append(f"line {number}: flash opcode {opcode:02x} reached protected address {address:06x}")
                if opcode != READ_STATUS:
                    flash_commands.append([opcode, address])
            elif kind == "request":
                tag, op, addr, t = int(fields[1], 16), int(fields[2], 16), int(fields[3], 16), int(fields[5])
                requests.setdefault(tag, []).append((t, op, addr))
            elif kind == "access":
                accesses.append((int(fields[2]), int(fields[1], 16)))
            elif kind == "released":
                releases.append((int(fields[1]), int(fields[2]), int(fields[3])))
            elif kind == "reply":
                replies.append({"tag": int(fields[1], 16), "status": int(fields[3], 16), "addr": int(fields[4], 16),
                                "data": int(fields[5], 16), "t": int(fields[6])})
            elif kind == "pin":
                if fields[1] not in pins or fields[2] not in ("0", "1", "x", "z"):
                    raise ValueError("bad pin line")
                pins[fields[1]].append((fields[2], int(fields[3])))
            elif kind == "mdio":
                if fields[1] not in ("read", "write") or len(fields) != 6:
                    raise ValueError("bad mdio line")
            elif kind == "pause":
                if fields[1] not in paused or fields[2] not in ("0", "1", "x", "z"):
                    raise ValueError("bad pause line")
                paused[fields[1]] |= fields[2] == "1" and committed[fields[1]]
                pause_edges[fields[1]].append((fields[2], int(fields[3])))
            elif kind == "button":
                buttons.append({"step": int(fields[1]), "pressed": int(fields[2]), "released": int(fields[3])})
            elif kind == "extract":
                if fields[1] not in ("a", "b") or len(fields) != 7:
                    raise ValueError("bad extract line")
                extract[fields[1]].append({"seq": int(fields[2], 16), "tag": int(fields[3], 16),
                                           "epoch": int(fields[4]), "removed": int(fields[5]), "t": int(fields[6])})
            elif kind == "marker":
                if fields[1] not in ("made", "pop") or len(fields) != (5 if fields[1] == "made" else 8):
                    raise ValueError("bad marker line")
            elif kind == "markers":
                flight.append(parse_flight(fields))
            elif kind == "error":
                errors.append(f"line {number}: {' '.join(fields[1:])}")
            elif kind == "done":
                done = True
            elif kind in ("start", "step", "arp", "sender", "timeout", "note"):
                pass
            else:
                raise ValueError(f"unknown line kind {kind!r}")
        except (ValueError, IndexError) as error:
            raise SystemExit(f"error: observation log line {number}: {error}: {line.rstrip()}") from None

    if not done:
        errors.append("the run did not reach its end (no done line)")
    if "expect_flash" in harness and flash_commands != harness["expect_flash"]:
        seen = ", ".join(f"{o:02x} {a:06x}" for o, a in flash_commands)
        errors.append(f"flash commands at the pins [{seen}] differ from the case's list")
    errors += check_reboot(pins["reboot_n"], requests, answered, harness)
    for step, word, mask, value in harness.get("expect_record_bits", []):
        record = next((r for r in observed["records"] if r["step"] == step and "words" in r), None)
        if record is None:
            errors.append(f"step {step}: no record read, the case expects record bits")
        elif record["words"][word - 0x10] & mask != value:
            errors.append(f"step {step}: record word 0x{word:03x} reads 0x{record['words'][word - 0x10]:08x}, "
                          f"the case expects 0x{value:x} under mask 0x{mask:x}")
    # The bench notes a release only after its burst of reads is sent, so the
    # release itself is taken from the domain's reset edges.
    ends = []
    for step, domain, _ in releases:
        start = event_times.get(step, 0)
        falls = [t for d, value, t in reset_edges if d == domain and value == "0" and t > start]
        if not falls:
            errors.append(f"step {step}: the reset of domain {domain} was never seen to end")
            continue
        ends.append((step, domain, falls[0]))
    errors += check_first_access(ends, accesses, replies, harness, notes)
    early = [t for value, t in pins["phy_reset_n"] if value == "1" and t < BUTTON_RELEASE_NS + PHY_RESET_CYCLES * CTRL_NS]
    if early:
        errors.append(f"phy_reset_n released at {early[0]} ns, before {PHY_RESET_CYCLES} ctrl cycles")
    for link, wanted in harness.get("expect_pause", {}).items():
        if paused[link] != wanted:
            seen = "asserted" if paused[link] else "never asserted"
            errors.append(f"link {link}: pause was {seen}, the case expects otherwise")
    pins = {"buttons": buttons, "pause": pause_edges, "resets": reset_edges, "requests": requests}
    return observed, errors, notes, extract, flight, pins


# Batch checks on the tables, records and the bench's view of key extract

# Why a batch cannot satisfy the table identity, in the order they are tried
IDENTITY_RULES = [
    ("no final record", "no record was read after the batch sealed, so its counts may still move"),
    ("sort reset", "a sort reset drops the pairs in flight and restarts the record counters"),
    ("bin reset", "a bin reset clears the tables and the bank FIFOs"),
    ("table lost", "the table was cleared before it was read"),
    ("saturation", "a saturated bin, frame count or removed count no longer holds its true total"),
    ("table not read whole", "some bins the batch's map can reach, or a preloaded bin, were never read"),
]
RULE_TEXT = dict(IDENTITY_RULES)


def keys_per_frame(scenario):
    words = scenario["frame_words"] - 2
    return words if scenario["variant"] == "COUNT" else words // 2


def retired_batches(observed, scenario):
    """Every batch retired by an accepted SWAP, with its records read after the
    seal, the bins read from it and the bins preloaded while it was active."""
    responses = {r["step"]: r for r in observed["responses"]}
    records = {r["step"]: r for r in observed["records"]}
    events = {e["step"]: e for e in observed["events"]}
    batches = []
    current = None
    preloads = []
    for index, step in enumerate(scenario["steps"]):
        kind = step["do"]
        answer = responses.get(index)
        if kind == "command" and answer is not None and answer["status"] == 0:
            if step["op"] == "SWAP":
                current = {"number": step["batch"], "swap_step": index, "start": answer["t"], "end": None,
                           "final": False, "records": [], "bins": {}, "preloads": preloads}
                if batches and batches[-1]["end"] is None:
                    batches[-1]["end"] = answer["t"]
                batches.append(current)
                preloads = []
            elif current is not None:
                current["final"] = True
        elif kind == "wait_sealed" and current is not None:
            current["final"] = True
        elif kind == "read_record" and current is not None and index in records:
            entry = records[index]
            if "words" in entry and any(entry["words"]) and current["final"]:
                try:
                    fields = record.decode(entry["words"])
                except ValueError:
                    continue
                if fields["batch"] == current["number"]:
                    current["records"].append((index, fields))
        elif kind == "preload" and index in events:
            preloads += [(b, c) for b, c, _ in step["bins"]]
        elif kind == "reset" and index in events:
            domains = reset_domains(step)
            if "ctrl" in domains and current is not None:
                current["end"] = events[index]["t"]
                current = None
            if "bin" in domains:
                preloads = []
        elif kind == "button" and index in events:
            if current is not None:
                current["end"] = events[index]["t"]
                current = None
            preloads = []

    # Whole packet series only, because a reset can cut one short or pad its
    # last packet. Each goes to the batch retired when it arrived.
    variant = variant_code(scenario["variant"])
    series = []
    for entry in observed["payloads"]:
        try:
            head, values = packets.parse_payload(variant, bytes.fromhex(entry["hex"]))
        except ValueError:
            continue
        if head["packet_index"] == 0 or not series:
            series.append([])
        series[-1].append((entry["t"], head, values))
    for packets_of in series:
        t, head, _ = packets_of[0]
        if [h["packet_index"] for _, h, _ in packets_of] != list(range(head["packet_total"])):
            continue
        owner = next((b for b in batches if b["start"] <= t and (b["end"] is None or t < b["end"])
                      and b["number"] == head["batch"]), None)
        if owner is None:
            continue
        for _, part, values in packets_of:
            for offset, value in enumerate(values):
                owner["bins"].setdefault(part["first_bin"] + offset, []).append(value[0])
    return batches


def identity_check(observed, scenario):
    """The identity between table, removed counts and accepted frames in every
    batch where it must hold, and the rule that skips each other batch."""
    mismatches, notes = [], []
    per_frame = keys_per_frame(scenario)
    checked = 0
    for batch in retired_batches(observed, scenario):
        name = f"batch {batch['number']} of the SWAP in step {batch['swap_step']}"
        rule = None
        fields = batch["records"][-1][1] if batch["records"] else None
        if fields is None:
            rule = "no final record"
        elif fields["sort_reset"]:
            rule = "sort reset"
        elif fields["bin_reset"]:
            rule = "bin reset"
        elif fields["table_lost"]:
            rule = "table lost"
        elif fields["count_saturated"] or fields["sum_saturated"] or any(
                fields[f"saturated_{link}"] & 0x41 for link in "ab"):
            rule = "saturation"
        else:
            mask = fields["mask"] & ((1 << (15 if scenario["variant"] == "COUNT" else 13)) - 1)
            reachable = {b for b in range(mask + 1) if b & ~mask == 0} | {b for b, _ in batch["preloads"]}
            if not reachable <= batch["bins"].keys():
                rule = "table not read whole"
        if rule is not None:
            notes.append(f"identity {name}: skipped by rule '{rule}', {RULE_TEXT[rule]}")
            continue

        for bin_number, counts in batch["bins"].items():
            if len(set(counts)) > 1:
                mismatches.append(f"identity {name}: bin {bin_number} read as {sorted(set(counts))}")
        table = sum(counts[0] for counts in batch["bins"].values())
        frames = fields["frames_accepted_a"] + fields["frames_accepted_b"]
        taken = fields["removed_a"] + fields["removed_b"]
        preloaded = sum(c for _, c in batch["preloads"])
        text = (f"table {table} + removed {taken} = {table + taken}, {per_frame} x {frames} frames"
                + (f" + {preloaded} preloaded" if preloaded else "") + f" = {per_frame * frames + preloaded}")
        checked += 1
        if table + taken == per_frame * frames + preloaded:
            notes.append(f"identity {name}: {text}")
        else:
            mismatches.append(f"identity {name}: {text} does not hold")
    return mismatches, notes, checked


def sent_frames(scenario, link):
    """The link's frames that the sender puts on the wire, each with its send step
    and its place in the link's list."""
    frames = scenario["links"][link]["frames"]
    sent, queued = [], 0
    for index, step in enumerate(scenario["steps"]):
        if step["do"] == "send" and step["link"] == link:
            for position in range(queued, queued + step["count"]):
                if not frames[position].get("dropped"):
                    sent.append(dict(frames[position], step=index, position=position))
            queued += step["count"]
    return sent


def match_sent(stream, sent):
    """The sent frame of each extract frame, found by sequence number in order."""
    matched, position = [], 0
    for frame in stream:
        index = next((i for i in range(position, len(sent)) if sent[i]["seq"] == frame["seq"]), None)
        matched.append(None if index is None else sent[index])
        if index is not None:
            position = index + 1
    return matched


def boundary_check(observed, extract, scenario, harness):
    """Each batch's frames in key extract's stream: the record's range must be
    exactly one run of frames under one batch tag, and every frame's removed
    keys must be those of its own batch's filter. A boundary that the case
    wants inside its traffic and that falls outside is an error of the case."""
    mismatches, errors, notes = [], [], []
    variant = variant_code(scenario["variant"])
    checked = 0
    located = {}
    # The netlist build has no probes, so key extract logs no frame at all
    if not extract["a"] and not extract["b"]:
        notes.append("record ranges: skipped by rule 'no key extract probe', the build logged no frame of "
                     "key extract on either link (the netlist has no probes)")
        return mismatches, errors, notes, checked
    for link in "ab":
        stream = extract[link]
        sent = match_sent(stream, sent_frames(scenario, link))
        cursor = 0
        for batch in retired_batches(observed, scenario):
            if not batch["records"]:
                continue
            step, fields = batch["records"][-1]
            name = f"link {link} batch {batch['number']} (record of step {step})"
            accepted = fields[f"frames_accepted_{link}"]
            if fields["sort_reset"] or accepted == 0:
                continue
            first, last = fields[f"first_seq_{link}"], fields[f"last_seq_{link}"]
            start = next((i for i in range(cursor, len(stream)) if stream[i]["seq"] == first), None)
            if start is None or start + accepted > len(stream) or stream[start + accepted - 1]["seq"] != last:
                mismatches.append(f"{name}: seq {first:#06x} to {last:#06x}, {accepted} frames, is not a run "
                                  "of key extract's frames")
                continue
            run = stream[start:start + accepted]
            tag = run[0]["tag"]
            checked += 1
            if any(f["tag"] != tag for f in run):
                mismatches.append(f"{name}: the record's range holds frames of more than one batch tag")
            for side, neighbour in (("before", start - 1), ("after", start + accepted)):
                if 0 <= neighbour < len(stream) and stream[neighbour]["tag"] == tag:
                    mismatches.append(f"{name}: frame seq {stream[neighbour]['seq']:#06x} just {side} the range "
                                      f"was taken under the batch's own tag {tag}")
            key_filter = Filter(fields["filter_low"], fields["filter_high"], fields["filter_mode"])
            total = 0
            for frame, match in zip(run, sent[start:start + accepted]):
                total += frame["removed"]
                if match is None:
                    notes.append(f"{name}: frame seq {frame['seq']:#06x} matches no sent frame, not judged")
                    continue
                own = removed(variant, match["payload"], key_filter)
                if frame["removed"] != own:
                    mismatches.append(f"{name}: frame seq {frame['seq']:#06x} lost {frame['removed']} keys to the "
                                      f"filter at key extract, the batch's filter removes {own}")
            if not fields[f"saturated_{link}"] & 0x40 and total != fields[f"removed_{link}"]:
                mismatches.append(f"{name}: key extract removed {total} keys, the record says "
                                  f"{fields[f'removed_{link}']}")
            located[(link, step)] = (start, start + accepted - 1, key_filter)
            cursor = start + accepted

    # Boundaries that the case requires inside one burst of traffic
    for old_step, new_step in harness.get("expect_split", []):
        for link in "ab":
            stream = extract[link]
            sent = match_sent(stream, sent_frames(scenario, link))
            old, new = located.get((link, old_step)), located.get((link, new_step))
            where = f"link {link} boundary between the records of steps {old_step} and {new_step}"
            if old is None or new is None:
                errors.append(f"{where}: a batch has no located frames on this link")
                continue
            if new[0] != old[1] + 1:
                mismatches.append(f"{where}: the batches' frames are not adjacent in key extract's stream")
                continue
            before, after = stream[old[1]], stream[new[0]]
            ends = [sent[old[1]], sent[new[0]]]
            if None in ends or ends[0]["step"] != ends[1]["step"]:
                errors.append(f"{where}: seq {before['seq']:#06x} and {after['seq']:#06x} are not from one "
                              "send step, so the switch fell outside the traffic")
                continue
            judged = []
            for frame, entry, own, other in ((before, ends[0], old[2], new[2]), (after, ends[1], new[2], old[2])):
                by_own = removed(variant, entry["payload"], own)
                by_other = removed(variant, entry["payload"], other)
                if by_own == by_other:
                    notes.append(f"{where}: seq {frame['seq']:#06x} loses {by_own} keys under both filters, so "
                                 "only the batch tags place it")
                judged.append(f"seq {frame['seq']:#06x} (frame {entry['position']}) removed {frame['removed']}, "
                              f"{by_own} under its own filter and {by_other} under the other")
            notes.append(f"{where}: in send step {ends[0]['step']}, " + ", ".join(judged))
    return mismatches, errors, notes, checked


def flight_check(observed, flight, harness):
    """Old markers on their way to the banks when a bin reset lands. Without
    them the case does not test what it is meant to, so a miss is an error."""
    errors, notes = [], []
    events = {e["step"]: e["t"] for e in observed["events"]}
    for step, least in harness.get("expect_markers_at_bin_reset", []):
        seen = next((f for f in flight if step in events and abs(f["t"] - events[step]) <= 100), None)
        if seen is None:
            errors.append(f"step {step}: no marker count was logged at this bin reset")
            continue
        sort_side = sum(sum(seen[link]["sort"]) for link in "ab")
        bank_side = sum(sum(seen[link]["bank"]) for link in "ab")
        counts = "; ".join(f"link {link} sort side {seen[link]['sort']}, bank side {seen[link]['bank']}"
                           for link in "ab")
        notes.append(f"step {step}: markers in flight at the bin reset ({seen['t']} ns): {counts}, "
                     f"ctrl recovery {'running' if seen['recovering'] else 'not running'}")
        if sort_side < least:
            errors.append(f"step {step}: {sort_side} markers on the sort side at the bin reset, "
                              f"the case needs at least {least}")
        if not seen["recovering"]:
            errors.append(f"step {step}: the ctrl recovery was not running at the bin reset")
    return errors, notes


def high_time(edges, start, end):
    """Microseconds that a pin logged as (value, t) edges was high between start and end (ns)."""
    level, mark, total = False, start, 0.0
    for value, t in edges:
        if t <= start:
            level = value == "1"
            continue
        if t >= end:
            break
        if level:
            total += t - mark
        level, mark = value == "1", t
    if level and end > mark:
        total += end - mark
    return total / 1000.0


def button_check(observed, scenario, harness, pins):
    """Batch 1 after the button counts pause from the system reset's release.
    The core can count only once its ctrl logic is out of reset, so each link's
    pause_us must lie between the pin's high time after that release and its
    high time after the button's release, up to the SWAP that retires the batch."""
    mismatches, errors, notes = [], [], []
    if not harness.get("expect_button_pause", False):
        return mismatches, errors, notes
    if not pins["buttons"]:
        errors.append("the case expects a pause check after the button, but no button was pressed")
    responses = {r["step"]: r for r in observed["responses"]}
    records = {r["step"]: r for r in observed["records"] if "words" in r}
    steps = scenario["steps"]

    def accepted_swap(i):
        return steps[i]["do"] == "command" and steps[i]["op"] == "SWAP" and responses.get(i, {}).get("status") == 0

    def ends_batch(i):
        return accepted_swap(i) or steps[i]["do"] == "button" or (
            steps[i]["do"] == "reset" and "ctrl" in reset_domains(steps[i]))

    for button in pins["buttons"]:
        where = f"button of step {button['step']}"
        swap = next((i for i in range(button["step"] + 1, len(steps)) if accepted_swap(i)), None)
        read = None
        for i in range(len(steps) if swap is None else swap + 1, len(steps)):
            if ends_batch(i):
                break
            if i in records:
                read = i
                break
        if read is None:
            errors.append(f"{where}: no record of the first batch after it was read, so its pause is not checked")
            continue
        fields = record.decode(records[read]["words"])
        starts = [t for d, value, t in pins["resets"] if d == CTRL_CORE and value == "0" and t > button["pressed"]]
        if not starts:
            errors.append(f"{where}: the core's ctrl reset was never seen to end")
            continue
        sent = pins["requests"].get(swap, [])
        end_low = sent[-1][0] if sent else responses[swap]["t"]
        end_high = responses[swap]["t"]
        for link in "ab":
            low = high_time(pins["pause"][link], starts[0], end_low)
            high = high_time(pins["pause"][link], button["released"], end_high)
            value = fields[f"pause_us_{link}"]
            text = (f"{where}: batch {fields['batch']} (record of step {read}) reads pause_us_{link} {value}, "
                    f"pause {link} was high {low:.1f} us after the core's ctrl release and {high:.1f} us after "
                    "the button's release")
            if low - PAUSE_SLACK_US <= value <= high + PAUSE_SLACK_US:
                notes.append(text)
            else:
                mismatches.append(text)
    return mismatches, errors, notes


def batch_checks(observed, extract, flight, scenario, harness, pins=None):
    """Mismatches of the design, errors of the case, and notes."""
    identity = identity_check(observed, scenario)
    boundary = boundary_check(observed, extract, scenario, harness)
    markers = flight_check(observed, flight, harness)
    button = button_check(observed, scenario, harness, pins or {"buttons": []})
    notes = identity[1] + boundary[2] + markers[1] + button[2]
    notes.append(f"batch checks: {identity[2]} identities and {boundary[3]} record ranges checked")
    return identity[0] + boundary[0] + button[0], boundary[1] + markers[0] + button[1], notes


# Self-test of the batch checks

def ideal_extract(observed, scenario):
    """Key extract's frames as a correct device takes them, from the ideal
    device's commits and records, each batch under a tag of its own."""
    variant = variant_code(scenario["variant"])
    batches = [b for b in retired_batches(observed, scenario) if b["records"]]
    extract = {}
    for link in "ab":
        sent = sent_frames(scenario, link)
        commits = observed["commits"][link]
        owner = [None] * len(commits)
        cursor = 0
        for tag, batch in enumerate(batches, 1):
            fields = batch["records"][-1][1]
            accepted = fields[f"frames_accepted_{link}"]
            start = next((k for k in range(cursor, len(commits)) if commits[k]["seq"] == fields[f"first_seq_{link}"]),
                         None)
            if not accepted or start is None:
                continue
            key_filter = Filter(fields["filter_low"], fields["filter_high"], fields["filter_mode"])
            for k in range(start, start + accepted):
                owner[k] = (tag, key_filter)
            cursor = start + accepted
        extract[link] = [{"seq": commit["seq"], "t": commit["t"]} for commit in commits]
        for k, frame in enumerate(match_sent(extract[link], sent)):
            tag, key_filter = owner[k] or (100 + k, Filter())
            extract[link][k].update(tag=tag, epoch=tag & 1, removed=removed(variant, frame["payload"], key_filter))
    return extract


def self_test():
    """The batch checks on the ideal device's run of filter_swap, which they
    must pass, and on doctored copies of it, each of which they must reject."""
    with open(os.path.join(ROOT, "tests", "cases", "top", "filter_swap.json")) as handle:
        case = json.load(handle)
    scenario = expand(case["scenario"])
    harness = case["harness"]
    variant = variant_code(scenario["variant"])

    # The SWAP after 4 us falls behind frame 29 of 60, as the bench sees it
    observed = device.run(scenario, "lost", defer={link: set(range(30, 64)) for link in "ab"})
    extract = ideal_extract(observed, scenario)
    old_step, new_step = harness["expect_split"][0]
    failures = []

    mismatches, errors, notes = batch_checks(observed, extract, [], scenario, harness)
    if mismatches or errors or not any("3 identities and 6 record ranges" in n for n in notes):
        failures.append(f"the ideal run gives {mismatches + errors or notes}")

    def record_of(data, step):
        return next(r for r in data["records"] if r["step"] == step)

    def doctor_record(data, step, changes):
        entry = record_of(data, step)
        fields = record.decode(entry["words"])
        for name, delta in changes.items():
            fields[name] += delta
        entry["words"] = record.encode(fields)

    def doctor_bin(data, batch):
        numbers = [n for n, p in enumerate(data["payloads"])
                   if packets.parse_payload(variant, bytes.fromhex(p["hex"]))[0]["batch"] == batch]
        parsed = [packets.parse_payload(variant, bytes.fromhex(data["payloads"][n]["hex"])) for n in numbers]
        values = [list(v) for _, chunk in parsed for v in chunk]
        hit = next(i for i, v in enumerate(values) if v[0])
        values[hit][0] += 1
        remade = packets.result_payloads(variant, batch, parsed[0][0]["first_bin"], [tuple(v) for v in values])
        for n, payload in zip(numbers, remade):
            data["payloads"][n]["hex"] = payload.hex()

    # batch 2 runs under tag 1 and batch 3 under tag 2
    def one_off(stream, late):
        tags = [f["tag"] for f in stream]
        first = next(i for i in range(1, len(tags)) if tags[i - 1] == 1 and tags[i] == 2)
        if late:
            stream[first]["tag"] = stream[first - 1]["tag"]
        else:
            stream[first - 1]["tag"] = stream[first]["tag"]

    cases = []
    data = copy.deepcopy(observed)
    doctor_bin(data, 3)
    cases.append(("a bin of batch 3 one count high", data, extract, [], harness, "identity batch 3"))
    data = copy.deepcopy(observed)
    doctor_record(data, new_step, {"removed_a": 1})
    cases.append(("batch 3's removed_a one high", data, extract, [], harness, "identity batch 3"))
    for late in (True, False):
        stream = copy.deepcopy(extract)
        one_off(stream["a"], late)
        cases.append((f"link a's switch one frame {'late' if late else 'early'} at key extract", observed,
                      stream, [], harness, "link a batch"))
    data = copy.deepcopy(observed)
    doctor_record(data, old_step, {"last_seq_a": 1, "frames_accepted_a": 1})
    doctor_record(data, new_step, {"first_seq_a": 1, "frames_accepted_a": -1})
    cases.append(("the records' boundary on link a one frame late", data, extract, [], harness, "link a batch"))
    events = [{"step": 13, "t": 5000}]
    quiet = {"t": 5000, "recovering": True, "a": {"sort": [0] * 8, "bank": [1] * 8},
             "b": {"sort": [0] * 8, "bank": [1] * 8}}
    markers = {"expect_markers_at_bin_reset": [[13, 1]]}
    cases.append(("no marker on the sort side at the bin reset", dict(observed, events=events), extract,
                  [quiet], markers, "markers on the sort side"))
    cases.append(("no marker count at the bin reset", dict(observed, events=events), extract, [], markers,
                  "no marker count"))
    busy = dict(quiet, recovering=False, a={"sort": [1] * 8, "bank": [0] * 8})
    cases.append(("a bin reset outside the ctrl recovery", dict(observed, events=events), extract, [busy],
                  markers, "recovery was not running"))

    for name, data, stream, flight, settings, wanted in cases:
        mismatches, errors, _ = batch_checks(data, stream, flight, scenario, settings)
        found = [m for m in mismatches + errors if wanted in m]
        if not found:
            failures.append(f"{name}: not rejected ({mismatches + errors or 'no mismatch'})")
        else:
            print(f"rejected, {name}: {found[0]}")
    cases += button_self_test(failures)
    for failure in failures:
        print(f"self-test: {failure}")
    print(f"self-test: {len(cases) - len(failures)} of {len(cases)} doctored inputs rejected"
          + (f", {len(failures)} failures" if failures else ", and the ideal run passes"))
    return 1 if failures else 0


def button_self_test(failures):
    """The pause check after the button, on the ideal device's run of
    button_batch_one with pins drawn by hand: the core's ctrl logic leaves
    reset 55 us after the release, pause a falls 90 us and pause b 80 us after
    it. Returns the doctored inputs it tried."""
    with open(os.path.join(ROOT, "tests", "cases", "top", "button_batch_one.json")) as handle:
        scenario = expand(json.load(handle)["scenario"])
    observed = device.run(scenario, "lost", held_recovery=True)
    steps = scenario["steps"]
    button = next(i for i, s in enumerate(steps) if s["do"] == "button")
    swap = next(i for i, s in enumerate(steps) if i > button and s["do"] == "command" and s["op"] == "SWAP")
    read = next(i for i, s in enumerate(steps) if i > swap and s["do"] == "read_record")
    next(r for r in observed["responses"] if r["step"] == swap)["t"] = 400_000
    pins = {"buttons": [{"step": button, "pressed": 100_000, "released": 102_000}],
            "resets": [(CTRL_CORE, "1", 100_000), (CTRL_CORE, "0", 157_000)],
            "pause": {"a": [("1", 100_000), ("0", 192_000)], "b": [("1", 100_000), ("0", 182_000)]},
            "requests": {}}

    def with_pause(pause_a, pause_b):
        data = copy.deepcopy(observed)
        entry = next(r for r in data["records"] if r["step"] == read)
        fields = record.decode(entry["words"])
        fields["pause_us_a"], fields["pause_us_b"] = pause_a, pause_b
        entry["words"] = record.encode(fields)
        return data

    harness = {"expect_button_pause": True}
    mismatches, errors, _ = button_check(with_pause(90, 80), scenario, harness, pins)
    if mismatches or errors:
        failures.append(f"the button run with pause_us 90 and 80 gives {mismatches + errors}")
    doctored = [("pause_us_a of the batch before the button added", with_pause(159, 80), "pause_us_a 159"),
                ("pause_us_b below the time after the core's release", with_pause(90, 10), "pause_us_b 10")]
    for name, data, wanted in doctored:
        mismatches, errors, _ = button_check(data, scenario, harness, pins)
        found = [m for m in mismatches + errors if wanted in m]
        if not found:
            failures.append(f"{name}: not rejected ({mismatches + errors or 'no mismatch'})")
        else:
            print(f"rejected, {name}: {found[0]}")
    return doctored


def check_first_access(releases, accesses, replies, harness, notes):
    """The request taken first after each domain reset ends, and its answer."""
    errors = []
    period = CTRL_NS / (1.0 + harness.get("osc_ppm", 0.0) * 1.0e-6)
    limit = harness.get("first_access_cycles")
    for step, domain, released in releases:
        name = DOMAINS[domain]
        after = [(t, tag) for t, tag in accesses if t >= released]
        if not after or after[0][0] - released > FIRST_ACCESS_NS:
            errors.append(f"step {step}: no request was taken within {FIRST_ACCESS_NS} ns after the {name} reset")
            continue
        t, tag = after[0]
        cycles = (t - released) / period
        notes.append(f"step {step}: first request after the {name} reset taken {cycles:.1f} ctrl cycles after release")
        if limit is not None and cycles > limit:
            errors.append(f"step {step}: first request after the {name} reset came {cycles:.1f} ctrl cycles "
                          f"after release, the case allows {limit}")
        answer = next((r for r in replies if r["tag"] == tag and r["t"] > t), None)
        if answer is None:
            if name not in ("rx", "tx"):
                errors.append(f"step {step}: the first request after the {name} reset was not answered")
            continue
        if answer["status"] != 0:
            errors.append(f"step {step}: the first request after the {name} reset answered status {answer['status']}")
        elif tag & 0xFF00 == FILLER_TAG and name in ("linka", "linkb") and answer["data"] & 1:
            errors.append(f"step {step}: link status 0x{answer['data']:08x} right after the {name} reset shows up")
        elif tag & 0xFF00 == FILLER_TAG and name == "ctrl" and answer["data"] & 0xFFFF != 1:
            errors.append(f"step {step}: active batch {answer['data'] & 0xFFFF} right after the ctrl reset, not 1")
    for reply in replies:
        core = reply["addr"] >= 0x1000
        if reply["tag"] & 0xFF00 == FILLER_TAG and reply["status"] not in ((0, 3) if core else (0,)):
            errors.append(f"filler read of 0x{reply['addr']:04x} answered status {reply['status']}")
    return errors


def check_reboot(edges, requests, answered, harness):
    """The PROGRAMN pulse against the accepted reboot write, or its absence."""
    errors = []
    period = CTRL_NS / (1.0 + harness.get("osc_ppm", 0.0) * 1.0e-6)
    # the pin counts from the first time reset drives it high
    while edges and edges[0][0] != "1":
        edges = edges[1:]
    falls = [t for value, t in edges if value == "0"]
    rises = [t for value, t in edges if value == "1" and falls and t > falls[0]]
    unknown = [t for value, t in edges if value not in ("0", "1") and t > BUTTON_RELEASE_NS]
    if unknown:
        errors.append(f"reboot_n unknown at {unknown[0]} ns")
    if not harness.get("expect_reboot", False):
        if falls:
            errors.append(f"reboot_n pulsed at {falls[0]} ns, the case expects no reboot")
        return errors

    accepted = [step for step, (t, status) in answered.items() if status == 0
                and any(op == 2 and addr == REBOOT_ADDR for _, op, addr in requests.get(step, []))]
    if len(accepted) != 1 or len(falls) != 1 or len(rises) != 1:
        errors.append(f"expected one accepted reboot and one PROGRAMN pulse, saw {len(accepted)} "
                      f"accepted and {len(falls)} falls, {len(rises)} rises")
        return errors
    sent = requests[accepted[0]][-1][0]
    replied = answered[accepted[0]][0]
    # The write executes between sending and the answer, and the pin is one register behind.
    earliest = sent + REBOOT_DELAY * period
    latest = replied + (REBOOT_DELAY + 2) * period
    if not earliest <= falls[0] <= latest:
        errors.append(f"PROGRAMN fell at {falls[0]} ns, outside {earliest:.0f} to {latest:.0f} ns")
    width = rises[0] - falls[0]
    if abs(width - REBOOT_PULSE * period) > 1.0:
        errors.append(f"PROGRAMN pulse {width} ns long, expected {REBOOT_PULSE * period:.0f} ns")
    return errors


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true", help="run the batch checks on doctored inputs")
    parser.add_argument("--log")
    parser.add_argument("--scenario")
    parser.add_argument("--harness", help="the case's harness settings, for expectations on the pins")
    parser.add_argument("-o", "--output")
    args = parser.parse_args(argv)
    if args.self_test:
        return self_test()
    if not (args.log and args.scenario and args.output):
        parser.error("--log, --scenario and --output are needed")

    try:
        with open(args.scenario) as handle:
            scenario = json.load(handle)
        with open(args.log) as handle:
            lines = handle.readlines()
        harness = {}
        if args.harness:
            with open(args.harness) as handle:
                harness = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 2
    try:
        observed, errors, notes, extract, flight, pins = parse(lines, scenario, harness)
        expanded = expand(scenario)
    except SystemExit as error:
        print(error, file=sys.stderr)
        return 2
    mismatches, case_errors, batch_notes = batch_checks(observed, extract, flight, expanded, harness, pins)
    errors += case_errors

    with open(args.output, "w") as handle:
        json.dump(observed, handle, indent=1)
    # 1 marks a run with harness errors, 3 one whose batch checks failed, 2 (above) a log we cannot read
    for note in notes + batch_notes:
        print(f"note: {note}")
    for error in errors:
        print(f"harness: {error}")
    for mismatch in mismatches:
        print(f"mismatch: {mismatch}")
    return 1 if errors else 3 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
