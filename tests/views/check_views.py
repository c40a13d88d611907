#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "ihp-sg13g2")
SRAM_LIBERTY = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")
SRAM_MASTERS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"]

# The sign-off's corners, with the SRAM views that it loads beside the cells.
CORNERS = {
    "slow": {"cells": "slow_1p08V_125C", "srams": "slow_1p08V_125C"},
    "fast": {"cells": "fast_1p32V_m40C", "srams": "fast_1p32V_m55C"},
}

# A model figure may differ from the sign-off's by 2 % of its clock's period
# (0.163 ns on clk_core, 0.400 ns on clk_cfg), the same 2 % that the sign-off
# allows a recorded figure to move, so that no port budget loses more than
# that to the model.
TOLERANCE_SHARE = 0.02

STA_TIMEOUT = 3600
ARC_NAMES = {"setup": "setup", "hold": "hold", "output": "clock-to-output"}


class CheckError(Exception):
    pass


def require(path, what):
    if not os.path.isfile(path):
        raise CheckError(f"{what} {path} is missing")
    return path


# LIBERTY
# Enough of the format for the models that OpenSTA writes: groups, simple
# attributes (the semicolon is optional), complex attributes and line
# continuations. Anything else is an error.
GROUP = re.compile(r"^(\w+)\s*\((.*)\)\s*\{$")
COMPLEX = re.compile(r"^(\w+)\s*\((.*)\)\s*;?$")
SIMPLE = re.compile(r"^(\w+)\s*:\s*(.*?)\s*;?$")


def unquote(text):
    text = text.strip()
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        return text[1:-1]
    return text


def read_liberty(path):
    require(path, "timing model")
    root = {"kind": "file", "name": "", "attributes": {}, "complex": {}, "groups": []}
    stack = [root]
    pending = ""
    with open(path) as source:
        text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), source.read(), flags=re.S)
    for number, raw in enumerate(text.split("\n"), 1):
        line = pending + raw.strip()
        if line.endswith("\\"):
            pending = line[:-1]
            continue
        pending = ""
        if not line:
            continue
        group = GROUP.match(line)
        complex_attribute = COMPLEX.match(line)
        simple = SIMPLE.match(line)
        if group:
            node = {"kind": group.group(1), "name": unquote(group.group(2)), "attributes": {},
                    "complex": {}, "groups": [], "line": number}
            stack[-1]["groups"].append(node)
            stack.append(node)
        elif line == "}":
            if len(stack) == 1:
                raise CheckError(f"{path}:{number}: unbalanced closing brace")
            stack.pop()
        elif complex_attribute:
            values = [unquote(value) for value in re.findall(r'"[^"]*"|[^,\s]+', complex_attribute.group(2))]
            stack[-1]["complex"][complex_attribute.group(1)] = values
        elif simple:
            stack[-1]["attributes"][simple.group(1)] = unquote(simple.group(2))
        else:
            raise CheckError(f"{path}:{number}: unparsed line: {raw.strip()}")
    if len(stack) != 1 or pending:
        raise CheckError(f"{path}: the file ends inside a group")
    return root


def numbers(text, path, where):
    try:
        return [float(value) for value in text.replace(",", " ").split()]
    except ValueError:
        raise CheckError(f"{path}: {where}: values are not numbers: {text}")


# One table of an arc: a scalar, or a row over the output load.
def read_table(table, templates, path, where):
    values = []
    for row in table["complex"].get("values", []):
        values += numbers(row, path, where)
    if not values:
        raise CheckError(f"{path}: {where} has no values")
    if len(values) == 1:
        return {"load": None, "values": values}
    index = table["complex"].get("index_1") or templates.get(table["name"], {}).get("index_1")
    if not index:
        raise CheckError(f"{path}: {where} has {len(values)} values and no index")
    loads = numbers(" ".join(index), path, where)
    if len(loads) != len(values):
        raise CheckError(f"{path}: {where} has {len(loads)} loads and {len(values)} values")
    return {"load": loads, "values": values}


def at_load(table, load):
    if table["load"] is None:
        return table["values"][0]
    loads, values = table["load"], table["values"]
    high = next((index for index in range(1, len(loads) - 1) if load <= loads[index]), len(loads) - 1)
    share = (load - loads[high - 1]) / (loads[high] - loads[high - 1])
    return values[high - 1] + share * (values[high] - values[high - 1])


# Arcs by (port, arc, data edge, clock, clock edge). The clock tree arcs of
# the clock ports are not compared.
TIMING_TYPES = {
    "setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
    "recovery_rising": ("setup", "rise"), "recovery_falling": ("setup", "fall"),
    "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall"),
    "removal_rising": ("hold", "rise"), "removal_falling": ("hold", "fall"),
    "rising_edge": ("output", "rise"), "falling_edge": ("output", "fall"),
}
SKIPPED_TYPES = {"min_clock_tree_path", "max_clock_tree_path"}


