#!/usr/bin/env python3
"""Join the top's parasitics and each partition's into one SPEF of the flat design.

A net that crosses a partition pin lies in two files: the top's part ends at
the partition pin, the partition's part starts at its port. Read side by side
(the top's file and each partition's with read_spef -path), OpenSTA keeps the
parasitics by the driver's side only, so the other part's wire and loads are
lost: the driver of phy_pc6_ack_seq[7] at the top saw 0.3 fF where the
partition's own port net adds 17.6 fF. This script writes one file in which
each such net is one network: the partition's nodes join the top's at the
partition pin, its loads and drivers join the top's connections, and every
coupling capacitance that names a node of the partition's part is moved to
the joined net. Every other partition net is written under the instance's
path. Names are written in full, without a name map.

Usage: flat_spef.py --top TOP.spef --channel CHANNEL.spef --instances u_channel0 ... --out FLAT.spef
With --leave-apart each partition port's net is written on its own, as the
two files read side by side gave it: the bad input of the flat-timing check.
Prints one summary line; any name or format it cannot read stops it.
"""
import argparse
import re
import sys

NODE_BASE = 1000000


def fail(message):
    sys.exit(f"flat_spef: {message}")


def read_spef(path):
    """Header lines, name map, ports lines and nets: (name_token, cap, sections)."""
    header, names, ports, nets = [], {}, [], []
    section = "header"
    net = None
    with open(path) as source:
        for line in source:
            text = line.rstrip("\n")
            if section == "header":
                if text == "*NAME_MAP":
                    section = "map"
                elif text == "*PORTS":
                    section = "ports"
                elif text.startswith("*D_NET"):
                    section = "nets"
                else:
                    header.append(text)
                    continue
                if section != "nets":
                    continue
            if section == "map":
                if text == "*PORTS":
                    section = "ports"
                    continue
                if text.startswith("*D_NET"):
                    section = "nets"
                elif text.strip():
                    fields = text.split()
                    if len(fields) != 2 or not fields[0].startswith("*"):
                        fail(f"{path}: cannot read name map line: {text}")
                    names[fields[0]] = fields[1]
                    continue
                else:
                    continue
            if section == "ports":
                if text.startswith("*D_NET"):
                    section = "nets"
                else:
                    if text.strip():
                        ports.append(text)
                    continue
            # nets
            if text.startswith("*D_NET"):
                fields = text.split()
                if len(fields) != 3:
                    fail(f"{path}: cannot read {text}")
                net = {"name": fields[1], "cap": float(fields[2]), "conn": [], "cap_lines": [], "res": []}
                part = None
                continue
            if net is None:
                if text.strip():
                    fail(f"{path}: line outside a net: {text}")
                continue
            if text in ("*CONN", "*CAP", "*RES"):
                part = text
                continue
            if text == "*END":
                nets.append(net)
                net = None
                continue
            if not text.strip():
                continue
            if part == "*CONN":
                net["conn"].append(text.split())
            elif part == "*CAP":
                fields = text.split()
                if len(fields) not in (3, 4):
                    fail(f"{path}: cannot read cap line: {text}")
                net["cap_lines"].append(fields[1:])
            elif part == "*RES":
                fields = text.split()
                if len(fields) != 4:
                    fail(f"{path}: cannot read res line: {text}")
                net["res"].append(fields[1:])
            else:
                fail(f"{path}: line outside a section: {text}")
    if net is not None:
        fail(f"{path}: last net has no *END")
    return header, names, ports, nets


