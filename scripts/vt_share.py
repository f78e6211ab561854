#!/usr/bin/env python3
import collections
import os
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__), *sys.argv[1:]])

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from design_files import read_block

LIMIT = 0.35
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
# fill, decap and tap cells carry no logic and their number follows the floorplan, so they are left out as in signoff's placed cell count, while tie cells count
PHYSICAL = ("CORE_SPACER", "CORE_WELLTAP")

if len(sys.argv) != 2:
    sys.exit("usage: vt_share.py DATABASE.odb|NETLIST.v")
block = read_block(sys.argv[1])

counts = collections.Counter()
left_out = collections.Counter()
unknown = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    if master.getType() in PHYSICAL:
        left_out[master.getType()] += 1
        continue
    match = FLAVOUR.search(master.getName())
    if not match:
        unknown.append(f"{inst.getName()} ({master.getName()})")
        continue
    counts[FLAVOURS[match.group(1)]] += 1

if unknown:
    print(f"FAIL vt_share: {len(unknown)} cells of no ASAP7 flavour, such as {unknown[:3]}")
    sys.exit(1)
total = sum(counts.values())
if total == 0:
    print("FAIL vt_share: no standard cells")
    sys.exit(1)

for flavour in FLAVOURS.values():
    if counts[flavour]:
        print(f"{flavour:5s} {counts[flavour]:7d}  {100 * counts[flavour] / total:5.1f}%")
print(f"cells {total:7d}, leaving out {left_out['CORE_WELLTAP']} tap and {left_out['CORE_SPACER']} fill and decap cells")
share = counts["SLVT"] / total
print(f"{'PASS' if share <= LIMIT else 'FAIL'} vt_share: SLVT {100 * share:.1f}% of cells (at most {100 * LIMIT:.0f}%)")
sys.exit(0 if share <= LIMIT else 1)
