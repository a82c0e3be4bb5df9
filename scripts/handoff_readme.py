#!/usr/bin/env python3
"""handoff_readme.py --build DIR --link-results DIR --tx-results DIR

Writes DIR/README: the hand-off views of both levels, one line for each file.
"""

import argparse
import pathlib
import re
import sys
import textwrap

# file name pattern, description, estimate
VIEWS = [
    (r"(\w+)\.gds", "GDS of {0}, the SRAM as an empty cell", ""),
    (r"(\w+)\.lef", "abstract of {0}: outline, pins, obstructions and supply pins", ""),
    (r"(\w+)_(slow|fast)\.lib", "timing view of {0} at {1} (one corner loaded, no driving cells)", "estimate"),
    (r"(\w+)\.pg\.v", "netlist of {0} with supply connections", ""),
    (r"(\w+)\.v", "netlist of {0}", ""),
    (r"(\w+)\.flat\.(SS|FF)\.spef", "parasitics over both levels at {1}, the partitions' nets joined at their pins", ""),
    (r"(\w+)\.(SS|FF)\.spef", "parasitics of {0} at {1}", ""),
    (r"(\w+)\.(func|shift)\.sdc", "constraints of {0} in mode {1}, as sign-off reads them on the routed tree", ""),
    (r"(\w+)\.budgets\.csv", "port budgets of {0} by port group, mode and reference register", ""),
    (r"(\w+)\.pins\.csv", "signal pins of {0} by die edge, in order along the edge, with layer and centre", ""),
    (r"(\w+)\.log", "log of the session {0}", ""),
    (r"(checks)\.txt", "verdicts of the read-back checks", ""),
]

ESTIMATES = {
    "d2d_link": "rests on the SRAM's typical-only view, derated by 10%",
    "d2d_tx": "rests on the partition's abstract timing views and so on the SRAM's typical-only view",
}


def describe(path):
    for pattern, text, estimate in VIEWS:
        match = re.fullmatch(pattern, path.name)
        if match:
            line = text.format(*match.groups())
            if estimate:
                level = "d2d_tx" if path.name.startswith("d2d_tx") else "d2d_link"
                line += f"; estimate, {ESTIMATES[level]}"
            return line
    sys.exit(f"handoff_readme: no description for {path}")


def same_but_date(first, second):
    with open(first) as one, open(second) as other:
        for left, right in zip(one, other):
            if left != right and not (left.startswith("*DATE") and right.startswith("*DATE")):
                return False
        return one.readline() == other.readline()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--link-results", required=True)
    parser.add_argument("--tx-results", required=True)
    arguments = parser.parse_args()
    build = pathlib.Path(arguments.build)

    files = sorted(path for path in build.rglob("*") if path.is_file() and path.name != "README")
    width = max(len(str(path.relative_to(build))) for path in files)
    listing = [f"{str(path.relative_to(build)):<{width}}  {path.stat().st_size:>11,}  {describe(path)}"
               for path in files]
    pairs = [(path, path.with_name(path.name.replace(".SS.", ".FF."))) for path in files if ".SS.spef" in path.name]
    if all(same_but_date(slow, fast) for slow, fast in pairs):
        corners = "their SPEF files differ only in the date of their header"
    else:
        corners = "their SPEF files should be alike, but differ beyond the date of their header"
    parasitics = textwrap.fill(
        "Parasitics were extracted by OpenRCX with the kit's rules (rcx_patterns.rules), as the flow and "
        f"sign-off do. The rules hold one model only, so the SS and FF corners share one RC model, and {corners}. "
        "The joined SPEF over both levels is the one that flat timing reads (scripts/flat_spef.py).", 88)
    checks = (build / "logs" / "checks.txt").read_text().splitlines()
    checks = [line for line in checks if line.startswith("CHECK")]

    text = f"""\
Utiel-D2D hand-off views

The views of the link partition d2d_link and of the top level d2d_tx, which holds the
spine and four copies of the partition, were all written from the final databases of
one build:

  {arguments.link_results}
  {arguments.tx_results}

The GDS, abstract and netlists are those of the routed databases. Each timing view was
written in a session with one corner loaded (SS at 0.63 V and 100 C, or FF), because
with several corners loaded the fast view takes the slow delays. The views carry no
driving cell on their inputs and no source latency on their clocks, since the level
that reads them adds its own. The partition's views leave scan_en free and so serve
both modes. The top's views are of the functional mode, with scan_en held low.

{parasitics}

The constraints are the project's SDC files of each mode, read on the routed tree and
written out by the timer, so that every port budget names the register clock pin
nearest the mean clock arrival from which it counts. The budget tables list the same
delays by port group with that register, its arrival at SS and the limit of the
level's sign-off configuration.

The SRAM fakeram7_128x64 has no layout in the kit and only a typical timing view. Its
GDS cell is empty, and every timing view that rests on it is marked as an estimate
below, as is every view of the top that rests on the partition's abstract.

Files

{chr(10).join(listing)}

Checks

Each view was read back by the tool that uses it: the LEF files in OpenROAD, the
Liberty files in OpenSTA, the GDS files in KLayout, and each SPEF on its netlist in
OpenSTA, where every driver with loads must be annotated. The SDC of each mode was
then read in the same session, without the sign-off's own procedures, and its worst
slack is given for comparison with sign-off.

{chr(10).join(checks)}
"""
    (build / "README").write_text(text)
    print(f"handoff_readme: {len(files)} files listed, {len(checks)} checks")


if __name__ == "__main__":
    main()
