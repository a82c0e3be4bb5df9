"""openroad -python floorplan_link.py 1_synth.odb OUTPUT_FOLDER"""

import json
import math
import pathlib
import re
import sys

from openroad import Design, Tech

UTILIZATION = 0.53
CORE_MARGIN = 1.08
PIN_CHANNEL = 10.0
OUTER_CHANNEL = 5.4
INNER_MARGIN = 2.9
ROW_HEIGHT = 0.27
TAP_WIDTH = 0.108
TAP_PITCH = 25.0
M4_PITCH = 0.048
M4_OFFSET = 0.012
PIN_SIZE = (0.096, 0.024)
FLIT_REACH = 25.0
PORT_REACH = 10.0
# the spine regions hold a cell-free column under a strap pair (flow/d2d_link/pdn_post.tcl)
REGION_DEPTH = {"flit": 20.0, "spine": 6.0, "phy": 5.0}
LOGIC_LEVELS = 3

# sites (0.054 um) and M5 tracks (0.048 um) line up every 0.432 um
WIDTH_GRID = 0.432


def passes_through(inst):
    return re.match(r"(BUF|INV|HB|CKINV)", inst.getMaster().getName()) is not None


def is_register(inst):
    return inst.findITerm("SI") is not None or inst.getMaster().getName().startswith("DFF")


def stops(inst):
    return is_register(inst) or inst.getMaster().isBlock() or inst.getMaster().getName().startswith("ICG")


def port_registers(block, levels=LOGIC_LEVELS):
    """For each signal port, the flip-flops nearest to it: those reached through the fewest levels
    of logic, buffers and inverters not counted."""
    found = {}
    for bterm in block.getBTerms():
        net = bterm.getNet()
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND") or net is None or name == "clk_core" or name.startswith("scan_"):
            continue
        inward = bterm.getIoType() == "INPUT"
        level, seen, registers = [net], set(), []
        for _ in range(levels + 1):
            following = []
            while level:
                net = level.pop()
                steps = [iterm.getInst() for iterm in net.getITerms()
                         if (iterm.isInputSignal() if inward else iterm.isOutputSignal())]
                for inst in steps:
                    if inst.getName() in seen:
                        continue
                    seen.add(inst.getName())
                    if is_register(inst):
                        registers.append(inst.getName())
                    if stops(inst):
                        continue
                    nets = [iterm.getNet() for iterm in inst.getITerms() if iterm.getNet() is not None
                            and (iterm.isOutputSignal() if inward else iterm.isInputSignal())]
                    (level if passes_through(inst) else following).extend(nets)
            if registers:
                break
            level = following
        found[name] = sorted(registers)
    return found


