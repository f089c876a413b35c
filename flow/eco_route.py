# Detailed routing of an ECO: only the nets that the ECO script left without wires are routed, and
# every other wire stays exactly where it was.
#
# Run by make after flow/eco.tcl, with `openroad -python`. Input: ECO_EDIT_DB, the edited database
# in which each net that changed has lost its wires and has fresh guides, and every other net has its
# old wires and guides. Output: ECO_OUT_DB; ECO_DRC_REPORT, the router's list of violations; and
# ECO_REPORT, the rounds' figures. ECO_ROUTE_ROUNDS, the router's iteration limit in each
# round (20,40,64), may be set lower to try the stage quickly.
#
# On the full routed database the router, given the old wires as ordinary nets, walks the whole die
# in each of its first three passes (about 65 minutes each on 8 threads), rips up old nets near the
# new ones, and twice stopped with DRT-1231 on a pin of a net that had not changed. Here the old
# wires are held instead: each net that keeps its wires becomes, for the router's session only, a
# special net whose shapes (segments, vias and patches) are fixed, and its guides are set aside. The
# router then routes only the changed nets, against the old wires as fixed metal. Afterwards each
# held net gets its own wire and guides back, unchanged, and loses the copies.
import os
import shutil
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


class Holder:
    """Holds nets as fixed metal for the router and gives them their wires back."""

    def __init__(self, block):
        self.block = block
        self.decoder = odb.dbWireDecoder()
        self.path_itr = odb.dbWirePathItr()
        self.path = odb.dbWirePath()
        self.path_shape = odb.dbWirePathShape()
        self.held = {}  # net name: (net, its detached wire)
        self.guides = {}  # net name: its guides, kept aside while the net is held
        self.counts = {"box": 0, "via": 0}

    def hold(self, net):
        wire = net.getWire()
        shapes = wire_shapes(wire, self.decoder, self.path_itr, self.path, self.path_shape)
        swire = odb.dbSWire_create(net, "ROUTED")
        for shape in shapes:
            self.counts[shape[0]] += 1
            if shape[0] == "via":
                odb.dbSBox_create(swire, shape[1], shape[2], shape[3], "NONE")
            else:
                odb.dbSBox_create(swire, shape[1], *shape[2:], "NONE")
        # The router's track assignment lays tracks along every guide it finds.
        guides = save_guides(net)
        if guides:
            self.guides[net.getName()] = guides
        net.clearGuides()
        wire.detach()
        net.setSpecial()
        self.held[net.getName()] = (net, wire)

    def give_back(self, name):
        net, wire = self.held.pop(name)
        for swire in list(net.getSWires()):
            odb.dbSWire_destroy(swire)
        net.clearSpecial()
        wire.attach(net)
        return net

    def route_anew(self, name):
        """A held net gets its guides back and loses its wire, which is returned, to be routed from
        the start."""
        net = self.give_back(name)
        wire = net.getWire()
        wire.detach()
        restore_guides(net, self.guides.pop(name, []))
        return net, wire


def save_guides(net):
    return [(guide.getLayer(), guide.getViaLayer(), guide.getBox(), guide.isCongested(),
             guide.isConnectedToTerm(), guide.isJumper()) for guide in net.getGuides()]


def restore_guides(net, guides):
    """Guides as they were, with the flags that tell the router which of them reach a pin (without
    those the router stopped with DRT-0218, a guide not connected to the design)."""
    for layer, via_layer, box, congested, to_term, jumper in guides:
        guide = odb.dbGuide.create(net, layer, via_layer, box, congested)
        guide.setIsConnectedToTerm(to_term)
        guide.setIsJumper(jumper)


def clear_pin_access(block):
    """Clears the database's record of pin access, so that the router computes it anew for every cell.

    The routed database records the access points that its router chose, and each cell's index into
    them; a new or resized cell has none. With that mixed record the router routed, then crashed
    while writing its access points back (a segmentation fault in dbITerm::setAccessPoint, on the A0
    database after 60 minutes of routing)."""
    masters = {}
    largest = -1
    for inst in block.getInsts():
        largest = max(largest, inst.getPinAccessIdx())
        masters[inst.getMaster().getName()] = inst.getMaster()
        inst.setPinAccessIdx(-1)
    for master in masters.values():
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                for index in range(largest + 1):
                    mpin.clearPinAccess(index)
    left = list(block.getAccessPoints())
    for point in left:
        odb.dbAccessPoint_destroy(point)
    log(f"pin access cleared: indices up to {largest} on {len(masters)} masters, {len(left)} access points left and destroyed")


