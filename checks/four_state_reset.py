#!/usr/bin/env python3
"""Four-state reset run of the top-level testbench: file list and judgement."""

import argparse
import glob
import os
import re
import sys

KIT_MODELS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
# The RTL instantiates LVT cells, and the kit has models of the RVT cells only
MODEL_FILES = ["asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_AO_RVT_TT_201020.v"]
TESTBENCH = "tb/ozona_tb.sv"
PASS_LINE = "BENCH PASS"


def rtl_files(swaps):
    files = ["rtl/ozona_pkg.sv"] + sorted(path for path in glob.glob("rtl/*.sv") if path != "rtl/ozona_pkg.sv")
    for original in swaps:
        if original not in files:
            raise ValueError(f"{original} is not an RTL file")
    return [swaps.get(path, path) for path in files]


def model_copies(folder):
    os.makedirs(folder, exist_ok=True)
    copies = []
    for name in MODEL_FILES:
        with open(os.path.join(KIT_MODELS, name)) as source:
            text = re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_L", source.read())
        path = os.path.join(folder, "L_" + name)
        with open(path, "w") as copy:
            copy.write(text)
        copies.append(path)
    return copies


def prepare(arguments):
    swaps = {}
    for swap in arguments.swap:
        original, _, replacement = swap.partition("=")
        if not replacement or not os.path.isfile(replacement):
            raise ValueError(f"bad --swap {swap}")
        swaps[original] = replacement
    macro_models = ["macros/fakeregfile_128x64.sv", f"macros/{arguments.record_macro}.sv"]
    files = rtl_files(swaps) + macro_models + [TESTBENCH] + model_copies(os.path.join(arguments.out, "cells"))
    with open(os.path.join(arguments.out, "files.f"), "w") as listing:
        listing.writelines(path + "\n" for path in files)
    for original, replacement in swaps.items():
        print(f"{original} replaced by {replacement}")
    print(f"{len(files)} files in {arguments.out}/files.f")


def judge(arguments):
    lines = [line.rstrip() for line in open(arguments.log) if line.strip()]
    for line in lines:
        if line.startswith(("FIGURE", "records ")) or "failed checks" in line:
            print(line)
    last = lines[-1] if lines else "(empty log)"
    if last != PASS_LINE:
        print(f"FAIL four-state reset_acq: the last line is {last!r}")
        return 1
    print("PASS four-state reset_acq")
    return 0


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("prepare")
    step.add_argument("--out", required=True)
    step.add_argument("--swap", action="append", default=[], metavar="RTL=FILE")
    step.add_argument("--record-macro", default="fakeram_256x64")
    step = steps.add_parser("judge")
    step.add_argument("--log", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.step == "prepare":
            os.makedirs(arguments.out, exist_ok=True)
            prepare(arguments)
            return 0
        return judge(arguments)
    except (OSError, ValueError) as error:
        print(f"FAIL four-state reset_acq: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
