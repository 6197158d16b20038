#!/usr/bin/env python3
"""Join the top level's SPEF and one SPEF per partition instance into one SPEF of the flat nets.

OpenSTA keeps one parasitic network per net and does not join networks across a hierarchical
pin, so a net that runs from the head into a partition, or through a partition's pass-through
pins, is annotated only up to the partition's edge when each level's SPEF is read by itself.
Here every such chain of nets becomes one network, named after the net that its driver sees.

Usage: flat_spef.py --top TOP.spef --instance u_quad0=beam_quad.spef ... --out FLAT.spef
"""
import argparse
import re
import sys


class SpefError(Exception):
    pass


class Spef:
    """Header units, ports and detailed nets of one file, with the name map resolved"""

    def __init__(self, path):
        self.path = path
        self.header = {}
        self.ports = []
        self.nets = []
        self.names = {}
        try:
            text = open(path).read()
        except OSError as error:
            raise SpefError(f"{path}: {error.strerror}")
        self.parse(text.splitlines())

    def fail(self, number, line, reason="cannot parse"):
        raise SpefError(f"{self.path}:{number}: {reason}: '{line.strip()}'")

    def name(self, token):
        if token.startswith("*") and token[1:].split(":")[0].isdigit():
            index, _, rest = token[1:].partition(":")
            if index not in self.names:
                raise SpefError(f"{self.path}: name map has no *{index}")
            return self.names[index] + (":" + rest if rest else "")
        return token

    def parse(self, lines):
        section = "header"
        net = None
        for number, raw in enumerate(lines, 1):
            line = raw.split("//")[0].strip()
            if not line:
                continue
            words = line.split()
            key = words[0]
            if key == "*NAME_MAP":
                section = "names"
            elif key == "*PORTS":
                section = "ports"
            elif key == "*D_NET":
                if len(words) != 3:
                    self.fail(number, raw)
                net = {"name": self.name(words[1]), "conn": [], "cap": [], "res": []}
                section = "net"
            elif key in ("*CONN", "*CAP", "*RES") and section in ("net", "conn", "cap", "res"):
                section = key[1:].lower()
            elif key == "*END" and net is not None:
                self.nets.append(net)
                net = None
                section = "between"
            elif key in ("*R_NET", "*RC", "*INDUC", "*D_PNET", "*R_PNET", "*POWER_NETS", "*GROUND_NETS", "*DEFINE", "*PDEFINE"):
                self.fail(number, raw, "unsupported construct")
            elif section == "header" and key.startswith("*"):
                self.header[key] = " ".join(words[1:])
            elif section == "names" and len(words) == 2 and key.startswith("*") and key[1:].isdigit():
                self.names[key[1:]] = words[1]
            elif section == "ports" and len(words) >= 2 and words[1] in ("I", "O", "B"):
                self.ports.append((self.name(key), words[1]))
            elif section == "conn" and key in ("*P", "*I") and len(words) >= 3 and words[2] in ("I", "O", "B"):
                net["conn"].append((key, self.name(words[1]), words[2]))
            elif section == "cap" and len(words) == 3:
                net["cap"].append((self.name(words[1]), None, float(words[2])))
            elif section == "cap" and len(words) == 4:
                net["cap"].append((self.name(words[1]), self.name(words[2]), float(words[3])))
            elif section == "res" and len(words) == 4:
                net["res"].append((self.name(words[1]), self.name(words[2]), float(words[3])))
            else:
                self.fail(number, raw)
        if net is not None:
            raise SpefError(f"{self.path}: net {net['name']} has no *END")
        if not self.nets:
            raise SpefError(f"{self.path}: no detailed nets")

    def units(self):
        return tuple(self.header.get(key, "") for key in ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*DIVIDER", "*DELIMITER"))


def belongs(node, net_name, pins):
    """Whether a node is one of the net's pins or one of its own sub-nodes"""
    return node in pins or node.rpartition(":")[0] == net_name


def is_subnode(node):
    head, _, tail = node.rpartition(":")
    return bool(head) and tail.isdigit()


class Joiner:
    def __init__(self, top, instances):
        self.top = top
        self.instances = instances
        self.parent = {}

    def find(self, key):
        while self.parent.setdefault(key, key) != key:
            self.parent[key] = self.parent[self.parent[key]]
            key = self.parent[key]
        return key

    def union(self, first, second):
        self.parent[self.find(first)] = self.find(second)

    def join(self):
        # Every net gets a key; nets that share a hierarchical pin fall into one group
        nets = {}
        owner = {}
        for net in self.top.nets:
            key = ("", net["name"])
            nets[key] = net
            for kind, node, _ in net["conn"]:
                instance = node.split(":")[0] if kind == "*I" else ""
                if instance in self.instances:
                    self.union(key, ("pin", node))
        for instance, spef in self.instances.items():
            for net in spef.nets:
                key = (instance, net["name"])
                nets[key] = net
                for kind, node, _ in net["conn"]:
                    if kind == "*P":
                        self.union(key, ("pin", f"{instance}:{node}"))
        groups = {}
        for key in nets:
            groups.setdefault(self.find(key), []).append(key)
        return [(sorted(keys), nets) for keys in groups.values()]


def local(instance, node, junctions):
    """A node's flat name, or None for a partition port, which becomes a junction"""
    if not instance:
        return node
    if node in junctions:
        return f"{instance}:{node}"
    return f"{instance}/{node}"


def write_group(out, keys, nets, instances):
    conns = []
    for instance, name in keys:
        net = nets[(instance, name)]
        junctions = {node for kind, node, _ in net["conn"] if kind == "*P"} if instance else set()
        for kind, node, direction in net["conn"]:
            if instance and kind == "*P":
                continue
            if not instance and kind == "*I" and node.split(":")[0] in instances:
                continue
            conns.append((kind, local(instance, node, junctions), direction))

    # OpenSTA looks a driver's network up under the highest connected net, and among nets at one
    # level under the least path name, so the flat net takes exactly that name
    def rank(key):
        instance, name = key
        flat = f"{instance}/{name}" if instance else name
        return (1 if instance else 0, flat.replace("\\", ""))

    instance, name = min(keys, key=rank)
    flat_name = f"{instance}/{name}" if instance else name

    # Sub-nodes and junctions of all member nets become numbered nodes of the flat net
    numbers = {}

    def node_name(instance, junctions, node):
        flat = local(instance, node, junctions)
        if is_subnode(node) or (instance and node in junctions) or (not instance and node.split(":")[0] in instances):
            if flat not in numbers:
                numbers[flat] = len(numbers) + 1
            return f"{flat_name}:{numbers[flat]}"
        return flat

    caps = []
    resistors = []
    total = 0.0
    for instance, name in keys:
        net = nets[(instance, name)]
        junctions = {node for kind, node, _ in net["conn"] if kind == "*P"} if instance else set()
        # Coupling capacitors are grounded at full value, as OpenSTA does by default, on the node of
        # the two that belongs to this net; the extraction lists a pair under either of its nets
        own = {node for _, node, _ in net["conn"]}
        for first, second, value in net["cap"]:
            node = first
            if second is not None and not belongs(first, name, own):
                if not belongs(second, name, own):
                    raise SpefError(f"net {name}: coupling capacitor between {first} and {second}, neither on the net")
                node = second
            caps.append((node_name(instance, junctions, node), value))
            total += value
        for first, second, value in net["res"]:
            resistors.append((node_name(instance, junctions, first), node_name(instance, junctions, second), value))

    out.write(f"\n*D_NET {flat_name} {total:.6g}\n*CONN\n")
    for kind, node, direction in conns:
        out.write(f"{kind} {node} {direction}\n")
    out.write("*CAP\n")
    for index, (node, value) in enumerate(caps, 1):
        out.write(f"{index} {node} {value:.6g}\n")
    out.write("*RES\n")
    for index, (first, second, value) in enumerate(resistors, 1):
        out.write(f"{index} {first} {second} {value:.6g}\n")
    out.write("*END\n")
    return len(keys) > 1


def main():
    parser = argparse.ArgumentParser(description="Join per-level SPEF files into one of the flat nets")
    parser.add_argument("--top", required=True)
    parser.add_argument("--instance", action="append", default=[], metavar="NAME=SPEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        top = Spef(args.top)
        instances = {}
        cache = {}
        for entry in args.instance:
            name, _, path = entry.partition("=")
            if not name or not path:
                raise SpefError(f"--instance {entry}: expected NAME=SPEF")
            if path not in cache:
                cache[path] = Spef(path)
            instances[name] = cache[path]
        for spef in cache.values():
            if spef.units() != top.units():
                raise SpefError(f"{spef.path}: units or dividers {spef.units()} differ from {top.path} {top.units()}")
    except SpefError as error:
        sys.exit(f"flat_spef: {error}")

    groups = Joiner(top, instances).join()
    joined = 0
    with open(args.out, "w") as out:
        out.write('*SPEF "ieee 1481-1999"\n*DESIGN "flat"\n')
        out.write("*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"flat_spef.py\"\n*VERSION \"1\"\n")
        out.write('*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n')
        for key in ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"):
            if key in top.header:
                out.write(f"{key} {top.header[key]}\n")
        out.write("\n*PORTS\n")
        for name, direction in top.ports:
            out.write(f"{name} {direction}\n")
        for keys, nets in groups:
            try:
                joined += write_group(out, keys, nets, instances)
            except SpefError as error:
                sys.exit(f"flat_spef: {error}")
    print(f"flat_spef: {sum(len(keys) for keys, _ in groups)} nets in {len(groups)} flat nets, {joined} joined across levels")


if __name__ == "__main__":
    main()
