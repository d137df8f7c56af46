"""Joins the top's SPEF and its lanes' SPEF into one flat SPEF, with every net across a lane's boundary in one piece.

OpenSTA keeps a SPEF read with -path apart from the top's: a net that crosses a lane's pins then has
two networks and its driver sees only one of them. Here each such net gets both halves, joined at
the lane pin, and every other lane net is renamed into its instance.
"""

import argparse
import re
import sys

UNIT_KEYS = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER")


class Net:
    def __init__(self, name, capacitance):
        self.name = name
        self.capacitance = capacitance
        self.connections = []   # (kind, name, rest of the line)
        self.capacitors = []    # node names and value
        self.resistors = []


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.units = {}
        self.ports = []
        self.nets = []
        self.read()

    def read(self):
        names = {}
        expand = lambda token: re.sub(r"^\*(\d+)", lambda match: names[match.group(1)], token)
        section, net = "header", None
        with open(self.path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("//"):
                    continue
                key = words[0]
                if key in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                    section = key
                    continue
                if key == "*D_NET":
                    net = Net(expand(words[1]), float(words[2]))
                    section = "net"
                    continue
                if key in ("*CONN", "*CAP", "*RES"):
                    section = key
                    continue
                if key == "*END":
                    self.nets.append(net)
                    section, net = "between", None
                    continue
                if key == "*R_NET" or key == "*INDUC":
                    raise ValueError(f"{self.path}:{number}: {key} is not supported")
                if section == "header":
                    self.header.append(line.rstrip("\n"))
                    if key in UNIT_KEYS:
                        self.units[key] = " ".join(words[1:])
                elif section == "*NAME_MAP":
                    names[key[1:]] = words[1]
                elif section == "*PORTS":
                    self.ports.append(" ".join([expand(words[0])] + words[1:]))
                elif section == "*CONN":
                    net.connections.append((key, expand(words[1]), " ".join(words[2:])))
                elif section == "*CAP":
                    net.capacitors.append([expand(word) for word in words[1:-1]] + [words[-1]])
                elif section == "*RES":
                    net.resistors.append([expand(word) for word in words[1:-1]] + [words[-1]])
                elif section not in ("*POWER_NETS", "*GROUND_NETS"):
                    raise ValueError(f"{self.path}:{number}: line not understood: {line.strip()}")


def inside(instance, delimiter):
    """Renames a lane node or pin into the instance; a bare name is a lane port, which is the
    top's pin of the instance."""
    def rename(node):
        if delimiter in node:
            return f"{instance}/{node}"
        return f"{instance}{delimiter}{node}"
    return rename


def write_net(handle, net):
    handle.write(f"\n*D_NET {net.name} {net.capacitance:.6g}\n*CONN\n")
    for kind, name, rest in net.connections:
        handle.write(f"{kind} {name} {rest}\n")
    handle.write("*CAP\n")
    for number, capacitor in enumerate(net.capacitors, 1):
        handle.write(f"{number} {' '.join(capacitor)}\n")
    handle.write("*RES\n")
    for number, resistor in enumerate(net.resistors, 1):
        handle.write(f"{number} {' '.join(resistor)}\n")
    handle.write("*END\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("top")
    parser.add_argument("lane")
    parser.add_argument("--instances", nargs="+", required=True, help="lane instances of the top")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    top = Spef(args.top)
    lane = Spef(args.lane)
    for key in UNIT_KEYS:
        if top.units.get(key) != lane.units.get(key):
            sys.exit(f"{key} differs: {top.units.get(key)} in {args.top}, {lane.units.get(key)} in {args.lane}")
    delimiter = top.units.get("*DELIMITER", ":")

    # Lane nets that reach a lane pin, by that pin
    boundary = {}
    for net in lane.nets:
        ports = [name for kind, name, _ in net.connections if kind == "*P"]
        if len(ports) > 1:
            sys.exit(f"{args.lane}: net {net.name} reaches ports {ports}, which a join can't take")
        if ports:
            boundary[ports[0]] = net

    joined = set()
    with open(args.output, "w") as handle:
        handle.write("\n".join(top.header) + "\n")
        handle.write("\n*PORTS\n" + "\n".join(top.ports) + "\n")
        for net in top.nets:
            for kind, name, _ in list(net.connections):
                instance, _, pin = name.partition(delimiter)
                if kind != "*I" or instance not in args.instances or pin not in boundary:
                    continue
                half = boundary[pin]
                rename = inside(instance, delimiter)
                # Both halves must end on the lane pin, or the join would leave two pieces.
                if not any(name in r[:-1] for r in net.resistors) or \
                        not any(pin in r[:-1] for r in half.resistors):
                    sys.exit(f"net {net.name} and lane net {half.name} do not both reach {name} through a resistor")
                net.capacitance += half.capacitance
                net.connections.remove(next(c for c in net.connections if c[1] == name))
                net.connections += [(k, rename(n), rest) for k, n, rest in half.connections if k != "*P"]
                net.capacitors += [[rename(node) for node in c[:-1]] + [c[-1]] for c in half.capacitors]
                net.resistors += [[rename(node) for node in r[:-1]] + [r[-1]] for r in half.resistors]
                joined.add((instance, half.name))
            write_net(handle, net)

        for instance in args.instances:
            rename = inside(instance, delimiter)
            for half in lane.nets:
                if (instance, half.name) in joined:
                    continue
                net = Net(f"{instance}/{half.name}", half.capacitance)
                net.connections = [(k, rename(n), rest) for k, n, rest in half.connections if k != "*P"]
                net.capacitors = [[rename(node) for node in c[:-1]] + [c[-1]] for c in half.capacitors]
                net.resistors = [[rename(node) for node in r[:-1]] + [r[-1]] for r in half.resistors]
                write_net(handle, net)
    print(f"{args.output}: {len(top.nets)} top nets, {len(joined)} lane halves joined to them, "
          f"{len(args.instances) * len(lane.nets) - len(joined)} lane nets")


if __name__ == "__main__":
    main()
