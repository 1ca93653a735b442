# Track use across the slice midline

import sys

from libs import load

database, report = sys.argv[1:3]
tech, design = load(database=database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
middle = (die.xMin() + die.xMax()) // 2
macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]

lines = [f"midline x {middle / dbu:.3f} um"]
for name in ("M4", "M6"):
    layer = tech.getDB().getTech().findLayer(name)
    grid = block.findTrackGrid(layer)
    tracks = [y for y in grid.getGridY() if die.yMin() <= y <= die.yMax()]

    # Macros block M1 to M4, and the supply straps take M6 tracks.
    blocked = set()
    for y in tracks:
        if name == "M4" and any(box.xMin() <= middle <= box.xMax() and box.yMin() <= y <= box.yMax() for box in macros):
            blocked.add(y)
    if name == "M6":
        for net in block.getNets():
            if not net.isSpecial():
                continue
            for wire in net.getSWires():
                for box in wire.getWires():
                    if box.getTechLayer() == layer and box.xMin() <= middle <= box.xMax():
                        blocked.update(y for y in tracks if box.yMin() - layer.getSpacing() <= y <= box.yMax() + layer.getSpacing())
    free = len(tracks) - len(blocked)

    # nets whose route guides cross the midline on this layer
    crossing = 0
    for net in block.getNets():
        if any(guide.getLayer() == layer and guide.getBox().xMin() < middle < guide.getBox().xMax() for guide in net.getGuides()):
            crossing += 1
    share = 100.0 * crossing / free if free else float("inf")
    lines.append(f"{name} nets {crossing} free_tracks {free} of {len(tracks)} use {share:.1f}%")

with open(report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
for line in lines:
    print(f"midline: {line}")