def split_node(token):
    """(name part, suffix or None) of a node token, split at the last ':'."""
    index = token.rfind(":")
    if index < 0:
        return token, None
    return token[:index], token[index + 1:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--channel", required=True)
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--leave-apart", action="store_true",
                        help="do not join at partition pins (the bad input of make check-flat-timing-bad)")
    args = parser.parse_args()

    top_header, top_names, top_ports, top_nets = read_spef(args.top)
    ch_header, ch_names, _, ch_nets = read_spef(args.channel)
    for needed in ("*DIVIDER /", "*DELIMITER :"):
        if needed not in top_header or needed not in ch_header:
            fail(f"both files must declare {needed}")
    for unit in ("*T_UNIT", "*C_UNIT", "*R_UNIT"):
        a = [line for line in top_header if line.startswith(unit)]
        b = [line for line in ch_header if line.startswith(unit)]
        if a != b or len(a) != 1:
            fail(f"{unit} differs or is missing")

    def top_name(token):
        return top_names.get(token, token) if token.startswith("*") else token

    # A partition name holds the partition's own hierarchy divider, as in
    # u_pc1\.u_rd_path/_13594_, whose cell the flat design names
    # u_pc1.u_rd_path\/_13594_ inside the partition instance: under the
    # instance's path the divider is escaped.
    def ch_name(token):
        if token.startswith("*"):
            if token not in ch_names:
                fail(f"partition name {token} is not in its name map")
            token = ch_names[token]
        return re.sub(r"(?<!\\)/", r"\\/", token)

    instance_of = {}
    for key, value in top_names.items():
        if value in args.instances:
            instance_of[key] = value
    if sorted(instance_of.values()) != sorted(args.instances):
        fail(f"instances found in the top's name map: {sorted(instance_of.values())}")

    # Partition port nets: port name -> net
    port_nets = {}
    for net in ch_nets:
        ports = [conn[1] for conn in net["conn"] if conn[0] == "*P"]
        if len(ports) > 1:
            fail(f"partition net {ch_name(net['name'])} has {len(ports)} ports")
        if ports:
            port_nets[ports[0]] = net
    port_net_names = {net["name"]: port for port, net in port_nets.items()}

    # Top nets that reach partition pins: (instance, port) -> top net name
    joined = {}
    for net in top_nets:
        for conn in net["conn"]:
            if conn[0] != "*I":
                continue
            owner, pin = split_node(conn[1])
            if owner in instance_of:
                key = (instance_of[owner], pin)
                if key in joined:
                    fail(f"partition pin {key} is on two top nets")
                joined[key] = top_name(net["name"])
    if args.leave_apart:
        joined = {}

    # Node names of a partition copy
    def ch_node(instance, index, token):
        name, suffix = split_node(token)
        if suffix is None:
            # a bare port node
            if name not in port_nets:
                fail(f"node {token} of the partition is not a port")
            return f"{instance}:{name}"
        if name in port_net_names:
            top_net = joined.get((instance, port_net_names[name]))
            if top_net is not None:
                return f"{top_net}:{NODE_BASE * (index + 1) + int(suffix)}"
        return f"{instance}/{ch_name(name)}:{suffix}"

    # Partition parts to join into top nets: top net -> list of (instance, index, net)
    extra = {}
    for index, instance in enumerate(args.instances):
        for port, net in port_nets.items():
            top_net = joined.get((instance, port))
            if top_net is not None:
                extra.setdefault(top_net, []).append((instance, index, net))

    counts = {"top nets": 0, "joined parts": 0, "partition nets": 0, "ports alone": 0}
    with open(args.out, "w") as out:
        out.write("\n".join(line for line in top_header if line.strip()) + "\n")
        out.write("// Joined by scripts/flat_spef.py from the top's and the partition's parasitics\n\n")
        out.write("*PORTS\n" + "\n".join(top_ports) + "\n\n")

        def write_net(name, cap, conns, caps, res):
            out.write(f"*D_NET {name} {cap:.6g}\n*CONN\n")
            for conn in conns:
                out.write(" ".join(conn) + "\n")
            out.write("*CAP\n")
            for number, entry in enumerate(caps, 1):
                out.write(f"{number} {' '.join(entry)}\n")
            out.write("*RES\n")
            for number, entry in enumerate(res, 1):
                out.write(f"{number} {' '.join(entry)}\n")
            out.write("*END\n\n")

        def top_node(token):
            name, suffix = split_node(token)
            if suffix is None:
                return top_name(token)
            return f"{top_name(name)}:{suffix}"

        for net in top_nets:
            name = top_name(net["name"])
            conns = []
            for conn in net["conn"]:
                conns.append([conn[0], top_node(conn[1])] + [top_name(f) if f.startswith("*") and f not in ("*D", "*C", "*L", "*S") else f for f in conn[2:]])
            node_caps = {}
            caps = []
            for entry in net["cap_lines"]:
                if len(entry) == 2:
                    node = top_node(entry[0])
                    node_caps[node] = node_caps.get(node, 0.0) + float(entry[1])
                else:
                    caps.append([top_node(entry[0]), top_node(entry[1]), entry[2]])
            res = [[top_node(a), top_node(b), value] for a, b, value in net["res"]]
            cap = net["cap"]
            for instance, index, part in extra.get(name, []):
                counts["joined parts"] += 1
                cap += part["cap"]
                for conn in part["conn"]:
                    if conn[0] == "*P":
                        continue
                    owner, pin = split_node(conn[1])
                    conns.append([conn[0], f"{instance}/{ch_name(owner)}:{pin}"] + conn[2:])
                for entry in part["cap_lines"]:
                    if len(entry) == 2:
                        node = ch_node(instance, index, entry[0])
                        node_caps[node] = node_caps.get(node, 0.0) + float(entry[1])
                    else:
                        caps.append([ch_node(instance, index, entry[0]), ch_node(instance, index, entry[1]), entry[2]])
                res += [[ch_node(instance, index, a), ch_node(instance, index, b), value] for a, b, value in part["res"]]
            ground = [[node, f"{value:.6g}"] for node, value in node_caps.items()]
            write_net(name, cap, conns, ground + caps, res)
            counts["top nets"] += 1

        for index, instance in enumerate(args.instances):
            for net in ch_nets:
                ports = [conn[1] for conn in net["conn"] if conn[0] == "*P"]
                if ports and (instance, ports[0]) in joined:
                    continue
                if ports:
                    counts["ports alone"] += 1
                name = f"{instance}/{ch_name(net['name'])}"
                conns = []
                for conn in net["conn"]:
                    if conn[0] == "*P":
                        continue
                    owner, pin = split_node(conn[1])
                    conns.append([conn[0], f"{instance}/{ch_name(owner)}:{pin}"] + conn[2:])
                caps = []
                for entry in net["cap_lines"]:
                    caps.append([ch_node(instance, index, token) for token in entry[:-1]] + [entry[-1]])
                res = [[ch_node(instance, index, a), ch_node(instance, index, b), value] for a, b, value in net["res"]]
                if ports:
                    # a port with no top net: its node becomes an internal one
                    alone = f"{instance}:{ports[0]}"
                    inner = f"{name}:{NODE_BASE - 1}"
                    caps = [[inner if token == alone else token for token in entry] for entry in caps]
                    res = [[inner if token == alone else token for token in entry] for entry in res]
                write_net(name, net["cap"], conns, caps, res)
                counts["partition nets"] += 1

    print("FLAT SPEF " + ", ".join(f"{key} {value}" for key, value in counts.items()))


if __name__ == "__main__":
    main()
