import os
import re
import sys

import odb
from openroad import Design, Tech

build = os.environ["BUILD_DIR"]
start_path = os.environ["ECO_START"]
access_path = os.path.join(build, "eco_access.txt")


def wire_shapes(net):
    wire = net.getWire()
    if wire is None:
        return []
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                shapes.append(("via", via.getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
            else:
                shapes.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return sorted(shapes)


# the wire's own encoding also holds the router's patches, which the path iterator skips
def wire_code(net):
    wire = net.getWire()
    if wire is None:
        return []
    return [(wire.getOpcode(index), wire.getData(index)) for index in range(wire.length())]


def clock_wiring(block):
    return {net.getName(): (wire_shapes(net), wire_code(net)) for net in block.getNets() if net.getSigType() == "CLOCK"}


tech = Tech()
design = Design(tech)
design.readDb(os.path.join(build, "eco_edited.odb"))
block = design.getBlock()
# the router's thread count is set in the session, since the command line's does not reach it from Python
design.evalTclString(f"set_thread_count {os.environ.get('LAYOUT_THREADS', '12')}")
design.evalTclString("set_routing_layers -signal M2-M7 -clock M5-M7")

# nets whose kept pins lost their access points in an earlier attempt (DRT-1231) lose their wires too; each message must name a net, a pin or a cell, and a clock net among them stops the stage
def access_nets(word):
    net = block.findNet(word)
    if net is not None:
        return [net]
    if "/" in word:
        inst = block.findInst(word.rsplit("/", 1)[0])
        if inst is not None:
            iterm = inst.findITerm(word.rsplit("/", 1)[1])
            if iterm is not None and iterm.getNet() is not None:
                return [iterm.getNet()]
    inst = block.findInst(word)
    if inst is not None:
        return [iterm.getNet() for iterm in inst.getITerms()
                if iterm.getNet() is not None and iterm.getNet().getSigType() not in ("POWER", "GROUND")]
    return []


if os.path.exists(access_path):
    for message in open(access_path).read().splitlines():
        nets = [net for word in re.findall(r"[^\s()',]+", message) for net in access_nets(word.rstrip(".:"))]
        if not nets:
            sys.exit(f"eco route: no net, pin or cell in '{message}'")
        for net in nets:
            if net.getSigType() == "CLOCK":
                sys.exit(f"eco route: the clock net {net.getName()} has a pin without access")
            if net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
                print(f"eco route: wires of {net.getName()} removed for pin access")

unrouted = [net.getName() for net in block.getNets()
            if net.getSigType() not in ("POWER", "GROUND") and not net.isSpecial()
            and len(net.getITerms()) + len(net.getBTerms()) >= 2 and net.getWire() is None]
print(f"eco route: {len(unrouted)} nets to route")
design.evalTclString(f"detailed_route -output_drc {build}/eco_drc.rpt -verbose 1")
design.evalTclString(f"puts \"eco route: [drt::detailed_route_num_drvs] drc markers after detailed route\"")

# every signal net with two pins or more carries a wire
unrouted = [net.getName() for net in block.getNets()
            if net.getSigType() not in ("POWER", "GROUND") and not net.isSpecial()
            and len(net.getITerms()) + len(net.getBTerms()) >= 2 and net.getWire() is None]
if unrouted:
    sys.exit(f"eco route: {len(unrouted)} nets have no wires, first {unrouted[0]}")

# the router can move untouched wires, clock nets among them, and a metal-only change keeps the released clock tree, so every clock net must keep its wiring shape for shape
start_db = odb.dbDatabase.create()
odb.read_db(start_db, start_path)
released = clock_wiring(start_db.getChip().getBlock())
now = clock_wiring(block)
changed = sorted(name for name in set(released) | set(now) if released.get(name) != now.get(name))
if changed:
    encoding_only = sum(1 for name in changed if name in released and name in now and released[name][0] == now[name][0])
    sys.exit(f"eco route: {len(changed)} clock nets differ from the release's wiring, first {changed[0]}, {encoding_only} of them in patches or encoding only")
print(f"eco route: {len(now)} clock nets keep the release's wiring, {sum(len(shapes) for shapes, code in now.values())} shapes"
      f" and {sum(len(code) for shapes, code in now.values())} words of wire encoding")

design.writeDb(os.path.join(build, "eco_routed.odb"))
