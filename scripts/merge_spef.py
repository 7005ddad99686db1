#!/usr/bin/env python3
import argparse
from functools import partial
import re
import sys

NAME_ENTRY = re.compile(r"^\*(\d+)\s+(\S+)\s*$")
NODE = re.compile(r"^\*(\d+)(?::(\S+))?$")
LOCAL_DIVIDER = re.compile(r"(?<!\\)/")


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.names = {}
        self.ports = []
        self.nets = []
        section = "header"
        net = None
        with open(path) as spef:
            for line in spef:
                line = line.rstrip("\n")
                if line.startswith("*D_NET"):
                    fields = line.split()
                    net = {"name": fields[1], "cap": float(fields[2]), "CONN": [], "CAP": [], "RES": []}
                    self.nets.append(net)
                    section = "net"
                    continue
                if section == "net":
                    if line in ("*CONN", "*CAP", "*RES"):
                        part = line[1:]
                    elif line.startswith("*END"):
                        net = None
                        section = "between"
                    elif line.strip():
                        net[part].append(line)
                    continue
                if line == "*NAME_MAP":
                    section = "names"
                elif line == "*PORTS":
                    section = "ports"
                elif section == "names":
                    entry = NAME_ENTRY.match(line)
                    if entry:
                        self.names[int(entry.group(1))] = entry.group(2)
                elif section == "ports":
                    if line.strip():
                        self.ports.append(line)
                elif section == "header":
                    if line.strip():
                        self.header.append(line)
        if not self.nets:
            sys.exit(f"merge_spef: no D_NET in {path}")
        self.largest_index = max(self.names) if self.names else 0

    def resolve(self, token):
        node = NODE.match(token)
        if not node:
            return token, None
        name = self.names.get(int(node.group(1)))
        if name is None:
            sys.exit(f"merge_spef: {self.path} uses {token} without a name map entry")
        return name, node.group(2)


def header_value(spef, key):
    for line in spef.header:
        if line.startswith(key):
            return line
    return None


def node_fields(line, part):
    fields = line.split()
    if part == "CONN":
        return fields, [1]
    return fields, range(1, len(fields) - 1)


