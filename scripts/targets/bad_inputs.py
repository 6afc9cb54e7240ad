#!/usr/bin/env python3
# ============================================================================
# bad_inputs.py : doctored inputs for the target checks' self-test
# ============================================================================

import argparse
import glob
import json
import os
import re
import shutil
import sys


def fail(message):
    print(f"bad_inputs: {message}")
    sys.exit(1)


def read_lines(path):
    if not os.path.isfile(path) or open(path + ".exit").read().split()[:1] != ["0"]:
        fail(f"no good measurement {path} to doctor: run the checks first")
    return open(path).read().splitlines()


def write_raw(folder, name, lines, status="0"):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, name), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    with open(os.path.join(folder, name + ".exit"), "w") as stream:
        stream.write(status + "\n")


# ----------------------------------------------------------------------------
# Clock arrivals and slews
# ----------------------------------------------------------------------------
# The even set keeps every sink of the measurement but clocks the slice's
# registers at 400 ps, the top's at 500 ps and each slice pin at 100 ps,
# with every clock-pin slew at 40 ps, so that it passes. Each bad set
# changes one thing in it.

def clock_inputs(raw, out):
    even = {}
    for path in sorted(glob.glob(os.path.join(raw, "clock.*.*.raw"))):
        lines = []
        for line in read_lines(path):
            words = line.split(" ")
            if words[0] == "sink":
                arrival = "400.00" if "clock.atc_slice." in path else "500.00"
                words[3:5] = [arrival, arrival]
            elif words[0] == "slice_pin":
                words[2:4] = ["100.00", "100.00"]
            elif words[0] == "slew":
                words[2] = "40.00"
            lines.append(" ".join(words))
        even[os.path.basename(path)] = lines
    names = sorted(even)
    if not any(name.startswith("clock.atc_slice.") for name in names) or \
       not any(name.startswith("clock.hazel_atc.tt") for name in names):
        fail(f"no clock measurements in {raw}")
    for name, lines in even.items():
        write_raw(os.path.join(out, "clock_even"), name, lines)

    # The top's measurement at the fast corner cut short
    for name, lines in even.items():
        if name == "clock.hazel_atc.ff.raw":
            lines = lines[:-1]
        write_raw(os.path.join(out, "clock_truncated"), name, lines)

    # One clock pin of the top at 80 ps at the typical corner
    for name, lines in even.items():
        if name == "clock.hazel_atc.tt.raw":
            index = next(i for i, line in enumerate(lines) if line.startswith("slew "))
            words = lines[index].split(" ")
            words[2] = "80.00"
            lines = lines[:index] + [" ".join(words)] + lines[index + 1:]
        write_raw(os.path.join(out, "clock_slow_pin"), name, lines)


# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# The sound set keeps every crossing of the measurement with a top side of
# 100 ps, a slack of 200 ps, and 10 ps of hold margin, all means at 0 ps and
# both worst slacks at 5 ps. The bad set puts one input 600 ps after its
# copy's mean arrival, over every budget of the functional mode.

