#!/usr/bin/env python3
# ============================================================================
# net_layers.py
# Routed length of named nets by layer
# ============================================================================
"""Usage: net_layers.py DEF NET...

Prints each net's routed wire length in um on each layer, from the
segments of its ROUTED and NEW statements in the DEF. Vias and patches
count nothing. A net that the DEF does not hold stops the script.
"""

import collections
import re
import sys

SEGMENT = re.compile(r"(?:ROUTED|NEW) (li1|met\d)(?: \d+)? \( (\S+) (\S+)(?: \S+)? \) \( (\S+) (\S+)")


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__.strip().splitlines()[0])
    path, names = sys.argv[1], sys.argv[2:]
    units = None
    bodies = {}
    current = None
    in_nets = False
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            if line.startswith("NETS"):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            if text.startswith("- "):
                current = text.split()[1] if text.split()[1] in names else None
                if current:
                    bodies[current] = []
            if current:
                bodies[current].append(text)
    if units is None:
        sys.exit(f"net_layers: no UNITS in {path}")
    missing = [name for name in names if name not in bodies]
    if missing:
        sys.exit(f"net_layers: {path} holds no net {' '.join(missing)}")

    for name in names:
        lengths = collections.Counter()
        for match in SEGMENT.finditer(" ".join(bodies[name])):
            layer, x0, y0, x1, y1 = match.groups()
            x0, y0 = int(x0), int(y0)
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            lengths[layer] += (abs(x1 - x0) + abs(y1 - y0)) / units
        print(name, {layer: round(length) for layer, length in sorted(lengths.items())},
              "total", round(sum(lengths.values())))


if __name__ == "__main__":
    main()