def largest_node_id(net):
    found = [0]
    for part in ("CAP", "RES"):
        for line in net[part]:
            fields, nodes = node_fields(line, part)
            for i in nodes:
                token = fields[i]
                if token.startswith(net["name"] + ":"):
                    suffix = token.split(":", 1)[1]
                    if suffix.isdigit():
                        found.append(int(suffix))
    return max(found)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True, help="CELL=SPEF of the hardened block")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    cell, block_path = args.block.split("=", 1)
    top = Spef(args.top)
    block = Spef(block_path)
    for key in ("*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*DESIGN_FLOW"):
        if header_value(top, key) != header_value(block, key):
            sys.exit(f"merge_spef: {key} differs between {args.top} and {block_path}")

    # Sign-off writes a flat block's SPEF with '|' as divider, since its names
    # hold a literal '/'. Such a block is merged under the top's divider, which
    # is only safe while no block name uses the block's own divider.
    top_divider = header_value(top, "*DIVIDER")
    block_divider = header_value(block, "*DIVIDER")
    if top_divider is None or block_divider is None:
        sys.exit(f"merge_spef: no *DIVIDER in {args.top} or {block_path}")
    if block_divider != top_divider:
        divider = re.compile(r"(?<!\\)" + re.escape(block_divider.split()[1]))
        nested = [name for name in block.names.values() if divider.search(name)]
        if nested:
            sys.exit(f"merge_spef: {block_path} is hierarchical ({nested[0]}) under its divider "
                     f"{block_divider.split()[1]}, which differs from the top's")

    # BLOCK INSTANCES
    instances = {}
    for net in top.nets:
        for line in net["CONN"]:
            fields = line.split()
            if fields[0] == "*I" and fields[-1] == cell and fields[-2] == "*D":
                name, _ = top.resolve(fields[1].rsplit(":", 1)[0])
                instances[name] = fields[1].rsplit(":", 1)[0]
    if not instances:
        sys.exit(f"merge_spef: no instance of {cell} in {args.top}")
    order = sorted(instances)

    # BLOCK PORT NETS
    port_net = {}
    for net in block.nets:
        for line in net["CONN"]:
            fields = line.split()
            if fields[0] == "*P":
                if fields[1] in port_net:
                    sys.exit(f"merge_spef: port {fields[1]} of {cell} is on two nets")
                port_net[fields[1]] = net

    # JUNCTIONS
    # A block pin becomes a numbered node of the top net, and the block's port
    # net for that instance is rewritten into the same top net.
    rename = {}
    joined = {}
    halves = {}
    open_pins = []
    for net in top.nets:
        next_id = largest_node_id(net) + 1
        for line in net["CONN"]:
            fields = line.split()
            if fields[0] != "*I" or fields[-1] != cell:
                continue
            instance_token, pin = fields[1].rsplit(":", 1)
            instance, _ = top.resolve(instance_token)
            junction = f"{net['name']}:{next_id}"
            next_id += 1
            rename[(None, fields[1])] = junction
            inner = port_net.get(pin)
            if inner is None:
                open_pins.append(f"{instance}/{pin}")
                continue
            key = (instance, inner["name"])
            if key in joined and joined[key][0] is not net:
                sys.exit(f"merge_spef: {instance}/{inner['name']} reaches two top nets")
            if key not in joined:
                joined[key] = (net, next_id)
                halves.setdefault(id(net), []).append((instance, inner))
                next_id += largest_node_id(inner) + 1
            rename[(instance, pin)] = junction

    offsets = {}
    stride = block.largest_index + 1
    for i, instance in enumerate(order):
        offsets[instance] = top.largest_index + 1 + i * stride

    def block_token(instance, token):
        node = NODE.match(token)
        if not node:
            if (instance, token) in rename:
                return rename[(instance, token)]
            return f"{instances[instance]}:{token}"
        index = int(node.group(1))
        suffix = node.group(2)
        if suffix is not None and suffix.isdigit():
            net_token = f"*{index}"
            if (instance, net_token) in joined:
                net, base = joined[(instance, net_token)]
                return f"{net['name']}:{base + int(suffix)}"
        return f"*{index + offsets[instance]}" + (f":{suffix}" if suffix is not None else "")

    def top_token(token):
        return rename.get((None, token), token)

    def write_lines(out, lines, part, convert, first=1):
        for number, line in enumerate(lines, first):
            fields, nodes = node_fields(line, part)
            for i in nodes:
                fields[i] = convert(fields[i])
            if part != "CONN":
                fields[0] = str(number)
            out.write(" ".join(fields) + "\n")
        return first + len(lines)

    # OUTPUT
    with open(args.output, "w") as out:
        for line in top.header:
            out.write(line + "\n")
        out.write("\n*NAME_MAP\n")
        for index in sorted(top.names):
            out.write(f"*{index} {top.names[index]}\n")
        # The block's netlist is flat, and a name such as u_regfile/_1828_ is
        # one escaped identifier. Its divider is escaped here, or the reader
        # would look for an instance u_regfile below the block instance.
        local_names = {index: LOCAL_DIVIDER.sub(r"\\/", name) for index, name in block.names.items()}
        for instance in order:
            for index in sorted(local_names):
                out.write(f"*{index + offsets[instance]} {instance}/{local_names[index]}\n")
        out.write("\n*PORTS\n")
        for line in top.ports:
            out.write(line + "\n")

        joined_count = 0
        for net in top.nets:
            parts = halves.get(id(net), [])
            cap = net["cap"] + sum(inner["cap"] for _, inner in parts)
            out.write(f"\n*D_NET {net['name']} {cap:g}\n*CONN\n")
            connections = [line for line in net["CONN"] if (None, line.split()[1]) not in rename]
            write_lines(out, connections, "CONN", top_token)
            for instance, inner in parts:
                connections = [line for line in inner["CONN"] if line.split()[0] != "*P"]
                write_lines(out, connections, "CONN", partial(block_token, instance))
            for part in ("CAP", "RES"):
                out.write(f"*{part}\n")
                number = write_lines(out, net[part], part, top_token)
                for instance, inner in parts:
                    number = write_lines(out, inner[part], part,
                                         partial(block_token, instance), number)
            out.write("*END\n")
            joined_count += len(parts)

        for instance in order:
            for net in block.nets:
                if (instance, net["name"]) in joined:
                    continue
                name = block_token(instance, net["name"])
                out.write(f"\n*D_NET {name} {net['cap']:g}\n*CONN\n")
                connections = [line for line in net["CONN"] if line.split()[0] != "*P"]
                write_lines(out, connections, "CONN", partial(block_token, instance))
                for part in ("CAP", "RES"):
                    out.write(f"*{part}\n")
                    write_lines(out, net[part], part, partial(block_token, instance))
                out.write("*END\n")

    print(f"merge_spef: {len(order)} instances of {cell} ({' '.join(order)}), "
          f"{joined_count} block port nets joined to top nets, {len(top.nets)} top nets, "
          f"{len(block.nets)} block nets each")
    if open_pins:
        print(f"merge_spef: {len(open_pins)} block pins have no net in {block_path}: {' '.join(sorted(open_pins))}")
    unjoined = [f"{instance}/{port}" for instance in order for port in sorted(port_net) if (instance, port) not in rename]
    if unjoined:
        print(f"merge_spef: {len(unjoined)} block pins have no net in {args.top}, "
              f"their block nets kept apart: {' '.join(unjoined)}")


if __name__ == "__main__":
    main()
