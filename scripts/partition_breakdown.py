import argparse
import os
import re
import sys
from collections import Counter, defaultdict, deque

import odb

OTHER_LIMIT = 0.5  # percent of instances that may stay unclassified

# Names the flow gives the cells it inserts, matched on the leaf name: buffer_ports, hold
# repair, the timing-driven placement's rebuffering, repair_design and setup repair
FLOW_NAMES = [
    (r"input\d+", "port buffers, inputs", "inserted"),
    (r"output\d+", "port buffers, outputs", "inserted"),
    (r"hold\d+", "hold cells", "inserted"),
    (r"place\d+", "placement rebuffering", "inserted"),
    (r"(wire|load_slew|max_length|max_cap|fanout)\d+", "slew, load and wire repair buffers", "inserted"),
    (r"(rebuffer|split|clone)\d+", "setup repair buffers and clones", "inserted"),
]
CLOCK_TREE_NAMES = re.compile(r"^(clkbuf_|clkload|delaybuf_|ram_clock_)")
PORT_LOGIC = "logic to output ports"
SYNTHESIZED_NAME = re.compile(r"^_\d+_$")
GENERATE_SCOPE = re.compile(r"^g_\w+\[\d+\]$")
PSEUDO_CHANNEL = re.compile(r"^u_pc\d+$")
SCAN_PINS = {"SI", "SE"}

# RTL functions within a unit, recognised by the registers their logic loads
SPECIAL_REGISTERS = [
    (("u_wr_path",), re.compile(r"^phy_tx_code\[(\d+)\]"), "SEC-DED encoders"),
    (("u_rd_path", "u_decode"), re.compile(r"^syndrome_check\["), "SEC-DED syndrome"),
    (("u_rd_path", "u_decode"), re.compile(r"^result_(data|corrected|uncorrectable)\b"), "SEC-DED correction mux"),
    (("u_rd_path", "u_completion"), re.compile(r"^entry_\d+\["), "release mux"),
]
CODE_WORD = 72
DATA_BITS = 64

# Order of rows within a section, by the start of their names
ROW_ORDER = [
    "scan flops", "SEC-DED encoders", "SEC-DED syndrome", "SEC-DED correction",
    "release mux", "logic,", PORT_LOGIC, "clock gates", "RAMs",
    "port buffers", "clock tree", "hold cells", "placement rebuffering", "slew, load", "setup repair", "tie cells",
    "end caps", "taps",
]

SECTIONS = [
    ("rtl", "from the RTL"),
    ("inserted", "inserted by the flow"),
    ("physical", "physical only"),
    ("other", "unclassified"),
]


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def plain(name):
    return name.replace("\\", "")


def path_parts(name):
    """Hierarchy of a flat instance name: kept modules end in '/', flattened ones in '.'."""
    parts = []
    for piece in re.split(r"[./](?![^\[]*\])", name):
        if piece:
            parts.append(piece)
    return parts


def unit_of(parts):
    return tuple(part for part in parts if not GENERATE_SCOPE.match(part))


def unit_label(unit, split_channels):
    if not unit:
        return "lrb_channel"
    shown = unit if split_channels else tuple("u_pc*" if PSEUDO_CHANNEL.match(part) else part for part in unit)
    return ".".join(shown)


def common_unit(units):
    units = list(units)
    common = units[0]
    for unit in units[1:]:
        length = 0
        while length < min(len(common), len(unit)) and common[length] == unit[length]:
            length += 1
        common = common[:length]
    return common


# MASTERS

class MasterInfo:
    def __init__(self, master):
        self.name = master.getName()
        self.kind = master.getType()
        self.block = master.isBlock()
        self.filler = master.isFiller()
        self.inputs = []
        self.outputs = []
        self.clocks = set()
        for mterm in master.getMTerms():
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            if mterm.getSigType() == "CLOCK":
                self.clocks.add(mterm.getName())
            if mterm.getIoType() == "OUTPUT":
                self.outputs.append(mterm.getName())
            else:
                self.inputs.append(mterm.getName())
        self.sequential = bool(self.clocks) and not self.block
        self.clock_gate = self.name.startswith("ICG")
        self.tie = self.name.startswith("TIE")
        self.buffer = not self.sequential and not self.block and len(self.inputs) == 1 and len(self.outputs) == 1