def flat_inputs(raw, out):
    sound = {}
    for path in sorted(glob.glob(os.path.join(raw, "flat.*.*.raw"))):
        header = {}
        lines = []
        for line in read_lines(path):
            words = line.split(" ")
            if words[0] in ("period_ps", "setup_uncertainty_ps", "hold_uncertainty_ps"):
                header[words[0]] = float(words[1])
            if words[0] == "clocks":
                words[1] = "propagated"
            elif words[0] in ("worst_setup_ps", "worst_hold_ps"):
                words[1] = "5.00"
            elif words[0] in ("tns_setup_ps", "tns_hold_ps"):
                words[1] = "0.00"
            elif words[0] == "mean_arrival":
                words[2] = "0.00"
            elif words[0] == "cross":
                cycle = header["period_ps"] - header["setup_uncertainty_ps"]
                if words[3] == "in":
                    arrival = 100.0
                    required = arrival + 200.0
                    arrival_min = 10.0
                    required_min = 0.0
                else:
                    # The spine's hold share of -30 ps lies inside the output
                    # minimum of -45 ps and under the inputs' 0 ps.
                    required = cycle - 100.0
                    arrival = required - 200.0
                    required_min = header["hold_uncertainty_ps"] + 30.0
                    arrival_min = required_min + 10.0
                words[5:9] = [f"{value:.2f}" for value in (arrival, required, arrival_min, required_min)]
            lines.append(" ".join(words))
        sound[os.path.basename(path)] = lines
    if "flat.func.ss.raw" not in sound:
        fail(f"no flat timing measurement of func at ss in {raw}")
    for name, lines in sound.items():
        write_raw(os.path.join(out, "flat_within"), name, lines)

    for name, lines in sound.items():
        if name == "flat.func.ss.raw":
            index = next(i for i, line in enumerate(lines) if line.startswith("cross ") and line.split(" ")[3] == "in")
            words = lines[index].split(" ")
            words[5:7] = ["600.00", "800.00"]
            lines = lines[:index] + [" ".join(words)] + lines[index + 1:]
        write_raw(os.path.join(out, "flat_budget"), name, lines)

    # One output whose spine side needs 60 ps of hold, beyond the minimum
    for name, lines in sound.items():
        if name == "flat.func.ff.raw" or (name == "flat.func.ss.raw" and "flat.func.ff.raw" not in sound):
            index = next(i for i, line in enumerate(lines) if line.startswith("cross ") and line.split(" ")[3] == "out")
            words = lines[index].split(" ")
            required_min = float(words[8])
            words[7:9] = [f"{required_min + 40.0:.2f}", f"{required_min + 30.0:.2f}"]
            lines = lines[:index] + [" ".join(words)] + lines[index + 1:]
        write_raw(os.path.join(out, "flat_output_hold"), name, lines)

    # A session that crashed after writing part of its measurement
    for name, lines in sound.items():
        crashed = name == "flat.shift.ff.raw" or (name == sorted(sound)[-1] and "flat.shift.ff.raw" not in sound)
        write_raw(os.path.join(out, "flat_crashed"), name, lines[: len(lines) // 2] if crashed else lines,
                  "139" if crashed else "0")

    # The top's sign-off figures for every mode and corner, with positive slack
    figures = {}
    for name in sound:
        mode, corner = name.split(".")[1:3]
        for side in ("setup", "hold"):
            figures[f"{side}_slack_{mode}_{corner.upper()}_ns"] = 0.012
    json.dump({"verdict": "PASS", "figures": figures, "checks": {}},
              open(os.path.join(out, "timing_top.json"), "w"), indent=1)


# ----------------------------------------------------------------------------
# Sign-off IR reports
# ----------------------------------------------------------------------------
# Reports of the ir check with a drop per rail in its items. The slice's
# 1.0% and the top's 1.1% on VDD add to 2.1%, over the limit; the slice's
# report within gives 0.8%.

def ir_report(path, vdd, vss, slice_power=True):
    items = [{"name": f"drop/{rail}", "status": "pass",
              "text": f"{drop:.5g} % (at most 1), {7 * drop:.3g} mV at a cell (10, 10)"}
             for rail, drop in (("VDD", vdd), ("VSS", vss))]
    notes = ["each atc_slice counts with the 56.75 mW of its own run"] if slice_power else \
            ["the power of atc_slice is only what Liberty and power.macro_mw state, if anything, "
             "so power and IR drop are estimates"]
    report = {"verdict": "PASS", "figures": {"ir_drop_pct": max(vdd, vss)},
              "checks": {"ir": {"status": "pass", "items": items, "figures": {"ir_drop_pct": max(vdd, vss)}},
                         "power": {"status": "pass", "items": [], "notes": notes}}}
    json.dump(report, open(path, "w"), indent=1)


# The top's report without the slice copies' power: a top whose levels
# check found no slice run, whose drop leaves out the slices' current.
def ir_inputs(out):
    ir_report(os.path.join(out, "ir_slice.json"), 1.0, 0.6)
    ir_report(os.path.join(out, "ir_slice_within.json"), 0.8, 0.6)
    ir_report(os.path.join(out, "ir_top.json"), 1.1, 0.9)
    ir_report(os.path.join(out, "ir_top_no_slices.json"), 0.5, 0.5, slice_power=False)


# ----------------------------------------------------------------------------
# Bench logs
# ----------------------------------------------------------------------------
# Copies of the bench's logs, one with a hit latency of 12 cycles and one
# with a throughput figure that is no number

def bench_inputs(patterns, out):
    logs = sorted(set(path for pattern in patterns for word in pattern.split() for path in glob.glob(word)))
    if not any("FIGURE hit_latency_cycles" in open(path, errors="replace").read() for path in logs):
        fail(f"no bench log with a hit latency among {' '.join(patterns)}")
    for folder, figure, value in (("bench_latency", "hit_latency_cycles", "12"),
                                  ("bench_unreadable", "lookups_per_cycle", "two")):
        os.makedirs(os.path.join(out, folder), exist_ok=True)
        for path in logs:
            text = open(path, errors="replace").read()
            text = re.sub(rf"^FIGURE {figure} .*$", f"FIGURE {figure} {value}", text, flags=re.M)
            open(os.path.join(out, folder, os.path.basename(path)), "w").write(text)


def main():
    parser = argparse.ArgumentParser(description="doctored inputs for the target checks' self-test")
    parser.add_argument("--raw", required=True, help="measurements of a run of the checks")
    parser.add_argument("--out", required=True)
    parser.add_argument("--bench-logs", nargs="+", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "not_a_database.odb"), "w") as stream:
        stream.write("this file is no OpenDB database\n")
    clock_inputs(args.raw, args.out)
    flat_inputs(args.raw, args.out)
    ir_inputs(args.out)
    bench_inputs(args.bench_logs, args.out)
    print(f"bad_inputs: written to {args.out}")


if __name__ == "__main__":
    main()
