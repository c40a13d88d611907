#!/usr/bin/env python3
import argparse
import datetime
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "flow", "clock_report.tcl")
SESSION_TIMEOUT = 3600
THREADS = 4

# The sign-off names each SPEF after its corner's Liberty, such as
# slow_1p08V_125C.spef.
SPEF_CORNERS = (("slow_", "slow"), ("fast_", "fast"), ("typ_", "typical"))
CORNER_ORDER = ("slow", "typical", "fast")
COUNTS = ("registers", "macros", "buffers", "inverters", "gates", "others", "diodes", "data_pins")


class ReportError(Exception):
    pass


def stamp(path):
    if not os.path.isfile(path):
        return f"{path} (missing)"
    written = datetime.datetime.fromtimestamp(os.path.getmtime(path)).strftime("%Y-%m-%d %H:%M")
    return f"{path} (written {written})"


def find_spef(folder):
    if not os.path.isdir(folder):
        raise ReportError(f"the parasitics folder {folder} is missing")
    found = {}
    for name in sorted(os.listdir(folder)):
        if not name.endswith(".spef"):
            continue
        corner = next((corner for prefix, corner in SPEF_CORNERS if name.startswith(prefix)), None)
        if corner is None:
            raise ReportError(f"the corner of {os.path.join(folder, name)} is not known")
        if corner in found:
            raise ReportError(f"{folder} holds two SPEF files of the {corner} corner")
        found[corner] = os.path.join(folder, name)
    for corner in ("slow", "fast"):
        if corner not in found:
            raise ReportError(f"{folder} holds no SPEF of the {corner} corner")
    return found


# SESSIONS
# One OpenROAD session for each mode and corner, so that every session holds
# one corner's Liberty and parasitics and one mode's constraints.
def run_session(args, mode, sdc, corner, spef, threads):
    name = f"{mode}_{corner}"
    figures = os.path.join(args.work, f"{name}.txt")
    log = os.path.join(args.work, f"{name}.log")
    if os.path.exists(figures):
        os.remove(figures)
    environment = dict(os.environ, CLOCK_DATABASE=args.database, CLOCK_CORNER=corner, SDC_FILE=sdc,
                       CLOCK_SPEF=spef or "", CLOCK_FIGURES=figures, CLOCK_THREADS=str(threads),
                       CLOCK_ACTIVITY=args.activity or "", CLOCK_ACTIVITY_SCOPE=args.scope or "", TMPDIR="/tmp")
    try:
        with open(log, "w") as handle:
            result = subprocess.run([args.openroad, "-no_init", "-exit", SCRIPT], cwd=ROOT, env=environment,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT)
    except FileNotFoundError:
        return name, log, None, [f"{args.openroad} is not installed"]
    except subprocess.TimeoutExpired:
        return name, log, None, [f"{name}: the session ran past {SESSION_TIMEOUT} s (log {log})"]
    problems = []
    try:
        session = read_figures(figures)
    except ReportError as error:
        session = None
        problems.append(f"{name}: {error}")
    else:
        problems += [f"{name}: {text}" for text in session["fail"]]
    with open(log) as handle:
        errors = [line.rstrip() for line in handle if re.match(r"^\[?ERROR|^Error", line)]
    if result.returncode != 0 and not problems:
        problems.append(f"{name}: openroad exited with {result.returncode}: " + "; ".join(errors[-3:] or ["no error line"]))
    elif errors:
        problems.append(f"{name}: " + "; ".join(errors[:3]))
    return name, log, session, problems


FIGURE_LINE = re.compile(r"^FIGURE (\S+) (\S+) (\S+)$")
CLOCK_LINE = re.compile(r"^CLOCK (\S+) port (\S+) period (\S+)$")
SESSION_LINE = re.compile(r"^SESSION (\S+) (.+)$")
CELLS_LINE = re.compile(r"^CELLS (\S+) (\S+) (\d+)$")