def report_markers(path):
    """(violation count, names of the nets named by the router's violations) from its report."""
    if not os.path.exists(path):
        raise RuntimeError(f"the router wrote no violation report ({path})")
    count = 0
    nets = set()
    with open(path) as channel:
        for line in channel:
            line = line.strip()
            if line.startswith("violation type"):
                count += 1
            elif line.startswith("srcs:"):
                nets.update(word[4:] for word in line.split()[1:] if word.startswith("net:"))
    return count, nets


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
    design.evalTclString(f"set_thread_count {threads}")

    started = time.time()
    holder = Holder(block)
    to_route = []
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        if net.getWire() is not None:
            holder.hold(net)
        elif net.getGuides():
            to_route.append(net.getName())
    log(f"{len(holder.held)} nets held as fixed metal ({holder.counts['box']} boxes, "
        f"{holder.counts['via']} vias), {len(to_route)} nets to route, in {time.time() - started:.0f} s")
    if not to_route:
        raise RuntimeError("no net to route: the ECO script left every net with its wires")

    # In rounds. Where the router cannot clear a violation against held metal, the nets that the
    # violation names (held or just routed) are routed from the start in the next round, and every
    # other net that this stage routed is held in its turn. On the A0 database the first round stood
    # at 8 violations from its fifth iteration on. A later round that leaves a net without wires is
    # undone: its nets get back the wires they had before it, with the earlier round's violations.
    rounds = [int(value) for value in os.environ.get("ECO_ROUTE_ROUNDS", "20,40,64").split(",")]
    routed = set()  # nets routed by a round that stands
    own_guides = {name: save_guides(block.findNet(name)) for name in to_route}
    lines = []
    before = {}  # net name: its wire before this round, for nets routed again in a later round
    for number, iterations in enumerate(rounds, start=1):
        clear_pin_access(block)
        design.evalTclString(
            f"detailed_route -output_drc {drc_report} -droute_end_iter {iterations} -verbose 1")
        missing = [name for name in to_route if block.findNet(name).getWire() is None]
        if missing and number == 1:
            raise RuntimeError(f"{len(missing)} nets left without wires: {' '.join(missing[:10])}")
        if missing:
            lines.append(f"round {number}: {len(missing)} of {len(to_route)} nets left without wires "
                         f"({' '.join(missing[:10])}); the round is undone")
            log(lines[-1])
            for name in to_route:
                net = block.findNet(name)
                if net.getWire() is not None:
                    odb.dbWire_destroy(net.getWire())
                before[name].attach(net)
            shutil.copyfile(f"{drc_report}.round{number - 1}", drc_report)
            break
        routed.update(to_route)
        for wire in before.values():  # the round succeeded: the wires it replaced go
            odb.dbWire_destroy(wire)
        before = {}
        shutil.copyfile(drc_report, f"{drc_report}.round{number}")
        violations, named = report_markers(drc_report)
        unknown = sorted(name for name in named if block.findNet(name) is None)
        if unknown:
            log(f"names in the violation report that are no net of the block: {' '.join(unknown[:20])}")
        named = sorted(name for name in named if block.findNet(name) is not None
                       and block.findNet(name).getSigType() not in ("POWER", "GROUND"))
        lines.append(f"round {number}: {len(to_route)} nets routed, {violations} violations")
        log(lines[-1])
        if violations == 0 or number == len(rounds) or not named:
            break
        again = []
        before = {}
        for name in named:
            net = block.findNet(name)
            if name in holder.held:
                net, wire = holder.route_anew(name)
            else:
                wire = net.getWire()
                wire.detach()
                if not net.getGuides():
                    restore_guides(net, own_guides[name])
            before[name] = wire
            again.append(name)
        for name in to_route:
            if name not in again:
                holder.hold(block.findNet(name))
        to_route = again
        log(f"round {number + 1} routes from the start the {len(again)} nets named by the violations: "
            f"{' '.join(again[:20])}")
    violations, _ = report_markers(drc_report)

    # Each held net gets its own wire back and loses the copies.
    for name in list(holder.held):
        holder.give_back(name)
    for name, guides in holder.guides.items():
        net = block.findNet(name)
        net.clearGuides()
        restore_guides(net, guides)
    missing = [name for name in routed if block.findNet(name).getWire() is None]
    if missing:
        raise RuntimeError(f"{len(missing)} nets left without wires: {' '.join(missing[:10])}")
    log(f"held wires restored; {len(routed)} nets routed in {len(lines)} rounds, {violations} violations")
    with open(os.environ["ECO_REPORT"], "w") as channel:
        channel.write("detailed route of the ECO, with every other net held:\n" + "\n".join(lines) + "\n"
                      f"{len(routed)} nets routed, {violations} violations\n")
    design.writeDb(out_db)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:  # a failed stage must not leave a database behind
        print(f"[eco_route] ERROR: {error}", flush=True)
        sys.exit(1)