# NETLIST

class Netlist:
    def __init__(self, block):
        self.block = block
        self.names = []
        self.masters = []
        self.areas = []
        self.input_nets = []
        self.output_nets = []
        self.loads = defaultdict(list)     # net -> [(instance, pin)]
        self.driver = {}                   # net -> instance
        self.port_loads = defaultdict(list)
        self.port_driven = set()
        self.fillers = 0
        infos = {}
        for inst in block.getInsts():
            master = inst.getMaster()
            info = infos.get(master.getName())
            if info is None:
                info = infos[master.getName()] = MasterInfo(master)
            if info.filler:
                self.fillers += 1
                continue
            index = len(self.names)
            self.names.append(plain(inst.getName()))
            self.masters.append(info)
            self.areas.append(microns(block, master.getWidth()) * microns(block, master.getHeight()))
            inputs, outputs = [], []
            for iterm in inst.getITerms():
                mterm = iterm.getMTerm()
                if mterm.getSigType() in ("POWER", "GROUND"):
                    continue
                net = iterm.getNet()
                if net is None:
                    continue
                key = net.getId()
                if mterm.getIoType() == "OUTPUT":
                    outputs.append(key)
                    self.driver[key] = index
                else:
                    inputs.append((key, mterm.getName()))
                    self.loads[key].append((index, mterm.getName()))
            self.input_nets.append(inputs)
            self.output_nets.append(outputs)
        for bterm in block.getBTerms():
            net = bterm.getNet()
            if net is None or bterm.getSigType() in ("POWER", "GROUND"):
                continue
            if bterm.getIoType() == "INPUT":
                self.port_driven.add(net.getId())
            else:
                self.port_loads[net.getId()].append(plain(bterm.getName()))

    def __len__(self):
        return len(self.names)

    def reaches_port(self, index, forward):
        """Whether a port is reached from a cell through buffers alone, such as hold cells."""
        seen = set()
        queue = deque([index])
        while queue:
            cell = queue.popleft()
            if forward:
                nets = self.output_nets[cell]
                if any(net in self.port_loads for net in nets):
                    return True
                cells = [load for net in nets for load, _ in self.loads[net]]
            else:
                nets = [net for net, _ in self.input_nets[cell]]
                if any(net in self.port_driven for net in nets):
                    return True
                cells = [self.driver[net] for net in nets if net in self.driver]
            for other in cells:
                if other not in seen and self.masters[other].buffer:
                    seen.add(other)
                    queue.append(other)
        return False


# CLOCK NETWORK

def clock_tree(netlist):
    """Buffers and inverters reached from the clock ports through buffers and clock gates."""
    found = set()
    queue = deque()
    for bterm in netlist.block.getBTerms():
        net = bterm.getNet()
        if net is not None and bterm.getIoType() == "INPUT" and net.getSigType() == "CLOCK":
            queue.append(net.getId())
    seen = set(queue)
    while queue:
        net = queue.popleft()
        for index, pin in netlist.loads[net]:
            info = netlist.masters[index]
            if info.buffer:
                found.add(index)
            elif not (info.clock_gate and pin in info.clocks):
                continue
            for output in netlist.output_nets[index]:
                if output not in seen:
                    seen.add(output)
                    queue.append(output)
    return found


# LOGIC CONES

def register_function(unit, register):
    """Special function of a register, or None for the unit's own logic."""
    local = tuple(part for part in unit if not PSEUDO_CHANNEL.match(part))
    for scope, pattern, function in SPECIAL_REGISTERS:
        match = pattern.match(register)
        if local != scope or not match:
            continue
        # Data bits of a codeword pass the encoders by
        if function == "SEC-DED encoders" and int(match.group(1)) % CODE_WORD < DATA_BITS:
            return None
        return function
    return None