def read_figures(path):
    if not os.path.isfile(path):
        raise ReportError(f"the session wrote no figures ({path})")
    session = {"info": {}, "clocks": {}, "figures": {}, "cells": {}, "fail": [], "ended": False}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            figure = FIGURE_LINE.match(line)
            clock = CLOCK_LINE.match(line)
            info = SESSION_LINE.match(line)
            cells = CELLS_LINE.match(line)
            try:
                if session["ended"]:
                    raise ValueError
                if line.startswith("FAIL "):
                    session["fail"].append(line[5:])
                elif line == "END":
                    session["ended"] = True
                elif clock:
                    session["clocks"][clock.group(1)] = {"port": clock.group(2), "period": float(clock.group(3))}
                elif figure:
                    owner, key, value = figure.groups()
                    if key.endswith(("_earliest", "_latest")):
                        session["figures"][(owner, key)] = value
                    elif key in COUNTS:
                        session["figures"][(owner, key)] = int(value)
                    else:
                        session["figures"][(owner, key)] = float(value)
                elif cells:
                    session["cells"].setdefault(cells.group(1), {})[cells.group(2)] = int(cells.group(3))
                elif info:
                    session["info"][info.group(1)] = info.group(2)
                else:
                    raise ValueError
            except ValueError:
                raise ReportError(f"{path}:{number}: unparsed line: {line}")
    if not session["ended"] and not session["fail"]:
        raise ReportError(f"{path} ends early: the session did not finish")
    return session


# FIGURES
# Each clock needs its counts, the latency of every kind of sink that it has,
# and in functional mode with an activity file its power.
def collect(key, session, clock, want_power):
    figures = session["figures"]
    problems = []
    row = {}
    for name in COUNTS:
        if (clock, name) not in figures:
            problems.append(f"{key}: {clock} has no figure {name}")
        row[name] = figures.get((clock, name), 0)
    latencies = []
    for kind in ("registers", "macros"):
        if not row[kind]:
            continue
        for side in ("min", "max"):
            value = figures.get((clock, f"{kind}_latency_{side}"))
            if value is None:
                problems.append(f"{key}: {clock} has no {kind} latency {side}")
            row[f"{kind}_{side}"] = value
            if value is not None:
                latencies.append(value)
        row[f"{kind}_earliest"] = figures.get((clock, f"{kind}_earliest"), "-")
        row[f"{kind}_latest"] = figures.get((clock, f"{kind}_latest"), "-")
    if not row["registers"] and not row["macros"]:
        problems.append(f"{key}: {clock} has no sinks")
    row["skew"] = max(latencies) - min(latencies) if latencies else None
    row["masters"] = session["cells"].get(clock, {})
    if want_power:
        for name in ("power_mw", "power_share_pct"):
            if (clock, name) not in figures:
                problems.append(f"{key}: {clock} has no figure {name}")
            row[name] = figures.get((clock, name))
        row["design_power_mw"] = figures.get(("design", "power_mw"))
        if row["design_power_mw"] is None:
            problems.append(f"{key}: no design power")
    return row, problems


def number(value, digits=3):
    return "-" if value is None else f"{value:.{digits}f}"


