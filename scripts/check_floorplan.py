#!/usr/bin/env python3
import os
import re
import sys

try:
    import odb
except ImportError:
    script = os.path.abspath(__file__)
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", script, *sys.argv[1:]])

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW = os.path.join(REPOSITORY, "flow", "scripts")

UTILIZATION = 0.54
DIE_AREA_UM2 = 24087.0
# port buffers and repair may add up to six points before the clock tree
UTILIZATION_GROWTH = 0.06
ASPECT = 1.5
COPY_COLUMN_UM = (38.0, 45.0)
CHANNEL_UM = 10.0
CHAINS = 8
CHAIN_BALANCE = 1.10
TOP_LAYER = "M7"
ASYNCHRONOUS_PORTS = {"rst_core_n", "rst_fabric_n"}
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")

results = []


def report(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def setting(file_name, pattern):
    with open(os.path.join(FLOW, file_name)) as script:
        match = re.search(pattern, script.read(), re.MULTILINE)
    if not match:
        raise RuntimeError(f"{file_name} has no line matching {pattern!r}")
    return match.groups()


def um(value):
    return value / DBU


def is_pass_through(inst):
    return bool(PASS_THROUGH.match(inst.getMaster().getName()))


def driver(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


# the port or instance at the start of a net, through buffers and inverters
def source(net):
    while net is not None:
        start = driver(net)
        if start is None or isinstance(start, odb.dbBTerm):
            return start
        inst = start.getInst()
        if not is_pass_through(inst):
            return inst
        net = inst.findITerm("A").getNet()
    return None


# the instance pins and ports that a net reaches, through buffers and inverters
def loads(net, seen=None):
    seen = set() if seen is None else seen
    found = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if is_pass_through(inst):
            if inst.getName() in seen:
                continue
            seen.add(inst.getName())
            output = inst.findITerm("Y")
            if output.getNet() is not None:
                found += loads(output.getNet(), seen)
        else:
            found.append(iterm)
    return found


def clock_port(net):
    while net is not None:
        start = driver(net)
        if start is None:
            return None
        if isinstance(start, odb.dbBTerm):
            return start.getName()
        inst = start.getInst()
        name = inst.getMaster().getName()
        if name.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif is_pass_through(inst):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


# the depth at which each macro input is first reached from the nets, through any cells but the scan paths
def macro_depths(nets):
    depth, seen, reached = 0, set(), {}
    while nets:
        following = []
        for net in nets:
            for iterm in net.getITerms():
                if not iterm.isInputSignal() or iterm.getMTerm().getName() in ("SI", "SE"):
                    continue
                inst = iterm.getInst()
                if inst.getMaster().isBlock():
                    reached.setdefault(inst.getName(), depth)
                    continue
                if inst.getName() in seen:
                    continue
                seen.add(inst.getName())
                following += [out.getNet() for out in inst.getITerms()
                              if out.isOutputSignal() and out.getNet() is not None]
        nets = following
        depth += 1
    return reached


def box_um(box):
    return (um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax()))


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


if len(sys.argv) != 2:
    sys.exit("usage: check_floorplan.py DATABASE")
if not os.path.isfile(sys.argv[1]):
    sys.exit(f"no database {sys.argv[1]}")
database = odb.dbDatabase.create()
if odb.read_db(database, sys.argv[1]) is None:
    sys.exit(f"cannot read {sys.argv[1]}")
block = database.getChip().getBlock()
DBU = block.getDbUnitsPerMicron()
die = box_um(block.getDieArea())
core = box_um(block.getCoreArea())
core_width = core[2] - core[0]
core_height = core[3] - core[1]
insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]

# flow settings
(halo,) = setting("floorplan.tcl", r"^set halo ([0-9.]+)$")
signal_layers = setting("floorplan.tcl", r"set_routing_layers -signal (M\d)-(M\d)")
(pin_layer,) = setting("grid.tcl", r"define_pdn_grid -name core -pins (M\d)")
halo = float(halo)
report("setting/routing_layers", signal_layers[1] == TOP_LAYER, f"signals on {'-'.join(signal_layers)} (top {TOP_LAYER})")
report("setting/supply_pins", pin_layer == TOP_LAYER, f"supply pins on {pin_layer} (top {TOP_LAYER})")

