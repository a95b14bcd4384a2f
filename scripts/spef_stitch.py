#!/usr/bin/env python3
import argparse
import sys

TILE_CELL = "txm_tile"
UNITS = ("*DESIGN_FLOW", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
SECTIONS = ("*CONN", "*CAP", "*RES")


def fail(message):
    sys.exit(f"FLATTIMING FAIL: boundary stitch, {message}")


# READING
# Only the nets that the keep test accepts are held, each as its name and
# its sections of split lines.
def read_spef(path, keep):
    header, names, nets = {}, {}, []
    net, in_map = None, False
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if net is not None:
                if key == "*END":
                    if keep(net):
                        nets.append(net)
                    net = None
                elif key in SECTIONS:
                    section = net[key] = []
                elif section is None or key.startswith("*") and key not in ("*P", "*I"):
                    fail(f"{path} line {number} is not read: {line.strip()}")
                else:
                    section.append(fields)
            elif key == "*D_NET":
                net, section, in_map = {"name": fields[1], "*CONN": []}, None, False
            elif key in UNITS:
                header[key] = line.strip()
            elif key.startswith("*") and not key[1:].isdigit():
                in_map = key == "*NAME_MAP"
            elif in_map:
                names[key] = fields[1]
    if net is not None:
        fail(f"{path} ends inside net {net['name']}")
    return header, names, nets


def cell(fields):
    return fields[fields.index("*D") + 1] if "*D" in fields else None


def tile_pins(net):
    return [fields[1] for fields in net["*CONN"] if fields[0] == "*I" and cell(fields) == TILE_CELL]


def ports(net):
    return [fields[1] for fields in net["*CONN"] if fields[0] == "*P"]


def resolve(node, names):
    owner, _, pin = node.rpartition(":")
    if not owner:
        return names.get(node, node), None
    return names.get(owner, owner), pin


# STITCHING
# Internal nodes are numbered afresh along the whole net. Each tile pin
# becomes one of them, as the tile's own cells are now the net's leaves.
class Stitch:
    def __init__(self, net, names):
        self.name = names.get(net["name"], net["name"])
        self.nodes = {}
        self.conn = []
        self.caps = {}
        self.res = []
        self.junctions = {pin: resolve(pin, names) for pin in tile_pins(net)}

        def node_name(node):
            if node in self.junctions:
                return self.internal("junction", node)
            if node.rpartition(":")[0] == net["name"]:
                return self.internal("top", node)
            return self.full_name(node, names)

        for fields in net["*CONN"]:
            if fields[1] not in self.junctions:
                self.conn.append(" ".join([fields[0], self.full_name(fields[1], names)] + fields[2:]))
        self.add_part(net, node_name)

    def internal(self, part, node):
        return self.nodes.setdefault((part, node), f"{self.name}:{len(self.nodes) + 1}")

    @staticmethod
    def full_name(node, names, instance=None):
        owner, pin = resolve(node, names)
        if instance:
            owner = f"{instance}/{owner}"
        return owner if pin is None else f"{owner}:{pin}"

    def add_tile(self, tile_pin, net, names):
        instance, port = self.junctions[tile_pin]
        part = f"{instance}/{port}"

        def node_name(node):
            if resolve(node, names)[1] is None:
                return self.internal("junction", tile_pin)
            if node.rpartition(":")[0] == net["name"]:
                return self.internal(part, node)
            return self.full_name(node, names, instance)

        for fields in net["*CONN"]:
            if fields[0] == "*I":
                self.conn.append(" ".join(["*I", node_name(fields[1])] + fields[2:]))
        self.add_part(net, node_name)

    # Coupling caps are grounded on this net's side, which is what OpenSTA
    # does with them anyway, as it times without crosstalk.
    def add_part(self, net, node_name):
        own_pins = {fields[1] for fields in net["*CONN"]}
        for fields in net.get("*CAP", []):
            mine = [node for node in fields[1:-1] if node in own_pins or node.rpartition(":")[0] == net["name"]]
            if not mine:
                fail(f"net {net['name']} has a cap on none of its nodes: {' '.join(fields)}")
            node = node_name(mine[0])
            self.caps[node] = self.caps.get(node, 0.0) + float(fields[-1])
        for fields in net.get("*RES", []):
            self.res.append((node_name(fields[1]), node_name(fields[2]), fields[3]))

    def write(self, out):
        out.write(f"*D_NET {self.name} {sum(self.caps.values()):.6g}\n*CONN\n")
        out.writelines(f"{line}\n" for line in self.conn)
        out.write("*CAP\n")
        out.writelines(f"{index} {node} {cap:.6g}\n" for index, (node, cap) in enumerate(self.caps.items(), 1))
        out.write("*RES\n")
        out.writelines(f"{index} {a} {b} {ohms}\n" for index, (a, b, ohms) in enumerate(self.res, 1))
        out.write("*END\n\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_spef")
    parser.add_argument("tile_spef")
    parser.add_argument("output")
    args = parser.parse_args()

    top_header, top_names, top_nets = read_spef(args.top_spef, tile_pins)
    tile_header, tile_names, port_nets = read_spef(args.tile_spef, ports)
    for key in UNITS:
        if key not in top_header or top_header.get(key) != tile_header.get(key):
            fail(f"{key} differs: {top_header.get(key)} in the top, {tile_header.get(key)} in the tile")
    if not top_nets:
        fail(f"{args.top_spef} has no net at a {TILE_CELL} pin")

    # A tile net on two ports would merge two top nets, which is not done here.
    tile_nets = {}
    for net in port_nets:
        if len(ports(net)) > 1:
            fail(f"tile net {net['name']} reaches ports {' '.join(ports(net))}")
        tile_nets[resolve(ports(net)[0], tile_names)[0]] = net

    pins = 0
    with open(args.output, "w") as out:
        out.write('*SPEF "ieee 1481-1999"\n*DESIGN "txm"\n*DATE ""\n*VENDOR ""\n*PROGRAM "spef_stitch.py"\n*VERSION ""\n')
        out.write("\n".join(top_header[key] for key in UNITS) + "\n\n")
        for net in top_nets:
            stitch = Stitch(net, top_names)
            for tile_pin, (instance, port) in stitch.junctions.items():
                if port not in tile_nets:
                    fail(f"{instance}/{port} has no net in {args.tile_spef}")
                stitch.add_tile(tile_pin, tile_nets[port], tile_names)
            stitch.write(out)
            pins += len(stitch.junctions)
    print(f"{len(top_nets)} top nets stitched to {pins} tile pins")


if __name__ == "__main__":
    main()
