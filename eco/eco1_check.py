#!/usr/bin/env python3
# ==============================================================================
# eco1_check.py
# Markers of the ECO's rule check that the released database lacks
# ==============================================================================

"""Compare two reports of eco/eco1_check.tcl over the same region.

Usage: eco1_check.py RELEASED ECO

A marker is its type, layer, box and nets. A marker of the ECO's database
that the released one lacks, between two or more nets, is the ECO's fault:
each is printed and the script exits 1. A new marker on one net alone is
printed and not counted: the released block has such end-of-line markers
against a net's own pin shapes, which sign-off's routing check does not
judge. An unreadable line, a missing report or a marker without its box
exits 2."""

import re
import sys


def markers(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"ECO check: {error}")
        sys.exit(2)
    found = []
    current = None
    for line in lines:
        if line.startswith("violation type:"):
            if current is not None:
                print(f"ECO check: {path}: a marker without its box")
                sys.exit(2)
            current = [line.split(":", 1)[1].strip(), ()]
        elif line.strip().startswith("srcs:") and current is not None:
            current[1] = tuple(sorted(re.findall(r"net:(\S+)", line)))
        elif line.strip().startswith("bbox") and current is not None:
            box = re.match(r"\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$", line)
            if not box:
                print(f"ECO check: {path}: unparsed line: {line}")
                sys.exit(2)
            found.append((current[0], box.group(5), tuple(box.groups()[:4]), current[1]))
            current = None
        elif line.strip():
            print(f"ECO check: {path}: unparsed line: {line}")
            sys.exit(2)
    if current is not None:
        print(f"ECO check: {path}: a marker without its box")
        sys.exit(2)
    return found


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        sys.exit(2)
    released = set(markers(sys.argv[1]))
    result = markers(sys.argv[2])
    new = [marker for marker in result if marker not in released]
    faults = [marker for marker in new if len(marker[3]) > 1]
    single = [marker for marker in new if len(marker[3]) <= 1]
    for kind, marker in [("fault", m) for m in faults] + [("one net", m) for m in single]:
        kind_name, layer, box, nets = marker
        print(f"ECO check: {kind}: {kind_name} on {layer} at {' '.join(box)} um: {' '.join(nets)}")
    print(f"ECO check: released {len(released)} markers, ECO {len(result)}; "
          f"{len(faults)} new between nets, {len(single)} new on one net")
    sys.exit(1 if faults else 0)


main()