def read_model(path, top):
    library = read_liberty(path)
    libraries = [group for group in library["groups"] if group["kind"] == "library"]
    if len(libraries) != 1:
        raise CheckError(f"{path} holds {len(libraries)} libraries, not one")
    library = libraries[0]
    units = library["attributes"].get("time_unit")
    if units != "1ns":
        raise CheckError(f"{path}: time unit is {units}, not 1ns")
    if library["complex"].get("capacitive_load_unit", [None])[:2] != ["1", "pF"]:
        raise CheckError(f"{path}: capacitive load unit is not 1 pF")
    templates = {group["name"]: group["complex"] for group in library["groups"] if group["kind"] == "lu_table_template"}
    cells = [group for group in library["groups"] if group["kind"] == "cell" and group["name"] == top]
    if len(cells) != 1:
        raise CheckError(f"{path} has no cell {top}")

    pins = {}
    arcs = {}
    containers = [cells[0]] + [group for group in cells[0]["groups"] if group["kind"] == "bus"]
    for container in containers:
        for pin in container["groups"]:
            if pin["kind"] != "pin":
                continue
            name = pin["name"]
            pins[name] = pin["attributes"].get("direction")
            for timing in pin["groups"]:
                if timing["kind"] != "timing":
                    continue
                where = f"pin {name}, timing at line {timing['line']}"
                kind = timing["attributes"].get("timing_type")
                if kind in SKIPPED_TYPES:
                    continue
                if kind not in TIMING_TYPES:
                    raise CheckError(f"{path}: {where}: timing type {kind} is not handled")
                arc, clock_edge = TIMING_TYPES[kind]
                clock = timing["attributes"].get("related_pin")
                if not clock:
                    raise CheckError(f"{path}: {where} has no related pin")
                tables = {"rise_constraint": "rise", "fall_constraint": "fall"}
                if arc == "output":
                    tables = {"cell_rise": "rise", "cell_fall": "fall"}
                found = 0
                for table in timing["groups"]:
                    if table["kind"] in tables:
                        key = (name, arc, tables[table["kind"]], clock, clock_edge)
                        if key in arcs:
                            raise CheckError(f"{path}: {where}: arc {key} given twice")
                        arcs[key] = read_table(table, templates, path, f"{where}, {table['kind']}")
                        found += 1
                if not found:
                    raise CheckError(f"{path}: {where} has no delay or constraint table")
    if not pins:
        raise CheckError(f"{path}: cell {top} has no pins")
    return pins, arcs


