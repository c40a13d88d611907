"""Name every flip-flop after the smallest public name of the net it drives.

Reads a Yosys JSON netlist and writes a Yosys script of rename commands.
With --cells it names each flip-flop cell NAME<type>; with --nets it gives
the net that a cell named NAME<type> drives the name NAME, where no other net
has it.
"""

import json
import re
import sys

FLOP_TYPES = ("$_DFF_P_", "$_DFF_PN0_", "$_DFF_PN1_", "$_DFF_PP0_", "$_DFF_PP1_")
TEMPORARY = re.compile(r"_\d+_(\[\d+\])*$")


def bit_names(module):
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        width = len(net["bits"])
        offset = net.get("offset", 0)
        upto = net.get("upto", 0)
        for index, bit in enumerate(net["bits"]):
            if not isinstance(bit, int):
                continue
            number = offset + (width - 1 - index if upto else index)
            names.setdefault(bit, []).append(name if width == 1 and offset == 0 else f"{name}[{number}]")
    return names


def main():
    mode, json_file, script_file, top = sys.argv[1:5]
    module = json.load(open(json_file))["modules"][top]
    names = bit_names(module)
    lines = []
    if mode == "--cells":
        for cell_name, cell in sorted(module["cells"].items()):
            if cell["type"] not in FLOP_TYPES:
                continue
            candidates = [name for name in names.get(cell["connections"]["Q"][0], []) if not TEMPORARY.match(name)]
            if not candidates:
                continue
            lines.append(f"rename {escape(cell_name)} \\{min(candidates)}{cell['type']}")
    elif mode == "--nets":
        taken = set(module["netnames"])
        for cell_name, cell in sorted(module["cells"].items()):
            match = re.match(r"(.*)(\$_DFF_\w+_)$", cell_name)
            if not match or "Q" not in cell["connections"]:
                continue
            wanted = match.group(1)
            bit = cell["connections"]["Q"][0]
            if wanted in taken or wanted in names.get(bit, []):
                continue
            current = [name for name, net in module["netnames"].items() if net["bits"] == [bit]]
            if len(current) != 1 or current[0] in module["ports"]:
                continue
            lines.append(f"rename {escape(current[0])} \\{wanted}")
            taken.add(wanted)
    else:
        sys.exit(f"unknown mode {mode}")
    with open(script_file, "w") as script:
        script.write("\n".join([f"cd {top}"] + lines + ["cd .."]) + "\n")
    print(f"{len(lines)} renames written to {script_file}")


def escape(name):
    return name if name.startswith("$") else "\\" + name


if __name__ == "__main__":
    main()
