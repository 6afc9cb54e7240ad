#!/usr/bin/env python3
# ============================================================================
# targets.py : verdicts on the targets that sign-off does not measure
# ============================================================================

import argparse
import fnmatch
import glob
import json
import math
import os
import re
import sys
import tomllib


# ----------------------------------------------------------------------------
# Verdicts and reports
# ----------------------------------------------------------------------------

class CheckError(Exception):
    pass


class Check:
    def __init__(self, name, report):
        self.name = name
        self.report = report
        self.lines = []

    def note(self, text=""):
        self.lines.append(text)

    def table(self, header, rows):
        widths = [len(str(cell)) for cell in header]
        for row in rows:
            widths = [max(width, len(str(cell))) for width, cell in zip(widths, row)]
        for row in [header] + rows:
            self.lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
        self.lines.append("")

    def finish(self, passed, figure):
        verdict = f"{'PASS' if passed else 'FAIL'} {self.name} {figure}"
        os.makedirs(os.path.dirname(self.report) or ".", exist_ok=True)
        with open(self.report, "w") as stream:
            stream.write("\n".join(self.lines + [verdict]) + "\n")
        print(verdict)
        return 0 if passed else 1


def read_raw(path):
    """Lines of a measurement as (key, fields); the tool's exit status and the closing line are required."""
    status_path = path + ".exit"
    if not os.path.isfile(status_path):
        raise CheckError(f"no exit status for {path}: the measurement did not run")
    status, *log = open(status_path).read().split()
    if status != "0":
        cause = ""
        if log and os.path.isfile(log[0]):
            errors = [line.strip() for line in open(log[0], errors="replace")
                      if re.search(r"\b(error|Error|ERROR)\b", line)]
            cause = f": {errors[0]}" if errors else f", see {log[0]}"
        raise CheckError(f"the measurement {os.path.basename(path)} exited with status {status}{cause}")
    if not os.path.isfile(path):
        raise CheckError(f"no measurement {path}")
    lines = []
    for number, text in enumerate(open(path).read().splitlines(), 1):
        if not re.fullmatch(r"[A-Za-z][A-Za-z0-9_]*( \S+)*", text):
            raise CheckError(f"{path}:{number}: unreadable line '{text}'")
        key, *fields = text.split(" ")
        lines.append((key, fields))
    if not lines or lines[-1][0] != "end":
        raise CheckError(f"{path} ends before its last line")
    return lines[:-1]


