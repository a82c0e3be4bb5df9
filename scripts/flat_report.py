#!/usr/bin/env python3
"""flat_report.py --commit SHA [--logs build/checks/flat] [--out REPORT.rst]"""

import argparse
import os
import re
import shlex
import sys

SESSIONS = [("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")]
CHECKS = {"slow": ["setup", "hold"], "fast": ["hold"]}
DIRECTIONS = ["spine-to-partition", "partition-to-spine", "partition-to-partition"]
CORNER_NAMES = {"slow": "SS", "fast": "FF"}
CLOCK_NAMES = {"tap_spread": "tap spread", "insertion": "insertion", "flat_skew": "flat skew"}

NUMBER = r"(-?\d+(?:\.\d+)?)"
PATH_LINE = re.compile(r"^ +" + NUMBER + r" ps  (\S+) from (\S+)$")


class LogError(Exception):
    pass


def figure(lines, key, pattern):
    found = [line for line in lines if line.startswith(f"FIGURE {key} ")]
    if not found:
        raise LogError(f"no FIGURE {key} line")
    match = re.fullmatch(f"FIGURE {re.escape(key)} {pattern}", found[0])
    if not match:
        raise LogError(f"FIGURE {key} line not understood: {found[0]}")
    return match, lines.index(found[0])


def paths_after(lines, index):
    paths = []
    for line in lines[index + 1:]:
        match = PATH_LINE.match(line)
        if not match:
            break
        paths.append((float(match.group(1)), match.group(2), match.group(3)))
    return paths


def read_session(folder, mode, corner):
    name = f"{mode}_{corner}.log"
    path = os.path.join(folder, name)
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise LogError(f"{path}: {error.strerror}")

    session = {"mode": mode, "corner": corner, "log": path, "slack": {}, "boundary": {}, "clock": {}}
    try:
        found = [line for line in lines if line.startswith(f"inputs of {mode}/{corner}: ")]
        if not found:
            raise LogError(f"no 'inputs of {mode}/{corner}' line")
        words = found[0].split(": ", 1)[1].split()
        if len(words) % 2:
            raise LogError(f"inputs line not understood: {found[0]}")
        session["inputs"] = dict(zip(words[0::2], words[1::2]))
        for key in ("top_verilog", "link_verilog", "top_spef", "link_spef", "top_sdc", "link_sdc", "work", "threads"):
            if key not in session["inputs"]:
                raise LogError(f"inputs line has no {key}")

        verdicts = [line for line in lines if line.startswith(f"CHECK flat_timing/{mode}/{corner} ")]
        if not verdicts:
            raise LogError(f"no CHECK flat_timing/{mode}/{corner} line")
        if "cannot run" in verdicts[0]:
            raise LogError(f"the session did not run: {verdicts[0]}")
        session["verdict"] = verdicts[0].split(None, 2)[2]

        for check in CHECKS[corner]:
            match, _ = figure(lines, f"{check}/{mode}/{corner}", f"wns_ps {NUMBER} tns_ps {NUMBER}")
            session["slack"][check] = (float(match.group(1)), float(match.group(2)))
            for direction in DIRECTIONS:
                match, index = figure(lines, f"{check}/{mode}/{corner}/{direction}", r"wns_ps (none|" + NUMBER + ")")
                if match.group(1) == "none":
                    session["boundary"][(check, direction)] = None
                    continue
                paths = paths_after(lines, index)
                if not paths or abs(paths[0][0] - float(match.group(2))) > 0.11:
                    raise LogError(f"FIGURE {check}/{mode}/{corner}/{direction} is not followed by its worst path")
                session["boundary"][(check, direction)] = paths[0]

        if mode == "func":
            clock_verdicts = [line for line in lines if line.startswith(f"CHECK clock_figures/{corner} ")]
            if not clock_verdicts:
                raise LogError(f"no CHECK clock_figures/{corner} line")
            clock_verdict = clock_verdicts[0]
            match, _ = figure(lines, f"tap_spread/{corner}", f"ps {NUMBER} from (\\S+) to (\\S+)")
            session["clock"]["tap_spread"] = (float(match.group(1)), f"from ``{match.group(2)}`` to ``{match.group(3)}``")
            match, _ = figure(lines, f"insertion/{corner}", f"ps {NUMBER} at (\\S+) \\(late arrival\\)")
            session["clock"]["insertion"] = (float(match.group(1)), f"late arrival at ``{match.group(2)}``")
            match, _ = figure(lines, f"flat_skew/{corner}", f"ps {NUMBER} from (\\S+) \\({NUMBER}\\) to (\\S+) \\({NUMBER}\\)")
            session["clock"]["flat_skew"] = (float(match.group(1)),
                                             f"``{match.group(2)}`` ({match.group(3)} ps) to ``{match.group(4)}`` ({match.group(5)} ps)")
            for key, label in CLOCK_NAMES.items():
                failed = " FAIL " in clock_verdict and label in clock_verdict.split(" FAIL ", 1)[1]
                session["clock"][key] += ("fail" if failed else "pass",)
    except LogError as error:
        raise LogError(f"{path}: {error}")
    return session


