#!/usr/bin/env python3
"""Writes release 2.5's cases with release 2.1's generator and model, run from release 2.1's copy."""

import argparse
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path.cwd() / "tests" / "cases"))

import generate  # noqa: E402
from generate import Burst, Packet, ScenarioError, Sent, SyncInData, has_false_sync, word_symbols  # noqa: E402
from model.coding import SYNC_WORD, digits_to_value, header_crc, header_words, payload_words  # noqa: E402

CUT_SEED = 2525
WORD_COUNTS = (1, 2, 3, 4, 5)
# a UI of four samples, or four or five at random for each symbol
SPACINGS = {"4": (4,), "4 or 5": (4, 5)}
# Rounds at a UI of four samples take the most bursts. The others draw their count.
FULL_ROUND = 20
LEAST_ROUND = 6
ROUND_GAP = 40
# a full bank leaves in 256 clk_qtr cycles
DRAIN = 4 * generate.blk.BANK_RECORDS + 200

CODE_SEED = 2526
# what each packet of a code-error round sends as a code error, in order
CODE_KINDS = ("payload", "none", "payload", "header", "payload", "none", "payload", "payload", "header", "none")
CODE_UIS = (4.0, 4.25)
CODE_SKEWS = {1: (0.0, 0.0, 0.0), 3: (0.0, 5.5, 11.0)}
CODE_DATA_TYPES = (0x1E, 0x24, 0x2A, 0x2B, 0x2C)

POSITION_SEED = 2527
# packets of a position round, by enabled trios
POSITION_PACKETS = {3: 220, 2: 160}


def cut_packet(rng, lanes):
    """Header words of random values, with copy 1 on about half of the trios a good header of its own."""
    packet = Packet(0x01, 0, word_count=0, lanes=lanes, preamble=0, post=0)
    for trio in range(lanes):
        if rng.random() < 0.5:
            first = header_words(rng.randrange(0x40), rng.randrange(16), rng.randrange(0x10000))
        else:
            first = [rng.randrange(0x10000) for _ in range(3)]
        packet.header_edits[(trio, 0)] = tuple(first)
        packet.header_edits[(trio, 1)] = tuple(rng.randrange(0x10000) for _ in range(3))
    return packet


