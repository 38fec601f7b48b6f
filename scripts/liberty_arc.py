#!/usr/bin/env python3
# ==============================================================================
# liberty_arc.py
# Clock-to-output of named output pins in the block's Liberty model
# ==============================================================================

"""Usage: liberty_arc.py LIB LOAD_FF PIN...

Prints, for each PIN, the later of cell_rise and cell_fall of its arc from
its related clock pin in the block's Liberty model (flow/timing_model.tcl
writes one-dimensional tables indexed by output load), interpolated linearly
at LOAD_FF. A pin without such an arc, a two-dimensional table or a load
outside the table's index stops the script with exit 1."""

import re
import sys


def tables(text, pin):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        start = text.find(f"pin({pin})")
    if start < 0:
        raise SystemExit(f"liberty_arc: no pin {pin}")
    depth = 0
    end = start
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                end = index
                break
    body = text[start:end]
    related = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', body)
    if not related:
        raise SystemExit(f"liberty_arc: {pin} has no timing arc")
    found = {}
    for kind in ("cell_rise", "cell_fall"):
        table = re.search(kind + r'\([^)]*\)\s*\{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\);\s*\}', body)
        if not table:
            raise SystemExit(f"liberty_arc: {pin}: no one-dimensional {kind} table")
        found[kind] = ([float(v) for v in table.group(1).split(",")], [float(v) for v in table.group(2).split(",")])
    return related.group(1).strip(), found


def at(index, values, load):
    if not index[0] <= load <= index[-1]:
        raise SystemExit(f"liberty_arc: load {load} fF outside the table's {index[0]} to {index[-1]} fF")
    for (x0, y0), (x1, y1) in zip(zip(index, values), zip(index[1:], values[1:])):
        if x0 <= load <= x1:
            return y0 + (y1 - y0) * (load - x0) / (x1 - x0)
    raise SystemExit("liberty_arc: interpolation failed")


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    with open(sys.argv[1]) as handle:
        text = handle.read()
    load = float(sys.argv[2])
    for pin in sys.argv[3:]:
        clock, found = tables(text, pin)
        rise = at(*found["cell_rise"], load)
        fall = at(*found["cell_fall"], load)
        print(f"{pin}: {clock} to output {max(rise, fall):.1f} ps at {load:g} fF (rise {rise:.1f}, fall {fall:.1f})")


main()
