#!/usr/bin/env python3
# usage: scripts/cells_by_unit.py DATABASE
import collections
import os
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__), *sys.argv[1:]])

UNITS = [
    ("engine 0", r"^g_engine\[0\]\.u_engine[./]"),
    ("engine 1", r"^g_engine\[1\]\.u_engine[./]"),
    ("engine 2", r"^g_engine\[2\]\.u_engine[./]"),
    ("engine copies", r"^g_engine\[\d\]\.u_engine_copy[./]"),
    ("prefilter", r"^u_prefilter[./]"),
    ("tap tables", r"^u_tap_tables[./]"),
    ("list unit", r"^u_list_unit[./]"),
    ("input buffer", r"^u_input_buffer[./]"),
    ("coefficients", r"^u_coefficients[./]"),
    ("sequencer", r"^u_sequencer[./]"),
    ("control", r"^u_control[./]"),
    ("spare cells", r"^spare_"),
]
SKIPPED = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BUFFERS = re.compile(r"^(BUF|HB\d|TIE)")

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

counts = collections.Counter()
logic = collections.Counter()
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or SKIPPED.match(master.getName()) or master.getType() == "CORE_WELLTAP":
        continue
    name = inst.getName().replace("\\", "")
    unit = next((label for label, pattern in UNITS if re.search(pattern, name)), "top, ports, clock tree and repair")
    counts[unit] += 1
    if not BUFFERS.match(master.getName()):
        logic[unit] += 1

print(f"{'unit':36s} {'cells':>7s} {'without buffers and ties':>25s}")
for label, _ in UNITS + [("top, ports, clock tree and repair", None)]:
    if counts[label]:
        print(f"{label:36s} {counts[label]:7d} {logic[label]:25d}")
print(f"{'total':36s} {sum(counts.values()):7d} {sum(logic.values()):25d}")
