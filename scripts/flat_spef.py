#!/usr/bin/env python3
"""flat_spef.py --top TOP.spef --link LINK.spef --copy NAME... --out FLAT.spef

One SPEF for flat timing over both levels. The timer keeps one parasitic network for each
flat net and finds it through the net at the top of the hierarchy, so a net that crosses a
partition's edge, read from the top's SPEF and from the partition's SPEF with -path, keeps the
top's wires only: its loads inside the partition, or its driver there, are left unannotated
(1,652 partly and 1,576 wholly unannotated drivers on the twelfth run). Here each partition
port's net is joined to the top net on that pin, at the top's node of the pin, under the top
net's name; every other net of each copy is written with the copy's name before it.
"""

import argparse
import re
import sys

UNITS = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER")


class Spef:
    def __init__(self, path):
        self.header = []
        self.names = {}
        self.ports = []
        self.nets = []
        section = "header"
        net = None
        part = None
        with open(path) as stream:
            for line in stream:
                line = line.rstrip("\n")
                text = line.strip()
                if not text:
                    continue
                if text == "*NAME_MAP":
                    section = "names"
                    continue
                if text == "*PORTS":
                    section = "ports"
                    continue
                if text.startswith("*D_NET"):
                    section = "nets"
                    fields = text.split()
                    net = {"name": fields[1], "total": float(fields[2]), "conn": [], "cap": [], "res": []}
                    part = None
                    continue
                if section == "header":
                    self.header.append(line)
                elif section == "names":
                    index, name = text.split(None, 1)
                    self.names[index] = name
                elif section == "ports":
                    self.ports.append(text)
                elif section == "nets":
                    if text in ("*CONN", "*CAP", "*RES"):
                        part = text[1:].lower()
                    elif text == "*END":
                        self.nets.append(net)
                        net = None
                    elif net is None or part is None:
                        sys.exit(f"flat_spef: {path}: unparsed line: {text}")
                    else:
                        net[part].append(text)
        if net is not None:
            sys.exit(f"flat_spef: {path}: last net has no *END")

    def units(self):
        found = {}
        for line in self.header:
            for key in UNITS:
                if line.startswith(key):
                    found[key] = line.split(None, 1)[1]
        return found


def node_split(token):
    """'*12:5' -> ('*12', '5'); '*12' -> ('*12', None); 'port' -> ('port', None)"""
    if token.startswith("*") and ":" in token:
        head, tail = token.split(":", 1)
        return head, tail
    return token, None


