#!/usr/bin/env python3
"""Writes release 2.4's cases with release 2.1's generator and model, run from release 2.1's copy."""

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path.cwd() / "tests" / "cases"))

import generate  # noqa: E402
from generate import ADDRESS, Packet, ScenarioError, blk  # noqa: E402

ACQ_QUIET = 30
LOCK_SEED = 2424
# sync words of the measurement packet after those of the filling one, and the packet after it
MEASURE_ROWS = 40
DISTANCES = range(4, 12)
FILL = 12
FULL_FILL = 40
FULL_DISTANCES = (4, 6)
# entries of the rows that a lock skips on each trio, at least, by fill; fill words that share
# a clk_half cycle give one entry
LEAST_SKIPPED = {FILL: 12, FULL_FILL: 36}
SKEW_ROWS = 6
# The CTRL write is placed freely, so its restart lands somewhere in the access window. With the
# filling packet this many edges after the write, all of its sync words fall inside the quiet
# window whether the restart comes at the write's edge or 64 edges later.
RESTART_LEAD = 64
ALIGNMENT_BIT = 1 << 26
OUT_OF_RANGE_BIT = 1 << 25
LOCKED_BIT = 1 << 24


def filling_packet(rng, fill):
    """A long packet of twelve payload words, then `fill` code-error fill words on every trio."""
    packet = Packet(0x2B, 0, generate.random_bytes(rng, 24), tail=fill)
    # two header copies and five payload words a trio, the footer included
    first_fill = 6 + 5
    packet.code_errors = {trio: {} for trio in range(3)}
    for trio in range(3):
        for index in range(first_fill, first_fill + fill):
            packet.code_errors[trio][index] = 0x10000 + rng.randrange(generate.CODE_ERROR_MAX + 1)
    return packet


def short_packet(rng):
    """A short packet that begins with its sync word, so the next one can follow four rows on."""
    packet = generate.short_packet(rng, 0x01)
    packet.preamble = 0
    packet.post = 0
    return packet


def add_lock_round(case, distance, fill):
    """A restart in automatic mode that locks over `fill` code errors per trio in skipped rows."""
    rng = case.rng
    generate.rows_quiet(case)
    skews = tuple(64.0 * rng.randrange(SKEW_ROWS) + 64.0 * rng.random() for _ in range(3))
    case.ctrl(program=False, restart=True, free=True)
    start = case.t + RESTART_LEAD
    filling = case.send_random(lambda rng: filling_packet(rng, fill), skew=skews, start=start)
    measure = case.send_random(short_packet, skew=skews, start=filling.start_edge + 4 * MEASURE_ROWS)
    follow = case.send_random(short_packet, skew=skews, start=measure.start_edge + 4 * distance)
    case.ctrl(program=False, flush=True)
    status = case.read(ADDRESS["DESKEW_STATUS"])
    case.read(ADDRESS["PACKETS"])
    return {"distance": distance, "fill": fill, "filling": filling, "measure": measure,
            "follow": follow, "status": status}


def skew():
    # Release 2.1's skew scenario ends its own case. We hold that end back while it runs, so that
    # the lock rounds follow it in the same case.
    end = generate.Case.end

    def end_unless_skew(case, margin=400):
        if case.name != "skew":
            end(case, margin)

    generate.Case.end = end_unless_skew
    try:
        case = generate.SCENARIOS["skew"]()
    finally:
        generate.Case.end = end
    case.summary += ", then automatic locks over code errors in the rows that the lock skips"

    kept = case.rng
    case.rng = random.Random(LOCK_SEED)
    case.write(ADDRESS["ACQ_QUIET"], ACQ_QUIET)
    case.lock_rounds = [add_lock_round(case, distance, FILL) for distance in DISTANCES]
    case.lock_rounds += [add_lock_round(case, distance, FULL_FILL) for distance in FULL_DISTANCES]
    case.rng = kept
    case.end()
    return case


CASES = {"skew": skew}


def queued_entries(case, trio, first_edge, last_cycle):
    """Entries of a trio's queue between an edge and the end of a cycle, from the model's log."""
    first_cycle = case.cycle_of(first_edge)
    return [entry for entry in case.model.event_queues[trio].log if first_cycle <= entry[0] <= last_cycle]


def lock_report(case):
    """One line a round; fails when a round no longer shows what it is for."""
    model = case.model
    first_edge = case.lock_rounds[0]["filling"].start_edge
    if any(edge >= first_edge for edge, *_ in model.queue_drops):
        raise ScenarioError(f"{case.name}: an event queue drops an entry in the lock rounds")
    lines = []

    # The queue's write pointer counts the entries taken since the last rst_n, dropped ones not
    # included. At a lock every entry before the round has left, and the window holds at least
    # the round's entries up to the lock.
    reset = max(command.edge for command in case.commands if command.op == blk.OP_RST and not command.address & 1)
    dropped = [sum(1 for edge, trio, *_ in model.queue_drops if edge > reset and trio == own) for own in range(3)]
    wraps = [0, 0, 0]
    for lock_round in case.lock_rounds:
        measure = lock_round["measure"]
        cycles = [case.cycle_of(measure.sync_sample(trio) // 16) for trio in range(3)]
        lock = max(cycles)
        delays = [lock - cycle for cycle in cycles]
        skipped = []
        for trio in range(3):
            first = lock_round["filling"].start_edge
            skipped.append(len(queued_entries(case, trio, first, lock - delays[trio] - 1)))
            read = len(queued_entries(case, trio, 0, case.cycle_of(first) - 1)) - dropped[trio]
            held = len(queued_entries(case, trio, first, lock))
            if read % blk.QUEUE_ENTRIES + held > blk.QUEUE_ENTRIES:
                wraps[trio] += 1
        value = lock_round["status"].response[1][0]
        if measure.record is not None or lock_round["follow"].record is None:
            raise ScenarioError(f"{case.name}: at {lock_round['distance']} rows the measurement packet is "
                                f"recorded or the packet after it is not")
        if value & (ALIGNMENT_BIT | OUT_OF_RANGE_BIT) or not value & LOCKED_BIT:
            raise ScenarioError(f"{case.name}: DESKEW_STATUS reads 0x{value:08X} after the lock at "
                                f"{lock_round['distance']} rows")
        if [value >> (8 * trio) & 0x7F for trio in range(3)] != delays:
            raise ScenarioError(f"{case.name}: the lock at {lock_round['distance']} rows gives delays other "
                                f"than {delays}")
        if min(skipped) < LEAST_SKIPPED[lock_round["fill"]]:
            raise ScenarioError(f"{case.name}: the lock at {lock_round['distance']} rows skips only {skipped} "
                                f"entries")
        lines.append(f"  lock at {lock_round['distance']:2d} rows, fill {lock_round['fill']:2d}: delays {delays}, "
                     f"skipped entries {skipped} by trio")
    if not all(wraps):
        raise ScenarioError(f"{case.name}: locks whose queue window wraps past its last entry, by trio: {wraps}")
    lines.append(f"  locks whose queue window wraps past its last entry, by trio: {wraps}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()
    generate.HEADER_LINE = "// generated by derivative/repair2/cases.py from the reference model; do not edit"
    for name, scenario in CASES.items():
        case = scenario().build()
        report = generate.queue_report(case) + lock_report(case)
        generate.write_case(case, args.out / name)
        print(f"{name:14s} edges {case.edges:6d}  commands {len(case.commands):4d}  "
              f"records {len(case.model.records_out):4d}  triggers {len(case.model.triggers):4d}")
        print("\n".join(report))
    return 0


if __name__ == "__main__":
    sys.exit(main())