def endpoint_labels(netlist):
    """Label of every register, clock gate and RAM input, and of every output port."""
    labels = []
    index_of = {}

    def label(unit, function):
        key = (unit, function)
        if key not in index_of:
            index_of[key] = len(labels)
            labels.append(key)
        return index_of[key]

    endpoints = []
    for index, info in enumerate(netlist.masters):
        if not (info.sequential or info.block):
            continue
        parts = path_parts(netlist.names[index])
        if info.block or info.clock_gate:
            # wrapper instance and the kit cell inside it
            unit = unit_of(parts[:-2])
            function = None
        else:
            unit = unit_of(parts[:-1])
            function = register_function(unit, parts[-1])
        for net, pin in netlist.input_nets[index]:
            if pin in info.clocks or pin in SCAN_PINS:
                continue
            endpoints.append((net, label(unit, function)))
    for net in netlist.port_loads:
        endpoints.append((net, label((), PORT_LOGIC)))
    return labels, endpoints


def propagate(netlist, endpoints, transparent):
    """Labels of the endpoints each transparent cell reaches, walking back from the endpoints."""
    reached = defaultdict(set)
    queue = deque()
    for net, label in endpoints:
        driver = netlist.driver.get(net)
        if driver is not None and driver in transparent and label not in reached[driver]:
            reached[driver].add(label)
            queue.append((driver, label))
    while queue:
        cell, label = queue.popleft()
        for net, _ in netlist.input_nets[cell]:
            driver = netlist.driver.get(net)
            if driver is not None and driver in transparent and label not in reached[driver]:
                reached[driver].add(label)
                queue.append((driver, label))
    return reached


# CLASSIFICATION

def classify(netlist, split_channels):
    rows = {}
    assigned = [None] * len(netlist)
    notes = Counter()

    def put(index, row, section):
        rows.setdefault(row, section)
        assigned[index] = row

    clock_cells = clock_tree(netlist)
    flow_rules = [(re.compile(f"^{pattern}$"), row, section) for pattern, row, section in FLOW_NAMES]
    logic = []
    for index, info in enumerate(netlist.masters):
        name = netlist.names[index]
        leaf = name.rsplit("/", 1)[-1]
        if info.block:
            put(index, "RAMs", "rtl")
        elif info.kind == "CORE_WELLTAP" and name.startswith("PHY_EDGE_ROW_"):
            put(index, "end caps", "physical")
        elif info.kind == "CORE_WELLTAP" and name.startswith("TAP_"):
            put(index, "taps", "physical")
        elif info.clock_gate:
            put(index, "clock gates", "rtl")
        elif info.sequential:
            if info.name.startswith("SDF"):
                unit = unit_of(path_parts(name)[:-1])
                put(index, f"scan flops, {unit_label(unit, split_channels)}", "rtl")
        elif info.tie:
            put(index, "tie cells", "inserted")
        elif index in clock_cells:
            put(index, "clock tree buffers and inverters", "inserted")
            if not (CLOCK_TREE_NAMES.match(name) or CLOCK_TREE_NAMES.match(leaf)):
                notes[f"clock tree cells named {leaf.rstrip('0123456789')}*, not by the tree builder"] += 1
        elif CLOCK_TREE_NAMES.match(name) or CLOCK_TREE_NAMES.match(leaf):
            notes["cells with a clock tree name off the clock network"] += 1
        else:
            for pattern, row, section in flow_rules:
                if pattern.match(leaf):
                    if not row.startswith("port buffers") or netlist.reaches_port(index, row.endswith("outputs")):
                        put(index, row, section)
                    break
            else:
                if SYNTHESIZED_NAME.match(leaf):
                    logic.append(index)

    # Synthesis keeps only the read and write paths apart, so a synthesized cell's name gives
    # no unit. Each cell takes the unit and function of the registers, clock gates and RAM
    # inputs that it reaches, and a cell shared by several units goes to their common parent.
    transparent = {index for index, info in enumerate(netlist.masters)
                   if not (info.sequential or info.block or info.tie or not info.inputs)}
    labels, endpoints = endpoint_labels(netlist)
    reached = propagate(netlist, endpoints, transparent)
    for index in logic:
        found = [labels[label] for label in reached.get(index, ())]
        if not found:
            notes["synthesized cells reaching no register or port"] += 1
            continue
        # A cell that loads a register as well as a port belongs to the register's logic.
        inside = [(unit, function) for unit, function in found if function != PORT_LOGIC]
        if not inside:
            put(index, PORT_LOGIC, "rtl")
            if netlist.masters[index].name.startswith("INV"):
                notes["inverters among the logic to output ports"] += 1
            continue
        functions = {function for _, function in inside}
        unit = unit_label(common_unit(owner for owner, _ in inside), split_channels)
        if len(functions) == 1 and None not in functions:
            put(index, f"{functions.pop()}, {unit}", "rtl")
        else:
            put(index, f"logic, {unit}", "rtl")

    for index, row in enumerate(assigned):
        if row is None:
            put(index, "other", "other")
    return rows, assigned, notes


