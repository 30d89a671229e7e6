#!/usr/bin/env python3
"""Join the lane's SPEF to the top's for flat timing of the engine.

OpenSTA keeps one parasitic network for each flat net, so a net that crosses a
lane's edge would keep only the top's half. Each such net is written here as
one network, joined at the lane's pin, and the lane's other nets go to a second
file that is read once for each lane with read_spef -path.
"""

import argparse
import re
import sys


class SpefError(Exception):
    pass


class Spef:
    """Header lines, name map and nets of one SPEF file, each net as its lines."""

    def __init__(self, path):
        self.path = path
        self.header = []
        self.names = {}
        self.nets = []
        self.units = {}
        with open(path) as channel:
            lines = channel.read().split("\n")
        index = 0
        while index < len(lines) and not lines[index].startswith("*D_NET"):
            line = lines[index]
            self.header.append(line)
            match = re.match(r"\*(T_UNIT|C_UNIT|R_UNIT|DIVIDER|DELIMITER)\s+(.*)", line)
            if match:
                self.units[match.group(1)] = match.group(2).split()
            if line.startswith("*R_NET") or line.startswith("*D_PNET") or line.startswith("*R_PNET"):
                raise SpefError(f"{path}: {line.split()[0]} is not read here")
            index += 1
        in_map = False
        for line in self.header:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and re.match(r"\*\d+\s", line):
                key, name = line.split(None, 1)
                self.names[key] = name.strip()
            elif in_map and line.strip() and line.startswith("*"):
                in_map = False
        if self.units.get("DIVIDER", ["/"])[0] != "/" or self.units.get("DELIMITER", [":"])[0] != ":":
            raise SpefError(f"{path}: divider and delimiter must be / and :")
        net = None
        while index < len(lines):
            line = lines[index]
            index += 1
            if line.startswith("*D_NET"):
                if net is not None:
                    raise SpefError(f"{path}: *D_NET {line.split()[1]} starts inside another net")
                net = [line]
            elif net is not None:
                net.append(line)
                if line.startswith("*END"):
                    self.nets.append(net)
                    net = None
            elif line.strip() and not line.startswith("//"):
                raise SpefError(f"{path}: line outside a net: {line[:80]}")
        if net is not None:
            raise SpefError(f"{path}: the last net has no *END")
        if not self.nets:
            raise SpefError(f"{path}: no nets")

    def expand(self, token):
        """A name with its name-map reference written out."""
        if not token.startswith("*"):
            return token
        key, _, rest = token.partition(":")
        if key not in self.names:
            raise SpefError(f"{self.path}: {key} is not in the name map")
        return self.names[key] + (":" + rest if rest else "")


UNITS = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "UF": 1e-6, "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


def unit_value(spef, unit):
    fields = spef.units.get(unit)
    if not fields or len(fields) != 2 or fields[1].upper() not in UNITS:
        raise SpefError(f"{spef.path}: no {unit} that is read here")
    return float(fields[0]) * UNITS[fields[1].upper()]


def plain(name):
    """A name without its escapes, to compare names written by different tools."""
    return re.sub(r"\\(.)", r"\1", name)


def sections(net):
    """The lines of a net by section: {'CONN': [...], 'CAP': [...], 'RES': [...]}."""
    found = {"CONN": [], "CAP": [], "RES": [], "INDUC": []}
    current = None
    for line in net[1:-1]:
        word = line.strip().split(" ")[0] if line.strip() else ""
        if word in ("*CONN", "*CAP", "*RES", "*INDUC"):
            current = word[1:]
        elif word == "":
            continue
        elif current is None:
            raise SpefError(f"{net[0]}: line before any section: {line[:80]}")
        else:
            found[current].append(line)
    return found


def total(net):
    fields = net[0].split()
    if len(fields) < 3:
        raise SpefError(f"{net[0]}: no total capacitance")
    return float(fields[2])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True, help="the top's SPEF")
    parser.add_argument("--lane", required=True, help="the lane's SPEF")
    parser.add_argument("--lane-cell", default="store_lane")
    parser.add_argument("--top-out", required=True)
    parser.add_argument("--lane-out", required=True)
    arguments = parser.parse_args()

    try:
        top = Spef(arguments.top)
        lane = Spef(arguments.lane)
        # The lane's values are written in the top's units
        scale = {unit: unit_value(lane, unit) / unit_value(top, unit) for unit in ("C_UNIT", "R_UNIT")}

        # The lane's port nets, by port name
        port_nets = {}
        for net in lane.nets:
            ports = []
            for line in sections(net)["CONN"]:
                fields = line.split()
                if fields[0] == "*P":
                    ports.append(plain(lane.expand(fields[1])))
            if len(ports) > 1:
                raise SpefError(f"lane net {lane.expand(net[0].split()[1])} reaches {len(ports)} ports")
            if ports:
                port_nets[ports[0]] = net

        # Top nets that reach a lane pin
        lane_pin = re.compile(r"^(.+):(.+)$")
        joined = {}
        joined_count = 0
        with open(arguments.top_out, "w") as out:
            out.write("\n".join(top.header) + "\n")
            for net in top.nets:
                parts = sections(net)
                lanes_here = []
                for line in parts["CONN"]:
                    fields = line.split()
                    if fields[0] == "*I" and "*D" in fields and fields[fields.index("*D") + 1] == arguments.lane_cell:
                        match = lane_pin.match(top.expand(fields[1]))
                        if not match:
                            raise SpefError(f"{net[0]}: lane pin {fields[1]} has no delimiter")
                        lanes_here.append((fields[1], match.group(1), plain(match.group(2))))
                if not lanes_here:
                    out.write("\n".join(net) + "\n\n")
                    continue
                out.write(stitched(net, parts, lanes_here, top, lane, port_nets, joined, scale))
                joined_count += 1

        # The lane's nets that stay inside it
        instances = sorted({instance for instances in joined.values() for instance in instances})
        partial = [port for port, seen in joined.items() if len(seen) != len(instances)]
        if partial:
            raise SpefError(f"port nets joined for some lanes only: {', '.join(sorted(partial)[:5])}")
        kept = 0
        with open(arguments.lane_out, "w") as out:
            out.write("\n".join(lane.header) + "\n")
            for net in lane.nets:
                port = next((plain(lane.expand(line.split()[1])) for line in sections(net)["CONN"]
                             if line.split()[0] == "*P"), None)
                if port is not None and port in joined:
                    continue
                out.write("\n".join(net) + "\n\n")
                kept += 1
    except (OSError, SpefError, ValueError) as error:
        print(f"stitch_spef: could not run: {error}")
        return 2

    print(f"stitch_spef: {joined_count} top nets joined to {len(joined)} lane port nets in "
          f"{len(instances)} lanes; {kept} lane nets stay inside the lane")
    return 0


