# Kit and macro views

import os

from openroad import Design, Tech


def load(database=None, netlist=None, top=None):
    """Read the kit views, then a database or a netlist."""
    tech = Tech()
    design = Design(tech)
    design.evalTclString("suppress_message STA 1212")
    tech.readLef(os.environ["FLOW_TECH_LEF"])
    for lef in os.environ["FLOW_CELL_LEFS"].split() + os.environ["FLOW_MACRO_LEFS"].split():
        tech.readLef(lef)
    for lib in os.environ["FLOW_LIBS"].split():
        tech.readLiberty(lib)
    if database:
        design.readDb(database)
    if netlist:
        design.readVerilog(netlist)
        design.link(top)
    return tech, design
