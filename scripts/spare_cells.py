#!/usr/bin/env python3
# usage: scripts/spare_cells.py DATABASE GLOBAL.odb [--placed PLACED.odb] [--eco]
import argparse
import collections
import os
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__), *sys.argv[1:]])

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from design_files import REPOSITORY, read_database

MINIMUM_CLUSTERS = 50
SPARE = re.compile(r"^spare_(\d+)_(\d+)_(\w+)$")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")
IDLE_GATE = "u_idle_gate.u_gate"
SHOWN = 3


def spare_table():
    path = os.path.join(REPOSITORY, "flow", "scripts", "spares.tcl")
    with open(path) as script:
        match = re.search(r"^set spare_cells \{\n(.*?)^\}", script.read(), re.MULTILINE | re.DOTALL)
    if not match:
        sys.exit(f"no spare_cells table in {path}")
    table = {}
    for line in match.group(1).splitlines():
        fields = re.fullmatch(r"\s*(\w+) (\w+) \{[\w ]*\}", line)
        if not fields:
            sys.exit(f"unparsed line in the spare_cells table of {path}: {line.strip()}")
        table[fields.group(1)] = fields.group(2)
    ties = [role for role, master in table.items() if master.startswith("TIELO")]
    flops = [role for role, master in table.items() if master.startswith("SDF")]
    if len(ties) != 1 or len(flops) != 1:
        sys.exit(f"the spare_cells table of {path} has {len(ties)} tie-low and {len(flops)} scan flop roles, not one each")
    return table, ties[0], flops[0]


def spares(block):
    found = {}
    for inst in block.getInsts():
        match = SPARE.match(inst.getName())
        if match:
            found[inst.getName()] = (f"spare_{match.group(1)}_{match.group(2)}", match.group(3), inst)
    return found


def driver(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()] + \
        [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]


# clock gates passed on the way up from a net, the port or cell where the walk stops, and whether a tap's free net was passed
def clock_walk(net):
    gates = []
    free = False
    seen = set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        free = free or net.getName().startswith("clock_free_")
        start = driver(net)
        if start is None:
            return gates, f"undriven net {net.getName()}", free
        if isinstance(start, odb.dbBTerm):
            return gates, start.getName(), free
        inst = start.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            gates.append(inst.getName())
            net = inst.findITerm("CLK").getNet()
            continue
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        if not PASS_THROUGH.match(master) or len(inputs) != 1:
            return gates, f"cell {inst.getName()} ({master})", free
        net = inputs[0].getNet()
    return gates, "an unconnected input" if net is None else f"a loop at {net.getName()}", free


# the domain that a spare flop's clock gives it, or why it gives none
def clock_domain(inst, tree_built):
    net = inst.findITerm("CLK").getNet()
    if net is None:
        return None, "clock unconnected"
    gates, root, free = clock_walk(net)
    if gates == [IDLE_GATE] and root == "clk_core":
        if tree_built and not free:
            return None, "below the idle gate but on no tap's free net"
        return "clk_core", ""
    if not gates and root == "clk_fabric":
        return "clk_fabric", ""
    if gates and gates[0] != IDLE_GATE:
        return None, f"behind {gates[0]}"
    if len(gates) > 1:
        return None, f"behind {' and '.join(gates)}"
    return None, f"clock from {root}" + (f" through {gates[0]}" if gates else " without the idle gate")


def scan_faults(inst):
    faults = []
    scan_in = inst.findITerm("SI").getNet()
    if scan_in is None or driver(scan_in) is None:
        faults.append("SI undriven")
    scan_out = inst.findITerm("QN").getNet()
    if scan_out is None or not loads(scan_out):
        faults.append("QN drives nothing")
    enable = inst.findITerm("SE").getNet()
    gates, root, _ = clock_walk(enable) if enable is not None else ([], "nothing", False)
    if gates or root != "scan_en":
        faults.append(f"SE from {root}")
    return faults


def location(inst):
    x, y = inst.getLocation()
    return f"({x / DBU:.3f}, {y / DBU:.3f}) {inst.getOrient()}"


parser = argparse.ArgumentParser(prog="spare_cells.py")
parser.add_argument("database")
parser.add_argument("reference")
parser.add_argument("--placed")
parser.add_argument("--eco", action="store_true")
arguments = parser.parse_args()
if arguments.eco and not arguments.placed:
    parser.error("--eco needs --placed with the release's final database")

table, TIE, FLOP = spare_table()
reference = read_database(arguments.reference)
block = read_database(arguments.database)
placed = read_database(arguments.placed) if arguments.placed else None
DBU = block.getDbUnitsPerMicron()
faults = collections.OrderedDict()


def fault(label, offender):
    faults.setdefault(label, []).append(offender)


# clusters as created
created = spares(reference)
clusters = collections.defaultdict(dict)
for name, (cluster, role, inst) in created.items():
    clusters[cluster][role] = inst
    if role not in table:
        fault("reference cells of no role in the table", name)
    elif inst.getMaster().getName() != table[role]:
        fault("reference cells of another master than the table's", f"{name} {inst.getMaster().getName()}")
for cluster, roles in sorted(clusters.items()):
    for role in table:
        if role not in roles:
            fault("clusters in the reference without a role", f"{cluster} {role}")