def stitched(net, parts, lanes_here, top, lane, port_nets, joined, scale):
    """One top net with the port nets of the lanes that it reaches."""
    name_token = net[0].split()[1]
    name = top.expand(name_token)
    capacitance = total(net)

    # Node numbers of the top's half, to number the lane's nodes after them
    numbers = [int(match.group(1)) for line in parts["CAP"] + parts["RES"]
               for match in re.finditer(re.escape(name_token) + r":(\d+)(?=\s)", line + " ")]
    next_number = max(numbers, default=0) + 1

    # The lane pins become inner nodes of the joined net
    renamed = {}
    for token, instance, pin in lanes_here:
        renamed[token] = f"{name_token}:{next_number}"
        next_number += 1
    conn = [line for line in parts["CONN"] if line.split()[1] not in renamed]
    caps = list(parts["CAP"])
    resistors = list(parts["RES"])

    for token, instance, pin in lanes_here:
        port_net = port_nets.get(pin)
        if port_net is None:
            continue
        joined.setdefault(pin, set()).add(instance)
        lane_parts = sections(port_net)
        lane_name = port_net[0].split()[1]
        lane_nodes = {}

        def node(text):
            if text in lane_nodes:
                return lane_nodes[text]
            expanded = lane.expand(text)
            if plain(expanded) == pin:
                result = renamed[token]
            elif text.startswith(lane_name + ":") and text[len(lane_name) + 1:].isdigit():
                nonlocal next_number
                result = f"{name_token}:{next_number}"
                next_number += 1
            else:
                # A flat lane's names can hold the divider: escape it, or the
                # name would be read as a path into the lane.
                result = instance + "/" + re.sub(r"(?<!\\)/", r"\\/", expanded)
            lane_nodes[text] = result
            return result

        for line in lane_parts["CONN"]:
            fields = line.split()
            if fields[0] == "*P":
                continue
            if fields[0] != "*I":
                raise SpefError(f"lane net {lane_name}: unknown connection {fields[0]}")
            fields[1] = node(fields[1])
            if "*L" in fields:
                at = fields.index("*L") + 1
                fields[at] = f"{float(fields[at]) * scale['C_UNIT']:.6g}"
            conn.append(" ".join(fields))
        own = {line.split()[1] for line in lane_parts["CONN"]}
        for line in lane_parts["CAP"]:
            fields = line.split()
            if len(fields) == 4:
                # Coupling to a net inside the lane is grounded on this side,
                # as read_spef does by default.
                mine = [text for text in fields[1:3] if text in own or plain(lane.expand(text)) == pin
                        or text.startswith(lane_name + ":")]
                if not mine:
                    raise SpefError(f"lane net {lane_name}: coupling {fields[1]} {fields[2]} has no node of its own")
                fields = [fields[0], mine[0], fields[3]]
            caps.append(f"{fields[0]} {node(fields[1])} {float(fields[2]) * scale['C_UNIT']:.6g}")
        for line in lane_parts["RES"]:
            fields = line.split()
            resistors.append(f"{fields[0]} {node(fields[1])} {node(fields[2])} {float(fields[3]) * scale['R_UNIT']:.6g}")
        capacitance += total(port_net) * scale["C_UNIT"]

    for token, new in renamed.items():
        pattern = re.compile(r"(?<=\s)" + re.escape(token) + r"(?=\s|$)")
        caps = [pattern.sub(new, line) for line in caps]
        resistors = [pattern.sub(new, line) for line in resistors]

    lines = [f"*D_NET {name_token} {capacitance:.6g}", "*CONN", *conn, "*CAP"]
    lines += [f"{k} {' '.join(line.split()[1:])}" for k, line in enumerate(caps, 1)]
    lines.append("*RES")
    lines += [f"{k} {' '.join(line.split()[1:])}" for k, line in enumerate(resistors, 1)]
    lines.append("*END")
    return "\n".join(lines) + "\n\n"


if __name__ == "__main__":
    sys.exit(main())