# TIE LOADS

def tie_loads(netlist, assigned):
    """Tie cells and their loads by tie master, load master and pin, with the load's row."""
    groups = defaultdict(lambda: [set(), 0])
    for index, info in enumerate(netlist.masters):
        if not info.tie:
            continue
        for net in netlist.output_nets[index]:
            targets = [(netlist.masters[load].name, re.sub(r"\[\d+\]", "[*]", pin), assigned[load])
                       for load, pin in netlist.loads[net] if load != index]
            targets += [("port", re.sub(r"\[\d+\]", "[*]", port), "-") for port in netlist.port_loads.get(net, [])]
            if not targets:
                targets = [("none", "-", "-")]
            for target in targets:
                group = groups[(info.name,) + target]
                group[0].add(index)
                group[1] += 1
    return sorted(((key, len(ties), loads) for key, (ties, loads) in groups.items()),
                  key=lambda item: (item[0][0], -item[2], item[0][1:]))


# REPORT

def rank(row):
    for position, start in enumerate(ROW_ORDER):
        if row.startswith(start):
            return position
    return len(ROW_ORDER)


def table_rows(rows, assigned, areas):
    counts, area = Counter(), Counter()
    for index, row in enumerate(assigned):
        counts[row] += 1
        area[row] += areas[index]
    ordered = []
    for section, title in SECTIONS:
        names = [row for row, row_section in rows.items() if row_section == section]
        names.sort(key=lambda row: (rank(row), -counts[row], row))
        if names:
            ordered.append((section, title, [(row, counts[row], area[row]) for row in names]))
    return ordered


def print_text(ordered, total, total_area):
    width = max([len(row) for _, _, items in ordered for row, _, _ in items] + [40]) + 2
    print(f"{'row':<{width}}{'instances':>10}{'area um2':>12}{'share':>8}")
    for _, title, items in ordered:
        count = sum(item[1] for item in items)
        area = sum(item[2] for item in items)
        print(f"{title.upper():<{width}}{count:>10}{area:>12.2f}{100.0 * count / total:>7.1f}%")
        for row, count, area in items:
            print(f"  {row:<{width - 2}}{count:>10}{area:>12.2f}{100.0 * count / total:>7.1f}%")
    print(f"{'total':<{width}}{total:>10}{total_area:>12.2f}{100.0:>7.1f}%")


def print_ties(ties):
    print()
    print("tie loads by master pin")
    print(f"{'tie':<22}{'load master':<22}{'pin':<14}{'ties':>6}{'loads':>7}  load row")
    for (tie, master, pin, row), count, loads in ties:
        print(f"{tie:<22}{master:<22}{pin:<14}{count:>6}{loads:>7}  {row}")


def escaped(text):
    return text.replace("*", "\\*")