def escape_divider(name):
    return re.sub(r"(?<!\\)/", r"\\/", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--link", required=True)
    parser.add_argument("--copy", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    top = Spef(arguments.top)
    link = Spef(arguments.link)
    if top.units() != link.units():
        sys.exit(f"flat_spef: units differ: {top.units()} against {link.units()}")

    top_index = {name: index for index, name in top.names.items()}
    copies = {}
    for copy in arguments.copy:
        if copy not in top_index:
            sys.exit(f"flat_spef: copy {copy} is not in the top's name map")
        copies[copy] = top_index[copy]

    # index offsets for each copy's names
    highest = max(int(index[1:]) for index in top.names)
    link_highest = max(int(index[1:]) for index in link.names)
    step = 10 ** len(str(max(highest, link_highest) + 1))
    offset = {copy: step * (number + 1) for number, copy in enumerate(arguments.copy)}

    def shifted(copy, index):
        return f"*{int(index[1:]) + offset[copy]}"

    # the partition's port nets: net index -> port name
    port_net = {}
    for net in link.nets:
        for conn in net["conn"]:
            fields = conn.split()
            if fields[0] == "*P":
                port_net[net["name"]] = fields[1]

    # the top net on each copy's pin: (copy, port) -> top net index
    top_net_of = {}
    for net in top.nets:
        for conn in net["conn"]:
            fields = conn.split()
            if fields[0] != "*I":
                continue
            head, pin = node_split(fields[1])
            for copy, index in copies.items():
                if head == index:
                    top_net_of[(copy, pin)] = net["name"]

    # The flat netlist has no pins on the copies' edges, so the node of each such pin becomes
    # an inner node of the joined net, numbered above every node of both SPEFs.
    copy_of_index = {index: copy for copy, index in copies.items()}
    junctions = {}

    def junction(copy, pin):
        if (copy, pin) not in top_net_of:
            sys.exit(f"flat_spef: pin {pin} of {copy} is on no top net")
        if (copy, pin) not in junctions:
            junctions[(copy, pin)] = f"{top_net_of[(copy, pin)]}:{step * 10 + len(junctions)}"
        return junctions[(copy, pin)]

    def top_node(token):
        head, tail = node_split(token)
        if head in copy_of_index and tail is not None:
            return junction(copy_of_index[head], tail)
        return token

    # node names of a copy's net in the flat SPEF
    def rename(copy, token, merged_into):
        if not token.startswith("*"):
            # a port node of the partition: the node of that pin of the copy
            return junction(copy, token)
        head, tail = node_split(token)
        if head in port_net and (copy, port_net[head]) in top_net_of:
            target = top_net_of[(copy, port_net[head])]
            if tail is None:
                return target
            return f"{target}:{offset[copy] + int(tail) if tail.isdigit() else tail}"
        new_head = shifted(copy, head)
        return new_head if tail is None else f"{new_head}:{tail}"

    def copy_net(copy, net, merged_into):
        conn, cap, res = [], [], []
        for line in net["conn"]:
            fields = line.split()
            if fields[0] == "*P":
                continue
            fields[1] = rename(copy, fields[1], merged_into)
            conn.append(" ".join(fields))
        for line in net["cap"]:
            fields = line.split()
            nodes = [rename(copy, token, merged_into) for token in fields[1:-1]]
            cap.append((nodes, fields[-1]))
        for line in net["res"]:
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"flat_spef: unparsed resistor: {line}")
            res.append(([rename(copy, fields[1], merged_into), rename(copy, fields[2], merged_into)], fields[3]))
        return conn, cap, res

    merged = {}
    separate = []
    for copy in arguments.copy:
        for net in link.nets:
            name = net["name"]
            if name in port_net and (copy, port_net[name]) in top_net_of:
                target = top_net_of[(copy, port_net[name])]
                merged.setdefault(target, []).append((net["total"], copy_net(copy, net, target)))
            else:
                if name in port_net:
                    sys.exit(f"flat_spef: port {port_net[name]} of {copy} is on no top net")
                separate.append((rename(copy, name, None), net["total"], copy_net(copy, net, None)))

    with open(arguments.out, "w") as out:
        out.write("\n".join(top.header) + "\n")
        out.write("*NAME_MAP\n")
        for index, name in top.names.items():
            out.write(f"{index} {name}\n")
        for copy in arguments.copy:
            for index, name in link.names.items():
                # a '/' inside the partition's own flat names is a character of the name
                out.write(f"{shifted(copy, index)} {copy}/{escape_divider(name)}\n")
        out.write("\n*PORTS\n")
        for line in top.ports:
            out.write(line + "\n")
        out.write("\n")

        def write_net(name, total, conn, cap, res):
            out.write(f"*D_NET {name} {total:.6g}\n*CONN\n")
            out.write("\n".join(conn) + "\n*CAP\n")
            for number, (nodes, value) in enumerate(cap, 1):
                out.write(f"{number} {' '.join(nodes)} {value}\n")
            out.write("*RES\n")
            for number, (nodes, value) in enumerate(res, 1):
                out.write(f"{number} {' '.join(nodes)} {value}\n")
            out.write("*END\n\n")

        joined = 0
        for net in top.nets:
            conn = [line for line in net["conn"]
                    if not (line.split()[0] == "*I" and node_split(line.split()[1])[0] in copy_of_index)]
            cap = [([top_node(token) for token in line.split()[1:-1]], line.split()[-1]) for line in net["cap"]]
            res = []
            for line in net["res"]:
                fields = line.split()
                if len(fields) != 4:
                    sys.exit(f"flat_spef: unparsed resistor: {line}")
                res.append(([top_node(fields[1]), top_node(fields[2])], fields[3]))
            total = net["total"]
            for part_total, (part_conn, part_cap, part_res) in merged.get(net["name"], []):
                total += part_total
                conn += part_conn
                cap += part_cap
                res += part_res
                joined += 1
            write_net(net["name"], total, conn, cap, res)
        for name, total, (conn, cap, res) in separate:
            write_net(name, total, conn, cap, res)

    print(f"flat_spef: {len(top.nets)} top nets, {len(link.nets)} partition nets in each of "
          f"{len(arguments.copy)} copies; {joined} port nets joined to the top's at "
          f"{len(junctions)} edge pins")


if __name__ == "__main__":
    main()
