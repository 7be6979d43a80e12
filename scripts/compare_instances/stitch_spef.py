#!/usr/bin/env python3
import argparse
import re
import sys

SECTIONS = ("*CONN", "*CAP", "*RES", "*INDUC")


def fail(message):
    print(f"stitch_spef: {message}", file=sys.stderr)
    sys.exit(1)


def read_top(path):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    ports = {}
    for direction, name in re.findall(r"\b(input|output)\s+wire\s+(?:\[\d+:\d+\]\s+)?(\w+)", text):
        ports[name] = "I" if direction == "input" else "O"
    instances = {}
    for name, body in re.findall(r"\bpimc\s+(\w+)\s*\((.*?)\);", text, re.S):
        instances[name] = dict(re.findall(r"\.(\w+)\s*\(\s*(\w+)\s*\)", body))
    if not instances:
        fail(f"no pimc instance in {path}")
    return ports, instances


def read_spef(path):
    header = []
    name_map = {}
    nets = []
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*D_NET":
                net = {"name": words[1], "cap": float(words[2]), "*CONN": [], "*CAP": [], "*RES": []}
                nets.append(net)
                section = None
            elif key == "*END":
                net = None
            elif key == "*NAME_MAP":
                section = "map"
            elif key == "*PORTS":
                section = "ports"
            elif net is not None:
                if key in SECTIONS:
                    section = key
                elif section == "*INDUC":
                    continue
                else:
                    net[section].append(words)
            elif section == "map" and key.startswith("*") and len(words) == 2:
                name_map[key] = words[1]
            elif section is None and key.startswith("*"):
                header.append(line.rstrip("\n"))
    if not nets:
        fail(f"no net in {path}")
    return header, name_map, nets


def unmap(name, name_map):
    if not name_map:
        return name
    head, colon, tail = name.partition(":")
    if head in name_map:
        head = name_map[head]
    return head + colon + tail


def split_node(node):
    # the last unescaped delimiter splits a node into its net or instance and its index or pin
    for position in range(len(node) - 1, 0, -1):
        if node[position] == ":" and node[position - 1] != "\\":
            return node[:position], node[position + 1:]
    return node, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="Verilog of the top that instantiates the copies")
    parser.add_argument("--spef", required=True, nargs="+", help="INSTANCE=FILE for each copy")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    top_ports, instances = read_top(args.top)
    merged = {}
    order = []
    joined = {}
    header = None

    def top_port(name):
        return top_ports.get(name.partition("[")[0])

    for number, item in enumerate(args.spef):
        instance, _, path = item.partition("=")
        if instance not in instances:
            fail(f"{instance} is not instantiated in {args.top}")
        connections = instances[instance]
        this_header, name_map, nets = read_spef(path)
        keys = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
        units = sorted((line for line in this_header if line.split()[0] in keys),
                       key=lambda line: keys.index(line.split()[0]))
        if header is None:
            header = units
        elif units != header:
            fail(f"{path} has other units or delimiters than the first file")

        # nets that leave the copy through a port, and the top net that each port meets
        port_of = {}
        for net in nets:
            net["name"] = unmap(net["name"], name_map)
            ports = [unmap(words[1], name_map) for words in net["*CONN"] if words[0] == "*P"]
            if len(ports) > 1:
                fail(f"{net['name']} in {path} reaches {len(ports)} ports")
            if ports:
                port = ports[0]
                bus, _, bit = port.partition("[")
                outside = connections.get(bus)
                if outside is not None:
                    outside = outside + ("[" + bit if bit else "")
                port_of[net["name"]] = (port, outside)

        def rename_net(name):
            if name in port_of and port_of[name][1] is not None:
                return port_of[name][1]
            return f"{instance}/{name}"

        def rename_node(node):
            node = unmap(node, name_map)
            owner, index = split_node(node)
            if index is None:
                for name, (port, outside) in port_of.items():
                    if port == node:
                        target = rename_net(name)
                        return target if outside is not None and top_port(outside) else f"{target}:1"
                fail(f"{node} in {path} is neither a port, a pin nor a net node")
            if index.isdigit():
                return f"{rename_net(owner)}:{2 * int(index) + number + 10}"
            return f"{instance}/{owner}:{index}"

        for net in nets:
            name = rename_net(net["name"])
            entry = merged.get(name)
            if entry is None:
                entry = {"cap": 0.0, "*CONN": [], "*CAP": [], "*RES": []}
                merged[name] = entry
                order.append(name)
            if net["name"] in port_of and port_of[net["name"]][1] is not None:
                joined.setdefault(name, set()).add(instance)
            entry["cap"] += net["cap"]
            for words in net["*CONN"]:
                if words[0] == "*P":
                    continue
                pin = rename_node(words[1])
                entry["*CONN"].append(" ".join([words[0], pin] + words[2:]))
            for words in net["*CAP"]:
                nodes = [rename_node(node) for node in words[1:-1]]
                entry["*CAP"].append(" ".join(nodes + [words[-1]]))
            for words in net["*RES"]:
                entry["*RES"].append(" ".join([rename_node(words[1]), rename_node(words[2]), words[3]]))

    # a net between the copies must be joined from both sides, or one side's wire is lost
    for name, sides in joined.items():
        if not top_port(name) and len(sides) < 2:
            fail(f"{name} is joined from {', '.join(sides)} alone")

    with open(args.out, "w") as handle:
        handle.write('*SPEF "ieee 1481-1999"\n*DESIGN "pimc_pair"\n*DATE ""\n*VENDOR ""\n*PROGRAM "stitch_spef.py"\n')
        handle.write('*VERSION "1.0"\n')
        handle.write('*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n')
        handle.write("\n".join(header) + "\n\n")
        for name in order:
            entry = merged[name]
            handle.write(f"*D_NET {name} {entry['cap']:.6g}\n*CONN\n")
            if top_port(name):
                handle.write(f"*P {name} {top_port(name)}\n")
            for line in entry["*CONN"]:
                handle.write(line + "\n")
            for section in ("*CAP", "*RES"):
                if entry[section]:
                    handle.write(section + "\n")
                    for count, line in enumerate(entry[section], 1):
                        handle.write(f"{count} {line}\n")
            handle.write("*END\n\n")
    print(f"stitch_spef: {len(order)} nets, {len(joined)} joined at the copies' ports")


if __name__ == "__main__":
    main()
