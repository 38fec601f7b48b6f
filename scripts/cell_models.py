#!/usr/bin/env python3
# ==============================================================================
# cell_models.py
# LVT, SLVT and physical cells from the kit's RVT models
# ==============================================================================

import os
import re
import sys

# ------------------------------------------------------------------------------
# Arguments
# ------------------------------------------------------------------------------

if len(sys.argv) != 4:
    sys.exit("usage: cell_models.py NETLIST MODEL_DIR OUTPUT")
netlist_path, model_dir, output_path = sys.argv[1:]

# ------------------------------------------------------------------------------
# RVT models in the kit
# ------------------------------------------------------------------------------

module_pattern = re.compile(r"^module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^endmodule", re.M | re.S)
port_pattern = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)

models = {}
for name in sorted(os.listdir(model_dir)):
    if not name.startswith("asap7sc7p5t_") or not name.endswith(".v"):
        continue
    with open(os.path.join(model_dir, name)) as model_file:
        text = model_file.read()
    for match in module_pattern.finditer(text):
        ports = [port.strip() for port in match.group(2).split(",")]
        declarations = [f"{kind} {names.strip()};" for kind, names in port_pattern.findall(match.group(3))]
        models[match.group(1)] = (ports, declarations)

# ------------------------------------------------------------------------------
# Cells of the netlist
# ------------------------------------------------------------------------------

with open(netlist_path) as netlist_file:
    used = set(re.findall(r"\b(\w+_ASAP7_75t_(?:R|L|SL))\b", netlist_file.read()))

# Physical-only cells carry no logic, so an empty module serves for them.
physical = re.compile(r"^(TAPCELL|FILLER|DECAP)")

missing = []
wrappers = []
for cell in sorted(used):
    base, vt = cell.rsplit("_", 1)
    rvt = base + "_R"
    if physical.match(cell):
        wrappers.append(f"module {cell};\nendmodule\n")
        continue
    if vt == "R" and cell in models:
        continue
    if rvt not in models:
        missing.append(cell)
        continue
    ports, declarations = models[rvt]
    body = "\n".join("    " + line for line in declarations)
    wrappers.append(
        f"module {cell} ({', '.join(ports)});\n{body}\n"
        f"    {rvt} rvt_cell ({', '.join(ports)});\nendmodule\n"
    )

if missing:
    sys.exit("no kit model for: " + " ".join(missing))

with open(output_path, "w") as output_file:
    output_file.write("`timescale 1ns/10ps\n\n")
    output_file.write("\n".join(wrappers))

print(f"{len(used)} cell types, {len(wrappers)} wrappers in {output_path}")
