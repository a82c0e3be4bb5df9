#!/usr/bin/env python3
"""Static drop of the top with each partition's current drawn where its cells lie.

Runs scripts/check_top_drop.tcl in OpenROAD and judges the worst node of each rail against
the top's drop limit. Feed points are the bumps of the power file; the partition's SRAMs draw
the extra power that the partition's limits give them, as in its sign-off.
"""
import argparse
import csv
import os
import pathlib
import subprocess
import sys
import tomllib

SUPPLY = {"VDD": 0.7, "VSS": 0.0}
PAD_SIZE = 1.6

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--top", required=True, help="routed top database")
parser.add_argument("--link", required=True, help="routed partition database")
parser.add_argument("--top-power", required=True, help="instances.tsv of the top's power check")
parser.add_argument("--link-power", required=True, help="instances.tsv of the partition's power check")
parser.add_argument("--link-limits", default="signoff/d2d_link.limits.toml")
parser.add_argument("--sources", default="signoff/d2d_tx.power.toml")
parser.add_argument("--limit", type=float, default=2.0, help="drop limit in percent of the supply")
parser.add_argument("--region", type=float, default=8.0, help="side of a partition region in um")
parser.add_argument("--power-scale", type=float, default=1.0)
parser.add_argument("--threads", default="2")
parser.add_argument("work")
args = parser.parse_args()

work = pathlib.Path(args.work)
work.mkdir(parents=True, exist_ok=True)
for path in (args.top, args.link, args.top_power, args.link_power, args.link_limits, args.sources):
    if not pathlib.Path(path).is_file():
        print(f"CHECK top_drop FAIL cannot run: no file {path}")
        sys.exit(1)

sources = tomllib.loads(pathlib.Path(args.sources).read_text())["power"]["sources"]
for net, voltage in SUPPLY.items():
    points = sources.get(net)
    if not points:
        print(f"CHECK top_drop FAIL cannot run: {args.sources} has no sources for {net}")
        sys.exit(1)
    (work / f"{net}.loc").write_text("".join(f"{x}, {y}, {PAD_SIZE}, {voltage}\n" for _, x, y in points))
    (work / f"{net}.voltage.csv").unlink(missing_ok=True)

macro_mw = tomllib.loads(pathlib.Path(args.link_limits).read_text()).get("power", {}).get("macro_mw", {})
platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
environment = dict(os.environ, PLATFORM_DIR=platform,
                   DROP_TOP_ODB=args.top, DROP_LINK_ODB=args.link, DROP_TOP_POWER=args.top_power,
                   DROP_LINK_POWER=args.link_power, DROP_WORK=str(work), DROP_REGION_UM=str(args.region),
                   DROP_POWER_SCALE=str(args.power_scale), DROP_NETS=" ".join(SUPPLY),
                   DROP_MACRO_MW=" ".join(f"{name} {mw}" for name, mw in macro_mw.items()))
text = ""
for stage, script, done in (("build", "check_top_drop.tcl", "DROP DATABASE WRITTEN"),
                            ("solve", "check_top_drop_solve.tcl", "DROP ANALYSIS DONE")):
    log = work / f"drop_{stage}.log"
    with log.open("w") as handle:
        status = subprocess.run(["openroad", "-no_splash", "-threads", args.threads, "-exit",
                                 str(pathlib.Path(__file__).with_name(script))],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment).returncode
    text = log.read_text()
    for line in text.splitlines():
        if line.startswith(("partition power map", "partition regions", "top cells", "partition SRAMs", "power set on")):
            print(line)
    if status != 0 or done not in text:
        print(f"CHECK top_drop FAIL cannot run: openroad ended with {status} in its {stage} session, see {log}")
        sys.exit(1)

failures = []
for net, supply in SUPPLY.items():
    path = work / f"{net}.voltage.csv"
    with path.open() as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        print(f"CHECK top_drop FAIL cannot run: {path} has no node")
        sys.exit(1)
    worst = max(rows, key=lambda row: abs(float(row["Voltage"]) - supply))
    drop = abs(float(worst["Voltage"]) - supply)
    percent = 100.0 * drop / 0.7
    print(f"FIGURE top_drop_{net}_pct {percent:.3f} ({drop * 1000:.2f} mV at {worst['Instance']} "
          f"({float(worst['X location']):.1f}, {float(worst['Y location']):.1f}) on {worst['Layer']}; "
          f"at most {args.limit:g})")
    if percent > args.limit:
        failures.append(f"{net} {percent:.3f}%")
if failures:
    print(f"CHECK top_drop FAIL {', '.join(failures)}")
    sys.exit(1)
print("CHECK top_drop PASS")