# SIGN-OFF TIMING
# The ports are timed in a session like the sign-off's: the corner's own
# Liberty, the routed database, the sign-off's SPEF, the functional SDC with
# clocks propagated and on-chip variation. Each figure counts from the clock
# edge at the clock port, as the model's arcs do, so the delay of the SDC's
# driving cell on the clock port is taken out. The data delay of an input
# counts from its input delay and keeps the part that OpenSTA gives the
# driving cell, as in the model. After the sign-off pass the derates are
# removed and the ports are timed again, which shows how much of a
# difference is the derate.
MEASURE_TCL = r"""
set_thread_count 4

# LIBRARIES AND LAYOUT
foreach library $::env(VIEW_CHECK_LIBERTY) { read_liberty $library }
read_db $::env(VIEW_CHECK_ODB)
read_spef $::env(VIEW_CHECK_SPEF)

# CONSTRAINTS
# The SPEF comes first, because the SDC sets the port delays from the clock
# arrivals that it measures. Its loads come ahead of that measurement, so the
# SPEF need not be read again.
set ::clock_tree_built 1
read_sdc $::env(VIEW_CHECK_SDC)
set_operating_conditions -analysis_type on_chip_variation

set figures [open $::env(VIEW_CHECK_FIGURES) w]
proc emit {args} { puts $::figures [join $args \t] }
proc ns {seconds} { format %.6f [expr {$seconds * 1e9}] }
proc other {side} { expr {$side eq "max" ? "min" : "max"} }

# The session must reproduce the sign-off's worst slacks.
emit worst max [ns [sta::worst_slack_cmd max]]
emit worst min [ns [sta::worst_slack_cmd min]]

# CLOCK PORTS
# OpenSTA puts the delay of a port's driving cell on the port's net arcs and
# leaves the port's own arrival at the clock edge. The driving cell of each
# clock port is therefore replaced by the slew that it gives there, as in the
# model, so that the clock paths below start at the port.
foreach clock [all_clocks] {
  foreach pin [$clock sources] {
    if {![$pin is_top_level_port]} { continue }
    set port [get_ports [get_full_name $pin]]
    set rise [get_property $port slew_max_rise]
    set fall [get_property $port slew_max_fall]
    sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL [sta::parse_rise_fall_flags {}] all
    set_input_transition -rise $rise $port
    set_input_transition -fall $fall $port
  }
}

# CLOCK OF A PATH
# The tag names the clock and its source edge after the scene (12 default ^max clk_core ^ ...).
proc path_clock {path} {
  if {$path in {NULL {}} || ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> name mark]} { return {} }
  set clock [sta::find_clock $name]
  if {$clock in {NULL {}}} { return {} }
  list $clock [expr {$mark eq "^" ? "rise" : "fall"}]
}

# The arrival at the clock port itself, the clock's edge since its driving
# cell is gone.
proc clock_pin_arrival {pass clock edge side} {
  set key $pass,[sta::get_name $clock],$edge,$side
  if {![info exists ::clock_pin($key)]} {
    set found {}
    foreach pin [$clock sources] {
      set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        lassign [path_clock $path] source source_edge
        if {$source eq $clock && $source_edge eq $edge} { lappend found [$path arrival] }
      }
      $paths finish
    }
    if {![llength $found]} { error "no $side $edge arrival of [sta::get_name $clock] at its port" }
    set ::clock_pin($key) [tcl::mathfunc::$side {*}$found]
  }
  return $::clock_pin($key)
}

# INPUTS
# Setup: data delay less capture clock delay plus the check's margin.
# Hold: capture clock delay plus the margin less data delay.
proc time_input {pass port} {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach side {max min} {
      set ends [sta::find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 10000000 -endpoint_path_count 1]
      foreach end $ends {
        set endpoint [get_full_name [$end pin]]
        if {[$end is_unconstrained] || [$end is_output_delay]} { emit through $pass $name $edge $side $endpoint; continue }
        set clock_path [$end target_clk_path]
        lassign [path_clock $clock_path] clock clock_edge
        if {$clock eq "" && [$end is_path_delay]} { emit bound $pass $name $edge $side $endpoint; continue }
        if {$clock eq ""} { emit unclocked $pass $name $edge $side $endpoint; continue }
        set path [$end path]
        set data [expr {[$end data_arrival_time] - [[$path start_path] arrival]}]
        set capture [expr {[$clock_path arrival] - [clock_pin_arrival $pass $clock $clock_edge [other $side]]}]
        if {$side eq "max"} {
          set figure [expr {$data - $capture + [$end margin]}]
        } else {
          set figure [expr {$capture + [$end margin] - $data}]
        }
        emit input $pass $name $edge $side [sta::get_name $clock] $clock_edge [ns $figure] $endpoint [$end check_role]
      }
    }
  }
}

# OUTPUTS
# Clock-to-output: the arrival at the port less the clock's arrival at its
# own port, late for the model's figure, early for the record.
proc time_output {pass port} {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach side {max min} {
      set ends [sta::find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1000 \
        -endpoint_path_count 20 -unique_paths_to_endpoint]
      foreach end $ends {
        set path [$end path]
        set start_pin [[$path start_path] pin]
        set start [get_full_name $start_pin]
        if {[$start_pin is_top_level_port]} { emit through $pass $start $edge $side $name; continue }
        lassign [path_clock $path] clock clock_edge
        if {$clock eq ""} { emit unclocked $pass $name $edge $side $start; continue }
        set figure [expr {[$end data_arrival_time] - [clock_pin_arrival $pass $clock $clock_edge $side]}]
        emit output $pass $name $edge $side [sta::get_name $clock] $clock_edge [ns $figure] $start
      }
    }
  }
}

# PORTS
foreach clock [all_clocks] { emit clock [sta::get_name $clock] [ns [$clock period]] }
set signal_ports {}
foreach port [get_ports *] {
  set direction [sta::port_direction $port]
  if {$direction ni {input output bidirect tristate}} { emit supply [get_full_name $port] $direction; continue }
  set pin [sta::get_port_pin $port]
  set load [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]
  set edges [[lindex [$pin vertices] 0] [expr {$direction eq "input" ? "out_edge_iterator" : "in_edge_iterator"}]]
  set connected [$edges has_next]
  $edges finish
  emit port [get_full_name $port] $direction [sta::pin_sim_logic_value $pin] [sta::is_clock $pin] \
    [format %.6f [expr {$load * 1e12}]] $connected
  if {![sta::is_clock $pin] && [sta::pin_sim_logic_value $pin] ni {0 1}} { lappend signal_ports $port }
}

# PASSES
foreach pass {signoff nominal} {
  if {$pass eq "nominal"} { unset_timing_derate }
  foreach port $signal_ports {
    if {[sta::port_direction $port] eq "input"} { time_input $pass $port } else { time_output $pass $port }
  }
}
emit end
close $figures
"""


def measure(corner, args, out):
    names = CORNERS[corner]
    liberty = [require(os.path.join(PLATFORM, "lib", f"sg13g2_stdcell_{names['cells']}.lib"), "cell library")]
    liberty += [require(os.path.join(SRAM_LIBERTY, f"{master}_{names['srams']}.lib"), "SRAM library")
                for master in SRAM_MASTERS]
    spef = require(os.path.join(args.signoff, "parasitics", f"{names['cells']}.spef"), "sign-off SPEF")
    folder = os.path.join(out, corner)
    os.makedirs(folder, exist_ok=True)
    script = os.path.join(folder, "measure.tcl")
    figures = os.path.join(folder, "figures.tsv")
    log = os.path.join(folder, "measure.log")
    with open(script, "w") as handle:
        handle.write(MEASURE_TCL)
    if os.path.exists(figures):
        os.remove(figures)
    environment = dict(os.environ, VIEW_CHECK_LIBERTY=" ".join(liberty), VIEW_CHECK_ODB=require(args.odb, "database"),
                       VIEW_CHECK_SPEF=spef, VIEW_CHECK_SDC=require(args.sdc, "SDC"), VIEW_CHECK_FIGURES=figures)
    started = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run([args.openroad, "-no_init", "-threads", "4", "-exit", script], cwd=ROOT,
                                    env=environment, stdout=handle, stderr=subprocess.STDOUT, timeout=STA_TIMEOUT)
    except FileNotFoundError:
        raise CheckError(f"{args.openroad} is not installed")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{corner}: the STA session ran past {STA_TIMEOUT} s (log {log})")
    print(f"  STA session {time.time() - started:.0f} s, log {log}")
    with open(log) as handle:
        errors = [line.rstrip() for line in handle if re.match(r"^\[?ERROR|^Error", line)]
    if result.returncode != 0 or errors:
        raise CheckError(f"{corner}: openroad exited with {result.returncode}: " + "; ".join(errors[:5]))
    return read_figures(figures, spef)