# outline
die_area = (die[2] - die[0]) * (die[3] - die[1])
report("die_area", die_area <= DIE_AREA_UM2, f"{die_area:.1f} um2 (at most {DIE_AREA_UM2:.0f} um2)")
aspect = core_width / core_height
report("outline", abs(aspect - ASPECT) < 0.01 and core_width > core_height,
       f"core {core_width:.2f} x {core_height:.2f} um, aspect {aspect:.3f} (3:2, long side east-west)")

# utilization of cells and macros, taps aside
area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight())
           for inst in insts if not inst.getMaster().getName().startswith("TAPCELL"))
placed_utilization = area / (core_width * core_height)
report("utilization", UTILIZATION - 0.01 <= placed_utilization <= UTILIZATION + UTILIZATION_GROWTH,
       f"{100 * placed_utilization:.1f}% (from {100 * UTILIZATION:.0f}%, at most {100 * (UTILIZATION + UTILIZATION_GROWTH):.0f}% after repair)")

# memories by role, from the data flow
by_master = {}
for inst in macros:
    by_master.setdefault(inst.getMaster().getName(), []).append(inst)
samples = [bterm.getNet() for bterm in block.getBTerms()
           if bterm.getName().startswith("s_axis_tdata") and bterm.getNet() is not None]
reached = macro_depths(samples)
inputs = [inst for inst in by_master.get("fakeram_256x64", []) if inst.getName() in reached]
copies = [inst for inst in by_master.get("fakeram_256x64", []) if inst.getName() not in reached]
leaves = by_master.get("fakeram_32x46", [])
coefficients = by_master.get("fakeram7_64x28", [])
counted = (len(inputs), len(copies), len(leaves), len(coefficients))
report("macros/roles", counted == (2, 2, 2, 1),
       f"{counted[0]} input, {counted[1]} copy, {counted[2]} leaf and {counted[3]} coefficient srams (2, 2, 2, 1)")
if counted != (2, 2, 2, 1):
    sys.exit(1)

# macro orientation and grid
for inst in macros:
    x, y = inst.getLocation()
    report(f"macros/orientation/{inst.getName()}", inst.getOrient() == "MY", f"{inst.getOrient()} (MY, pins east)")
    report(f"macros/grid/{inst.getName()}", y % round(0.048 * DBU) == 0 and inst.isFixed(),
           f"y {um(y):.3f} um on the 0.048 um m4 pitch, {'fixed' if inst.isFixed() else 'not fixed'}")

# macro places
def place(inst):
    return box_um(inst.getBBox())


def north_edge(box):
    return core[3] - box[3] < 2.2


def south_edge(box):
    return box[1] - core[1] < 2.2


for inst in inputs:
    box = place(inst)
    report(f"macros/place/{inst.getName()}", box[0] - core[0] < 0.1 and (north_edge(box) or south_edge(box)),
           f"input sram at ({box[0] - core[0]:.2f}, {box[1] - core[1]:.2f}) um in the core, on the west edge in a corner")
report("macros/place/inputs", sum(north_edge(place(inst)) for inst in inputs) == 1,
       "one input sram north and one south")
for inst in copies:
    box = place(inst)
    column = box[0] - core[0]
    report(f"macros/place/{inst.getName()}",
           COPY_COLUMN_UM[0] <= column <= COPY_COLUMN_UM[1] and (north_edge(box) or south_edge(box)),
           f"engine copy at x = {column:.2f} um in the core, on the north or south edge")
report("macros/place/copies", sum(north_edge(place(inst)) for inst in copies) == 1,
       "one engine copy north and one south")
box = place(coefficients[0])
middle = (box[1] + box[3]) / 2 - core[1]
report(f"macros/place/{coefficients[0].getName()}",
       abs(middle - core_height / 2) < 0.1 * core_height and COPY_COLUMN_UM[0] <= box[0] - core[0] <= COPY_COLUMN_UM[1] + 20,
       f"coefficient sram centred at y = {middle:.2f} um of {core_height:.2f}, x = {box[0] - core[0]:.2f} um")
