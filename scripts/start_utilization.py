#!/usr/bin/env python3
import os
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__), *sys.argv[1:]])

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from design_files import read_database, read_netlist

UTILIZATION = 0.54
# the target is a whole percent, so anything that rounds to it passes
TOLERANCE = 0.005
SCAN_TWIN = re.compile(r"^DFFHQNx(\d)_")
SPARE_CLUSTER = re.compile(r"^(spare_\d+_\d+)_")


def area(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


if len(sys.argv) != 4:
    sys.exit("usage: start_utilization.py FLOORPLAN.odb SYNTH.v GLOBAL.odb")
floorplan = read_database(sys.argv[1])
netlist = read_netlist(sys.argv[2])
spare_database = read_database(sys.argv[3])

# synthesized cells, with every flop counted as the scan flop that replaces it
dbu = netlist.getDbUnitsPerMicron()
cell_area = 0.0
flops = 0
netlist_macros = set()
for inst in netlist.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        netlist_macros.add((inst.getName(), master.getName()))
        continue
    if SCAN_TWIN.match(master.getName()):
        twin = netlist.getDataBase().findMaster(SCAN_TWIN.sub(r"SDFHx\1_", master.getName()))
        if twin is None:
            sys.exit(f"no scan flop for {master.getName()}")
        master = twin
        flops += 1
    cell_area += area(master, dbu)

# spare clusters, which join at global placement
dbu = spare_database.getDbUnitsPerMicron()
spares = [inst for inst in spare_database.getInsts() if inst.getName().startswith("spare_")]
if not spares:
    print(f"FAIL start_utilization: no spare cells in {sys.argv[3]}")
    sys.exit(1)
spare_area = sum(area(inst.getMaster(), dbu) for inst in spares)
clusters = {match.group(1) for match in (SPARE_CLUSTER.match(inst.getName()) for inst in spares) if match}
cell_area += spare_area

# macros and core from the floorplan, which must hold the netlist's macros
macros = [inst for inst in floorplan.getInsts() if inst.getMaster().isBlock()]
floorplan_macros = {(inst.getName(), inst.getMaster().getName()) for inst in macros}
if floorplan_macros != netlist_macros:
    print(f"FAIL start_utilization: the floorplan's macros {sorted(floorplan_macros - netlist_macros)[:3]} "
          f"and the netlist's {sorted(netlist_macros - floorplan_macros)[:3]} differ")
    sys.exit(1)
dbu = floorplan.getDbUnitsPerMicron()
macro_area = sum(area(inst.getMaster(), dbu) for inst in macros)
core = floorplan.getCoreArea()
core_area = core.dx() * core.dy() / dbu / dbu
if core_area <= 0:
    sys.exit(f"no core area in {sys.argv[1]}")

utilization = (cell_area + macro_area) / core_area
print(f"cells {cell_area:.1f} um2 ({flops} flops as scan flops, spares {spare_area:.1f} um2 in {len(clusters)} clusters), "
      f"macros {macro_area:.1f} um2 ({len(macros)}), "
      f"core {core.dx() / dbu:.3f} x {core.dy() / dbu:.3f} um = {core_area:.1f} um2")
passed = abs(utilization - UTILIZATION) <= TOLERANCE
print(f"{'PASS' if passed else 'FAIL'} start_utilization: {100 * utilization:.2f}% "
      f"({100 * (UTILIZATION - TOLERANCE):.1f} to {100 * (UTILIZATION + TOLERANCE):.1f}%)")
sys.exit(0 if passed else 1)
