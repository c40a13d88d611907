"""List every public name of each flip-flop's output, after the name that synthesis gives it.

A register that drives a port of its module takes the port's name in the
netlist when that name is the smaller one (a butterfly's stage3_bank0 is
u_solver.butterfly_bank0 there), so scripts that group registers by their RTL
name read this list.
"""

import json
import sys

from register_names import FLOP_TYPES, TEMPORARY, bit_names


def main():
    json_file, list_file, top = sys.argv[1:4]
    module = json.load(open(json_file))["modules"][top]
    names = bit_names(module)
    lines = []
    for cell in module["cells"].values():
        if cell["type"] not in FLOP_TYPES:
            continue
        candidates = sorted(name for name in names.get(cell["connections"]["Q"][0], []) if not TEMPORARY.match(name))
        if candidates:
            lines.append(" ".join([candidates[0] + cell["type"]] + candidates))
    if not lines:
        sys.exit(f"no flip-flop found in {json_file}")
    with open(list_file, "w") as listing:
        listing.write("\n".join(sorted(lines)) + "\n")
    print(f"{len(lines)} flip-flops listed in {list_file}")


if __name__ == "__main__":
    main()
