#!/usr/bin/env python3
"""handoff_budgets.py --pins PINS.csv --config signoff/NAME.toml --mode MODE SDC REFERENCE ... --out BUDGETS.csv

The port budgets of one level as its sign-off reads them: the input and output delays of the
SDC that a session wrote on the routed layout, grouped by port and value, with the register
each budget counts from and the limit from the sign-off configuration.
"""

import argparse
import csv
import fnmatch
import pathlib
import re
import sys
import tomllib

PORT = r"\[get_ports \{([^}]*)\}\]"
CLOCK = r"-clock \[get_clocks \{([^}]*)\}\]"
REFERENCE = r"-reference_pin \[get_pins \{([^}]*)\}\]"


def read_config(path):
    """[[timing.port]] entries of a configuration and every file it includes, in order"""
    with open(path, "rb") as stream:
        config = tomllib.load(stream)
    entries = []
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        entries += read_config(pathlib.Path(name))
    return entries + config.get("timing", {}).get("port", [])


def read_sdc(path):
    ports = {}
    for line in open(path):
        line = line.strip()
        port = re.search(PORT + "$", line)
        if not port:
            continue
        entry = ports.setdefault(port.group(1), {})
        words = line.split()
        if words[0] in ("set_input_delay", "set_output_delay"):
            side = "min" if " -min" in line else "max"
            clock = re.search(CLOCK, line).group(1)
            reference = re.search(REFERENCE, line)
            entry["clock"] = clock
            entry["reference"] = reference.group(1) if reference else ""
            entry[side] = float(words[1])
        elif words[0] == "set_driving_cell":
            entry["driver"] = words[words.index("-lib_cell") + 1]
        elif words[0] == "set_load":
            entry["load"] = float(words[2])
        elif words[0] == "set_case_analysis":
            entry["case"] = words[1]
    for line in open(path):
        clock = re.match(r"create_clock -name (\S+) .*" + PORT, line.strip())
        if clock:
            ports.setdefault(clock.group(2), {})["source"] = clock.group(1)
    return ports


def bits_text(base, bits):
    if bits == [None]:
        return base
    ranges = []
    for bit in sorted(bits, reverse=True):
        if ranges and ranges[-1][1] == bit + 1:
            ranges[-1][1] = bit
        else:
            ranges.append([bit, bit])
    return " ".join(f"{base}[{high}]" if high == low else f"{base}[{high}:{low}]" for high, low in ranges)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pins", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--mode", nargs=3, action="append", metavar=("MODE", "SDC", "REFERENCE"), required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    pins = list(csv.DictReader(open(arguments.pins)))
    limits = read_config(arguments.config)

    rows = []
    for mode, sdc, reference in arguments.mode:
        arrivals = {}
        for line in open(reference):
            clock, pin, arrival = line.split()
            arrivals[pin] = arrival
        constraints = read_sdc(sdc)

        groups = {}
        for pin in pins:
            name = pin["pin"]
            entry = constraints.get(name, {})
            match = re.fullmatch(r"(.*)\[(\d+)\]", name)
            base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
            limit = next((item for item in limits
                          if mode in item.get("modes", [mode]) and fnmatch.fnmatchcase(name, item["name"])), {})
            bound = [] if "source" in entry else limit.get(f"{pin['direction']}_ns", [])
            key = (base, pin["direction"], entry.get("source", ""), entry.get("case", ""), entry.get("clock", ""),
                   entry.get("min", ""), entry.get("max", ""), entry.get("reference", ""),
                   entry.get("driver", ""), entry.get("load", ""), tuple(bound))
            groups.setdefault(key, []).append(bit)

        for key, bits in groups.items():
            base, direction, source, case, clock, low, high, reference, driver, load, bound = key
            if source:
                note = f"clock {source}"
            elif case:
                note = f"held at {case}"
            elif clock == "":
                note = "no delay"
            else:
                note = ""
            rows.append({
                "mode": mode, "ports": bits_text(base, bits), "direction": direction, "clock": clock,
                "min_ps": low, "max_ps": high, "reference_pin": reference,
                "reference_arrival_ps": arrivals.get(reference, ""), "driver": driver, "load_ff": load,
                "signoff_min_ns": bound[0] if bound else "", "signoff_max_ns": bound[1] if bound else "",
                "note": note})
        if not any(row["mode"] == mode and row["max_ps"] != "" for row in rows):
            sys.exit(f"handoff_budgets: {sdc} holds no port delay")

    with open(arguments.out, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    print(f"handoff_budgets: {len(rows)} port groups in {len(arguments.mode)} modes")


if __name__ == "__main__":
    main()
