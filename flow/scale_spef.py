#!/usr/bin/env python3
"""Copy a SPEF with every capacitance scaled, as the sign-off forms its corners.

Usage: flow/scale_spef.py FACTOR INPUT OUTPUT
"""

import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    factor = float(sys.argv[1])
    in_cap = False
    nets = 0
    with open(sys.argv[2]) as source, open(sys.argv[3], "w") as target:
        for line in source:
            if line.startswith("*D_NET"):
                name, total = line.split()[1:3]
                line = f"*D_NET {name} {float(total) * factor:g}\n"
                nets += 1
            elif line.startswith("*CAP"):
                in_cap = True
            elif line.startswith("*"):
                in_cap = False
            elif in_cap and line.strip():
                fields = line.split()
                fields[-1] = f"{float(fields[-1]) * factor:g}"
                line = " ".join(fields) + "\n"
            target.write(line)
    if nets == 0:
        sys.exit(f"no *D_NET in {sys.argv[2]}")
    print(f"{nets} nets scaled by {factor}")


if __name__ == "__main__":
    main()
