#!/usr/bin/env python3
# Every unit testbench on one copy of the RTL, each run judged against its expected outcome
import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys

# bench, test plusarg, expected outcome
#   pass           the bench's verdict line says PASS and no check failed, unless the listed-miss
#                  file has lines of the bench, which then must be exactly its failed checks
#   assert:NAME    the RTL assertion NAME fires, since the test feeds input that breaks its rule
#   listed         the failed checks are exactly the bench's lines in the listed-miss file
RUNS = [
    ("clocks", None, "pass"),
    ("timebase", None, "pass"),
    ("row_reader", None, "pass"),
    ("front_end", None, "pass"),
    ("control", None, "pass"),
    ("trigger", "all", "pass"),
    ("trigger", "late", "assert:event_too_late"),
    ("trigger", "holes", "assert:words_form_prefix"),
    ("trigger", "order", "assert:header_before_payload"),
] + [("deskew", test, "pass") for test in (
    "skew0", "lanes0", "lanes1", "lanes2_auto", "subrow_auto", "straddle", "skew68_auto",
    "skew100_prog", "skew100_auto", "range101_auto", "loss", "dense", "dense_auto")]

VERDICT = re.compile(r"^(\w+_tb (PASS|FAIL)\b|BENCH PASS$|TEST PASS \w+$|BENCH FAIL|TEST FAIL)")
CHECK_FAILED = re.compile(r"^FAIL (at \d+ ps: )?(.*)$")
TIMEOUT_S = 1800


def file_list(args, bench, path):
    design = json.load(open(args.design))
    sources = [os.path.join(args.tree, name) for name in design["files"] if name.startswith("rtl/")]
    if not sources:
        sys.exit(f"no RTL sources in {args.design}")
    with open(path, "w") as handle:
        for name in sources + args.cells + [os.path.join(args.tree, f"tb/unit/{bench}_tb.sv")]:
            handle.write(name + "\n")


def run(args, bench, test):
    name = bench if test is None else f"{bench}_{test}"
    files = os.path.join(args.out, f"{name}.f")
    log = os.path.join(args.out, f"{name}.log")
    file_list(args, bench, files)
    command = args.simulate.format(files=files, top=f"{bench}_tb")
    if test is not None:
        command += f" +test={test}"
    with open(log, "w") as handle:
        try:
            status = subprocess.run(shlex.split(command), stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    return name, log, status


def judge(args, bench, expected, log, status, listed):
    lines = open(log, errors="replace").read().splitlines()
    verdicts = [line for line in lines if VERDICT.match(line)]
    failed = [CHECK_FAILED.match(line).group(2) for line in lines if CHECK_FAILED.match(line)]
    errors = [line for line in lines if line.startswith(args.error_prefix)]
    if status == "time-out":
        return False, f"no end after {TIMEOUT_S} s"
    if not verdicts:
        return False, f"no verdict line (exit {status})"

    if expected == "pass" and not listed.get(bench):
        if "PASS" in verdicts[-1] and not failed and not errors and status == 0:
            return True, verdicts[-1]
        return False, f"{verdicts[-1]}, {len(failed)} failed checks, {len(errors)} errors, exit {status}"

    if expected.startswith("assert:"):
        assertion = expected.split(":", 1)[1]
        # an assertion with its own message is known by its scope line alone
        fired = [i for i, line in enumerate(lines) if line.startswith(args.error_prefix)
                 and any(re.search(rf"{re.escape(args.scope_label)}\s*\S*\.{assertion}$", later)
                         for later in lines[i + 1:i + 3])]
        if fired:
            return True, f"assertion {assertion} fired"
        return False, f"assertion {assertion} did not fire ({verdicts[-1]})"

    # A listed miss excuses its own check and nothing else, an assertion of the RTL included
    expected_failures = sorted(listed.get(bench, []))
    if errors:
        return False, f"{len(failed)} failed checks and {len(errors)} errors: {errors[0][:100]}"
    if sorted(failed) == expected_failures and expected_failures:
        return True, f"{len(failed)} failed checks, all listed"
    new = sorted(set(failed) - set(expected_failures))
    gone = sorted(set(expected_failures) - set(failed))
    return False, f"{len(failed)} failed checks; not listed: {new[:3]}; listed but passed: {gone[:3]}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tree", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--cells", nargs="*", default=[])
    parser.add_argument("--simulate", required=True, help="command with {files} and {top}")
    parser.add_argument("--error-prefix", required=True)
    parser.add_argument("--scope-label", required=True)
    parser.add_argument("--listed", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--also", nargs="*", default=[], metavar="BENCH:TEST:OUTCOME",
                        help="further runs of this copy's own benches, TEST empty for none")
    parser.add_argument("--only", nargs="*", help="only the runs of these benches")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # listed misses: "bench: message"
    listed = {}
    for line in open(args.listed):
        if line.strip() and not line.startswith("#"):
            bench, message = line.rstrip("\n").split(": ", 1)
            listed.setdefault(bench, []).append(message)

    runs = list(RUNS)
    for entry in args.also:
        fields = entry.split(":", 2)
        if len(fields) != 3 or not fields[0] or not fields[2]:
            sys.exit(f"--also {entry}: not BENCH:TEST:OUTCOME")
        runs.append((fields[0], fields[1] or None, fields[2]))
    if args.only is not None:
        runs = [entry for entry in runs if entry[0] in args.only]
        missing = set(args.only) - {entry[0] for entry in runs}
        if missing:
            sys.exit(f"--only names benches with no run: {sorted(missing)}")

    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda entry: run(args, entry[0], entry[1]), runs))

    failures = 0
    for (bench, test, expected), (name, log, status) in zip(runs, results):
        ok, text = judge(args, bench, expected, log, status, listed)
        print(f"{'PASS' if ok else 'FAIL'} {name:22} {expected:30} {text}")
        failures += not ok
    print(f"{len(runs) - failures} of {len(runs)} unit runs as expected")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