def send_cut(case, lanes, words, spacing, first_in_round):
    """One burst on each enabled trio: the sync word, then `words` words, each symbol one of `spacing`
    samples long.

    After the first burst of a round, each burst starts in the second clk_samp cycle after the one
    that holds the latest trio's last boundary, so a single cycle without a boundary ends it."""
    rng = case.rng
    lines = case.lines[:lanes]
    for _ in range(20):
        packet = cut_packet(rng, lanes)
        trio_words = packet.trio_words(rng)
        symbols = [list(SYNC_WORD) + word_symbols(trio_words[trio][:words]) for trio in range(lanes)]
        if not any(has_false_sync(own, 0) for own in symbols):
            break
    else:
        raise SyncInData(f"{case.name}: no burst without a sync word in its data")

    if first_in_round:
        start = 16 * case.t
    else:
        start = max(16 * (line.last_boundary_cycle() + 2) for line in lines)
    bursts = []
    for trio, line in enumerate(lines):
        times = [start]
        for _ in symbols[trio]:
            times.append(times[-1] + rng.choice(spacing))
        burst = Burst(trio, start, max(spacing), symbols[trio], line.state ^ 0b111, times=times)
        line.add(burst, least_gap=not first_in_round)
        bursts.append(burst)

    end = max(math.ceil(burst.end / 16) for burst in bursts) + 1
    sent = Sent(packet, bursts, trio_words, start // 16, end)
    case.sent.append(sent)
    case.traffic_end = max(case.traffic_end, end)
    case.t = max(case.t, end)
    return sent


def add_cut_round(case, lanes, words, spacing, count):
    case.at(case.t + ROUND_GAP)
    sent = [send_cut(case, lanes, words, SPACINGS[spacing], index == 0) for index in range(count)]
    return {"lanes": lanes, "words": words, "spacing": spacing, "sent": sent}


def flagged_packet(rng, lanes, kind, least=8):
    """A long packet of least * lanes to 2 * least * lanes - 1 payload words before its footer, with
    1 to 3 of them (kind "payload"), exactly one (kind "single") or one H0 or H1 word (kind "header")
    sent as a code error, or none.

    Each flagged word holds a value that seven symbols can also send as a code error, so the words
    decode to what was sent and both CRCs stay good. H2 is never flagged because its CRC value
    seldom fits."""
    count = rng.randrange(least * lanes, 2 * least * lanes)
    words = [rng.randrange(0x10000) for _ in range(count)]
    flagged = rng.sample(range(count), rng.randrange(1, 4)) if kind == "payload" else []
    if kind == "single":
        flagged = [rng.randrange(count)]
    for index in flagged:
        words[index] = rng.randrange(generate.CODE_ERROR_MAX + 1)
    payload = b"".join(word.to_bytes(2, "little") for word in words)
    packet = Packet(rng.choice(CODE_DATA_TYPES), 0, payload, lanes=lanes, preamble=0, post=0)
    packet.code_errors = {trio: {} for trio in range(lanes)}
    for index in flagged:
        packet.code_errors[index % lanes][6 + index // lanes] = 0x10000 + words[index]

    if kind == "header":
        trio = rng.randrange(lanes)
        copy = rng.randrange(2)
        row = rng.randrange(2)
        value = header_words(packet.data_type, packet.channel, packet.word_count)[row]
        packet.code_errors[trio][3 * copy + row] = 0x10000 + value
    return packet


def add_code_round(case, lanes):
    """The packets of CODE_KINDS back to back, each starting as soon as every trio has had one
    clk_samp cycle without a UI boundary after the packet before."""
    case.at(case.t + ROUND_GAP)
    sent = []
    for index, kind in enumerate(CODE_KINDS):
        ui = case.rng.choice(CODE_UIS)
        sent.append(case.send_random(lambda rng, kind=kind: flagged_packet(rng, lanes, kind), ui=ui,
                                     skew=CODE_SKEWS[lanes], least_gap=index > 0))
    return {"lanes": lanes, "sent": sent}


def add_position_round(case, lanes, count):
    """Long packets of a few words back to back, each with one payload word sent as a code error.

    The word's place among the positions of its clk_qtr cycle at the merge follows from the
    packet's timing, which the generator does not steer, so we draw the word at random over many
    packets. The trios have no skew, so a cycle in which one trio ends three words is one in which
    all do, and only such cycles fill the last positions."""
    case.at(case.t + ROUND_GAP)
    sent = []
    for index in range(count):
        ui = case.rng.choice(CODE_UIS)
        sent.append(case.send_random(lambda rng: flagged_packet(rng, lanes, "single", least=2), ui=ui,
                                     least_gap=index > 0))
    return {"lanes": lanes, "sent": sent}


def sync_loss():
    # Release 2.1's sync_loss scenario ends its own case. We hold that end back while it runs, so
    # that the rounds follow it in the same case.
    end = generate.Case.end

    def end_unless_sync_loss(case, margin=400):
        if case.name != "sync_loss":
            end(case, margin)

    generate.Case.end = end_unless_sync_loss
    try:
        case = generate.SCENARIOS["sync_loss"]()
    finally:
        generate.Case.end = end
    case.summary += (", then bursts back to back that end inside their header words, on one trio "
                     "and on three, then long packets back to back with code errors in some payload "
                     "or header words, on one trio and on three, then long packets of a few words "
                     "back to back with one payload code error each, on three trios and on two")

    kept = case.rng
    case.rng = random.Random(CUT_SEED)
    case.cut_rounds = []
    for lanes in (1, 3):
        case.ctrl(lanes=lanes)
        for words in WORD_COUNTS:
            for spacing in SPACINGS:
                count = FULL_ROUND if spacing == "4" else case.rng.randrange(LEAST_ROUND, FULL_ROUND + 1)
                case.cut_rounds.append(add_cut_round(case, lanes, words, spacing, count))

        # The next write of CTRL must not meet the stream, so the records leave first.
        case.ctrl(lanes=lanes, flush=True)
        case.idle(DRAIN)

    # code-error rounds
    case.rng = random.Random(CODE_SEED)
    case.code_rounds = []
    for lanes in (1, 3):
        case.ctrl(lanes=lanes)
        case.code_rounds.append(add_code_round(case, lanes))
        case.ctrl(lanes=lanes, flush=True)
        case.idle(DRAIN)

    # position rounds
    case.rng = random.Random(POSITION_SEED)
    case.position_rounds = []
    for lanes, count in POSITION_PACKETS.items():
        case.ctrl(lanes=lanes)
        case.position_rounds.append(add_position_round(case, lanes, count))
        case.ctrl(lanes=lanes, flush=True)
        case.idle(DRAIN)
    case.rng = kept
    case.end()
    return case


CASES = {"sync_loss": sync_loss}


def arrived_header(sent, lanes, words):
    """(found, H0, H1, differ, bad copies) from the copies whose three words were sent."""
    good = []
    bad = 0
    for trio in range(lanes):
        for copy in range(2):
            if 3 * copy + 3 > words:
                continue
            h0, h1, h2 = sent.words[trio][3 * copy:3 * copy + 3]
            if header_crc(h0, h1) == h2:
                good.append((h0, h1))
            else:
                bad += 1
    if not good:
        return False, 0, 0, False, bad
    h0, h1 = good[0]
    return True, h0, h1, any(other != good[0] for other in good), bad


def next_record(where, sent, previous):
    """The burst's record, which must follow `previous` (None: any)."""
    if sent.record is None:
        raise ScenarioError(f"{where} gives no record")
    if previous is not None and sent.record != previous + 1:
        raise ScenarioError(f"{where} gives record {sent.record}, not the one after {previous}")
    return sent.record


def cut_report(case):
    """One line a round; fails when a burst does not give the record that the round is for."""
    records = case.model.records_out
    lines = []
    previous = None
    for cut_round in case.cut_rounds:
        lanes = cut_round["lanes"]
        words = cut_round["words"]
        found = 0
        bad = 0
        for sent in cut_round["sent"]:
            where = f"{case.name}: {lanes} trios, {words} words, the burst at edge {sent.start_edge}"
            previous = next_record(where, sent, previous)
            record = records[sent.record]
            header = arrived_header(sent, lanes, words)
            seen = (record.header_found, record.h0, record.h1, record.header_differ, record.bad_copies)
            if seen != header:
                raise ScenarioError(f"{where} gives header fields {seen}, the words sent give {header}")
            if not record.truncated or record.crc_good or record.footer or record.code_error:
                raise ScenarioError(f"{where} gives a record that is not a plain truncated one")
            found += record.header_found
            bad += record.bad_copies
        first = cut_round["sent"][0]
        last = cut_round["sent"][-1]
        lines.append(f"  {lanes} trios, {words} words, UI of {cut_round['spacing']:6s} samples: "
                     f"{len(cut_round['sent']):2d} bursts, records {first.record:3d} to {last.record:3d}, "
                     f"edges {first.start_edge:5d} to {last.end_edge:5d}, {found:2d} headers found, "
                     f"{bad:2d} bad copies")
    return lines


def code_error_words(sent):
    """(trio, trio word number) of the words sent as code errors, the fill left out. Numbers 0 to 5
    are the header copies."""
    packet = sent.packet
    carried = len(payload_words(packet.payload))
    words = []
    for trio, burst in enumerate(sent.bursts):
        first = sent.before_sync + 7
        for index in range(6 + len(range(trio, carried, packet.lanes))):
            digits = burst.symbols[first + 7 * index:first + 7 * index + 7]
            if digits_to_value(digits) >= 0x10000:
                words.append((trio, index))
    return words


def sent_code_errors(sent):
    """(header, payload) counts of the words sent as code errors, the footer counted as payload and
    the fill left out."""
    words = code_error_words(sent)
    header = sum(1 for _, index in words if index < 6)
    return header, len(words) - header


def complete_fields(where, sent, record):
    """Fails unless the record is the complete one of the packet, with both CRCs good."""
    packet = sent.packet
    h0, h1, _ = header_words(packet.data_type, packet.channel, packet.word_count)
    complete = (True, h0, h1, False, 0, payload_words(packet.payload)[-1], True, False)
    seen = (record.header_found, record.h0, record.h1, record.header_differ, record.bad_copies,
            record.footer, record.crc_good, record.truncated)
    if seen != complete:
        raise ScenarioError(f"{where} gives record fields {seen}, a complete packet gives {complete}")


def code_report(case):
    """One line a round; fails when a packet does not give a complete record of its own, in order
    after the last cut burst, with bit 119 set exactly when one of its words was a code error."""
    records = case.model.records_out
    lines = []
    previous = case.cut_rounds[-1]["sent"][-1].record
    for code_round in case.code_rounds:
        lanes = code_round["lanes"]
        in_payload = 0
        in_header = 0
        clean = 0
        for sent in code_round["sent"]:
            where = f"{case.name}: {lanes} trios, the long packet at edge {sent.start_edge}"
            previous = next_record(where, sent, previous)
            record = records[sent.record]
            complete_fields(where, sent, record)

            header, payload = sent_code_errors(sent)
            if record.code_error != bool(header or payload):
                raise ScenarioError(f"{where} gives bit 119 of {int(record.code_error)}, its words hold "
                                    f"{header} header and {payload} payload code errors")
            in_header += header > 0
            in_payload += payload > 0
            clean += not (header or payload)
        if not (in_header and in_payload and clean):
            raise ScenarioError(f"{case.name}: the code-error round on {lanes} trios lacks a kind of packet")
        first = code_round["sent"][0]
        last = code_round["sent"][-1]
        lines.append(f"  {lanes} trios, long packets: {len(code_round['sent']):2d} packets, records "
                     f"{first.record:3d} to {last.record:3d}, edges {first.start_edge:5d} to {last.end_edge:5d}, "
                     f"{in_payload:2d} with payload code errors, {in_header:2d} with a header code error, "
                     f"{clean:2d} without")
    return lines


def position_report(case):
    """One line a round; fails when a packet does not give a complete record of its own, in order
    after the code-error rounds, with bit 119 set, or when its words do not hold exactly one code
    error, in a payload word before the footer."""
    records = case.model.records_out
    lines = []
    previous = case.code_rounds[-1]["sent"][-1].record
    for position_round in case.position_rounds:
        lanes = position_round["lanes"]
        on_trio = [0] * lanes
        for sent in position_round["sent"]:
            where = f"{case.name}: {lanes} trios, the packet at edge {sent.start_edge}"
            previous = next_record(where, sent, previous)
            record = records[sent.record]
            complete_fields(where, sent, record)

            words = code_error_words(sent)
            footer = len(payload_words(sent.packet.payload)) - 1
            if len(words) != 1 or words[0][1] < 6 or (words[0][1] - 6) * lanes + words[0][0] >= footer:
                raise ScenarioError(f"{where} sends code errors in trio words {words}, not in one payload "
                                    f"word before the footer")
            if not record.code_error:
                raise ScenarioError(f"{where} gives bit 119 of 0, trio {words[0][0]} word {words[0][1]} "
                                    f"was a code error")
            on_trio[words[0][0]] += 1
        first = position_round["sent"][0]
        last = position_round["sent"][-1]
        lines.append(f"  {lanes} trios, one payload code error: {len(position_round['sent']):2d} packets, "
                     f"records {first.record:3d} to {last.record:3d}, edges {first.start_edge:5d} to "
                     f"{last.end_edge:5d}, on trios " + ", ".join(f"{count:2d}" for count in on_trio))
    if previous != len(records) - 1:
        raise ScenarioError(f"{case.name}: records after the last packet, {len(records) - 1 - previous} of them")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--check", action="store_true", help="fail if a folder under --out differs")
    args = parser.parse_args()
    generate.HEADER_LINE = "// generated by derivative/repair3/cases.py from the reference model; do not edit"
    differ = []
    for name, scenario in CASES.items():
        case = scenario().build()
        report = cut_report(case) + code_report(case) + position_report(case)
        if args.check:
            for file_name, lines in case.files().items():
                path = args.out / name / file_name
                if not path.exists() or path.read_text() != "\n".join([generate.HEADER_LINE] + lines) + "\n":
                    differ.append(str(path))
        else:
            generate.write_case(case, args.out / name)
        print(f"{name:14s} edges {case.edges:6d}  commands {len(case.commands):4d}  "
              f"records {len(case.model.records_out):4d}  triggers {len(case.model.triggers):4d}")
        print("\n".join(report))
    if differ:
        print("differs from the generator: " + ", ".join(differ))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