def read_figures(path, spef):
    if not os.path.isfile(path):
        raise CheckError(f"the STA session wrote no figures ({path})")
    found = {"clocks": {}, "ports": {}, "supplies": [], "arcs": {}, "early": {}, "loose": [], "bounds": [], "worst": {},
             "spef": spef}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if ended:
                    raise ValueError
                if kind == "clock" and len(fields) == 3:
                    found["clocks"][fields[1]] = float(fields[2])
                elif kind == "worst" and len(fields) == 3:
                    found["worst"][fields[1]] = float(fields[2])
                elif kind == "supply" and len(fields) == 3:
                    found["supplies"].append(fields[1])
                elif kind == "port" and len(fields) == 7:
                    found["ports"][fields[1]] = {"direction": fields[2], "constant": fields[3] in ("0", "1"),
                                                 "clock": fields[4] == "1", "load": float(fields[5]),
                                                 "connected": fields[6] == "1"}
                elif kind in ("input", "output") and len(fields) in (9, 10):
                    record_figure(found, fields)
                elif kind in ("through", "unclocked") and len(fields) == 6:
                    found["loose"].append(fields)
                elif kind == "bound" and len(fields) == 6:
                    found["bounds"].append(fields)
                elif kind == "end" and len(fields) == 1:
                    ended = True
                else:
                    raise ValueError
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed line: {line.rstrip()}")
    if not ended:
        raise CheckError(f"{path} ends early: the STA session did not finish")
    if not found["ports"] or not found["clocks"]:
        raise CheckError(f"{path} lists no ports or no clocks")
    return found


# The worst figure over every endpoint or startpoint: the largest setup,
# hold and late clock-to-output, and the smallest early clock-to-output.
def record_figure(found, fields):
    kind, phase, port, edge, side, clock, clock_edge, value, other = fields[:9]
    value = float(value)
    if kind == "input":
        arc = "setup" if side == "max" else "hold"
    elif side == "max":
        arc = "output"
    else:
        key = (port, edge, clock, clock_edge, phase)
        found["early"][key] = min(value, found["early"].get(key, value))
        return
    key = (port, arc, edge, clock, clock_edge)
    figures = found["arcs"].setdefault(key, {})
    if phase not in figures or value > figures[phase][0]:
        figures[phase] = (value, other)


# A difference here means that the session times another layout, SPEF or
# SDC than the sign-off did.
REPRODUCED_NS = 0.002


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def compare_worst(corner, mode, figures, report_path):
    with open(require(report_path, "sign-off report")) as handle:
        found = json.load(handle).get("figures", {})
    problems = []
    for side, check in (("max", "setup"), ("min", "hold")):
        key = f"{check}_slack_{mode}_{CORNERS[corner]['cells']}_ns"
        if key not in found or side not in figures["worst"]:
            raise CheckError(f"{corner}: no worst {check} slack in {report_path} or in the STA session")
        session, signoff = figures["worst"][side], found[key]
        print(f"  worst {check} slack {session:.3f} ns, sign-off {signoff:.3f} ns")
        if abs(session - signoff) > REPRODUCED_NS:
            problems.append(f"{corner}: the session's worst {check} slack {session:.3f} ns is not the sign-off's "
                            f"{signoff:.3f} ns, so it does not time the signed-off block")
    return problems


def compare_timing(corner, model_path, figures, top, out):
    pins, arcs = read_model(model_path, top)
    problems = []
    tolerance = {clock: TOLERANCE_SHARE * period for clock, period in figures["clocks"].items()}
    ports = figures["ports"]

    for name in sorted(set(pins) - set(ports) - set(figures["supplies"])):
        problems.append(f"{corner}: model pin {name} is no port of the routed block")
    for name in sorted(set(ports) - set(pins)):
        problems.append(f"{corner}: port {name} is missing from the model")
    for name in sorted(set(ports) & set(pins)):
        if pins[name] != ports[name]["direction"]:
            problems.append(f"{corner}: pin {name} is an {pins[name]} in the model and an "
                            f"{ports[name]['direction']} of the block")
    for fields in [fields for fields in figures["loose"] if fields[1] == "signoff"]:
        problems.append(f"{corner}: {fields[0]} path from {fields[2]} ({fields[3]}, {fields[4]}) to {fields[5]}")

    rows = []
    for key in sorted(set(arcs) | set(figures["arcs"]), key=lambda key: (natural(key[0]),) + key[1:]):
        port, arc, edge, clock, clock_edge = key
        measured = figures["arcs"].get(key, {})
        label = f"{port} {ARC_NAMES[arc]} {edge} against {clock} {clock_edge}"
        if clock not in tolerance:
            problems.append(f"{corner}: {label}: {clock} is no clock of the SDC")
            continue
        if key not in arcs:
            problems.append(f"{corner}: {label}: timed at sign-off "
                            f"({measured['signoff'][0]:.3f} ns), but the model has no arc")
            continue
        if "signoff" not in measured:
            problems.append(f"{corner}: {label}: the model has an arc, but sign-off times no path")
            continue
        load = ports[port]["load"] if port in ports else 0.0
        model = at_load(arcs[key], load)
        signoff, through = measured["signoff"]
        nominal = measured.get("nominal", (float("nan"), ""))[0]
        difference = model - signoff
        beyond = abs(difference) > tolerance[clock]
        early = figures["early"].get((port, edge, clock, clock_edge, "signoff"))
        rows.append({"port": port, "arc": ARC_NAMES[arc], "edge": edge, "clock": clock, "model": model,
                     "signoff": signoff, "difference": difference, "nominal": nominal, "beyond": beyond,
                     "through": through, "early": early if arc == "output" else None})

    beyond = [row for row in rows if row["beyond"]]
    if beyond:
        worst = {}
        for row in beyond:
            if row["arc"] not in worst or abs(row["difference"]) > abs(worst[row["arc"]]["difference"]):
                worst[row["arc"]] = row
        problems.append(f"{corner}: {len(beyond)} of {len(rows)} arcs differ from sign-off beyond tolerance: "
                        + ", ".join(f"{sum(row['arc'] == arc for row in beyond)} {arc} (worst {row['port']} "
                                    f"{row['edge']} {row['difference']:+.3f} ns)" for arc, row in sorted(worst.items())))

    # A port that is a clock, constant in this mode or connected to nothing
    # inside has no arc to compare. Any other port without one fails.
    left_out = {}
    for name, port in sorted(ports.items(), key=lambda item: natural(item[0])):
        if port["clock"]:
            left_out.setdefault("clock ports", []).append(name)
        elif port["constant"]:
            left_out.setdefault("constant in this mode (case analysis or tie cell)", []).append(name)
        elif not port["connected"]:
            left_out.setdefault("connected to nothing inside the block", []).append(name)
    skipped = {name for names in left_out.values() for name in names}
    compared = {row["port"] for row in rows}
    for name in sorted(set(ports) - compared - skipped):
        problems.append(f"{corner}: port {name} has no arc in the model and no timed path at sign-off")

    print_table(corner, model_path, figures, rows, tolerance, left_out)
    write_table(os.path.join(out, f"timing_{corner}.tsv"), rows)
    return problems