def main():
    odb_path, output = sys.argv[1], pathlib.Path(sys.argv[2])
    tech = Tech()
    design = Design(tech)
    design.readDb(odb_path)
    block = design.getBlock()
    micron = block.getDbUnitsPerMicron()


    def snap_up(value, grid):
        return math.ceil(round(value / grid, 6)) * grid


    def snap_down(value, grid):
        return math.floor(round(value / grid, 6)) * grid


    def natural(name):
        return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


    # netlist
    srams = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: natural(inst.getName()))
    if len(srams) != 5:
        sys.exit(f"floorplan: expected five retry-store SRAMs, found {len(srams)}")
    sram_width = srams[0].getMaster().getWidth() / micron
    sram_height = srams[0].getMaster().getHeight() / micron
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                    for inst in block.getInsts() if not inst.getMaster().isBlock()) / micron**2
    sram_area = len(srams) * sram_width * sram_height

    # width from the SRAM row: outer pin channel, S0, S1 back to back, channel, S2, S3, channel, S4
    row_width = OUTER_CHANNEL + 5 * sram_width + 2 * PIN_CHANNEL + INNER_MARGIN
    die_width = snap_up(row_width + 2 * CORE_MARGIN, WIDTH_GRID)
    core_width = die_width - 2 * CORE_MARGIN

    # height from the utilization, with a tap and two end caps in every row
    core_height = (cell_area + sram_area) / UTILIZATION / core_width
    for _ in range(5):
        rows = core_height / ROW_HEIGHT
        tap_area = rows * (core_width / TAP_PITCH + 2) * TAP_WIDTH * ROW_HEIGHT
        core_height = (cell_area + sram_area + tap_area) / UTILIZATION / core_width
    die_height = snap_up(core_height + 2 * CORE_MARGIN, 2 * ROW_HEIGHT)
    core_height = die_height - 2 * CORE_MARGIN
    core = (CORE_MARGIN, CORE_MARGIN, die_width - CORE_MARGIN, die_height - CORE_MARGIN)
    utilization = (cell_area + sram_area + tap_area) / (core_width * core_height)

    # SRAM row along the top edge, pins of each pair facing a shared channel, on the M4 track grid
    sram_y = snap_down(core[3] - sram_height, M4_PITCH)
    slots = []
    x = core[0] + OUTER_CHANNEL
    for index, orientation in enumerate(["R0", "MY", "R0", "MY", "R0"]):
        slots.append((srams[index].getName(), round(x, 3), round(sram_y, 3), orientation))
        x += sram_width + (PIN_CHANNEL if orientation == "MY" else 0)
    channels = [(core[0], sram_y, core[0] + OUTER_CHANNEL, core[3])]
    for left in (1, 3):
        start = slots[left][1] + sram_width
        channels.append((start, sram_y, start + PIN_CHANNEL, core[3]))

    # pins: lanes on the outer edge, spine ports on the inner edge below the SRAM row
    bits = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", bterm.getName())
        base, bit = (match.group(1), int(match.group(2))) if match else (bterm.getName(), 0)
        bits.setdefault(base, []).append((bit, bterm.getName()))
    names = {base: [name for _, name in sorted(entries)] for base, entries in bits.items()}


    def take(*bases):
        found = []
        for base in bases:
            found += names.pop(base)
        return found


    lanes = []
    for lane in range(16):
        lanes += names["phy_lane"][20 * lane:20 * lane + 20]
        lanes += [names["phy_lane_active"][lane], names["phy_lane_good"][lane]]
    for base in ("phy_lane", "phy_lane_active", "phy_lane_good"):
        names.pop(base)

    flit = take("flit_valid", "flit_data")
    control = take("ack_valid", "ack_type", "ack_seq", "ctl_hold", "ctl_load", "ctl_fail", "ctl_width",
                   "ctl_replay_limit", "ctl_lane_active", "ctl_lane_sel")
    status = sorted(sum((names.pop(base) for base in list(names) if base.startswith("sts_")), []), key=natural) + take("credit")
    test = take("rst_n", "scan_en", "scan_in", "scan_out")
    clock = take("clk_core")
    if names:
        sys.exit(f"floorplan: no edge planned for {sorted(names)}")


    def spread(pins, low, high):
        """Pins evenly from high to low on M4 tracks."""
        step = (high - low) / len(pins)
        placed = []
        for index, pin in enumerate(pins):
            y = high - (index + 0.5) * step
            placed.append((pin, round(snap_down(y - M4_OFFSET, M4_PITCH) + M4_OFFSET, 3)))
        return placed


    # other spine ports at the bottom of the inner edge on every second track, the flit port above
    # them up to the SRAM row, split around clk_core at the middle of the edge
    pin_top = sram_y - 1.0
    pin_bottom = core[1] + 1.0
    middle = round(snap_down(die_height / 2 - M4_OFFSET, M4_PITCH) + M4_OFFSET, 3)
    ports = control + status + test
    flit_bottom = pin_bottom + len(ports) * 2 * M4_PITCH + 1.0
    if not flit_bottom < middle < pin_top:
        sys.exit("floorplan: clk_core at the middle of the inner edge falls outside the flit pins")
    upper = round(len(flit) * (pin_top - middle) / (pin_top - flit_bottom))
    inner = spread(flit[:upper], middle + 0.1, pin_top)
    inner += spread(flit[upper:], flit_bottom, middle - 0.1)
    inner += spread(ports, pin_bottom, flit_bottom - 1.0)
    inner += [(clock[0], middle)]
    outer = spread(list(reversed(lanes)), pin_bottom, pin_top)

    # port register regions: each chunk of pins gets a box on its edge, close enough that every
    # register in it is within reach of its own pin
    registers = port_registers(block)
    pin_y = dict(inner + outer)
    regions = []
    for group, pins, reach, depth, left in (
            ("flit", flit[1:], FLIT_REACH, REGION_DEPTH["flit"], False),
            ("spine", [pin for pin in ports if registers.get(pin)], PORT_REACH, REGION_DEPTH["spine"], False),
            ("phy", lanes, PORT_REACH, REGION_DEPTH["phy"], True)):
        across = depth + CORE_MARGIN + 0.5
        window = math.sqrt((0.9 * reach) ** 2 - across ** 2)
        ordered = sorted(pins, key=lambda pin: pin_y[pin])
        pitch = (pin_y[ordered[-1]] - pin_y[ordered[0]]) / max(len(ordered) - 1, 1)
        count = math.ceil((pin_y[ordered[-1]] - pin_y[ordered[0]] + pitch) / window)
        chunks = [ordered[len(ordered) * index // count:len(ordered) * (index + 1) // count] for index in range(count)]
        x0, x1 = (core[0], core[0] + depth) if left else (core[2] - depth, core[2])
        high = max(core[1], pin_y[ordered[0]] - 1.0)
        for index, chunk in enumerate(chunks):
            low = high
            last = index == len(chunks) - 1
            high = min(sram_y - 1.0, pin_y[chunk[-1]] + 1.0) if last else (pin_y[chunk[-1]] + pin_y[chunks[index + 1][0]]) / 2
            members = sorted({name for pin in chunk for name in registers.get(pin, [])})
            regions.append((f"{group}_{index}", (x0, low, x1, high), members))

    # footprint.tcl
    lines = []
    for name, x, y, orientation in slots:
        lines.append(f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} -orientation {orientation}")
    lines.append("")
    lines.append("proc port_region {name box members} {")
    lines.append("    set block [ord::get_db_block]")
    lines.append("    set micron [$block getDbUnitsPerMicron]")
    lines.append("    set region [odb::dbRegion_create $block $name]")
    lines.append("    odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $micron)}}]")
    lines.append("    $region setRegionType INCLUSIVE")
    lines.append("    foreach member $members {")
    lines.append("        $region addInst [$block findInst $member]")
    lines.append("    }")
    lines.append("}")
    for name, box, members in regions:
        lines.append(f"port_region {name} {{{' '.join(f'{value:.3f}' for value in box)}}} {{{' '.join('{' + member + '}' for member in members)}}}")
    lines.append("")
    for edge, x in ((inner, die_width), (outer, 0.0)):
        for pin, y in edge:
            lines.append(f"place_pin -pin_name {{{pin}}} -layer M4 -location {{{x:.3f} {y:.3f}}} "
                         f"-pin_size {{{PIN_SIZE[0]} {PIN_SIZE[1]}}} -force_to_die_boundary")
    output.mkdir(parents=True, exist_ok=True)
    (output / "footprint.tcl").write_text("# generated by scripts/floorplan_link.py\n" + "\n".join(lines) + "\n")

    (output / "outline.mk").write_text(
        "# generated by scripts/floorplan_link.py\n"
        f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n"
        f"export CORE_AREA = {' '.join(f'{value:.3f}' for value in core)}\n")

    plan = {
        "die": [0, 0, round(die_width, 3), round(die_height, 3)],
        "core": [round(value, 3) for value in core],
        "utilization": round(utilization, 4),
        "cell_area_um2": round(cell_area, 1),
        "sram_area_um2": round(sram_area, 1),
        "tap_area_um2": round(tap_area, 1),
        "srams": [{"name": name, "x": x, "y": y, "orientation": orientation} for name, x, y, orientation in slots],
        "channels": [[round(value, 3) for value in box] for box in channels],
        "inner_edge": [pin for pin, _ in inner],
        "outer_edge": [pin for pin, _ in outer],
        "flit_pins": flit,
        "regions": {name: [round(value, 3) for value in box] for name, box, _ in regions},
        "clock_pin": clock[0],
    }
    (output / "plan.json").write_text(json.dumps(plan, indent=1) + "\n")

    print(f"floorplan: standard cells {cell_area:.1f} um2, SRAMs {sram_area:.1f} um2, taps {tap_area:.1f} um2")
    print(f"floorplan: {len(regions)} port register regions holding {sum(len(members) for _, _, members in regions)} registers")
    print(f"floorplan: die {die_width:.3f} x {die_height:.3f} um, core {core_width:.3f} x {core_height:.3f} um, "
          f"utilization {100 * utilization:.1f}%")


if __name__ == "__main__":
    main()
