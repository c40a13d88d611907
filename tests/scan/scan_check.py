#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.dirname(os.path.abspath(__file__))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
STDCELL_LIB = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
SRAM_VERILOG = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
SRAM_MODELS = [
    "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x48_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]

# Cells that the scan path may pass through, with their input, output and
# whether they invert. Hold repair puts buffers and delay cells on shift paths.
PASS_CELLS = [
    (re.compile(r"sg13g2_(buf|dlygate)\w*$"), "A", "X", False),
    (re.compile(r"sg13g2_inv_\w+$"), "A", "Y", True),
]

REPORT_LINE = re.compile(
    r"^chain\s+(\d+)\s+(\S+)\s+(\d+)\s+flip-flops\s+first\s+(\S+)\s+last\s+(\S+)\s*$")
LISTING_LINE = re.compile(r"^chain\s+(\d+)\s+(\S+)\s+(\d+)\s*$")


class CheckError(Exception):
    pass


def display(name):
    return name.replace("\\", "").replace("/", ".")


# CHAIN REPORT
# Either the summary with each chain's ends, or the listing of every member
# in shift order, which is then compared in full.
def read_report(path, chain_count):
    if not os.path.isfile(path):
        raise CheckError(f"chain report {path} is missing")
    chains = {}
    current = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if not line.strip():
                continue
            summary = REPORT_LINE.match(line)
            listing = LISTING_LINE.match(line)
            if summary or listing:
                match = summary or listing
                index = int(match.group(1))
                if index in chains:
                    raise CheckError(f"{path}:{number}: chain {index} listed twice")
                current = chains[index] = {"clock": match.group(2), "length": int(match.group(3))}
                if summary:
                    current["first"] = display(match.group(4))
                    current["last"] = display(match.group(5))
                    current = None
                else:
                    current["members"] = []
            elif current is not None and line[0].isspace() and len(line.split()) == 1:
                current["members"].append(display(line.strip()))
            else:
                raise CheckError(f"{path}:{number}: unparsed line: {line.rstrip()}")
    if sorted(chains) != list(range(chain_count)):
        raise CheckError(f"{path} lists chains {sorted(chains)}, not 0 to {chain_count - 1}")
    for index, chain in chains.items():
        if "members" in chain:
            if len(chain["members"]) != chain["length"]:
                raise CheckError(f"{path}: chain {index} lists {len(chain['members'])} members, "
                                 f"not {chain['length']}")
            chain["first"] = chain["members"][0] if chain["members"] else None
            chain["last"] = chain["members"][-1] if chain["members"] else None
    return chains


# CELL MODELS
# Yosys writes a model of every cell that has a Liberty function. The clock
# gate has none, so its model is kept beside this script.
def write_cell_models(work):
    path = os.path.join(work, "cells_liberty.v")
    command = ["yosys", "-q", "-p",
               f"read_liberty -ignore_miss_func {STDCELL_LIB}; write_verilog -noattr {path}"]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(path):
        raise CheckError("yosys could not write the cell models:\n" + result.stdout + result.stderr)
    return path


DECLARATION = re.compile(r"\b(input|output|inout)\b((?:(?!\b(?:input|output|inout)\b)[^;)])*)")


def read_directions(paths):
    directions = {}
    for path in paths:
        with open(path) as source:
            text = re.sub(r"//[^\n]*", "", source.read())
        for module, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = directions.setdefault(module, {})
            for kind, names in re.findall(DECLARATION, body):
                names = re.sub(r"\[[^\]]*\]|\b(wire|reg|logic)\b", " ", names)
                for name in names.replace(",", " ").split():
                    pins[name] = kind
    return directions


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokenize(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


class Netlist:
    def __init__(self, path, top):
        self.ports = {}
        self.instances = {}
        self.assigns = []
        tokens = tokenize(path)
        position = 0
        found = False
        while position < len(tokens):
            if tokens[position] == "module" and tokens[position + 1] == top:
                found = True
                position = self.read_module(tokens, position + 2)
                break
            position += 1
        if not found:
            raise CheckError(f"module {top} not found in {path}")

    # A net is named as written, so an escaped name keeps its backslash
    # and differs from a bit of a bus with the same spelling.
    @staticmethod
    def read_reference(tokens, position):
        name = tokens[position]
        position += 1
        if tokens[position] == "[" and not name.startswith("\\"):
            end = tokens.index("]", position)
            name += "[" + "".join(tokens[position + 1:end]) + "]"
            position = end + 1
        return name, position

    def read_expression(self, tokens, position):
        if tokens[position] != "{":
            name, position = self.read_reference(tokens, position)
            return [name], position
        names = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            name, position = self.read_reference(tokens, position)
            names.append(name)
        return names, position + 1

    def read_module(self, tokens, position):
        position = tokens.index(";", position) + 1
        while tokens[position] != "endmodule":
            word = tokens[position]
            if word in ("input", "output", "inout"):
                end = tokens.index(";", position)
                declaration = tokens[position + 1:end]
                width = None
                if declaration[0] == "[":
                    width = (int(declaration[1]), int(declaration[3]))
                    declaration = declaration[5:]
                for name in declaration:
                    if name == ",":
                        continue
                    if width is None:
                        self.ports[name] = word
                    else:
                        low, high = min(width), max(width)
                        for bit in range(low, high + 1):
                            self.ports[f"{name}[{bit}]"] = word
                position = end + 1
            elif word == "wire":
                position = tokens.index(";", position) + 1
            elif word == "assign":
                target, position = self.read_reference(tokens, position + 1)
                if tokens[position] != "=":
                    raise CheckError(f"unparsed assign to {target}")
                source, position = self.read_reference(tokens, position + 1)
                if tokens[position] != ";":
                    raise CheckError(f"unparsed assign to {target}")
                self.assigns.append((target, source))
                position += 1
            else:
                cell = word
                name = tokens[position + 1]
                position += 2
                if tokens[position] != "(":
                    raise CheckError(f"unparsed statement at {cell} {name}")
                position += 1
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    if tokens[position] != ".":
                        raise CheckError(f"positional connection on {name}")
                    pin = tokens[position + 1]
                    position += 3
                    if tokens[position] == ")":
                        pins[pin] = []
                    else:
                        pins[pin], position = self.read_expression(tokens, position)
                    position += 1
                position += 2
                self.instances[name] = (cell, pins)
        return position + 1

    def connect(self, directions):
        self.drivers = {}
        self.loads = {}
        for port, kind in self.ports.items():
            if kind == "input":
                self.drivers.setdefault(port, []).append(("port", port))
        for name, (cell, pins) in self.instances.items():
            if cell not in directions:
                raise CheckError(f"no model for cell {cell} of {display(name)}")
            for pin, nets in pins.items():
                kind = directions[cell].get(pin)
                if kind is None:
                    raise CheckError(f"cell {cell} has no pin {pin} ({display(name)})")
                for net in nets:
                    if kind == "output":
                        self.drivers.setdefault(net, []).append((name, pin))
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
        for target, source in self.assigns:
            self.drivers.setdefault(target, []).append(("assign", source))
            self.loads.setdefault(source, []).append(("assign", target))


# Verilator rejects an instance that has the name of a net, as the tie cells
# written by OpenROAD have. The simulated copy renames them.
INSTANCE_LINE = re.compile(r"^(\s*\w+\s+)(\\\S+|\w+)(\s*\()")


def simulation_copy(path, netlist, copy):
    nets = set(netlist.drivers) | set(netlist.loads)
    clashes = {name for name in netlist.instances if name in nets}
    with open(path) as source, open(copy, "w") as target:
        for line in source:
            match = INSTANCE_LINE.match(line)
            if match and match.group(2) in clashes:
                line = match.group(1) + match.group(2) + "_cell" + line[match.end(2):]
            target.write(line)


def pass_cell(cell):
    for pattern, input_pin, output_pin, inverting in PASS_CELLS:
        if pattern.match(cell):
            return input_pin, output_pin, inverting
    return None


# CHAIN TRACE
# From a net, the scan path runs through buffers, inverters and assigns to
# exactly one scan data input or scan output port. Functional fanout of the
# same net ends at other pins and is not followed.
def next_link(netlist, start, problems):
    frontier = [(start, False)]
    visited = {start}
    ends = []
    while frontier:
        net, inverted = frontier.pop()
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            problems.append(f"net {display(net)} has {len(drivers)} drivers")
        if net.startswith("scan_out[") and netlist.ports.get(net) == "output":
            ends.append(("port", net, inverted))
        for name, pin in netlist.loads.get(net, []):
            if name == "assign":
                following = [(pin, inverted)]
            else:
                cell, pins = netlist.instances[name]
                if pin == "SCD":
                    ends.append(("flop", name, inverted))
                    continue
                passing = pass_cell(cell)
                if passing is None or pin != passing[0]:
                    continue
                following = [(out, inverted ^ passing[2]) for out in pins.get(passing[1], [])]
            for item in following:
                if item[0] not in visited:
                    visited.add(item[0])
                    frontier.append(item)
    return ends


def clock_source(netlist, net, cache):
    seen = []
    while net not in cache:
        seen.append(net)
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1 or len(seen) > 256:
            source = None
            break
        name, pin = drivers[0]
        if name == "port":
            source = pin
            break
        if name == "assign":
            net = pin
            continue
        cell, pins = netlist.instances[name]
        passing = pass_cell(cell)
        if passing is not None:
            net = pins[passing[0]][0]
        elif pin == "GCLK":
            net = pins["CLK"][0]
        else:
            source = None
            break
    else:
        source = cache[net]
    for item in seen:
        cache[item] = source
    return source


def trace_chains(netlist, chain_count):
    scan_flops = {name for name, (cell, pins) in netlist.instances.items() if "SCD" in pins}
    chains = []
    problems = []
    placed = set()
    for index in range(chain_count):
        members = []
        inverted = False
        net = f"scan_in[{index}]"
        if netlist.ports.get(net) != "input":
            raise CheckError(f"port {net} is missing")
        while True:
            link_problems = []
            ends = next_link(netlist, net, link_problems)
            problems.extend(f"chain {index}: {text}" for text in link_problems)
            if len(ends) != 1:
                where = display(members[-1]) if members else f"scan_in[{index}]"
                found = ", ".join(display(end[1]) for end in ends[:4]) or "nothing"
                problems.append(f"chain {index}: the path after {where} reaches {found}")
                break
            kind, name, link_inverted = ends[0]
            inverted ^= link_inverted
            if kind == "port":
                if name != f"scan_out[{index}]":
                    problems.append(f"chain {index} ends at {name}")
                break
            if name in placed:
                problems.append(f"chain {index}: {display(name)} is reached a second time")
                break
            placed.add(name)
            members.append(name)
            net = netlist.instances[name][1]["Q"][0]
        chains.append({"members": members, "inverted": inverted})
    orphans = sorted(scan_flops - placed)
    if orphans:
        listing = ", ".join(display(name) for name in orphans[:5])
        problems.append(f"{len(orphans)} scan flip-flops on no chain, first {listing}")
    return chains, problems


def compare(report, chains, netlist):
    problems = []
    cache = {}
    for index, chain in enumerate(chains):
        members = chain["members"]
        expected = report[index]
        if len(members) != expected["length"]:
            problems.append(f"chain {index}: {len(members)} flip-flops in the netlist, "
                            f"{expected['length']} in the report")
        if members and display(members[0]) != expected["first"]:
            problems.append(f"chain {index}: first flip-flop {display(members[0])}, "
                            f"report {expected['first']}")
        if members and display(members[-1]) != expected["last"]:
            problems.append(f"chain {index}: last flip-flop {display(members[-1])}, "
                            f"report {expected['last']}")
        if "members" in expected:
            for position, (name, listed) in enumerate(zip(members, expected["members"])):
                if display(name) != listed:
                    problems.append(f"chain {index}: flip-flop {position} is {display(name)}, "
                                    f"report {listed}")
                    break
        foreign = []
        for name in members:
            clock = netlist.instances[name][1]["CLK"][0]
            source = clock_source(netlist, clock, cache)
            if source != expected["clock"]:
                foreign.append(f"{display(name)} ({source})")
        if foreign:
            problems.append(f"chain {index}: {len(foreign)} flip-flops not on {expected['clock']}, "
                            f"first {foreign[0]}")
    return problems


# SIMULATION
# The bench expects the lengths of the report, so a wrong report fails here
# as well as in the trace.
def simulate(args, work, netlist_copy, models, report, chains):
    table = os.path.join(work, "chains.mem")
    with open(table, "w") as listing:
        for index in sorted(report):
            listing.write(f"{report[index]['length']:x} {int(chains[index]['inverted']):x}\n")

    # The run takes about a second, so the C++ is built without optimization,
    # which is five times quicker.
    objects = os.path.join(work, "obj")
    command = [
        "verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--top-module", "scan_tb",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-MULTIDRIVEN",
        "--x-assign", "unique", "--x-initial", "unique", "-DFUNCTIONAL", f"-DDUT={args.top}",
        "--build-jobs", str(args.jobs), "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
        "--Mdir", objects, "-o", "scan_tb",
        os.path.join(HERE, "scan_tb.sv"), netlist_copy, *models,
    ]
    started = time.time()
    with open(os.path.join(work, "build.log"), "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"verilator passed its {args.timeout} s limit")
    print(f"build  {time.time() - started:.0f} s")
    if result.returncode != 0:
        raise CheckError(f"verilator failed, see {work}/build.log")

    started = time.time()
    command = [os.path.join(objects, "scan_tb"), f"+chains={table}", f"+seed={args.seed}",
               "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
    with open(os.path.join(work, "run.log"), "w") as log:
        try:
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                    text=True, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"simulation passed its {args.timeout} s limit")
        log.write(result.stdout)
    print(f"run    {time.time() - started:.0f} s")
    verdicts = []
    for line in result.stdout.splitlines():
        if line.startswith(("chain", "MISMATCH")):
            print("  " + line)
        if line.startswith("SCAN "):
            verdicts.append(line.strip())
    if result.returncode != 0 or len(verdicts) != 1 or verdicts[0] not in ("SCAN PASS", "SCAN FAIL"):
        raise CheckError(f"simulation ended without a verdict, see {work}/run.log")
    return verdicts[0] == "SCAN PASS"


# Seen to fail on a copy of the placed netlist in which two neighbouring
# flip-flops of chain 3 had their scan inputs exchanged. The trace found
# chain 3 one flip-flop short, with that flip-flop on no chain, and the shift
# simulation gave 1,555 mismatches on scan_out[3].
def main():
    parser = argparse.ArgumentParser(description="Shift simulation of every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the flow's chain report")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "scan_check"))
    parser.add_argument("--top", default="tamarack_eq")
    parser.add_argument("--count", type=int, default=8, help="scan chains in the specification")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for the build and for the run")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    sys.stdout.reconfigure(line_buffering=True)

    problems = []
    try:
        report = read_report(args.chains, args.count)
        if not os.path.isfile(args.netlist):
            raise CheckError(f"netlist {args.netlist} is missing")
        cells = write_cell_models(args.work)
        models = [cells, os.path.join(HERE, "clock_gate_model.v")]
        models += [os.path.join(SRAM_VERILOG, name) for name in SRAM_MODELS]

        started = time.time()
        netlist = Netlist(args.netlist, args.top)
        netlist.connect(read_directions(models))
        chains, problems = trace_chains(netlist, args.count)
        problems += compare(report, chains, netlist)
        print(f"trace  {time.time() - started:.0f} s, {sum(len(c['members']) for c in chains)} scan flip-flops")
        for index, chain in enumerate(chains):
            print(f"  chain {index}  {report[index]['clock']:8} {len(chain['members']):5} in the netlist, "
                  f"{report[index]['length']:5} in the report{'  inverted' if chain['inverted'] else ''}")
        if any("members" not in chain for chain in report.values()):
            print("NOTE the chain report gives only the ends of each chain, so the order between them is not compared")
        for text in problems:
            print(f"FAIL {text}")

        netlist_copy = os.path.join(args.work, "netlist.v")
        simulation_copy(args.netlist, netlist, netlist_copy)
        passed = simulate(args, args.work, netlist_copy, models, report, chains)
    except CheckError as error:
        print(f"FAIL {error}")
        print("SCAN CHECK FAIL")
        return 1

    if problems or not passed:
        print("SCAN CHECK FAIL")
        return 1
    print("SCAN CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
