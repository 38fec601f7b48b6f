# ==============================================================================
# eco1_route.py
# Router session of ECO 1: only the changed nets and their nearest neighbours
# ==============================================================================

# Run by eco/eco1.tcl as: openroad -python -threads N -exit eco/eco1_route.py,
# once for each attempt, with
#   ECO_ROUTE_DB      the edited database (changed nets without wires)
#   ECO_ROUTE_OUTPUT  the routed database to write
#   ECO_ROUTE_DRC     the router's marker report
#   ECO_ROUTE_FREE    file of further nets to reroute, one a line
#   ECO_ROUTE_FREED   file written with every rerouted net
#   ECO_ROUTE_NEXT    file written with the nets beside the markers
#   ECO_ROUTE_MARGIN  neighbourhood of a marker, in um
#   ECO_ROUTE_REGION_MARGIN margin of the router's region around the
#                     rerouted nets, in um
#   ECO_ROUTE_END_ITER the router's last iteration
#   ECO_ROUTE_THREADS the thread count
#   ECO_ROUTE_REGION_OUT file written with the region, in database units
# and optionally
#   ECO_ROUTE_CELLS and ECO_ROUTE_CELL_MARGIN: a file of the new cells' names,
#   one a line, and a neighbourhood in um; nets with a wire on M1 to M3 within
#   it are rerouted too
#
# A detailed route of a routed block reroutes every net in its first pass.
# Here the router works on a scratch copy of the edited database in which
# every routed net that is not to be rerouted is a special net whose wires
# are its routed shapes, which the router keeps as they are and routes
# around, and which is cut down to the region of the rerouted nets (see
# below). The nets rerouted are the nets without a wire (those whose pins the
# ECO changed), those that ECO_ROUTE_FREE lists and, if asked, those near the
# new cells; clock nets are never rerouted. Their new wires are then copied
# into an untouched copy of the edited database, which is written. The held
# nets with a shape within the margin of a marker, or named by one, are
# written to ECO_ROUTE_NEXT for the next attempt.
#
# The held nets' shapes are written with the shape type STRIPE, not NONE. The
# router reads a special net's box of shape type NONE as a path whose ends
# extend by half its width beyond the box, so a held line end looked 9 nm
# longer on M2 and M3 than drawn. A rerouted end beside it then looked like a
# parallel run at the ordinary spacing, while the drawn corners lay under the
# 0.020 um corner-to-corner spacing: run 08's 16 faults. With any other shape
# type the router reads the box as drawn and keeps corner spacing to it
# (runs/09_release_1_1_1.rst, section 2).
#
# The result is checked by eco/eco1.tcl with every net regular, as sign-off
# checks it, over the router's region (ECO_ROUTE_REGION_OUT).

import os
import re
import sys
import time

import odb
from openroad import Design, Tech

LOWER_LAYERS = {"M1", "V1", "M2", "V2", "M3"}


def fail(message):
    print(f"ECO route: {message}", flush=True)
    sys.exit(1)


def read_names(path):
    if not path:
        return []
    if not os.path.exists(path):
        fail(f"no file {path}")
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def env(name):
    if name not in os.environ:
        fail(f"{name} is not set")
    return os.environ[name]


def wire_shapes(wire, layers_by_id):
    """Every routed shape of a wire as (layer name, via or None, box).

    Segments and vias come from the path iterator; the patches (RECT entries),
    which it leaves out, from the wire's own entries. A patch is taken only
    where it directly follows a path's first point, the only place the router
    writes one; any other place stops the run."""
    shapes = []
    path_itr = odb.dbWirePathItr()
    path_itr.begin(wire)
    path = odb.dbWirePath()
    while path_itr.getNextPath(path):
        path_shape = odb.dbWirePathShape()
        while path_itr.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                if via is None:
                    fail(f"{wire.getNet().getName()}: a via shape without a via")
                box = via.getBBox()
                origin = (shape.xMin() - box.xMin(), shape.yMin() - box.yMin())
                shapes.append((via, origin, (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()),
                               via.getName()))
            else:
                layer = shape.getTechLayer()
                shapes.append((layer, None, (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()),
                               layer.getName()))
    # Raw entries: opcode in the low five bits; 0 path (data: layer id),
    # 4 x, 5 y, 11 operand, 12 property, 14 rect (data dx1; then dy1 dx2 dy2).
    entries = wire.length()
    index = 0
    context = []
    layer = None
    x = y = None
    while index < entries:
        opcode = wire.getOpcode(index) & 0x1F
        data = wire.getData(index)
        if opcode == 0:
            layer = layers_by_id.get(data)
            if layer is None:
                fail(f"{wire.getNet().getName()}: path on unknown layer id {data}")
            context = ["path"]
        elif opcode == 4:
            x = data
            context.append("x")
        elif opcode == 5:
            y = data
            context.append("y")
        elif opcode in (12, 16, 17):
            pass
        elif opcode == 14:
            if context != ["path", "x", "y"] or index + 3 >= entries:
                fail(f"{wire.getNet().getName()}: a patch after {context}, which this script does not read")
            operands = []
            for offset in (1, 2, 3):
                if wire.getOpcode(index + offset) & 0x1F != 11:
                    fail(f"{wire.getNet().getName()}: a patch without its operands")
                operands.append(wire.getData(index + offset))
            dx1, dy1, dx2, dy2 = data, *operands
            shapes.append((layer, None, (x + dx1, y + dy1, x + dx2, y + dy2), layer.getName()))
            index += 3
            context = ["rect"]
        else:
            context.append(str(opcode))
        index += 1
    return shapes


