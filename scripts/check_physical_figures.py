"""openroad -python check_physical_figures.py --top TOP.odb --link LINK.odb --link-floorplan FLOORPLAN.odb
--link-report REPORT.json --top-report REPORT.json"""

import argparse
import json
import re
import sys

import odb

UTILIZATION_LIMIT_PCT = 53.5
CHANNEL_LIMIT_UM = 10.0
DROP_LIMIT_PCT = 3.0
PHYSICAL_ONLY = {"CORE_SPACER"}


class CannotRun(Exception):
    pass


def load(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        raise CannotRun(f"cannot read {path}")
    return database.getChip().getBlock()


def utilization(block):
    """Cells, taps and SRAMs over the core, as the outline was sized at freeze."""
    core = block.getCoreArea()
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
               if inst.getMaster().getType() not in PHYSICAL_ONLY)
    return 100.0 * used / (core.dx() * core.dy())


def drops(path):
    """{rail: static drop in percent} from the ir check of a sign-off report."""
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        raise CannotRun(f"cannot read {path}: {error}")
    items = report.get("checks", {}).get("ir", {}).get("items", [])
    found = {}
    for item in items:
        name = item.get("name", "")
        match = re.match(r"(-?[0-9.eE+-]+) %", item.get("text", ""))
        if name.startswith("drop/") and match:
            found[name.split("/", 1)[1]] = float(match.group(1))
    if not found:
        raise CannotRun(f"{path} holds no ir drop figure")
    return found


parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--link", required=True)
parser.add_argument("--link-floorplan", required=True)
parser.add_argument("--link-report", required=True)
parser.add_argument("--top-report", required=True)
parser.add_argument("--link-master", default="d2d_link")
arguments = parser.parse_args()
failures = []


def part(name, work):
    try:
        work()
    except CannotRun as error:
        print(f"{name}: cannot run: {error}")
        failures.append(f"{name} cannot run")
    except Exception as error:
        print(f"{name}: cannot run: {type(error).__name__}: {error}")
        failures.append(f"{name} cannot run")


# partition utilization with SRAMs
def partition_utilization():
    planned = load(arguments.link_floorplan)
    figure = utilization(planned)
    print(f"FIGURE partition_utilization_pct {figure:.2f} (at most {UTILIZATION_LIMIT_PCT:g}) on {arguments.link_floorplan}")
    if figure > UTILIZATION_LIMIT_PCT:
        failures.append(f"partition utilization {figure:.2f}%")
    routed = load(arguments.link)
    print(f"routed partition: {utilization(routed):.2f}% with repair, tree and hold cells")
    outline = [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in (routed.getDieArea(), planned.getDieArea())]
    if outline[0] != outline[1]:
        failures.append("routed partition outline differs from its floorplan")
        print(f"routed outline {routed.getDieArea().dx()} x {routed.getDieArea().dy()} differs from the floorplan's")


# channel between the stacked partitions on each side
def channels():
    block = load(arguments.top)
    micron = block.getDbUnitsPerMicron()
    middle = (block.getDieArea().xMin() + block.getDieArea().xMax()) / 2
    copies = [inst for inst in block.getInsts() if inst.getMaster().getName() == arguments.link_master]
    if len(copies) != 4:
        raise CannotRun(f"expected four {arguments.link_master} instances, found {len(copies)}")
    for side in ("left", "right"):
        pair = sorted((inst for inst in copies if ((inst.getBBox().xMin() + inst.getBBox().xMax()) / 2 < middle) == (side == "left")),
                      key=lambda inst: inst.getBBox().yMin())
        if len(pair) != 2:
            raise CannotRun(f"{len(pair)} partitions on the {side} side")
        lower, upper = pair
        channel = (upper.getBBox().yMin() - lower.getBBox().yMax()) / micron
        print(f"FIGURE channel_{side}_um {channel:.3f} between {lower.getName()} and {upper.getName()} (at most {CHANNEL_LIMIT_UM:g})")
        if channel > CHANNEL_LIMIT_UM or channel < 0:
            failures.append(f"{side} channel {channel:.3f} um")


# static drop of partition and top, per rail
def static_drop():
    link = drops(arguments.link_report)
    top = drops(arguments.top_report)
    if set(link) != set(top):
        raise CannotRun(f"rails differ between the reports: {sorted(link)} and {sorted(top)}")
    for rail in sorted(link):
        total = link[rail] + top[rail]
        print(f"FIGURE ir_drop_{rail}_pct {total:.3f} = {link[rail]:.3f} partition + {top[rail]:.3f} top (at most {DROP_LIMIT_PCT:g})")
        if total > DROP_LIMIT_PCT:
            failures.append(f"{rail} drop {total:.3f}%")


part("utilization", partition_utilization)
part("channel", channels)
part("ir", static_drop)
if failures:
    print(f"CHECK physical_figures FAIL {', '.join(failures)}")
    sys.exit(1)
print("CHECK physical_figures PASS")