def command(session):
    inputs = session["inputs"]
    mode, corner = session["mode"], session["corner"]
    groups = [[f"FLAT_MODE={mode}", f"FLAT_CORNER={corner}", f"FLAT_WORK={inputs['work']}"],
              [f"FLAT_TOP_V={inputs['top_verilog']}", f"FLAT_LINK_V={inputs['link_verilog']}"],
              [f"FLAT_TOP_SPEF={inputs['top_spef']}", f"FLAT_LINK_SPEF={inputs['link_spef']}"]]
    constraints = []
    if inputs["top_sdc"] != f"constraints/d2d_tx.{mode}.sdc":
        constraints.append(f"FLAT_TOP_SDC={inputs['top_sdc']}")
    if inputs["link_sdc"] != f"constraints/d2d_link.{mode}.sdc":
        constraints.append(f"FLAT_LINK_SDC={inputs['link_sdc']}")
    if constraints:
        groups.append(constraints)
    lines = [" ".join(shlex.quote(word) for word in group) for group in groups]
    lines.append(f"openroad -no_splash -threads {inputs['threads']} -exit scripts/check_flat_timing.tcl "
                 f"> {shlex.quote(session['log'])} 2>&1")
    return " \\\n".join(lines)


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def report(sessions, commit, folder):
    by_name = {(session["mode"], session["corner"]): session for session in sessions}
    title = "Flat timing across the partition boundary"
    text = [title, "=" * len(title), ""]
    text.append(
        f"Flat timing links the top's and the partition's netlists of commit ``{commit}`` into one design and reads "
        "one SPEF over both levels, in which each partition port's net is joined to the top net on its pin. "
        "Each mode and corner is timed in a session of its own (``make check-flat-timing``). Setup is checked "
        "at SS, and hold at SS and FF.")
    text.append("")

    text += ["Boundary paths", "--------------", ""]
    text.append(
        "The table gives the worst path of each direction across a partition's edge. Every register outside "
        "``u_link0`` to ``u_link3`` is counted as the spine's, and clock gates count as endpoints on both sides. "
        "These paths also count in the register-to-register figures behind each session's verdict.")
    text.append("")
    rows = []
    for mode, corner in SESSIONS:
        session = by_name[(mode, corner)]
        for check in CHECKS[corner]:
            for direction in DIRECTIONS:
                path = session["boundary"][(check, direction)]
                if path is None:
                    rows.append([mode, CORNER_NAMES[corner], check, direction, "none", "", ""])
                else:
                    rows.append([mode, CORNER_NAMES[corner], check, direction, f"{path[0]:.1f}",
                                 f"``{path[2]}``", f"``{path[1]}``"])
    text.append(table(["mode", "corner", "check", "direction", "slack (ps)", "startpoint", "endpoint"], rows))
    text += ["", "A direction with no constrained path is marked none.", ""]

    text += ["Clock figures", "-------------", ""]
    text.append("The clock figures come from the functional sessions, since the tree is the same in shift mode.")
    text.append("")
    rows = []
    for corner in ("slow", "fast"):
        clock = by_name[("func", corner)]["clock"]
        for key, label in CLOCK_NAMES.items():
            value, where, verdict = clock[key]
            rows.append([CORNER_NAMES[corner], label, f"{value:.1f}", verdict, where])
    text.append(table(["corner", "figure", "value (ps)", "check", "where"], rows))
    text.append("")

    text += ["Sessions", "--------", ""]
    rows = []
    for mode, corner in SESSIONS:
        session = by_name[(mode, corner)]
        figures = ", ".join(f"{check} {session['slack'][check][0]:.1f} ps" for check in CHECKS[corner])
        rows.append([f"{mode}/{corner}", figures, session["verdict"]])
    text.append(table(["session", "worst slack", "verdict"], rows))
    text.append("")
    text.append("``make check-flat-timing`` runs the four sessions one after another. Each session of this "
                "report was run as follows, from the repository's top folder.")
    text.append("")
    for mode, corner in SESSIONS:
        text.append(f"{mode}/{corner}::")
        text.append("")
        text.append("   " + command(by_name[(mode, corner)]).replace("\n", "\n   "))
        text.append("")
    text.append(f"This report was written by ``scripts/flat_report.py --commit {commit} --logs {folder}``.")
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--commit", required=True)
    parser.add_argument("--logs", default="build/checks/flat")
    parser.add_argument("--out")
    arguments = parser.parse_args()

    if not re.fullmatch(r"[0-9a-f]{7,40}", arguments.commit):
        sys.exit(f"flat_report: --commit {arguments.commit} is not a commit hash")
    try:
        sessions = [read_session(arguments.logs, mode, corner) for mode, corner in SESSIONS]
    except LogError as error:
        sys.exit(f"flat_report: {error}")

    text = report(sessions, arguments.commit, arguments.logs)
    if arguments.out:
        with open(arguments.out, "w") as stream:
            stream.write(text)
        print(f"flat_report: {arguments.out} written from {len(sessions)} sessions")
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