def print_table(corner, model_path, figures, rows, tolerance, left_out):
    print(f"  model {model_path}")
    print(f"  SPEF  {figures['spef']}")
    print("  tolerance " + ", ".join(f"{clock} {value:.3f} ns" for clock, value in sorted(tolerance.items())))
    print("  difference = model - sign-off, so a negative one is optimistic for every arc. Clock-to-output is read")
    print("  at the SDC's output load. 'no derate' is the sign-off's SPEF and SDC without the 5 % OCV derates.")
    header = f"  {'port':16} {'arc':16} {'edge':5} {'clock':8} {'model':>8} {'sign-off':>8} {'diff':>8} {'no derate':>9}"
    print(header)
    for row in rows:
        mark = "  FAIL" if row["beyond"] else ""
        print(f"  {row['port']:16} {row['arc']:16} {row['edge']:5} {row['clock']:8} {row['model']:8.3f} "
              f"{row['signoff']:8.3f} {row['difference']:+8.3f} {row['nominal']:9.3f}{mark}")
    if rows:
        worst = max(rows, key=lambda row: abs(row["difference"]))
        beyond = sum(row["beyond"] for row in rows)
        print(f"  {len(rows)} arcs compared, {beyond} beyond tolerance, largest difference "
              f"{worst['difference']:+.3f} ns ({worst['port']} {worst['arc']} {worst['edge']})")
        for arc in sorted({row["arc"] for row in rows}):
            chosen = [row["difference"] for row in rows if row["arc"] == arc]
            print(f"    {arc:16} {len(chosen):4} arcs, difference {min(chosen):+.3f} to {max(chosen):+.3f} ns")
        outputs = [row for row in rows if row["early"] is not None]
        if outputs:
            lowest = min(outputs, key=lambda row: row["early"] - row["model"])
            print(f"  note: the chip's hold checks at the outputs read the same clock-to-output table, and the "
                  f"earliest sign-off arrival is {lowest['model'] - lowest['early']:.3f} ns below it "
                  f"({lowest['port']} {lowest['edge']})")
    for reason, names in left_out.items():
        print(f"  not compared, {reason}: {', '.join(names)}")
    bounds = sorted({(fields[2], fields[5]) for fields in figures["bounds"] if fields[1] == "signoff"})
    for port, endpoint in bounds:
        print(f"  not compared: {port} to {endpoint} is held by a path delay alone and has no clock")


def write_table(path, rows):
    with open(path, "w") as handle:
        handle.write("port\tarc\tedge\tclock\tmodel_ns\tsignoff_ns\tdifference_ns\tno_derate_ns\tworst_path\n")
        for row in rows:
            handle.write(f"{row['port']}\t{row['arc']}\t{row['edge']}\t{row['clock']}\t{row['model']:.5f}\t"
                         f"{row['signoff']:.5f}\t{row['difference']:.5f}\t{row['nominal']:.5f}\t{row['through']}\n")


# LEF
# The statements that an abstract from OpenROAD holds. Anything else in the
# macro is an error rather than a shape left out.
HEADER_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID"}


class Tokens:
    def __init__(self, path):
        with open(path) as handle:
            text = re.sub(r"#[^\n]*", "", handle.read())
        self.path = path
        self.words = text.replace(";", " ; ").split()
        self.position = 0

    def next(self):
        if self.position >= len(self.words):
            raise CheckError(f"{self.path}: the file ends inside a statement")
        self.position += 1
        return self.words[self.position - 1]

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def number(self, word):
        try:
            return float(word)
        except ValueError:
            raise CheckError(f"{self.path}: '{word}' is not a number")

    def at_end(self):
        return self.position >= len(self.words)