for copy in copies:
    depths = macro_depths([out.getNet() for out in copy.getITerms()
                           if out.isOutputSignal() and out.getNet() is not None])
    own = min((depth, leaf.getName()) for leaf in leaves for name, depth in depths.items() if name == leaf.getName())
    leaf = block.findInst(own[1])
    box = place(leaf)
    same_half = north_edge(place(copy)) == ((box[1] + box[3]) / 2 > (core[1] + core[3]) / 2)
    report(f"macros/place/{leaf.getName()}", box[0] - core[0] > 0.75 * core_width and same_half,
           f"leaf sram of {copy.getName()} at x = {box[0] - core[0]:.2f} um of {core_width:.2f}, in its engine's half")

# keep-outs: halos hold no cell and no row, and narrow channels between macros or to the core edge carry soft blockages
halos = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in (place(inst) for inst in macros)]
intruders = [inst.getName() for inst in insts if not inst.getMaster().isBlock()
             and any(overlap(box_um(inst.getBBox()), h) > 1e-6 for h in halos)]
report("keepouts/halos", not intruders, f"{len(intruders)} cells inside a {halo} um macro halo {intruders[:3]}")
rows = [box_um(row.getBBox()) for row in block.getRows()]
crossed = sum(1 for row in rows for h in halos if overlap(row, h) > 1e-6)
report("keepouts/rows", crossed == 0, f"{crossed} rows run through a macro halo")
soft = [box_um(blockage.getBBox()) for blockage in block.getBlockages() if blockage.isSoft()]
channels = []
for a in halos:
    for b in halos:
        width = min(a[2], b[2]) - max(a[0], b[0])
        if width > 0 and 0 < b[1] - a[3] < CHANNEL_UM:
            channels.append((max(a[0], b[0]), a[3], min(a[2], b[2]), b[1]))
        height = min(a[3], b[3]) - max(a[1], b[1])
        if height > 0 and 0 < b[0] - a[2] < CHANNEL_UM:
            channels.append((a[2], max(a[1], b[1]), b[0], min(a[3], b[3])))
    if 0 < a[0] - core[0] < CHANNEL_UM:
        channels.append((core[0], a[1], a[0], a[3]))
    if 0 < a[1] - core[1] < CHANNEL_UM:
        channels.append((a[0], core[1], a[2], a[1]))
    if 0 < core[2] - a[2] < CHANNEL_UM:
        channels.append((a[2], a[1], core[2], a[3]))
    if 0 < core[3] - a[3] < CHANNEL_UM:
        channels.append((a[0], a[3], a[2], core[3]))
open_channels = [c for c in channels
                 if sum(overlap(c, s) for s in soft) < 0.95 * (c[2] - c[0]) * (c[3] - c[1])]
report("keepouts/channels", not open_channels,
       f"{len(channels) - len(open_channels)} of {len(channels)} channels under {CHANNEL_UM} um carry soft blockages")

# pins by edge
input_east = max(place(inst)[2] for inst in inputs)
input_north = min(place(inst)[1] for inst in inputs if north_edge(place(inst)))
input_south = max(place(inst)[3] for inst in inputs if south_edge(place(inst)))
copy_west = min(place(inst)[0] for inst in copies)
leaf_west = min(place(inst)[0] for inst in leaves)
groups = [
    ("samples", r"s_axis_", "west", lambda x, y: input_south <= y <= input_north),
    ("llrs", r"m_axis_", "north", lambda x, y: x >= leaf_west),
    ("ahb", r"ahb_", "south", lambda x, y: input_east <= x <= copy_west),
    ("clocks_resets", r"(clk_|rst_)", "south", lambda x, y: input_east <= x <= input_east + 10.0),
    ("scan", r"(scan_|test_mode)", "south", lambda x, y: x >= (die[0] + die[2]) / 2),
]
for group, pattern, side, span in groups:
    wrong = []
    for bterm in block.getBTerms():
        if not re.match(pattern, bterm.getName()):
            continue
        placed, x, y = bterm.getFirstPinLocation()
        x, y = um(x), um(y)
        edge = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
        if not placed or min(edge, key=edge.get) != side or edge[side] > 0.5 or not span(x, y) \
                or any(int(layer[1:]) > int(TOP_LAYER[1:]) for layer in layers):
            wrong.append(bterm.getName())
    report(f"pins/{group}", not wrong, f"{len(wrong)} pins off their {side} span {wrong[:3]}")
