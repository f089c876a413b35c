# Detailed routing of an ECO: only the nets that the ECO script left without wires are routed, and
# every other wire stays exactly where it was.
#
# Run by make after flow/eco.tcl, with `openroad -python`. Input: ECO_EDIT_DB, the edited database
# in which each net that changed has lost its wires and has fresh guides, and every other net has its
# old wires and no guides. Output: ECO_OUT_DB; ECO_DRC_REPORT, the router's list of violations; and a
# line appended to ECO_REPORT.
#
# On the full routed database the router, given the old wires as ordinary nets, walks the whole die
# in each of its first three passes (about 65 minutes each on 8 threads), rips up old nets near the
# new ones, and twice stopped with DRT-1231 on a pin of a net that had not changed. Here the old
# wires are held instead: each net that keeps its wires becomes, for the router's session only, a
# special net whose shapes (segments, vias and patches) are fixed. The router then routes only the
# changed nets, against the old wires as fixed metal. Afterwards each held net gets its own wire
# back, unchanged, and loses the copies.
import os
import sys
import time

import odb
from openroad import Design, Tech


def log(text):
    print(f"[eco_route] {text}", flush=True)


def patches(wire):
    """The wire's patches (RECT records) in the order the decoder meets them, as (dx1, dy1, dx2, dy2)
    relative to the last point. The decoder cannot return them to Python (getRect takes output
    arguments), so they are read from the raw records: opcode 14 carries dx1 and three operand
    records (opcode 11) carry dy1, dx2 and dy2."""
    found = []
    length = wire.length()
    for index in range(length):
        if wire.getOpcode(index) & 0x1F == 14:
            values = [wire.getData(index + k) for k in range(4)]
            if any(wire.getOpcode(index + k) & 0x1F != 11 for k in (1, 2, 3)):
                raise RuntimeError(f"unexpected patch record in {wire.getNet().getName()}")
            found.append(values)
    return found


def wire_shapes(wire, decoder, path_itr, path, path_shape):
    """Segments, vias and patches of one wire: ('box', layer, x1, y1, x2, y2) or ('via', via, x, y)."""
    shapes = []
    path_itr.begin(wire)
    while path_itr.getNextPath(path):
        while path_itr.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia()
                if via is None:
                    raise RuntimeError(f"block via in {wire.getNet().getName()}")
                x, y = shape.getViaXY()
                shapes.append(("via", via, x, y))
            else:
                box = shape.getBox()
                shapes.append(("box", shape.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    rects = patches(wire)
    if rects:
        decoder.begin(wire)
        point = None
        count = 0
        while True:
            op = decoder.next()
            if op == decoder.END_DECODE:
                break
            if op == decoder.POINT:
                point = decoder.getPoint()
            elif op == decoder.POINT_EXT:
                point = decoder.getPoint_ext()[:2]
            elif op == decoder.RECT:
                if point is None:
                    raise RuntimeError(f"patch without a point in {wire.getNet().getName()}")
                dx1, dy1, dx2, dy2 = rects[count]
                count += 1
                x, y = point[0], point[1]
                shapes.append(("box", decoder.getLayer(), x + dx1, y + dy1, x + dx2, y + dy2))
        if count != len(rects):
            raise RuntimeError(f"{wire.getNet().getName()}: {count} patches decoded, {len(rects)} recorded")
    return shapes


def main():
    edit_db = os.environ["ECO_EDIT_DB"]
    out_db = os.environ["ECO_OUT_DB"]
    drc_report = os.environ["ECO_DRC_REPORT"]
    os.environ["ECO_REPORT"]  # read before the long steps, so that a missing setting fails at once
    threads = int(os.environ.get("ECO_ROUTE_THREADS", "8"))

    tech = Tech()
    design = Design(tech)
    design.readDb(edit_db)
    block = design.getBlock()

    started = time.time()
    decoder = odb.dbWireDecoder()
    path_itr = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    held = []
    to_route = []
    counts = {"box": 0, "via": 0}
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            if net.getGuides():
                to_route.append(net.getName())
            continue
        shapes = wire_shapes(wire, decoder, path_itr, path, path_shape)
        swire = odb.dbSWire_create(net, "ROUTED")
        for shape in shapes:
            counts[shape[0]] += 1
            if shape[0] == "via":
                odb.dbSBox_create(swire, shape[1], shape[2], shape[3], "NONE")
            else:
                odb.dbSBox_create(swire, shape[1], *shape[2:], "NONE")
        wire.detach()
        net.setSpecial()
        held.append((net, wire))
    log(f"{len(held)} nets held as fixed metal ({counts['box']} boxes, {counts['via']} vias), "
        f"{len(to_route)} nets to route, in {time.time() - started:.0f} s")
    if not to_route:
        raise RuntimeError("no net to route: the ECO script left every net with its wires")

    design.evalTclString(f"set_thread_count {threads}")
    design.evalTclString(f"detailed_route -output_drc {drc_report} -droute_end_iter 64 -verbose 1")

    # Each held net gets its own wire back and loses the copies.
    for net, wire in held:
        for swire in list(net.getSWires()):
            odb.dbSWire_destroy(swire)
        net.clearSpecial()
        wire.attach(net)
    unrouted = [name for name in to_route if block.findNet(name).getWire() is None]
    if unrouted:
        raise RuntimeError(f"{len(unrouted)} nets left without wires: {' '.join(unrouted[:10])}")
    with open(drc_report) as channel:
        violations = sum(1 for line in channel if line.strip().startswith("violation type"))
    log(f"held wires restored on {len(held)} nets; {len(to_route)} nets routed, {violations} violations")
    with open(os.environ["ECO_REPORT"], "a") as channel:
        channel.write(f"\ndetailed route: {len(to_route)} nets routed with {len(held)} nets held, "
                      f"{violations} violations\n")
    design.writeDb(out_db)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:  # a failed stage must not leave a database behind
        print(f"[eco_route] ERROR: {error}", flush=True)
        sys.exit(1)
