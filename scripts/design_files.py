import json
import os
import sys

import odb
import openroad

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# the tool objects own the database, so they are kept for the life of the script
kept = []


def read_database(path):
    if not os.path.isfile(path):
        sys.exit(f"no database {path}")
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        sys.exit(f"cannot read {path}")
    kept.append(database)
    return database.getChip().getBlock()


# a netlist is linked against the platform's lef, with every cell flavour and the design's own macros
def read_netlist(path):
    if not os.path.isfile(path):
        sys.exit(f"no netlist {path}")
    with open(os.path.join(REPOSITORY, "design.json")) as design_file:
        design = json.load(design_file)
    lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    tech = openroad.Tech()
    tech.readLef(os.path.join(lef, "asap7_tech_1x_201209.lef"))
    for flavour in ("L", "R", "SL"):
        tech.readLef(os.path.join(lef, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"))
    for macro in design["macros"]:
        tech.readLef(os.path.join(lef, f"{macro}.lef"))
    netlist = openroad.Design(tech)
    # cells are counted from lef alone, so the missing liberty is expected
    netlist.evalTclString("suppress_message ORD 2011")
    netlist.readVerilog(path)
    netlist.link(design["top"])
    kept.extend([tech, netlist])
    block = netlist.getBlock()
    if block is None or block.getName() != design["top"]:
        sys.exit(f"cannot link {design['top']} from {path}")
    return block


def read_block(path):
    return read_netlist(path) if path.endswith(".v") else read_database(path)