def write_rst(path, run, ordered, total, total_area, ties):
    lines = [
        f".. Written by scripts/partition_breakdown.py from {run}.",
        "",
        f".. list-table:: lrb_channel instances by function, {run}",
        "   :header-rows: 1",
        "",
        "   * - Row",
        "     - Instances",
        "     - Area (um2)",
        "     - Share",
    ]
    for _, title, items in ordered:
        count = sum(item[1] for item in items)
        area = sum(item[2] for item in items)
        lines += [f"   * - **{title[0].upper() + title[1:]}**", f"     - **{count}**", f"     - **{area:.2f}**",
                  f"     - **{100.0 * count / total:.1f}%**"]
        for row, count, area in items:
            lines += [f"   * - {escaped(row)}", f"     - {count}", f"     - {area:.2f}",
                      f"     - {100.0 * count / total:.1f}%"]
    lines += ["   * - Total", f"     - {total}", f"     - {total_area:.2f}", "     - 100.0%", ""]
    lines += [
        f".. list-table:: Tie cell loads by master pin, {run}",
        "   :header-rows: 1",
        "",
        "   * - Tie",
        "     - Load master",
        "     - Pin",
        "     - Ties",
        "     - Loads",
        "     - Load row",
    ]
    for (tie, master, pin, row), count, loads in ties:
        lines += [f"   * - {tie}", f"     - {master}", f"     - ``{pin}``", f"     - {count}", f"     - {loads}",
                  f"     - {escaped(row)}"]
    with open(path, "w") as target:
        target.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--rst")
    parser.add_argument("--run", help="name of the run in the titles, the database path by default")
    parser.add_argument("--other-limit", type=float, default=OTHER_LIMIT, help="percent of instances")
    parser.add_argument("--split-pseudo-channels", action="store_true")
    args = parser.parse_args(sys.argv[1:])

    if not os.path.isfile(args.db):
        sys.exit(f"BREAKDOWN FAIL: no database {args.db}")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    block = db.getChip().getBlock()
    netlist = Netlist(block)
    total = 0
    total_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() != "CORE_SPACER":
            total += 1
            total_area += microns(block, master.getWidth()) * microns(block, master.getHeight())
    rows, assigned, notes = classify(netlist, args.split_pseudo_channels)
    ordered = table_rows(rows, assigned, netlist.areas)

    run = args.run or args.db
    print(f"{block.getName()} instances by function: {run}")
    print(f"{total} instances, {netlist.fillers} fillers left out")
    print()
    print_text(ordered, total, total_area)
    ties = tie_loads(netlist, assigned)
    print_ties(ties)

    failures = []
    row_count = sum(count for _, _, items in ordered for _, count, _ in items)
    row_area = sum(area for _, _, items in ordered for _, _, area in items)
    if row_count != total:
        failures.append(f"rows hold {row_count} instances of {total}")
    if abs(row_area - total_area) > 0.01:
        failures.append(f"rows hold {row_area:.2f} um2 of {total_area:.2f}")
    other = sum(count for _, _, items in ordered for row, count, _ in items if row == "other")
    if 100.0 * other > args.other_limit * total:
        failures.append(f"{other} instances unclassified, over {args.other_limit:g}%")
    if total == 0:
        failures.append("no instance found")

    print()
    standard = sum(1 for info in netlist.masters if not info.block and info.kind != "CORE_WELLTAP")
    print(f"standard cells without taps, end caps and RAMs: {standard}")
    for note, count in sorted(notes.items()):
        print(f"note: {count} {note}")
    for row, count in sorted(Counter(row for index, row in enumerate(assigned)
                                     if row != "hold cells" and netlist.masters[index].name.startswith("HB")).items()):
        print(f"note: {count} HB cells in {row}")
    others = Counter(re.sub(r"\d+", "N", netlist.names[index].rsplit("/", 1)[-1]) + " " + netlist.masters[index].name
                     for index, row in enumerate(assigned) if row == "other")
    for name, count in others.most_common(10):
        print(f"other: {count} {name}")

    if args.rst:
        write_rst(args.rst, run, ordered, total, total_area, ties)
    print(f"BREAKDOWN {'FAIL: ' + '; '.join(failures) if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


main()