def read_lef(path, top):
    tokens = Tokens(require(path, "LEF"))
    macro = None
    units = None
    while not tokens.at_end():
        word = tokens.next()
        if word in HEADER_STATEMENTS:
            tokens.statement()
        elif word == "UNITS":
            while True:
                word = tokens.next()
                if word == "END" and tokens.next() == "UNITS":
                    break
                words = tokens.statement()
                if word == "DATABASE" and words[:1] == ["MICRONS"]:
                    units = tokens.number(words[1])
        elif word == "MACRO":
            name = tokens.next()
            if name != top:
                raise CheckError(f"{path} holds macro {name}, not only {top}")
            macro = read_macro(tokens, top)
        elif word == "END" and tokens.next() == "LIBRARY":
            break
        else:
            raise CheckError(f"{path}: unparsed statement at '{word}'")
    if macro is None:
        raise CheckError(f"{path} has no macro {top}")
    macro["units"] = units
    return macro


def read_macro(tokens, top):
    macro = {"size": None, "foreign": None, "origin": (0.0, 0.0), "pins": {}}
    while True:
        word = tokens.next()
        if word == "END":
            if tokens.next() != top:
                raise CheckError(f"{tokens.path}: macro {top} ends with another name")
            return macro
        if word in ("CLASS", "SYMMETRY", "SITE"):
            tokens.statement()
        elif word == "FOREIGN":
            words = tokens.statement()
            macro["foreign"] = tuple(tokens.number(value) for value in words[1:3]) if len(words) >= 3 else (0.0, 0.0)
        elif word == "ORIGIN":
            macro["origin"] = tuple(tokens.number(value) for value in tokens.statement())
        elif word == "SIZE":
            words = tokens.statement()
            if len(words) != 3 or words[1] != "BY":
                raise CheckError(f"{tokens.path}: SIZE {' '.join(words)} is not 'width BY height'")
            macro["size"] = (tokens.number(words[0]), tokens.number(words[2]))
        elif word == "PIN":
            name = tokens.next()
            if name in macro["pins"]:
                raise CheckError(f"{tokens.path}: pin {name} is given twice")
            macro["pins"][name] = read_pin(tokens, name)
        elif word == "OBS":
            read_shapes(tokens, "OBS")
        else:
            raise CheckError(f"{tokens.path}: macro {top}: unparsed statement at '{word}'")


def read_pin(tokens, name):
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    while True:
        word = tokens.next()
        if word == "END":
            if tokens.next() != name:
                raise CheckError(f"{tokens.path}: pin {name} ends with another name")
            return pin
        if word == "DIRECTION":
            pin["direction"] = tokens.statement()[0]
        elif word == "USE":
            pin["use"] = tokens.statement()[0]
        elif word == "SHAPE" or word.startswith("ANTENNA"):
            tokens.statement()
        elif word == "PORT":
            pin["shapes"] += read_shapes(tokens, f"pin {name}")
        else:
            raise CheckError(f"{tokens.path}: pin {name}: unparsed statement at '{word}'")


def read_shapes(tokens, where):
    shapes = []
    layer = None
    while True:
        word = tokens.next()
        if word == "END":
            return shapes
        words = tokens.statement()
        if word == "LAYER" and len(words) == 1:
            layer = words[0]
        elif word == "RECT" and len(words) == 4 and layer:
            x1, y1, x2, y2 = (tokens.number(value) for value in words)
            shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        else:
            raise CheckError(f"{tokens.path}: {where}: unparsed statement {word} {' '.join(words)}")


# GDS
# Layer numbers come from the kit's stream map that the flow streams with:
# drawn metal and vias, pin shapes, pin labels and the outline.
def read_layer_map(path):
    require(path, "GDS layer map")
    layers = {"drawing": {}, "pin": {}, "label": {}, "boundary": None, "stack": []}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#") or len(words) != 4:
                continue
            name, purposes, number, datatype = words
            pair = (int(number), int(datatype))
            purposes = purposes.split(",")
            if name == "DIEAREA":
                layers["boundary"] = pair
            elif name == "NAME" and purposes[0].endswith("/PIN"):
                layers["label"][purposes[0].split("/")[0]] = pair
            elif ("NET" in purposes or "VIA" in purposes) and name not in layers["drawing"]:
                layers["drawing"][name] = pair
                layers["stack"].append(name)
            elif purposes == ["PIN", "LEFPIN"]:
                layers["pin"][name] = pair
    if layers["boundary"] is None or not layers["pin"] or not layers["label"]:
        raise CheckError(f"{path}: no outline, pin or label layers found")
    return layers


def to_grid(value, dbu, what):
    units = value / dbu
    if abs(units - round(units)) > 1e-6:
        raise CheckError(f"LEF {what} {value} um is off the {dbu} um grid")
    return int(round(units))


def microns(box, dbu):
    return f"({box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} {box.top * dbu:.3f})"


