#!/usr/bin/env python3
"""Merge the top's SPEF and each partition's SPEF into one flat SPEF for flat timing.

A net that crosses a partition edge has two parasitic networks: the partition's, from its driver or
loads to the port, and the top's, from the partition pin to the top's cells. OpenSTA keeps one
network for each highest net, so reading the partition's SPEF with -path and then the top's lost one
half of every such net: the flat run timed u_decision/output7877 into u_report.word_data[5] with no
wire at all, where the top alone, with the partition's view, read 26 ps on that wire. This script
joins the two halves of each crossing net at one node in place of the port and the partition pin,
prefixes every partition name with its instance, and writes one network for each highest net.

Usage: spef_merge.py OUT_DIR TOP_SPEF LEVEL=SPEF... writes OUT_DIR/ifd_top.spef, the top's nets with
the crossing nets joined, and OUT_DIR/LEVEL.spef, each partition's other nets under their own names,
to be read with read_spef -path for each instance of the level. The instances of each level are found
in the top's SPEF from the cell names of its pins. Any line that it does not parse stops it with an
error.
"""

import sys
from pathlib import Path

JUNCTION = 900001


class SpefError(Exception):
    pass


class Spef:
    def __init__(self, path):
        self.path = Path(path)
        self.header = {}
        self.names = {}
        self.ports = {}
        self.nets = []
        self.read()

    def name(self, token):
        """Expand a name-map reference in a node or pin name."""
        if not token.startswith("*"):
            return token
        head, sep, tail = token.partition(":")
        if head not in self.names:
            raise SpefError(f"{self.path}: unknown name {head}")
        return self.names[head] + sep + tail

    def read(self):
        section = "header"
        net = None
        with self.path.open() as handle:
            for number, raw in enumerate(handle, 1):
                line = raw.strip()
                if not line or line.startswith("//"):
                    continue
                words = line.split()
                key = words[0]
                try:
                    if key == "*NAME_MAP":
                        section = "names"
                    elif key == "*PORTS":
                        section = "ports"
                    elif key == "*D_NET":
                        net = {"name": self.name(words[1]), "cap": float(words[2]),
                               "conn": [], "cap_lines": [], "res": []}
                        self.nets.append(net)
                        section = "net"
                    elif key == "*CONN":
                        section = "conn"
                    elif key == "*CAP":
                        section = "cap"
                    elif key == "*RES":
                        section = "res"
                    elif key == "*END":
                        net = None
                        section = "between"
                    elif section == "header" and key.startswith("*"):
                        self.header[key] = " ".join(words[1:])
                    elif section == "names":
                        if len(words) != 2:
                            raise SpefError("name map line")
                        self.names[words[0]] = words[1]
                    elif section == "ports":
                        self.ports[words[0]] = words[1:]
                    elif section == "conn" and key in ("*I", "*P"):
                        self.conn_line(net, key, words)
                    elif section == "cap" and len(words) in (3, 4):
                        nodes = [self.name(word) for word in words[1:-1]]
                        net["cap_lines"].append((nodes, words[-1]))
                    elif section == "res" and len(words) == 4:
                        net["res"].append(([self.name(words[1]), self.name(words[2])], words[3]))
                    else:
                        raise SpefError("unexpected line")
                except (SpefError, ValueError, IndexError) as error:
                    raise SpefError(f"{self.path}:{number}: cannot parse ({error}): {line}") from None
        for key in ("*DIVIDER", "*DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT"):
            if key not in self.header:
                raise SpefError(f"{self.path}: no {key} line")
        if self.header["*DIVIDER"] != "|" or self.header["*DELIMITER"] != ":":
            raise SpefError(f"{self.path}: divider {self.header['*DIVIDER']} and delimiter "
                            f"{self.header['*DELIMITER']}, where | and : are expected")

    def conn_line(self, net, key, words):
        name = self.name(words[1])
        cell = words[words.index("*D") + 1] if "*D" in words else None
        net["conn"].append((key, name, words[2:], cell))