def single(lines, key, path, kind=float):
    found = [fields for name, fields in lines if name == key]
    if len(found) != 1 or len(found[0]) != 1:
        raise CheckError(f"{path}: expected one '{key}' line with one value")
    try:
        value = kind(found[0][0])
    except ValueError:
        raise CheckError(f"{path}: '{key}' is not a number: {found[0][0]}")
    if kind is float and not math.isfinite(value):
        raise CheckError(f"{path}: '{key}' is not finite")
    return value


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise CheckError(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise CheckError(f"{where}: '{text}' is not finite")
    return value


def require_level(lines, level, path):
    found = [fields for name, fields in lines if name == "level"]
    if found != [[level]]:
        raise CheckError(f"{path} holds {found}, not {level}")


# ----------------------------------------------------------------------------
# SLVT share at each level
# ----------------------------------------------------------------------------
# Hazel-ATC requirements, Targets: SLVT at most 35% of cells, held at each
# level

def check_slvt(args, check):
    rows = []
    passed = True
    figures = []
    for level, path in (("atc_slice", args.slice_raw), ("hazel_atc", args.top_raw)):
        lines = read_raw(path)
        require_level(lines, level, path)
        counts = {key: single(lines, key, path, int)
                  for key in ("logic", "SL", "L", "R", "other", "tap", "decap", "fill", "block")}
        if counts["logic"] == 0:
            raise CheckError(f"{path}: no logic cell")
        if counts["other"] != 0:
            raise CheckError(f"{path}: {counts['other']} logic cells of no known flavour")
        share = 100.0 * counts["SL"] / counts["logic"]
        passed &= share <= args.limit_pct
        figures.append(f"{level} {share:.2f}%")
        rows.append([level, counts["logic"], counts["SL"], counts["L"], counts["R"], f"{share:.2f}",
                     counts["tap"], counts["decap"], counts["fill"], counts["block"]])
    check.note(f"SLVT share of the logic cells at each level, limit {args.limit_pct:g}%.")
    check.note("Logic cells include ties; taps, decaps, fill and macros are counted apart and left out.")
    check.note()
    check.table(["level", "logic", "SLVT", "LVT", "RVT", "SLVT_%", "taps", "decaps", "fill", "macros"], rows)
    return check.finish(passed, ", ".join(figures) + f" (limit {args.limit_pct:g}%)")


# ----------------------------------------------------------------------------
# Starting slice utilization
# ----------------------------------------------------------------------------
# Hazel-ATC requirements, Targets: starting slice utilization 54%

def check_utilization(args, check):
    lines = read_raw(args.raw)
    require_level(lines, "atc_slice", args.raw)
    cell_area = single(lines, "cell_area_um2", args.raw)
    macro_area = single(lines, "macro_area_um2", args.raw)
    core_area = single(lines, "core_area_um2", args.raw)
    if core_area <= 0:
        raise CheckError(f"{args.raw}: core area {core_area}")
    utilization = 100.0 * (cell_area + macro_area) / core_area
    passed = abs(utilization - args.target_pct) <= args.tolerance_pct
    check.note(f"Starting slice utilization on {dict(lines)['database'][0]}, standard cells (taps aside)")
    check.note(f"and macros over the core, target {args.target_pct:g}% within {args.tolerance_pct:g} points.")
    check.note()
    check.table(["cells_um2", "macros_um2", "core_um2", "utilization_%"],
                [[f"{cell_area:.1f}", f"{macro_area:.1f}", f"{core_area:.1f}", f"{utilization:.2f}"]])
    return check.finish(passed, f"{utilization:.2f}% (target {args.target_pct:g}% +- {args.tolerance_pct:g})")


# ----------------------------------------------------------------------------
# Channels at the top
# ----------------------------------------------------------------------------
# Hazel-ATC requirements, Targets: plain channels between slices at most
# 12 um. The gaps from the slices to the die's edges are held to it too.

def check_channels(args, check):
    lines = read_raw(args.raw)
    require_level(lines, "hazel_atc", args.raw)
    die = [fields for key, fields in lines if key == "die"]
    if len(die) != 1 or len(die[0]) != 4:
        raise CheckError(f"{args.raw}: expected one die line")
    die_x0, die_y0, die_x1, die_y1 = (number(value, args.raw) for value in die[0])
    slices = {}
    for key, fields in lines:
        if key != "slice":
            continue
        if len(fields) != 7:
            raise CheckError(f"{args.raw}: slice line with {len(fields)} fields")
        name, quadrant, status = fields[:3]
        if quadrant in slices:
            raise CheckError(f"{args.raw}: two slices in {quadrant}")
        slices[quadrant] = (name, [number(value, args.raw) for value in fields[3:]])
    if sorted(slices) != ["NE", "NW", "SE", "SW"]:
        raise CheckError(f"{args.raw}: slices in {sorted(slices)}, expected one in each quadrant")

    box = {quadrant: values for quadrant, (name, values) in slices.items()}
    gaps = [
        ("between NW and SW", box["NW"][1] - box["SW"][3]),
        ("between NE and SE", box["NE"][1] - box["SE"][3]),
        ("NW to north edge", die_y1 - box["NW"][3]),
        ("NE to north edge", die_y1 - box["NE"][3]),
        ("SW to south edge", box["SW"][1] - die_y0),
        ("SE to south edge", box["SE"][1] - die_y0),
        ("NW to west edge", box["NW"][0] - die_x0),
        ("SW to west edge", box["SW"][0] - die_x0),
        ("NE to east edge", die_x1 - box["NE"][2]),
        ("SE to east edge", die_x1 - box["SE"][2]),
    ]
    rows = []
    passed = True
    for label, width in gaps:
        good = 0.0 <= width <= args.limit_um
        passed &= good
        rows.append([label, f"{width:.3f}", "ok" if good else "over" if width > 0 else "overlap"])
    spine = box["NE"][0] - box["NW"][2]
    check.note(f"Channels around the slice copies on {dict(lines)['database'][0]}, limit {args.limit_um:g} um.")
    check.note(f"The spine between the west and east copies is {spine:.3f} um wide and is no channel.")
    check.note()
    check.table(["gap", "width_um", "verdict"], rows)
    widest = max(gaps, key=lambda gap: gap[1])
    return check.finish(passed, f"widest {widest[1]:.3f} um {widest[0]} (limit {args.limit_um:g} um)")


# ----------------------------------------------------------------------------
# Clock arrivals across the boundary
# ----------------------------------------------------------------------------
# Specification, clock skew: the four slice clock pins within 10 ps of each
# other, each copy's registers within 30 ps of the spine's, and each spine
# register that exchanges data with a copy within 30 ps of that copy's
# registers, at both corners. Arrivals come from the top's flat session, on
# the SPEF that joins both levels, as flat timing reads them.

SLICE_COPIES = ("u_slice0", "u_slice1", "u_slice2", "u_slice3")


def clock_raw(path, level):
    lines = read_raw(path)
    require_level(lines, level, path)
    if [fields for key, fields in lines if key == "propagated"] != [["1"]]:
        raise CheckError(f"{path}: the clock is not propagated")
    unclocked = [fields[0] for key, fields in lines if key == "unclocked"]
    if unclocked:
        raise CheckError(f"{path}: {len(unclocked)} sinks without a clock arrival, first {unclocked[0]}")
    ports = [fields for key, fields in lines if key == "clock_port"]
    if len(ports) != 1 or len(ports[0]) != 3:
        raise CheckError(f"{path}: expected one clock_port line")
    port = (number(ports[0][1], path) + number(ports[0][2], path)) / 2.0
    sinks = {}
    slice_pins = {}
    boundary = []
    for key, fields in lines:
        if key == "sink":
            if len(fields) != 4:
                raise CheckError(f"{path}: sink line with {len(fields)} fields")
            early, late = number(fields[2], path), number(fields[3], path)
            sinks[fields[0]] = (fields[1], (early + late) / 2.0, late)
        elif key == "slice_pin":
            if len(fields) != 3:
                raise CheckError(f"{path}: slice_pin line with {len(fields)} fields")
            early, late = number(fields[1], path), number(fields[2], path)
            slice_pins[fields[0].split("/")[0]] = (early + late) / 2.0
        elif key == "boundary":
            if len(fields) != 2 or fields[1] not in SLICE_COPIES:
                raise CheckError(f"{path}: unreadable boundary line {' '.join(fields)}")
            boundary.append((fields[0], fields[1]))
    return lines, port, sinks, slice_pins, boundary


def spread(values):
    return min(values), max(values), sum(values) / len(values)


def unit_of(sink):
    """The top-level unit of a register clock pin, without its index."""
    return re.sub(r"\[.*$", "", re.split(r"[./]", sink)[0])


def check_clock(args, check):
    passed = True
    figures = []
    check.note("Clock arrivals of core_clk in the functional mode, flat across both levels on the joined SPEF: the")
    check.note("midpoint of the early and late arrival of the rising edge at each register, in ps. The four slice")
    check.note(f"clock pins are held to {args.pin_limit_ps:g} ps of each other, each copy's mean register arrival to "
               f"{args.limit_ps:g} ps of the spine's, and each spine")
    check.note(f"register that exchanges data with a copy to {args.limit_ps:g} ps of that copy's mean, "
               "the targets of the specification's section on clock skew.")
    check.note()
    for corner in args.corners:
        path = os.path.join(args.raw_dir, f"clock.hazel_atc.{corner}.raw")
        _, port, sinks, slice_pins, boundary = clock_raw(path, "hazel_atc")
        if sorted(slice_pins) != list(SLICE_COPIES):
            raise CheckError(f"{path}: slice clock pins {sorted(slice_pins)}")
        owners = {copy: [] for copy in SLICE_COPIES}
        owners["hazel_atc"] = []
        for name, (kind, mid, late) in sinks.items():
            if kind == "register":
                owner = name.split("/")[0]
                owners[owner if owner in SLICE_COPIES else "hazel_atc"].append(mid)
        empty = [owner for owner, values in owners.items() if not values]
        if empty:
            raise CheckError(f"{path}: no registers of {', '.join(empty)}")
        if not boundary:
            raise CheckError(f"{path}: no spine register exchanges data with a slice")
        top_low, top_high, top_mean = spread(owners["hazel_atc"])

        rows = [[corner, "hazel_atc registers", len(owners["hazel_atc"]), f"{top_low:.1f}", f"{top_mean:.1f}",
                 f"{top_high:.1f}", f"spread {top_high - top_low:.1f}", "reported"]]
        worst_offset = 0.0
        for copy in SLICE_COPIES:
            low, high, mean = spread(owners[copy])
            offset = mean - top_mean
            worst_offset = max(worst_offset, abs(offset))
            good = abs(offset) <= args.limit_ps
            passed &= good
            rows.append([corner, f"{copy} registers (pin {slice_pins[copy]:.1f})", len(owners[copy]), f"{low:.1f}",
                         f"{mean:.1f}", f"{high:.1f}", f"offset {offset:+.1f}", "ok" if good else "over"])
        pin_spread = max(slice_pins.values()) - min(slice_pins.values())
        good = pin_spread <= args.pin_limit_ps
        passed &= good
        rows.append([corner, "slice clock pins", 4, f"{min(slice_pins.values()):.1f}", "",
                     f"{max(slice_pins.values()):.1f}", f"spread {pin_spread:.1f}", "ok" if good else "over"])
        check.table(["corner", "sinks", "count", "min", "mean", "max", "skew", "verdict"], rows)

        # Spine registers on boundary paths against the copy they talk to
        groups = {}
        for name, copy in boundary:
            if name not in sinks:
                raise CheckError(f"{path}: boundary register {name} is no sink of core_clk")
            copy_mean = sum(owners[copy]) / len(owners[copy])
            groups.setdefault((copy, unit_of(name)), []).append((sinks[name][1] - copy_mean, name))
        rows = []
        worst_boundary = (0.0, "", "")
        for (copy, unit), offsets in sorted(groups.items()):
            low, high = min(offsets), max(offsets)
            worst = max(abs(low[0]), abs(high[0]))
            if worst >= abs(worst_boundary[0]):
                extreme = low if abs(low[0]) > abs(high[0]) else high
                worst_boundary = (extreme[0], copy, extreme[1])
            good = worst <= args.limit_ps
            passed &= good
            rows.append([corner, copy, unit, len(offsets), f"{low[0]:+.1f}", f"{high[0]:+.1f}",
                         "ok" if good else "over"])
        check.note(f"Boundary registers of the spine at {corner}, offset from the mean of the copy they talk to, in ps.")
        check.note()
        check.table(["corner", "copy", "unit", "registers", "min", "max", "verdict"], rows)
        check.note(f"Worst boundary register at {corner}: {worst_boundary[2]}, {worst_boundary[0]:+.1f} ps from "
                   f"{worst_boundary[1]}. Insertion delay from the clock port ({port:.1f} ps at the port):")
        check.note(f"spine {top_mean - port:.1f} ps; slice copies "
                   + ", ".join(f"{sum(owners[copy]) / len(owners[copy]) - port:.1f}" for copy in SLICE_COPIES)
                   + " ps.")
        check.note()
        figures.append(f"{corner} slice pins {pin_spread:.1f} copies {worst_offset:.1f} boundary "
                       f"{abs(worst_boundary[0]):.1f} (spread top {top_high - top_low:.1f}, "
                       f"insertion top {top_mean - port:.1f}) ps")
    return check.finish(passed, "; ".join(figures) + f" (limits {args.pin_limit_ps:g} ps pins, "
                        f"{args.limit_ps:g} ps copies and boundary)")


# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------
# The constraints' clock-path limit (set_max_transition -clock_path) holds
# at every corner and mode, and the sign-off's ASAP7 figure at the typical
# corner as well. Both levels are read: the slice alone and the top flat
# with its four copies. The functional mode's measurements keep the plain
# file name.

def sdc_clock_slew_limit(sdc_files):
    limits = []
    for path in sdc_files:
        text = open(path).read().replace("\\\n", " ")
        for line in text.splitlines():
            words = line.split("#")[0].split()
            if words[:1] == ["set_max_transition"] and "-clock_path" in words:
                values = [word for word in words[1:] if re.fullmatch(r"[0-9.]+", word)]
                if len(values) != 1:
                    raise CheckError(f"{path}: unreadable clock slew limit '{line.strip()}'")
                limits.append(float(values[0]))
    return min(limits) if limits else None


def clock_raw_name(level, mode, corner):
    return f"clock.{level}.{corner}.raw" if mode == "func" else f"clock.{level}.{mode}.{corner}.raw"


def check_slew(args, check):
    sdc_limit = sdc_clock_slew_limit(args.sdc)
    if not any(corner == args.limit_corner for corner in args.corners):
        raise CheckError(f"the sign-off's limit applies at {args.limit_corner}, which was not measured")
    passed = True
    rows = []
    figures = []
    for corner in args.corners:
        worst = {}
        for mode in args.modes:
            for level in ("atc_slice", "hazel_atc"):
                path = os.path.join(args.raw_dir, clock_raw_name(level, mode, corner))
                lines = read_raw(path)
                require_level(lines, level, path)
                if [fields for key, fields in lines if key == "mode"] != [[mode]]:
                    raise CheckError(f"{path}: not a measurement of the {mode} mode")
                count = single(lines, "clock_pins", path, int)
                slews = [(number(fields[1], path), fields[0]) for key, fields in lines if key == "slew"]
                if count == 0 or not slews:
                    raise CheckError(f"{path}: no clock pin")
                slew, pin = max(slews)
                limits = [limit for limit in (sdc_limit, args.limit_ps if corner == args.limit_corner else None)
                          if limit is not None]
                limit = min(limits) if limits else None
                good = limit is None or slew <= limit
                passed &= good
                rows.append([corner, mode, level, count, f"{slew:.1f}", pin, "" if limit is None else f"{limit:g}",
                             "reported" if limit is None else "ok" if good else "over"])
                worst[(mode, level)] = slew
        figures.append(f"{corner} {max(worst.values()):.1f}")
    source = (f"the constraints' limit of {sdc_limit:g} ps at every corner and mode, and " if sdc_limit is not None
              else "no clock-path limit in the constraints, so only ")
    check.note(f"Worst slew at any pin of the clock network, in ps: {source}the sign-off's {args.limit_ps:g} ps at "
               f"{args.limit_corner}.")
    check.note()
    check.table(["corner", "mode", "level", "clock_pins", "worst_ps", "pin", "limit_ps", "verdict"], rows)
    limit_text = (f"{sdc_limit:g} ps, {args.limit_ps:g} ps at {args.limit_corner}" if sdc_limit is not None
                  else f"{args.limit_ps:g} ps at {args.limit_corner}")
    return check.finish(passed, "worst " + ", ".join(figures) + f" ps (limit {limit_text})")


# ----------------------------------------------------------------------------
# IR drop over both levels
# ----------------------------------------------------------------------------
# Hazel-ATC requirements, Targets: static IR drop at most 2% per rail, and
# the drops of the two levels add

RAILS = ("VDD", "VSS")


def rail_drops(path):
    """Each rail's worst drop from the items drop/NET of a sign-off run's ir check, in percent."""
    if not os.path.isfile(path):
        raise CheckError(f"no sign-off report {path}")
    try:
        report = json.load(open(path))
    except json.JSONDecodeError as error:
        raise CheckError(f"{path}: {error}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise CheckError(f"{path}: the run has no ir check")
    # An open check measured and failed, with its figure listed as pending
    if check.get("status") not in ("pass", "fail", "open"):
        raise CheckError(f"{path}: the ir check ended with status {check.get('status')}")
    drops = {}
    for item in check.get("items", []):
        name = str(item.get("name", ""))
        if not name.startswith("drop/"):
            continue
        match = re.match(r"\s*([0-9.]+(?:[eE][-+]?[0-9]+)?) %", str(item.get("text", "")))
        if not match:
            raise CheckError(f"{path}: unreadable item {name}: {item.get('text')}")
        drops[name[len("drop/"):]] = float(match.group(1))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise CheckError(f"{path}: no drop of {', '.join(missing)}")
    return drops


def top_counts_slice_power(path):
    """Fails unless the top's sign-off counted each slice copy with its own run's power.

    Without a passing run of the slice on the same GDS the sign-off gives the
    copies no current, and the top's drop then leaves out the slices' load."""
    report = json.load(open(path))
    notes = report.get("checks", {}).get("power", {}).get("notes", [])
    if not any(re.fullmatch(r"each atc_slice counts with the [0-9.]+ mW of its own run", str(note)) for note in notes):
        raise CheckError(f"{path}: the top's power check did not count the slice copies with their own run's "
                         f"power, so its drop leaves out their current")


def check_ir(args, check):
    slice_drops = rail_drops(args.slice_report)
    top_drops = rail_drops(args.top_report)
    top_counts_slice_power(args.top_report)
    rows = []
    passed = True
    totals = []
    for rail in RAILS:
        total = slice_drops[rail] + top_drops[rail]
        good = total <= args.limit_pct
        passed &= good
        totals.append(f"{rail} {total:.3f}%")
        rows.append([rail, f"{slice_drops[rail]:.3f}", f"{top_drops[rail]:.3f}", f"{total:.3f}",
                     f"{args.limit_pct:g}", "ok" if good else "over"])
    check.note("Static IR drop of each rail, the slice's and the top's worst added, in percent of the supply.")
    check.note(f"Slice: {args.slice_report}. Top: {args.top_report}.")
    check.note()
    check.table(["rail", "slice_%", "top_%", "sum_%", "limit_%", "verdict"], rows)
    return check.finish(passed, ", ".join(totals) + f" (limit {args.limit_pct:g}% per rail)")


# ----------------------------------------------------------------------------
# Testbench bounds
# ----------------------------------------------------------------------------
# Hazel-ATC requirements: two lookups per cycle (Function), hit latency at
# most 11 cycles, invalidation done within 600 cycles of the transition or
# within 10 cycles of the old epoch's last completion (Targets)

def check_bench(args, check):
    logs = sorted(set(path for pattern in args.logs for word in pattern.split() for path in glob.glob(word)))
    if not logs:
        raise CheckError(f"no bench log matches {' '.join(args.logs)}")
    figures = {}
    for path in logs:
        text = open(path, errors="replace").read().splitlines()
        found = []
        for number_, line in enumerate(text, 1):
            if line.startswith("FIGURE"):
                match = re.fullmatch(r"FIGURE (\w+) (-?[0-9]+(?:\.[0-9]+)?)", line.strip())
                if not match:
                    raise CheckError(f"{path}:{number_}: unreadable figure '{line}'")
                found.append((match.group(1), float(match.group(2))))
        if not found:
            continue
        if "BENCH PASS" not in text or any(line.startswith("BENCH FAIL") for line in text):
            raise CheckError(f"{path} prints figures but did not pass")
        for name, value in found:
            figures.setdefault(name, []).append((value, os.path.basename(path)))

    bounds = [
        ("hit_latency_cycles", "max", args.latency_max, "cycles"),
        ("lookups_per_cycle", "min", args.rate_min, "a cycle"),
        ("inval_done_cycles", "max", args.inval_max, "cycles"),
        ("inval_full_traffic_done_cycles", "max", args.inval_max, "cycles"),
        ("inval_after_completion_cycles", "max", args.after_max, "cycles"),
    ]
    rows = []
    passed = True
    summary = []
    for name, side, bound, unit in bounds:
        if name not in figures:
            raise CheckError(f"no log prints FIGURE {name}")
        value, source = (max if side == "max" else min)(figures[name])
        good = value <= bound if side == "max" else value >= bound
        passed &= good
        rows.append([name, f"{value:g}", f"{'<=' if side == 'max' else '>='} {bound:g}", unit, source,
                     "ok" if good else "miss"])
        summary.append(f"{name} {value:g}")
    check.note(f"Figures printed by the testbench, worst over {len(logs)} logs.")
    check.note()
    check.table(["figure", "worst", "bound", "unit", "log", "verdict"], rows)
    return check.finish(passed, ", ".join(summary))


# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# Hazel-ATC requirements, Budgets: flat timing with extracted parasitics
# across both levels and all four placements, every boundary path inside its
# budget. A crossing's top side is the spine's share, counted from the mean
# clock arrival at that copy's registers as the slice's budgets are: the
# arrival at the slice's first cell for an input, and for an output the time
# from the slice's port driver to the top's capture, setup and uncertainty
# included. The slice side is the rest of the cycle less the slack.

def slice_budgets(toml_path, mode):
    entries = tomllib.load(open(toml_path, "rb")).get("timing", {}).get("port", [])
    budgets = []
    for entry in entries:
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if mode in entry.get("modes", [mode]):
            budgets.append((names, entry["input_ns"], entry["output_ns"]))
    if not budgets:
        raise CheckError(f"{toml_path}: no port budget in mode {mode}")
    return budgets


def budget_of(port, budgets):
    base = port.split("[")[0]
    for names, input_ns, output_ns in budgets:
        if any(fnmatch.fnmatchcase(base, name) for name in names):
            return names, input_ns, output_ns
    raise CheckError(f"no budget covers the slice port {port}")


def flat_session(path):
    lines = read_raw(path)
    header = {}
    for key in ("period_ps", "setup_uncertainty_ps", "hold_uncertainty_ps", "worst_setup_ps", "worst_hold_ps",
                "tns_setup_ps", "tns_hold_ps"):
        header[key] = single(lines, key, path)
    means = {}
    for key, fields in lines:
        if key == "mean_arrival":
            if len(fields) != 2:
                raise CheckError(f"{path}: mean_arrival line with {len(fields)} fields")
            means[fields[0]] = number(fields[1], path)
    if sorted(means) != ["hazel_atc", "u_slice0", "u_slice1", "u_slice2", "u_slice3"]:
        raise CheckError(f"{path}: mean arrivals for {sorted(means)}")
    clocks = [fields for key, fields in lines if key == "clocks"]
    if clocks not in ([["propagated"]], [["ideal"]]):
        raise CheckError(f"{path}: clocks {clocks}")
    header["clocks"] = clocks[0][0]
    warnings = [" ".join(fields) for key, fields in lines if key == "warning"]
    if warnings:
        raise CheckError(f"{path}: {len(warnings)} warnings in the session, first {warnings[0]}")
    header["annotation"] = flat_annotation(lines, path)
    crossings = []
    others = []
    for key, fields in lines:
        if key == "cross":
            if len(fields) != 8:
                raise CheckError(f"{path}: cross line with {len(fields)} fields")
            values = [None if value == "none" else number(value, path) for value in fields[4:]]
            crossings.append((*fields[:4], *values))
        elif key in ("constant", "open"):
            others.append((key, " ".join(fields)))
    if not crossings:
        raise CheckError(f"{path}: no boundary crossing")
    return header, means, crossings, others


def flat_annotation(lines, path):
    """Drivers with a load and no parasitics, drivers with loads left out of their net, and loadless drivers."""
    counts = {key: single(lines, f"annotation_{key}", path, int) for key in ("unannotated", "partial", "dangling")}
    unannotated = []
    partial = []
    dangling = {}
    for key, fields in lines:
        if key == "unannotated":
            if len(fields) != 1:
                raise CheckError(f"{path}: unannotated line with {len(fields)} fields")
            unannotated.append(fields[0])
        elif key == "partial":
            if len(fields) != 2:
                raise CheckError(f"{path}: partial line with {len(fields)} fields")
            partial.append(f"{fields[0]} ({int(number(fields[1], path))} loads)")
        elif key == "dangling":
            if len(fields) != 2:
                raise CheckError(f"{path}: dangling line with {len(fields)} fields")
            dangling[fields[0]] = int(number(fields[1], path))
    if counts["unannotated"] != len(unannotated) + counts["dangling"] or \
       counts["dangling"] != sum(dangling.values()) or counts["partial"] != len(partial):
        raise CheckError(f"{path}: the annotation counts {counts} do not match the {len(unannotated)} unannotated, "
                         f"{sum(dangling.values())} loadless and {len(partial)} partial drivers listed")
    return {"unannotated": unannotated, "partial": partial, "dangling": dangling, "counts": counts}


CORNER_NAMES = {"ss": ("ss", "slow"), "tt": ("tt", "typical"), "ff": ("ff", "fast")}


def signoff_slack(path, mode, corner, errors):
    """The top's worst slack of one mode and corner from its sign-off run, in ps; None where missing."""
    found = {"setup": None, "hold": None}
    if not os.path.isfile(path):
        errors.append(f"no sign-off report of the top {path}")
        return found
    try:
        figures = json.load(open(path)).get("figures", {})
    except json.JSONDecodeError as error:
        errors.append(f"{path}: {error}")
        return found
    for side in found:
        for key, value in figures.items():
            match = re.fullmatch(rf"{side}_slack_{mode}_(\w+)_ns", key)
            if match and match.group(1).lower() in CORNER_NAMES.get(corner, (corner,)):
                found[side] = 1000.0 * float(value)
        if found[side] is None:
            errors.append(f"{path}: no figure {side}_slack_{mode}_{corner.upper()}_ns")
    return found


def check_flat(args, check):
    passed = True
    summary = []
    crossing_rows = []
    group_rows = []
    session_rows = []
    untimed = []
    others = []
    errors = []
    annotation_rows = []
    missing = []
    dangling = {}
    for mode in args.modes:
        budgets = slice_budgets(args.slice_toml, mode)
        for corner in args.corners:
            path = os.path.join(args.raw_dir, f"flat.{mode}.{corner}.raw")
            header, means, crossings, session_others = flat_session(path)
            if header["clocks"] != "propagated":
                errors.append(f"{mode}/{corner} was timed with ideal clocks, an estimate ahead of the tree")
            others.extend(f"{mode}/{corner} {kind} {text}" for kind, text in session_others)
            annotation = header["annotation"]
            incomplete = annotation["unannotated"] + annotation["partial"]
            if incomplete:
                errors.append(f"{mode}/{corner} parasitics incomplete: {len(annotation['unannotated'])} drivers with "
                              f"a load unannotated and {len(annotation['partial'])} partly annotated, first "
                              f"{incomplete[0]}")
                missing.extend(f"{mode}/{corner} {text}" for text in incomplete)
            annotation_rows.append([mode, corner, annotation["counts"]["unannotated"],
                                    annotation["counts"]["partial"], annotation["counts"]["dangling"],
                                    len(annotation["unannotated"]), len(annotation["partial"]),
                                    "complete" if not incomplete else "incomplete"])
            for kind, count in annotation["dangling"].items():
                dangling[kind] = max(dangling.get(kind, 0), count)
            cycle = header["period_ps"] - header["setup_uncertainty_ps"]
            signoff = signoff_slack(args.signoff_report, mode, corner, errors)
            for side in ("setup", "hold"):
                flat = header[f"worst_{side}_ps"]
                good = flat >= 0.0
                passed &= good
                session_rows.append([mode, corner, side, f"{flat:.1f}", f"{header[f'tns_{side}_ps']:.1f}",
                                     "missing" if signoff[side] is None else f"{signoff[side]:.1f}",
                                     "ok" if good else "miss"])

            # Each crossing against its slice port group's budget
            groups = {}
            for copy, port, direction, pin, arrival, required, arrival_min, required_min in crossings:
                names, input_ns, output_ns = budget_of(port, budgets)
                low, high = input_ns if direction == "in" else output_ns
                group = groups.setdefault(" ".join(names), {"budget": 1000.0 * high,
                                                             "pins": 0, "over": 0, "under": 0, "worst": None,
                                                             "hold": None})
                mean = means[copy]
                if arrival is None or required is None:
                    cause = "nothing launches to it" if arrival is None else "nothing captures from it"
                    untimed.append(f"{mode}/{corner} {copy}/{port} ({direction}, {pin}): {cause}")
                    continue
                slack = required - arrival
                if direction == "in":
                    top_side, slice_side = arrival - mean, cycle + mean - required
                else:
                    top_side, slice_side = cycle + mean - required, arrival - mean
                hold_slack = hold_top = None
                if arrival_min is not None and required_min is not None:
                    hold_slack = arrival_min - required_min
                    if direction == "in":
                        hold_top = arrival_min - mean
                    else:
                        hold_top = mean + header["hold_uncertainty_ps"] - required_min
                # Each crossing against its own direction's bounds: a group's
                # inputs and outputs may have different minimums.
                over = top_side > 1000.0 * high
                under = hold_top is not None and hold_top < 1000.0 * low
                good = not over and not under
                passed &= good
                group["pins"] += 1
                group["over"] += over
                group["under"] += under
                if group["worst"] is None or top_side > group["worst"][0]:
                    group["worst"] = (top_side, slice_side, slack, f"{copy}/{port}", direction)
                if hold_slack is not None and (group["hold"] is None or hold_slack < group["hold"][0]):
                    group["hold"] = (hold_slack, hold_top, f"{copy}/{port}")
                crossing_rows.append([mode, corner, f"{copy}/{port}", direction, f"{top_side:.1f}",
                                      f"{1000.0 * high:.0f}", f"{slice_side:.1f}", f"{slack:.1f}",
                                      "" if hold_top is None else f"{hold_top:.1f}",
                                      "" if hold_slack is None else f"{hold_slack:.1f}",
                                      "ok" if good else "over" if over else "under min"])
            if not any(group["pins"] for group in groups.values()):
                raise CheckError(f"{path}: no boundary crossing is timed")
            for name, group in sorted(groups.items()):
                if group["worst"] is None:
                    if mode == args.modes[0]:
                        raise CheckError(f"{path}: no crossing of {name} is timed")
                    continue
                top_side, slice_side, slack, pin, direction = group["worst"]
                hold = group["hold"]
                group_rows.append([mode, corner, name, group["pins"], f"{group['budget']:.0f}", f"{top_side:.1f}",
                                   f"{slice_side:.1f}", f"{slack:.1f}", f"{pin} ({direction})",
                                   "" if hold is None else f"{hold[0]:.1f} {hold[2]}",
                                   "ok" if group["over"] + group["under"] == 0
                                   else f"{group['over']} over, {group['under']} under min"])
            timed = sum(group["pins"] for group in groups.values())
            over = sum(group["over"] for group in groups.values())
            under = sum(group["under"] for group in groups.values())
            summary.append(f"{mode}/{corner} setup {header['worst_setup_ps']:.1f} hold {header['worst_hold_ps']:.1f} "
                           f"crossings {over} over budget {under} under its minimum of {timed}")
            if not all(math.isfinite(header[key]) and abs(header[key]) < 1e9 for key in ("worst_setup_ps", "worst_hold_ps")):
                raise CheckError(f"{path}: no worst slack, so nothing was timed")

    check.note("Flat timing of hazel_atc with its four slice copies, one mode and corner a session, in ps.")
    check.note("The sign-off's top figure times the slices by their Liberty view and leaves out their inside.")
    check.note()
    check.table(["mode", "corner", "check", "flat_wns", "flat_tns", "signoff_top_wns", "verdict"], session_rows)
    check.note("Parasitic annotation of each session from the one SPEF that joins both levels, by the tool's")
    check.note("count. Every driver with a load must be annotated over its whole net; a driver with no load has")
    check.note("no wire and is not judged.")
    check.note()
    check.table(["mode", "corner", "unannotated", "partial", "no_load", "unannotated_with_load", "partial_judged",
                 "verdict"], annotation_rows)
    if missing:
        check.note(f"{len(missing)} drivers with incomplete parasitics:")
        check.lines.extend(f"  {text}" for text in missing[:200])
        if len(missing) > 200:
            check.note(f"  and {len(missing) - 200} more, in the raw files")
        check.note()
    if dangling:
        check.note("Drivers with no load, by cell pin (most in one session):")
        check.note()
        check.table(["cell_pin", "drivers"], [[kind, count] for kind, count in sorted(dangling.items())])
    check.note(f"Paths: the worst of each session in {args.raw_dir}/../flat_MODE_CORNER.*_paths.rpt, and across the")
    check.note("boundary in flat_MODE_CORNER.boundary_setup.rpt and boundary_hold.rpt.")
    check.note()
    check.note("Worst crossing of each slice port group. The top side is the spine's share, counted from the")
    check.note("copy's mean register clock arrival, against the budget; the slice side is its share of the")
    check.note("cycle less the setup uncertainty. For hold the top side is the earliest arrival after the mean")
    check.note("for an input, and for an output the hold that the top needs beyond the uncertainty, each")
    check.note("held to the budget's minimum.")
    check.note()
    check.table(["mode", "corner", "group", "pins", "budget", "top_side", "slice_side", "slack", "worst",
                 "worst_hold", "verdict"], group_rows)
    if untimed:
        check.note(f"{len(untimed)} boundary pins carry no timed path in a session, for the reason given. In shift")
        check.note("the scan enable's case analysis stops the functional paths at every flop.")
        check.note()
        check.lines.extend(f"  {text}" for text in untimed)
        check.note()
    if others:
        check.note(f"{len(others)} boundary pins are held constant or open inside the copy and are not timed:")
        check.lines.extend(f"  {text}" for text in others)
        check.note()
    check.note("Every crossing:")
    check.note()
    check.table(["mode", "corner", "pin", "dir", "top_side", "budget", "slice_side", "slack", "hold_top",
                 "hold_slack", "verdict"], crossing_rows)
    if errors:
        check.note(f"error: {'; '.join(sorted(set(errors)))}")
        return check.finish(False, f"error: {errors[0]}; " + "; ".join(summary))
    return check.finish(passed, "; ".join(summary))


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="verdicts on the project's own targets")
    parser.add_argument("--report", required=True)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("slvt_share")
    command.add_argument("--slice-raw", required=True)
    command.add_argument("--top-raw", required=True)
    command.add_argument("--limit-pct", type=float, required=True)

    command = commands.add_parser("slice_utilization")
    command.add_argument("--raw", required=True)
    command.add_argument("--target-pct", type=float, required=True)
    command.add_argument("--tolerance-pct", type=float, required=True)

    command = commands.add_parser("top_channels")
    command.add_argument("--raw", required=True)
    command.add_argument("--limit-um", type=float, required=True)

    command = commands.add_parser("clock_skew")
    command.add_argument("--raw-dir", required=True)
    command.add_argument("--corners", nargs="+", required=True)
    command.add_argument("--limit-ps", type=float, required=True)
    command.add_argument("--pin-limit-ps", type=float, required=True)

    command = commands.add_parser("clock_slew")
    command.add_argument("--raw-dir", required=True)
    command.add_argument("--corners", nargs="+", required=True)
    command.add_argument("--modes", nargs="+", required=True)
    command.add_argument("--sdc", nargs="+", required=True)
    command.add_argument("--limit-ps", type=float, required=True)
    command.add_argument("--limit-corner", required=True)

    command = commands.add_parser("ir_drop")
    command.add_argument("--slice-report", required=True)
    command.add_argument("--top-report", required=True)
    command.add_argument("--limit-pct", type=float, required=True)

    command = commands.add_parser("bench_bounds")
    command.add_argument("--logs", nargs="+", required=True)
    command.add_argument("--latency-max", type=float, required=True)
    command.add_argument("--rate-min", type=float, required=True)
    command.add_argument("--inval-max", type=float, required=True)
    command.add_argument("--after-max", type=float, required=True)

    command = commands.add_parser("flat_timing")
    command.add_argument("--raw-dir", required=True)
    command.add_argument("--modes", nargs="+", required=True)
    command.add_argument("--corners", nargs="+", required=True)
    command.add_argument("--slice-toml", required=True)
    command.add_argument("--signoff-report", required=True)

    args = parser.parse_args()
    handlers = {
        "slvt_share": check_slvt,
        "slice_utilization": check_utilization,
        "top_channels": check_channels,
        "clock_skew": check_clock,
        "clock_slew": check_slew,
        "ir_drop": check_ir,
        "bench_bounds": check_bench,
        "flat_timing": check_flat,
    }
    check = Check(args.command, args.report)
    try:
        return handlers[args.command](args, check)
    except (CheckError, OSError, KeyError, tomllib.TOMLDecodeError) as error:
        check.note(f"error: {error}")
        return check.finish(False, f"error: {error}")
    except Exception as error:
        check.note(f"error: the verdict stopped on {type(error).__name__}: {error}")
        return check.finish(False, f"error: the verdict stopped on {type(error).__name__}: {error}")


if __name__ == "__main__":
    sys.exit(main())