def raw_entries(wire):
    return [(wire.getOpcode(index), wire.getData(index)) for index in range(wire.length())]


def overlaps(box, windows):
    x1, y1, x2, y2 = box
    for wx1, wy1, wx2, wy2 in windows:
        if x1 < wx2 and x2 > wx1 and y1 < wy2 and y2 > wy1:
            return True
    return False


def main():
    start = time.time()
    tech = Tech()
    design = Design(tech)
    # The router takes its thread count from the session's, which -threads
    # alone does not set here.
    threads = int(env("ECO_ROUTE_THREADS"))
    design.evalTclString(f"set_thread_count {threads}")
    design.readDb(env("ECO_ROUTE_DB"))
    block = design.getBlock()
    db_tech = block.getDb().getTech()
    layers_by_id = {layer.getId(): layer for layer in db_tech.getLayers()}
    dbu = block.getDbUnitsPerMicron()
    margin = round(float(env("ECO_ROUTE_MARGIN")) * dbu)
    region_margin = round(float(env("ECO_ROUTE_REGION_MARGIN")) * dbu)

    windows = []
    if os.environ.get("ECO_ROUTE_CELL_MARGIN"):
        cell_margin = round(float(os.environ["ECO_ROUTE_CELL_MARGIN"]) * dbu)
        for name in read_names(env("ECO_ROUTE_CELLS")):
            inst = block.findInst(name)
            if inst is None:
                fail(f"no new cell {name}")
            box = inst.getBBox()
            windows.append((box.xMin() - cell_margin, box.yMin() - cell_margin,
                            box.xMax() + cell_margin, box.yMax() + cell_margin))
        if not windows:
            fail("no new cells are named")
    listed = set(read_names(os.environ.get("ECO_ROUTE_FREE", "")))
    missing = [name for name in listed if block.findNet(name) is None]
    if missing:
        fail(f"nets to reroute not in the database: {' '.join(sorted(missing))}")

    # ---------------------------------------------------------------- nets

    freed = []
    held = {}
    held_shapes = {}
    clock_kept = 0
    for net in block.getNets():
        if net.isSpecial():
            continue
        name = net.getName()
        wire = net.getWire()
        if wire is None:
            if len(net.getITerms()) + len(net.getBTerms()) > 1:
                if not net.getGuides():
                    fail(f"net {name} has neither a wire nor a guide")
                freed.append(name)
            continue
        shapes = wire_shapes(wire, layers_by_id)
        is_clock = net.getSigType() == "CLOCK"
        near = bool(windows) and any(shape[3] in LOWER_LAYERS or shape[3].startswith(("VIA12", "VIA23"))
                                     for shape in shapes if overlaps(shape[2], windows))
        if (name in listed or near) and not is_clock:
            odb.dbWire_destroy(wire)
            freed.append(name)
            continue
        if (name in listed or near) and is_clock:
            clock_kept += 1
        held[name] = (wire, shapes)
        held_shapes[name] = [shape[2] for shape in shapes]
    if not freed:
        fail("no net to route")

    # ---------------------------------------------------------------- region

    # The router's passes walk the whole die, and each of their windows loads
    # every shape in it, so their time follows the block's size whatever the
    # number of nets routed. The router therefore works on a scratch copy cut
    # down to a region: the rerouted nets' guides and pins, grown by
    # ECO_ROUTE_REGION_MARGIN. Cells wholly outside it are removed from the
    # copy, and the held nets and the supply nets keep only their shapes that
    # reach into it. The database written is a second, untouched copy of the
    # edited one, into which the rerouted nets' new wires are taken.
    boxes = []
    for name in freed:
        net = block.findNet(name)
        boxes.extend(guide.getBox() for guide in net.getGuides())
        boxes.extend(iterm.getBBox() for iterm in net.getITerms())
        boxes.extend(bterm.getBBox() for bterm in net.getBTerms())
    region = (min(box.xMin() for box in boxes) - region_margin, min(box.yMin() for box in boxes) - region_margin,
              max(box.xMax() for box in boxes) + region_margin, max(box.yMax() for box in boxes) + region_margin)
    with open(env("ECO_ROUTE_REGION_OUT"), "w") as handle:
        handle.write(" ".join(str(value) for value in region) + "\n")

    def inside(box):
        return overlaps((box.xMin(), box.yMin(), box.xMax(), box.yMax()), [region])

    # The release's access points stay in the database and would point at the
    # removed cells' pins, which stopped the router as it wrote its own
    # (signal 11 in updateDbAccessPoints); the copy drops them first.
    access_points = list(block.getAccessPoints())
    for access_point in access_points:
        odb.dbAccessPoint_destroy(access_point)
    removed = 0
    for inst in list(block.getInsts()):
        if not inside(inst.getBBox()):
            odb.dbInst_destroy(inst)
            removed += 1
    supply_removed = 0
    for net in block.getNets():
        if net.isSpecial():
            for swire in net.getSWires():
                for sbox in list(swire.getWires()):
                    if not inside(sbox):
                        odb.dbSBox_destroy(sbox)
                        supply_removed += 1
    print(f"ECO route: region {region[0] / dbu:.2f} {region[1] / dbu:.2f} {region[2] / dbu:.2f} "
          f"{region[3] / dbu:.2f} um; {removed} cells and {supply_removed} supply shapes outside it "
          f"left out of the router's copy, {len(access_points)} access points dropped", flush=True)

    # The held nets become special nets whose wires are their routed shapes in
    # the region. The router routes every net that has guides, special or
    # not, so their guides go too. The shape type STRIPE makes the router read
    # each box as drawn (see the top of this file).
    region_shapes = 0
    for name, (wire, shapes) in held.items():
        net = block.findNet(name)
        net.clearGuides()
        odb.dbWire_destroy(wire)
        swire = odb.dbSWire_create(net, "ROUTED")
        for target, origin, box, _ in shapes:
            if not overlaps(box, [region]):
                continue
            region_shapes += 1
            if origin is None:
                odb.dbSBox_create(swire, target, *box, "STRIPE")
            else:
                odb.dbSBox_create(swire, target, *origin, "STRIPE")
        net.setSpecial()
    print(f"ECO route: {len(freed)} nets to route, {len(held)} held as they are "
          f"({clock_kept} clock nets beside the new cells held), "
          f"{region_shapes} held shapes in the region, {time.time() - start:.0f} s", flush=True)

    # ---------------------------------------------------------------- route

    design.evalTclString(
        f"detailed_route -output_drc {env('ECO_ROUTE_DRC')} "
        f"-droute_end_iter {env('ECO_ROUTE_END_ITER')} -verbose 1")

    # ---------------------------------------------------------------- copy back

    # Wires are copied entry by entry. Both copies come from one file, so a
    # technology via has the same id in both; a via of the block's own, or a
    # reference to a pin, would not, and stops the run.
    keep_db = odb.dbDatabase.create()
    odb.read_db(keep_db, env("ECO_ROUTE_DB"))
    keep = keep_db.getChip().getBlock()
    for name in freed:
        wire = block.findNet(name).getWire()
        if wire is None:
            fail(f"the router left net {name} unrouted")
        entries = raw_entries(wire)
        if any(opcode & 0x1F in (7, 9, 10) for opcode, _ in entries):
            fail(f"net {name}: the routed wire has a block via or a pin reference")
        target = keep.findNet(name)
        if target.getWire() is not None:
            odb.dbWire_destroy(target.getWire())
        copy = odb.dbWire_create(target)
        copy.append(wire)
        if raw_entries(copy) != entries:
            fail(f"net {name}: the copied wire differs from the routed one")

    # ---------------------------------------------------------------- markers

    # The nets beside each marker, and those that it names, go into the next
    # attempt.
    markers = []
    with open(env("ECO_ROUTE_DRC")) as handle:
        lines = handle.read().splitlines()
    sources = set()
    for line in lines:
        if line.startswith("violation type:"):
            markers.append(None)
        elif line.strip().startswith("srcs:"):
            sources.update(re.findall(r"net:(\S+)", line))
        elif line.strip().startswith("bbox"):
            found = re.match(r"\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", line)
            if not found or not markers or markers[-1] is not None:
                fail(f"unparsed marker line: {line}")
            x1, y1, x2, y2 = (round(float(v) * dbu) for v in found.groups()[:4])
            markers[-1] = (x1 - margin, y1 - margin, x2 + margin, y2 + margin)
        elif line.strip():
            fail(f"unparsed marker line: {line}")
    if None in markers:
        fail("a marker without its box")
    beside = set()
    for name, boxes in held_shapes.items():
        if block.findNet(name).getSigType() == "CLOCK":
            continue
        if name in sources or any(overlaps(box, markers) for box in boxes):
            beside.add(name)
    with open(env("ECO_ROUTE_NEXT"), "w") as handle:
        handle.writelines(f"{name}\n" for name in sorted(beside))
    with open(env("ECO_ROUTE_FREED"), "w") as handle:
        handle.writelines(f"{name}\n" for name in sorted(freed))
    print(f"ECO route: {len(markers)} markers, {len(beside)} held nets beside them, "
          f"{time.time() - start:.0f} s", flush=True)
    odb.write_db(keep_db, env("ECO_ROUTE_OUTPUT"))


main()
