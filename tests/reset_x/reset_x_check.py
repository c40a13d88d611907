#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(ROOT, "tests", "scan"))

import scan_check  # noqa: E402

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
STDCELL_VERILOG = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"


CheckError = scan_check.CheckError


def design_sources(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    with open(path) as source:
        design = json.load(source)
    files = [os.path.join(ROOT, name) for name in design["files"]]
    options = [f"-I{os.path.join(ROOT, folder)}" for folder in design.get("inc") or []]
    for name, value in (design.get("defines") or {}).items():
        options.append(f"-D{name}={value}")
    for name in files:
        if not os.path.isfile(name):
            raise CheckError(f"{name} is missing")
    return files, options


# The RTL takes the kit's model of the clock gate. Cells of a netlist take
# Yosys's models from the Liberty instead, whose flip-flops update by
# nonblocking assignment, because the kit's models lose bits behind a clock
# buffer in a simulation without delays. The clock gate then takes the model
# that the scan check uses.
def netlist_sources(args):
    netlist = scan_check.Netlist(args.netlist, args.top)
    cells = scan_check.write_cell_models(args.work)
    gate = os.path.join(ROOT, "tests", "scan", "clock_gate_model.v")
    sram = [os.path.join(scan_check.SRAM_VERILOG, name) for name in scan_check.SRAM_MODELS]
    netlist.connect(scan_check.read_directions([cells, gate, *sram]))
    copy = os.path.join(args.work, "netlist.v")
    scan_check.simulation_copy(args.netlist, netlist, copy)
    return [copy, cells, gate]


# Seen to fail on a copy of the RTL in which the eq_user pin register had no
# reset: eq_user was unknown in every sample of every run.
def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of the RTL or a netlist.")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("--netlist", help="simulate this netlist in place of the RTL")
    parser.add_argument("--top", default="tamarack_eq")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "reset_check"))
    parser.add_argument("--phases", default="0,3100,11700,17900",
                        help="clk_cfg phase against clk_core in ps, one run each")
    parser.add_argument("--core-cycles", type=int, default=400)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the build and for each run")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    sys.stdout.reconfigure(line_buffering=True)

    failed = False
    try:
        if args.netlist:
            if not os.path.isfile(args.netlist):
                raise CheckError(f"netlist {args.netlist} is missing")
            sources, options = netlist_sources(args), []
        else:
            sources, options = design_sources(args.design)
            # Read as a library, the kit's cell file gives only the clock gate
            sources += [f"{STDCELL_VERILOG}/sg13g2_udp.v", "-l", f"{STDCELL_VERILOG}/sg13g2_stdcell.v"]

        # BUILD
        sram = [os.path.join(scan_check.SRAM_VERILOG, name) for name in scan_check.SRAM_MODELS]
        image = os.path.join(args.work, "reset_x.vvp")
        command = ["iverilog", "-g2012", "-DFUNCTIONAL", f"-DDUT={args.top}", "-s", "reset_x_tb", "-o", image, *options,
                   os.path.join(HERE, "reset_x_tb.sv"), *sram, *sources]
        started = time.time()
        with open(os.path.join(args.work, "build.log"), "w") as log:
            try:
                result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
            except subprocess.TimeoutExpired:
                raise CheckError(f"iverilog passed its {args.timeout} s limit")
        print(f"build  {time.time() - started:.0f} s, {'netlist ' + args.netlist if args.netlist else 'RTL'}")
        if result.returncode != 0 or not os.path.isfile(image):
            raise CheckError(f"iverilog failed, see {args.work}/build.log")

        # RUNS
        for phase in args.phases.split(","):
            started = time.time()
            log_path = os.path.join(args.work, f"run_{phase}.log")
            command = ["vvp", "-n", image, f"+cfg_phase_ps={phase}", f"+core_cycles={args.core_cycles}"]
            try:
                result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                        text=True, timeout=args.timeout)
            except subprocess.TimeoutExpired:
                raise CheckError(f"run with clk_cfg phase {phase} ps passed its {args.timeout} s limit")
            with open(log_path, "w") as log:
                log.write(result.stdout)
            verdicts = [line.strip() for line in result.stdout.splitlines() if line.startswith("RESET X ")]
            if result.returncode != 0 or len(verdicts) != 1 or verdicts[0] not in ("RESET X PASS", "RESET X FAIL"):
                raise CheckError(f"run with clk_cfg phase {phase} ps ended without a verdict, see {log_path}")
            print(f"run    clk_cfg phase {phase} ps, {time.time() - started:.0f} s: {verdicts[0]}")
            for line in result.stdout.splitlines():
                if line.startswith(("UNKNOWN", "NO ACK", "reset", "samples", "registers")) or (
                        line.startswith("output") and not line.endswith(" 0 samples")):
                    print("  " + line)
            failed |= verdicts[0] != "RESET X PASS"
    except CheckError as error:
        print(f"FAIL {error}")
        print("RESET CHECK FAIL")
        return 1

    print("RESET CHECK FAIL" if failed else "RESET CHECK PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