def compare_layout(lef_path, gds_path, map_path, top, model_pins):
    try:
        import klayout.db as db
    except ImportError:
        raise CheckError("KLayout's Python module (klayout.db) is not installed for this Python")
    macro = read_lef(lef_path, top)
    layers = read_layer_map(map_path)
    require(gds_path, "GDS")
    layout = db.Layout()
    layout.read(gds_path)
    cell = layout.cell(top)
    if cell is None:
        raise CheckError(f"{gds_path} has no cell {top}")
    dbu = layout.dbu
    problems = []

    # OUTLINE
    if macro["size"] is None:
        raise CheckError(f"{lef_path}: macro {top} has no SIZE")
    if macro["origin"] != (0.0, 0.0) or macro["foreign"] not in (None, (0.0, 0.0)):
        raise CheckError(f"{lef_path}: ORIGIN {macro['origin']} or FOREIGN offset {macro['foreign']} is not "
                         "0 0, which this check does not handle")
    if macro["units"] is not None and abs(macro["units"] * dbu - 1) > 1e-9:
        print(f"  note: LEF database units {macro['units']} per um, GDS grid {dbu} um")
    size = db.Box(0, 0, to_grid(macro["size"][0], dbu, "width"), to_grid(macro["size"][1], dbu, "height"))
    outline = [shape.polygon for shape in cell.shapes(layout.layer(*layers["boundary"])).each()
               if shape.is_box() or shape.is_polygon()]
    if len(outline) != 1:
        problems.append(f"GDS outline layer {layers['boundary']} holds {len(outline)} shapes, not one")
    elif not outline[0].is_box() or outline[0].bbox() != size:
        problems.append(f"LEF SIZE {microns(size, dbu)} differs from the GDS outline {microns(outline[0].bbox(), dbu)}")
    if cell.bbox() != size:
        problems.append(f"LEF SIZE {microns(size, dbu)} differs from the GDS top cell's bounding box "
                        f"{microns(cell.bbox(), dbu)}")
    boundary = " and ".join(f"{box.width() * dbu:.3f} x {box.height() * dbu:.3f} um at {box.left * dbu:.3f}, "
                            f"{box.bottom * dbu:.3f}" for box in [polygon.bbox() for polygon in outline])
    print(f"  SIZE {macro['size'][0]:.3f} x {macro['size'][1]:.3f} um; GDS outline {boundary or 'missing'}; "
          f"bounding box {cell.bbox().width() * dbu:.3f} x {cell.bbox().height() * dbu:.3f} um")

    # PIN SHAPES AND LABELS
    # Every label must sit on one pin shape of its own layer, and a pin shape
    # without a label belongs to the net that the drawn metal connects it to.
    shapes = {}
    labels = {}
    for name, pair in layers["pin"].items():
        for shape in cell.shapes(layout.layer(*pair)).each():
            if not (shape.is_box() or shape.is_polygon()):
                continue
            polygon = shape.polygon
            if not polygon.is_box():
                problems.append(f"GDS pin shape on {name} at {microns(polygon.bbox(), dbu)} is not a rectangle")
                continue
            shapes[(name, polygon.bbox())] = None
    for name, pair in layers["label"].items():
        for shape in cell.shapes(layout.layer(*pair)).each():
            if not shape.is_text():
                continue
            text = shape.text
            point = text.trans.disp
            carrying = [key for key in shapes if key[0] == name and key[1].contains(point)]
            labels.setdefault(text.string, []).append((name, point))
            if not carrying:
                problems.append(f"GDS label {text.string} on {name} at ({point.x * dbu:.3f} {point.y * dbu:.3f}) "
                                "lies on no pin shape")
            for key in carrying:
                if shapes[key] not in (None, text.string):
                    problems.append(f"GDS pin shape {key[0]} {microns(key[1], dbu)} carries labels {shapes[key]} "
                                    f"and {text.string}")
                shapes[key] = text.string

    unnamed = [key for key, net in shapes.items() if net is None]
    if unnamed:
        for key, net in supply_nets(db, layout, cell, layers, unnamed).items():
            shapes[key] = net

    # LEF AGAINST GDS
    claimed = set()
    counts = {"signal": 0, "supply": 0, "shapes": 0}
    for name, pin in sorted(macro["pins"].items()):
        if name not in labels:
            problems.append(f"LEF pin {name} has no label in the GDS")
        if not pin["shapes"]:
            problems.append(f"LEF pin {name} has no shapes")
        counts["supply" if pin["use"] in ("POWER", "GROUND") else "signal"] += 1
        for layer, rect in pin["shapes"]:
            counts["shapes"] += 1
            box = db.Box(*(to_grid(value, dbu, f"pin {name} coordinate") for value in rect))
            key = (layer, box)
            if key not in shapes:
                near = [f"{other[0]} {microns(other[1], dbu)}" for other in shapes if shapes[other] == name]
                problems.append(f"LEF pin {name} {layer} {microns(box, dbu)} has no GDS pin shape there"
                                + (f" (GDS {name}: {', '.join(near[:3])})" if near else ""))
            elif shapes[key] != name:
                problems.append(f"LEF pin {name} {layer} {microns(box, dbu)} is a GDS pin shape of "
                                f"{shapes[key] or 'no net'}")
            claimed.add(key)
    for key, net in sorted(shapes.items(), key=lambda item: (item[0][0], str(item[0][1]))):
        if key not in claimed:
            problems.append(f"GDS pin shape {key[0]} {microns(key[1], dbu)} of {net or 'no net'} is not in the LEF")
    for name in sorted(set(labels) - set(macro["pins"])):
        problems.append(f"GDS label {name} is no LEF pin")

    supplies = {name for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if macro["pins"].get(name, {}).get("use") != use:
            problems.append(f"LEF has no supply pin {name} with USE {use}")
    for corner, pins in model_pins.items():
        for name in sorted(set(macro["pins"]) ^ set(pins)):
            where = "LEF" if name in macro["pins"] else f"{corner} model"
            problems.append(f"pin {name} is in the {where} only (LEF against the {corner} model)")
    print(f"  {counts['signal']} signal pins and {len(supplies)} supply pins ({', '.join(sorted(supplies))}), "
          f"{counts['shapes']} LEF shapes; GDS {len(shapes)} pin shapes, "
          f"{sum(len(found) for found in labels.values())} labels")
    for name in sorted(supplies):
        net_shapes = [key for key, net in shapes.items() if net == name]
        print(f"    {name}: {len(macro['pins'][name]['shapes'])} LEF shapes, {len(net_shapes)} GDS pin shapes on its net")
    return problems


# Nets of unlabeled pin shapes, from the drawn metal and vias of the top cell
# and its via cells. Standard cells and macros are left out to keep the
# extraction short, so a strap that reaches its net only through them would
# be reported on no net.
def supply_nets(db, layout, cell, layers, unnamed):
    started = time.time()
    others = [other.cell_index() for other in layout.each_cell()
              if other.cell_index() != cell.cell_index() and not other.name.startswith("VIA")]
    extractor = db.LayoutToNetlist(cell.name, layout.dbu)
    regions = {}
    for name in layers["stack"]:
        shapes = db.RecursiveShapeIterator(layout, cell, layout.layer(*layers["drawing"][name]))
        shapes.unselect_cells(others)
        regions[name] = db.Region(shapes)
        extractor.register(regions[name], name)
        extractor.connect(regions[name])
    for lower, upper in zip(layers["stack"], layers["stack"][1:]):
        extractor.connect(regions[lower], regions[upper])
    for name, pair in layers["label"].items():
        if name not in regions:
            continue
        texts = db.Texts()
        for shape in cell.shapes(layout.layer(*pair)).each():
            if shape.is_text():
                texts.insert(shape.text)
        extractor.register(texts, f"{name}_label")
        extractor.connect(regions[name], texts)
    extractor.extract_netlist()
    nets = {}
    for layer, box in unnamed:
        if layer not in regions:
            raise CheckError(f"pin layer {layer} is not in the drawn layer stack")
        net = extractor.probe_net(regions[layer], box.center())
        name = net.expanded_name() if net is not None else None
        nets[(layer, box)] = name if name and not name.startswith("$") else None
    print(f"  connectivity of {len(unnamed)} unlabeled pin shapes: {time.time() - started:.0f} s")
    return nets


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Hand-off views against the routed layout and its sign-off timing.")
    build = os.path.join(ROOT, "build")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"), help="the level's design description")
    parser.add_argument("--views", default=None, help="folder with the LEF and the timing models")
    parser.add_argument("--gds", default=None)
    parser.add_argument("--odb", default=None)
    parser.add_argument("--signoff", default=os.path.join(build, "signoff", "full"),
                        help="the full sign-off run's folder, for its SPEFs and worst slacks")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints", "func.sdc"))
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=sorted(CORNERS))
    parser.add_argument("--only", choices=["timing", "layout"], help="run one half of the check")
    parser.add_argument("--out", default=os.path.join(build, "view_check"))
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    started = time.time()
    problems = []
    try:
        with open(require(args.design, "design description")) as handle:
            top = json.load(handle)["top"]
        result = os.path.join(build, top)
        args.views = os.path.abspath(args.views or os.path.join(result, "views"))
        args.gds = os.path.abspath(args.gds or os.path.join(result, "final.gds"))
        args.odb = os.path.abspath(args.odb or os.path.join(result, "final.odb"))
        args.signoff, args.sdc, args.out = (os.path.abspath(path) for path in (args.signoff, args.sdc, args.out))
        os.makedirs(args.out, exist_ok=True)

        models = {corner: os.path.join(args.views, f"{top}_{corner}.lib") for corner in args.corners}
        model_pins = {corner: read_model(path, top)[0] for corner, path in models.items()}

        if args.only != "timing":
            print("LAYOUT")
            problems += compare_layout(os.path.join(args.views, f"{top}.lef"), args.gds,
                                       os.path.join(PLATFORM, "sg13g2.map"), top, model_pins)
        if args.only != "layout":
            for corner in args.corners:
                print(f"TIMING {corner}")
                figures = measure(corner, args, args.out)
                mode = os.path.splitext(os.path.basename(args.sdc))[0]
                problems += compare_worst(corner, mode, figures, os.path.join(args.signoff, "report.json"))
                problems += compare_timing(corner, models[corner], figures, top, args.out)
    except CheckError as error:
        problems.append(str(error))

    for text in problems:
        print(f"FAIL {text}")
    print(f"runtime {time.time() - started:.0f} s")
    not_run = [f"{corner} corner" for corner in CORNERS if corner not in args.corners]
    not_run += {"timing": ["layout"], "layout": ["timing"]}.get(args.only, [])
    if problems:
        print(f"VIEW CHECK FAIL ({len(problems)} problems)")
        return 1
    if not_run:
        print(f"VIEW CHECK PARTIAL (not run: {', '.join(not_run)})")
        return 0
    print("VIEW CHECK PASS")
    return 0

if __name__ == "__main__":
    sys.exit(main())
