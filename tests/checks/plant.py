"""openroad -python plant.py KIND IN.odb OUT.odb: a database with one planted fault"""

import sys

import odb

kind, source, target = sys.argv[1:4]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
micron = block.getDbUnitsPerMicron()

if kind == "shares":
    # every logic cell to SLVT, and every hold buffer to a BUFx16f
    swapped = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
            continue
        name = master.getName()
        if inst.getName().startswith("hold") and name.startswith("BUF"):
            twin = database.findMaster("BUFx16f_ASAP7_75t_SL")
        else:
            twin = database.findMaster(name.rsplit("_", 1)[0] + "_SL")
        if twin is not None and twin != master and inst.swapMaster(twin):
            swapped += 1
    print(f"swapped {swapped} cells")

elif kind == "channel":
    # the upper left partition 5 um further up
    copies = [inst for inst in block.getInsts() if inst.getMaster().getName() == "d2d_link"]
    middle = (block.getDieArea().xMin() + block.getDieArea().xMax()) / 2
    left = sorted((inst for inst in copies if inst.getBBox().xMax() <= middle), key=lambda inst: inst.getBBox().yMin())
    upper = left[-1]
    x, y = upper.getLocation()
    upper.setPlacementStatus("PLACED")
    upper.setLocation(x, y + 5 * micron)
    print(f"moved {upper.getName()} up by 5 um")

elif kind == "core":
    # a core 6% lower than the frozen outline's
    core = block.getCoreArea()
    block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax(), core.yMax() - core.dy() * 6 // 100))
    print(f"core height {block.getCoreArea().dy() / micron:.3f} um")

else:
    sys.exit(f"unknown fault {kind}")

odb.write_db(database, target)
