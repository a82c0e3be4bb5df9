"""openroad -python check_cell_shares.py --top TOP.odb --link LINK.odb"""

import argparse
import re
import sys

import odb

HOLD_LIMIT_PCT = 10.0
SLVT_LIMIT_PCT = 28.0
PHYSICAL_ONLY = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
HOLD_NAME = re.compile(r"hold\d+$")
DELAY_MASTER = re.compile(r"(BUF|HB|DLY)")


def verdict(ok, reason=""):
    print("CHECK cell_shares PASS" if ok else f"CHECK cell_shares FAIL {reason}")
    sys.exit(0 if ok else 1)


def survey(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        raise RuntimeError(f"cannot read {path}")
    block = database.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()
    figures = {"cells": 0, "area": 0, "slvt": 0, "hold": 0, "hold_area": 0,
               "excluded": {}, "hold_masters": {}, "hold_named_other": 0, "blocks": {}}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            figures["blocks"][name] = figures["blocks"].get(name, 0) + 1
            continue
        if master.getType() in PHYSICAL_ONLY:
            figures["excluded"][master.getType()] = figures["excluded"].get(master.getType(), 0) + 1
            continue
        area = master.getWidth() * master.getHeight() / micron ** 2
        figures["cells"] += 1
        figures["area"] += area
        figures["slvt"] += name.endswith("_SL")
        if HOLD_NAME.match(inst.getName().split("/")[-1]):
            if DELAY_MASTER.match(name):
                figures["hold"] += 1
                figures["hold_area"] += area
                figures["hold_masters"][name] = figures["hold_masters"].get(name, 0) + 1
            else:
                figures["hold_named_other"] += 1
    return figures


parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--link", required=True)
parser.add_argument("--link-master", default="d2d_link")
arguments = parser.parse_args()

# both levels
try:
    link = survey(arguments.link)
    top = survey(arguments.top)
except Exception as error:
    verdict(False, f"cannot run: {error}")

copies = top["blocks"].get(arguments.link_master, 0)
if copies == 0:
    verdict(False, f"cannot run: the top holds no {arguments.link_master}")
for level, figures, weight in (("d2d_link", link, copies), ("d2d_tx", top, 1)):
    print(f"{level} (counted {weight} times): {figures['cells']} standard cells, "
          f"{figures['slvt']} SLVT, {figures['hold']} hold buffers {figures['hold_masters']}")
    print(f"  left out as physical only: {figures['excluded']}")
    if figures["hold_named_other"]:
        print(f"  {figures['hold_named_other']} cells named hold<number> are no buffers and count as logic")
if link["hold"] + top["hold"] == 0:
    print("note: no instance is named hold<number> at either level")

# shares over both levels
cells = copies * link["cells"] + top["cells"]
area = copies * link["area"] + top["area"]
if cells == 0 or area == 0:
    verdict(False, "cannot run: no standard cells found")
hold_pct = 100.0 * (copies * link["hold_area"] + top["hold_area"]) / area
slvt_pct = 100.0 * (copies * link["slvt"] + top["slvt"]) / cells
print(f"standard cells: {cells}, area {area:.1f} um2")
print(f"FIGURE hold_buffer_area_pct {hold_pct:.2f} (under {HOLD_LIMIT_PCT:g})")
print(f"FIGURE slvt_cell_pct {slvt_pct:.2f} (at most {SLVT_LIMIT_PCT:g})")

failures = []
if hold_pct >= HOLD_LIMIT_PCT:
    failures.append(f"hold buffers {hold_pct:.2f}% of cell area")
if slvt_pct > SLVT_LIMIT_PCT:
    failures.append(f"SLVT {slvt_pct:.2f}% of cells")
verdict(not failures, ", ".join(failures))