def main(arguments):
    if len(arguments) < 3:
        raise SpefError("usage: spef_merge.py OUT_DIR TOP_SPEF LEVEL=SPEF...")
    out_dir = Path(arguments[0])
    out_dir.mkdir(parents=True, exist_ok=True)
    out = out_dir / "ifd_top.spef"
    top = Spef(arguments[1])
    partitions = {}
    for argument in arguments[2:]:
        level, sep, path = argument.partition("=")
        if not sep:
            raise SpefError(f"not LEVEL=SPEF: {argument}")
        partitions[level] = Spef(path)
    for level, spef in partitions.items():
        for key in ("*T_UNIT", "*C_UNIT", "*R_UNIT"):
            if spef.header[key] != top.header[key]:
                raise SpefError(f"{level}: {key} {spef.header[key]} against the top's {top.header[key]}")

    # Instances of each partition, from the cells of the top's pins
    instances = {}
    for net in top.nets:
        for key, name, _, cell in net["conn"]:
            if key == "*I" and cell in partitions:
                instances[name.split(":")[0]] = cell
    for level in partitions:
        if level not in instances.values():
            raise SpefError(f"the top's SPEF has no instance of {level}")

    # Each partition's port nets, and the node that joins a port net to the top's net
    port_nets = {}
    for level, spef in partitions.items():
        port_nets[level] = {}
        for net in spef.nets:
            for key, name, _, _ in net["conn"]:
                if key == "*P":
                    if name in port_nets[level]:
                        raise SpefError(f"{level}: port {name} on two nets")
                    port_nets[level][name] = net
            if sum(1 for conn in net["conn"] if conn[0] == "*P") > 1:
                raise SpefError(f"{level}: net {net['name']} reaches more than one port")

    def junction(instance, port):
        net = port_nets[instances[instance]].get(port)
        return f"{instance}|{net['name'] if net else port}:{JUNCTION}"

    def inner(instance, node):
        """A partition node as the flat design names it."""
        spef = partitions[instances[instance]]
        if ":" not in node and node in spef.ports:
            return junction(instance, node)
        return f"{instance}|{node}"

    def outer(node):
        """A top node, with a partition pin replaced by its junction."""
        head, sep, tail = node.partition(":")
        if sep and head in instances:
            return junction(head, tail)
        return node

    def own_nodes(net, nodes):
        """The net's own node of a coupling capacitor, which then counts to ground.

        The reader keeps a coupling capacitor, folded to ground, only where its node lies on the
        net being read. A top line between two partition pins then landed on the partition's net
        and was lost (11.3 fF at u_decision/res_data[25]), and a partition net whose flat name
        holds the partition's own '/' (g_correlator[3].u_correlator/_00024_) was not found at all
        (2,563 capacitors). Timed without crosstalk, a coupling capacitor counts as one to ground
        anyway."""
        if len(nodes) != 2:
            return nodes
        stats["grounded"] += 1
        pins = {pin for _, pin, _, _ in net["conn"]}
        for node in nodes:
            if node.split(":")[0] == net["name"] or node in pins:
                return [node]
        raise SpefError(f"net {net['name']}: no node of its own in the capacitor {' '.join(nodes)}")

    stats = {"crossing": 0, "partition_only": 0, "open_pins": 0, "grounded": 0}

    def write_header(handle, spef):
        # The file's header in its own order, which the reader requires
        for key, value in spef.header.items():
            handle.write(f"{key} {value}\n")
        handle.write("\n*PORTS\n")
        for port, rest in spef.ports.items():
            handle.write(" ".join([port] + rest) + "\n")

    def write_net(handle, name, total, conns, caps, res):
        handle.write(f"\n*D_NET {name} {total:.6g}\n*CONN\n")
        for key, pin, rest in conns:
            handle.write(" ".join([key, pin] + rest) + "\n")
        handle.write("*CAP\n")
        for index, (nodes, value) in enumerate(caps, 1):
            handle.write(f"{index} {' '.join(nodes)} {value}\n")
        handle.write("*RES\n")
        for index, (nodes, value) in enumerate(res, 1):
            handle.write(f"{index} {' '.join(nodes)} {value}\n")
        handle.write("*END\n")

    # The top's nets, each crossing net with the partition's half joined at the pin
    with out.open("w") as handle:
        write_header(handle, top)
        for net in top.nets:
            conns, caps, res = [], [], []
            total = net["cap"]
            for key, pin, rest, cell in net["conn"]:
                instance = pin.split(":")[0]
                if key == "*I" and instance in instances:
                    port = pin.split(":", 1)[1]
                    inside = port_nets[instances[instance]].get(port)
                    if inside is None:
                        stats["open_pins"] += 1
                        continue
                    stats["crossing"] += 1
                    total += inside["cap"]
                    for inner_key, inner_pin, inner_rest, _ in inside["conn"]:
                        if inner_key == "*I":
                            conns.append(("*I", inner(instance, inner_pin), inner_rest))
                    caps += [([inner(instance, node) for node in own_nodes(inside, nodes)], value)
                             for nodes, value in inside["cap_lines"]]
                    res += [([inner(instance, node) for node in nodes], value) for nodes, value in inside["res"]]
                else:
                    conns.append((key, pin, rest))
            caps = [([outer(node) for node in own_nodes(net, nodes)], value) for nodes, value in net["cap_lines"]] + caps
            res = [([outer(node) for node in nodes], value) for nodes, value in net["res"]] + res
            write_net(handle, net["name"], total, conns, caps, res)

    # Each partition's other nets, as its own file has them, for read_spef -path
    for level, spef in partitions.items():
        crossing = {id(net) for net in port_nets[level].values()}
        with (out_dir / f"{level}.spef").open("w") as handle:
            write_header(handle, spef)
            for net in spef.nets:
                if id(net) in crossing:
                    continue
                stats["partition_only"] += 1
                conns = [(key, pin, rest) for key, pin, rest, _ in net["conn"]]
                caps = [(own_nodes(net, nodes), value) for nodes, value in net["cap_lines"]]
                write_net(handle, net["name"], net["cap"], conns, caps, net["res"])

    print(f"spef_merge: {out_dir.name}: {len(instances)} partition instances, {stats['crossing']} crossing nets "
          f"joined, {stats['partition_only']} partition nets, {stats['open_pins']} partition pins "
          f"with no net inside, {stats['grounded']} coupling capacitors counted to ground")


if __name__ == "__main__":
    try:
        main(sys.argv[1:])
    except (SpefError, OSError) as error:
        print(f"spef_merge: {error}", file=sys.stderr)
        sys.exit(1)