supply_layers = {box.getTechLayer().getName() for net in ("VDD", "VSS") for bterm in block.findNet(net).getBTerms()
                 for pin in bterm.getBPins() for box in pin.getBoxes()}
report("pins/supplies", supply_layers == {TOP_LAYER}, f"supply pins on {sorted(supply_layers)} ({TOP_LAYER})")

# routing layers kept in the database
top = block.getMaxRoutingLayer()
report("routing/top_layer", 0 < top <= int(TOP_LAYER[1:]), f"signals routed up to M{top} (top {TOP_LAYER})")

# registers and their clock domains
registers = {}
for inst in insts:
    master = inst.getMaster()
    if master.isSequential() and not master.isBlock() and not master.getName().startswith("ICG"):
        registers[inst.getName()] = (inst, clock_port(inst.findITerm("CLK").getNet()))
first_stages = set()
for name, (inst, clock) in registers.items():
    start = source(inst.findITerm("D").getNet())
    output = inst.findITerm("QN") or inst.findITerm("Q")
    following = [iterm for iterm in loads(output.getNet())
                 if isinstance(iterm, odb.dbITerm) and iterm.getInst().getName() in registers]
    single = len(loads(output.getNet())) == 1 and len(following) == 1 \
        and registers[following[0].getInst().getName()][1] == clock
    if not single:
        continue
    if isinstance(start, odb.dbBTerm) and start.getName() in ASYNCHRONOUS_PORTS:
        first_stages.add(name)
    elif isinstance(start, odb.dbInst) and start.getName() in registers and registers[start.getName()][1] != clock:
        first_stages.add(name)

# scan chains from scan_in to scan_out
chained = {}
lengths = []
for chain in range(CHAINS):
    scan_in = block.findBTerm(f"scan_in[{chain}]")
    scan_out = f"scan_out[{chain}]"
    net = scan_in.getNet() if scan_in else None
    members, ended, broken = [], False, ""
    while net is not None and not broken:
        ends = [load for load in loads(net) if isinstance(load, odb.dbBTerm)]
        inputs_si = [load for load in loads(net) if isinstance(load, odb.dbITerm) and load.getMTerm().getName() == "SI"]
        if any(bterm.getName() == scan_out for bterm in ends):
            ended = True
            break
        if len(inputs_si) != 1:
            broken = f"a net after {len(members)} flops reaches {len(inputs_si)} scan inputs"
            break
        inst = inputs_si[0].getInst()
        if inst.getName() in chained:
            broken = f"{inst.getName()} is met twice"
            break
        chained[inst.getName()] = chain
        members.append(inst)
        net = inst.findITerm("QN").getNet()
    domains = {registers[inst.getName()][1] for inst in members}
    expected = {"clk_fabric"} if chain == 0 else {"clk_core"}
    report(f"chains/{chain}", ended and not broken and domains == expected,
           f"{len(members)} flops from scan_in[{chain}] to {scan_out}, clocks {sorted(d or 'none' for d in domains)}"
           + (f", {broken}" if broken else "") + ("" if ended else ", does not reach its scan_out"))
    lengths.append(len(members))
core_lengths = lengths[1:]
balance = max(core_lengths) / max(1, min(core_lengths))
report("chains/balance", balance <= CHAIN_BALANCE,
       f"clk_core chains of {min(core_lengths)} to {max(core_lengths)} flops, ratio {balance:.3f} (at most {CHAIN_BALANCE})")
left_out = sorted(name for name in registers if name not in chained and name not in first_stages)
report("chains/coverage", not left_out,
       f"{len(chained)} flops in chains, {len(first_stages)} synchronizer first stages left out, "
       f"{len(left_out)} others left out {left_out[:3]}")
report("chains/first_stages", not (first_stages & set(chained)), "no synchronizer first stage in a chain")
enables = [inst.getName() for inst in insts
           if inst.getMaster().getName().startswith(("SDFH", "ICG"))
           and not (isinstance(source(inst.findITerm("SE").getNet()), odb.dbBTerm)
                    and source(inst.findITerm("SE").getNet()).getName() == "scan_en")]
report("chains/scan_enable", not enables, f"{len(enables)} scan flops or clock gates with SE off scan_en {enables[:3]}")

failed = results.count(False)
print(f"{len(results) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