tie_nets = {}
for cluster, roles in clusters.items():
    outputs = [iterm for iterm in roles[TIE].getITerms() if iterm.isOutputSignal()] if TIE in roles else []
    if outputs and outputs[0].getNet() is not None:
        tie_nets[cluster] = outputs[0].getNet().getName()
    elif TIE in roles:
        fault("reference tie cells driving nothing", roles[TIE].getName())
domains = {}
for name, (cluster, role, inst) in created.items():
    if role == FLOP:
        domain, reason = clock_domain(inst, False)
        if domain is None:
            fault("reference flops clocked other than below the idle gate or from clk_fabric", f"{name} {reason}")
        domains[name] = domain

# cells and masters
current = spares(block)
for name in current:
    if name not in created:
        fault("cells named as spares that the reference lacks", name)
present = {}
for name, (cluster, role, inst) in created.items():
    other = block.findInst(name)
    if other is None:
        fault("spare cells missing", name)
        continue
    present[name] = (cluster, role, other)
    if other.getMaster().getName() != inst.getMaster().getName():
        fault("masters changed", f"{name} {inst.getMaster().getName()} to {other.getMaster().getName()}")

# placement against the release
if placed is not None:
    for name, (cluster, role, inst) in present.items():
        release = placed.findInst(name)
        if release is None:
            fault(f"spare cells missing from {arguments.placed}", name)
        elif inst.getLocation() != release.getLocation() or inst.getOrient() != release.getOrient():
            fault("spare cells moved", f"{name} {location(release)} to {location(inst)}")

# dont_touch on combinational spares, tie cells and tie nets
for name, (cluster, role, inst) in present.items():
    if role != FLOP and not inst.isDoNotTouch():
        fault("spare cells without dont_touch", name)
for cluster, tie_name in sorted(tie_nets.items()):
    net = block.findNet(tie_name)
    if net is not None and not net.isDoNotTouch():
        fault("tie nets without dont_touch", net.getName())

# connections as created
if not arguments.eco:
    for cluster, tie_name in sorted(tie_nets.items()):
        tie = block.findNet(tie_name)
        tie_cell = block.findInst(f"{cluster}_{TIE}")
        if tie is None:
            fault("tie nets missing", tie_name)
        elif tie_cell is None or driver(tie) is None or driver(tie).getInst() != tie_cell:
            fault("tie nets not driven by their tie cell", tie_name)
        if tie is not None:
            for iterm in loads(tie):
                if not isinstance(iterm, odb.dbITerm) or not iterm.getInst().getName().startswith(f"{cluster}_"):
                    target = iterm.getName() if isinstance(iterm, odb.dbBTerm) else \
                        f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
                    fault("tie nets with loads outside their cluster", f"{tie.getName()} {target}")
    for name, (cluster, role, inst) in present.items():
        if role in (TIE, FLOP):
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            pin = f"{name}/{iterm.getMTerm().getName()}"
            if iterm.isOutputSignal() and net is not None:
                fault("spare outputs connected", f"{pin} to {net.getName()}")
            elif iterm.isInputSignal() and (net is None or net.getName() != tie_nets.get(cluster)):
                fault("spare inputs off their tie net", f"{pin} on {net.getName() if net else 'nothing'}")
    for name, (cluster, role, inst) in present.items():
        if role == FLOP:
            net = inst.findITerm("D").getNet()
            if net is None or net.getName() != tie_nets.get(cluster):
                fault("spare flop data inputs off their tie net", f"{name}/D on {net.getName() if net else 'nothing'}")

# flops on their clock and on the chains
tree_built = any(net.getName().startswith("clock_free_") for net in block.getNets())
clocked = collections.Counter()
for name, (cluster, role, inst) in present.items():
    if role != FLOP:
        continue
    domain, reason = clock_domain(inst, tree_built)
    if domain is None:
        fault("spare flops clocked other than below the idle gate or from clk_fabric", f"{name} {reason}")
    elif domains.get(name) and domain != domains[name]:
        fault("spare flops moved to another domain", f"{name} from {domains[name]} to {domain}")
    else:
        clocked[domain] += 1
    for reason in scan_faults(inst):
        fault("spare flops off the scan chain", f"{name} {reason}")

moves = []
for name, (cluster, role, inst) in present.items():
    (x, y), (created_x, created_y) = inst.getLocation(), created[name][2].getLocation()
    moves.append((abs(x - created_x) + abs(y - created_y), name))
distance, name = max(moves, default=(0, ""))
print(f"largest move since creation: {distance / DBU:.3f} um" + (f" ({name})" if distance else ""))

if len(clusters) < MINIMUM_CLUSTERS:
    print(f"FAIL spare_cells: {arguments.reference} holds {len(clusters)} clusters (at least {MINIMUM_CLUSTERS})")
if faults or len(clusters) < MINIMUM_CLUSTERS:
    for label, offenders in faults.items():
        more = ", ..." if len(offenders) > SHOWN else ""
        print(f"FAIL spare_cells: {len(offenders)} {label}: {', '.join(offenders[:SHOWN])}{more}")
    sys.exit(1)
flops = sum(1 for cluster, role, inst in present.values() if role == FLOP)
kept = "masters, dont_touch and placement as released" if arguments.eco else \
    "masters, dont_touch and open outputs as created" + (", placement as released" if placed is not None else "")
print(f"PASS spare_cells: {len(clusters)} clusters, {len(present)} cells, {flops} flops "
      f"({clocked['clk_core']} on clk_core below the idle gate, {clocked['clk_fabric']} on clk_fabric), {kept}")