# REPORT
def write_report(args, top, corners, spefs, sessions, rows, problems, path):
    lines = [f"CLOCK TREE REPORT, {top}", ""]
    lines.append(f"Database: {stamp(args.database)}")
    if spefs:
        for corner in corners:
            lines.append(f"Parasitics, {corner}: {stamp(spefs[corner])}")
    else:
        lines.append("Parasitics: the flow's placement estimate (no SPEF given), so the figures are estimates.")
    for mode, sdc in args.modes:
        lines.append(f"Constraints, {mode}: {sdc}, read as written after clock_tree_built is set")
    if args.activity:
        scope = "" if args.activity.endswith(".tcl") else f", scope {args.scope or '(top)'}"
        lines.append(f"Activity: {stamp(args.activity)}{scope}")
        counts = sorted({session["info"]["annotated_pins"] for name, log, session, found in sessions
                         if session and "annotated_pins" in session["info"]})
        if counts:
            lines.append(f"Pins with workload activity: {', '.join(counts)}")
    else:
        lines.append("Activity: none given, so power was not measured.")
    lines.append("")

    lines.append("INSERTION DELAY AND SKEW")
    lines.append("Late arrival of the rising edge at each sink, from the clock port, with the SDC's late derates")
    lines.append("and propagated clocks, in ns. It includes the delay that the SDC's driving cell on the clock port")
    lines.append("gives the port's net. Skew is the longest less the shortest insertion delay over the registers")
    lines.append("and macro clock pins of the clock together.")
    lines.append("")
    header = (f"{'clock':9} {'mode':6} {'corner':8} {'registers':>9} {'reg min':>8} {'reg max':>8} "
              f"{'macros':>6} {'mac min':>8} {'mac max':>8} {'skew':>7}")
    lines += [header, "-" * len(header)]
    for (clock, mode, corner), row in rows.items():
        lines.append(f"{clock:9} {mode:6} {corner:8} {row['registers']:9d} {number(row.get('registers_min')):>8} "
                     f"{number(row.get('registers_max')):>8} {row['macros']:6d} {number(row.get('macros_min')):>8} "
                     f"{number(row.get('macros_max')):>8} {number(row['skew']):>7}")
    lines.append("")

    lines.append("EARLIEST AND LATEST SINKS")
    header = f"{'clock':9} {'mode':6} {'corner':8} {'earliest register':40} {'latest register':40}"
    lines += [header, "-" * len(header)]
    for (clock, mode, corner), row in rows.items():
        lines.append(f"{clock:9} {mode:6} {corner:8} {row.get('registers_earliest', '-'):40} "
                     f"{row.get('registers_latest', '-'):40}")
    lines.append("")

    lines.append("TREE CELLS")
    lines.append("Cells walked from the clock port to the sinks. 'other' is any other cell that carries the clock,")
    lines.append("'diodes' are antenna diodes on clock nets, 'data pins' are non-clock pins on clock nets.")
    lines.append("")
    header = (f"{'clock':9} {'mode':6} {'buffers':>8} {'inverters':>9} {'clock gates':>11} {'other':>6} "
              f"{'diodes':>6} {'data pins':>9}")
    lines += [header, "-" * len(header)]
    shown = set()
    for (clock, mode, corner), row in rows.items():
        if (clock, mode) in shown:
            continue
        shown.add((clock, mode))
        lines.append(f"{clock:9} {mode:6} {row['buffers']:8d} {row['inverters']:9d} {row['gates']:11d} "
                     f"{row['others']:6d} {row['diodes']:6d} {row['data_pins']:9d}")
    lines.append("The counts are the same at every corner of a mode.")
    lines.append("")
    shown = set()
    for (clock, mode, corner), row in rows.items():
        if clock in shown:
            continue
        shown.add(clock)
        masters = ", ".join(f"{count} {master}" for master, count in sorted(row["masters"].items()))
        lines.append(f"Tree cells of {clock} in {mode} mode: {masters or 'none'}")
    lines.append("")

    lines.append("CLOCK NETWORK POWER")
    lines.append("The clock network of a clock counts the cells of its tree above (buffers, inverters, clock gates")
    lines.append("and other cells), each with its internal power, its leakage and its switching power, which holds")
    lines.append("the clock wires and the input pins that the cell drives, the sinks' clock pins among them. It")
    lines.append("does not count the internal power of the registers and macros at their clock pins, since the")
    lines.append("timer gives each register and macro one internal power figure over all its pins, nor the wire")
    lines.append("from the clock port to the first cell, which the driver outside the block switches.")
    lines.append("The design power is the whole block's, from the same session, activity and corner. Power is")
    lines.append("given for the functional mode only, since the workload is a functional run.")
    lines.append("")
    header = f"{'clock':9} {'corner':8} {'clock network mW':>16} {'design mW':>10} {'share %':>8}"
    lines += [header, "-" * len(header)]
    measured = False
    for (clock, mode, corner), row in rows.items():
        if mode != "func" or row.get("power_mw") is None:
            continue
        measured = True
        lines.append(f"{clock:9} {corner:8} {row['power_mw']:16.3f} {number(row['design_power_mw']):>10} "
                     f"{number(row['power_share_pct'], 2):>8}")
    if not measured:
        lines.append("not measured")
    lines.append("")

    lines.append("SESSIONS")
    for name, log, session, session_problems in sessions:
        status = "FAIL" if session_problems else "done"
        lines.append(f"{name:14} {status:5} log {log}")
    lines.append("")
    for text in problems:
        lines.append(f"FAIL {text}")
    lines.append("CLOCK REPORT FAIL" if problems else "CLOCK REPORT PASS")

    text = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)
    return text


