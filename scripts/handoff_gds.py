# klayout -b -r scripts/handoff_gds.py -rd gds=IN.gds [-rd out=OUT.gds] [-rd partition=LINK.gds -rd copies=4]
# Without out, the GDS is only read and judged.
import shutil
import sys

import pya

PARTITION = "d2d_link"
MEMORY = "fakeram7_128x64"


def shape_count(layout, cell):
    return sum(cell.shapes(index).size() for index in layout.layer_indexes())


def fail(message):
    print(f"handoff_gds: {message}")
    if "out" not in globals():
        print(f"CHECK gds {gds.split('/')[-1]} FAIL: {message}")
    sys.exit(1)


layout = pya.Layout()
layout.read(gds)
top = layout.top_cells()
if len(top) != 1:
    fail(f"{gds} has {len(top)} top cells")
top = top[0]
print(f"handoff_gds: {gds}: top cell {top.name}, {layout.cells()} cells, {shape_count(layout, top)} shapes of its own")

# the SRAM has no layout in the kit, so its cell stays empty
memory = layout.cell(MEMORY)
if memory is not None:
    print(f"handoff_gds: {MEMORY} is an empty cell ({shape_count(layout, memory)} shapes)")

merged = False
summary = f"top cell {top.name}, {layout.cells()} cells"
if "partition" in globals():
    source = pya.Layout()
    source.read(partition)
    expected = shape_count(source, source.cell(PARTITION))

    # The flow streams the partition's GDS into the top's already. Where it did not, the
    # partition is read into the same layout, which fills the empty cell of that name.
    cell = layout.cell(PARTITION)
    if cell is None or shape_count(layout, cell) == 0:
        if "out" not in globals():
            fail(f"{PARTITION} has no layout in {gds}")
        layout.read(partition)
        merged = True
        cell = layout.cell(PARTITION)

    instances = sum(1 for instance in top.each_inst() if instance.cell.name == PARTITION)
    found = shape_count(layout, cell)
    children = cell.child_instances()
    print(f"handoff_gds: {PARTITION} placed {instances} times, {found} shapes and {children} instances"
          f" inside it, {expected} shapes in {partition}"
          f" ({'merged here' if merged else 'already merged by the flow'})")
    if instances != int(copies):
        fail(f"expected {copies} instances of {PARTITION}, found {instances}")
    if found != expected:
        fail(f"{PARTITION} in the top holds {found} shapes, its own GDS {expected}")
    summary += f", {PARTITION} placed {instances} times with the {found} shapes of its own GDS"

if "out" not in globals():
    print(f"CHECK gds {gds.split('/')[-1]} PASS: {summary}")
elif merged:
    layout.write(out)
    print(f"handoff_gds: wrote {out}")
else:
    shutil.copyfile(gds, out)
    print(f"handoff_gds: wrote {out}")