def mode_argument(text):
    if "=" in text:
        mode, sdc = text.split("=", 1)
    else:
        mode, sdc = os.path.splitext(os.path.basename(text))[0], text
    return mode, sdc


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--parasitics", help="folder of the sign-off's SPEF files; without it, placement estimates")
    parser.add_argument("--corners", nargs="+", help="corners to estimate without SPEF files (default slow fast)")
    parser.add_argument("--sdc", nargs="+", required=True, type=mode_argument, dest="modes")
    parser.add_argument("--activity")
    parser.add_argument("--scope", default="")
    parser.add_argument("--out", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    args = parser.parse_args()
    for name in ("database", "parasitics", "activity", "out", "work"):
        if getattr(args, name):
            setattr(args, name, os.path.abspath(getattr(args, name)))
    args.modes = [(mode, os.path.abspath(sdc)) for mode, sdc in args.modes]

    top = os.environ.get("TOP", "")
    problems = []
    sessions = []
    clock_order = []
    rows = {}
    spefs = {}
    corners = []
    try:
        if not top:
            raise ReportError("TOP is not set")
        if not os.path.isfile(args.database):
            raise ReportError(f"the database {args.database} is missing")
        for mode, sdc in args.modes:
            if not os.path.isfile(sdc):
                raise ReportError(f"the constraints {sdc} of mode {mode} are missing")
        if args.activity and not os.path.isfile(args.activity):
            raise ReportError(f"the activity file {args.activity} is missing")
        if args.parasitics and args.corners:
            raise ReportError("--corners is for placement estimates, and the corners of --parasitics are its SPEF files")
        if args.parasitics:
            spefs = find_spef(args.parasitics)
            corners = [corner for corner in CORNER_ORDER if corner in spefs]
        else:
            wanted = args.corners or ["slow", "fast"]
            corners = [corner for corner in CORNER_ORDER if corner in wanted]
            if len(corners) != len(set(wanted)):
                raise ReportError(f"corners {' '.join(wanted)} are not among {', '.join(CORNER_ORDER)}")
        os.makedirs(args.work, exist_ok=True)

        jobs = max(1, min(args.jobs, THREADS))
        plan = [(mode, sdc, corner) for mode, sdc in args.modes for corner in corners]
        with ThreadPoolExecutor(max_workers=jobs) as pool:
            results = list(pool.map(lambda item: run_session(args, item[0], item[1], item[2], spefs.get(item[2]),
                                                              THREADS // jobs), plan))
        sessions = results

        clock_sets = set()
        counts = {}
        for (mode, sdc, corner), (name, log, session, session_problems) in zip(plan, results):
            problems += session_problems
            if session is None:
                continue
            if session["info"].get("top") != top:
                problems.append(f"{name}: the session ran on {session['info'].get('top')}, not {top}")
            if not session["clocks"]:
                if not session["fail"]:
                    problems.append(f"{name}: no clock was reported")
                continue
            clock_sets.add(tuple(sorted(session["clocks"])))
            want_power = bool(args.activity) and mode == "func"
            for clock in session["clocks"]:
                if clock not in clock_order:
                    clock_order.append(clock)
                row, row_problems = collect(name, session, clock, want_power)
                problems += row_problems
                rows[(clock, mode, corner)] = row
                tally = tuple(row[key] for key in COUNTS) + tuple(sorted(row["masters"].items()))
                if counts.setdefault((clock, mode), tally) != tally:
                    problems.append(f"{name}: the {clock} tree differs from the same mode's at another corner")
        if len(clock_sets) > 1:
            problems.append("the sessions report different clocks: " + "; ".join(" ".join(item) for item in clock_sets))
        if not rows:
            problems.append("no session gave a figure")
        if not args.activity:
            problems.append("no workload activity was given, so the clock network power is not measured")
    except ReportError as error:
        problems.append(str(error))

    order = {corner: index for index, corner in enumerate(CORNER_ORDER)}
    modes = [mode for mode, sdc in args.modes]
    clocks = sorted({clock for clock, mode, corner in rows}, key=lambda clock: clock_order.index(clock))
    rows = dict(sorted(rows.items(), key=lambda item: (clocks.index(item[0][0]), modes.index(item[0][1]),
                                                        order[item[0][2]])))
    text = write_report(args, top, corners, spefs, sessions, rows, problems, args.out)
    print(text, end="")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
