import argparse
import glob
import re
import sys

import odb

UTILIZATION_TARGET = 54.0
UTILIZATION_TOLERANCE = 1.0
PLACED_GROWTH = 2.2  # tree, hold and repair cells added after placement, points of the core
BAND_UM = 8.0
HALO_UM = 1.0
CHANNEL_UM = 3.0
CHANNEL_LIMIT_UM = 12.0
STRIP_MIN_UM = 40.0
TOP_BAND_MAX_UM = 8.0
CENTRE_SHARE = 0.30
BUFFER_REACH_UM = 35.0
SIGNAL_LAYERS = {"lrb_channel": "M6", "lrb_top": "M7"}
CHAINS = {"lrb_channel": [list(range(8))], "lrb_top": [[32, 33], [34]]}
CHANNEL_MACROS = {"fakeram7_64x256": 2, "fakeram7_64x28": 2, "fakeregfile_64x64": 10}


class Check:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def layer_number(name):
    return int(name[1:])


def signal_bterms(block):
    return [b for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")]


def pin_shape(block, bterm):
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            return box.getTechLayer().getName(), box_um(block, box)
    return None, None


def edge_of(shape, die):
    x0, y0, x1, y1 = shape
    dx0, dy0, dx1, dy1 = die
    tolerance = 0.01
    if y0 <= dy0 + tolerance:
        return "bottom"
    if y1 >= dy1 - tolerance:
        return "top"
    if x0 <= dx0 + tolerance:
        return "left"
    if x1 >= dx1 - tolerance:
        return "right"
    return "inside"


def macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


# UTILIZATION AND KEEP-OUTS

def check_utilization(check, block, stage):
    core = box_um(block, block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL") or master.getName().startswith(("FILLER", "DECAP")):
            continue
        area += microns(block, master.getWidth()) * microns(block, master.getHeight())
    utilization = 100.0 * area / core_area
    routed = utilization + (PLACED_GROWTH if stage == "placed" else 0.0)
    low = UTILIZATION_TARGET - UTILIZATION_TOLERANCE
    high = UTILIZATION_TARGET + UTILIZATION_TOLERANCE
    expected = f", {routed:.1f}% expected routed" if stage == "placed" else ""
    check.item("utilization", low <= routed <= high,
               f"{utilization:.1f}% {stage}{expected}, of a {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core "
               f"(routed {low:.1f} to {high:.1f}%)")


def check_keepouts(check, block, band):
    die = box_um(block, block.getDieArea())
    core = box_um(block, block.getCoreArea())
    boxes = [(inst, box_um(block, inst.getBBox())) for inst in macros(block)]
    for inst, (x0, y0, x1, y1) in boxes:
        inside = x0 >= core[0] - 1e-3 and x1 <= core[2] + 1e-3 and y0 >= core[1] - 1e-3 and y1 <= core[3] + 1e-3
        check.item(f"macro {inst.getName()} inside core", inside, f"({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f})")
        if band:
            clear = min(y0 - die[1], die[3] - y1)
            check.item(f"macro {inst.getName()} band", clear >= band - 1e-3, f"{clear:.2f} um from the top or bottom edge (at least {band})")
    for i, (first, a) in enumerate(boxes):
        for second, b in boxes[i + 1:]:
            overlap = a[0] < b[2] - 1e-3 and b[0] < a[2] - 1e-3 and a[1] < b[3] - 1e-3 and b[1] < a[3] - 1e-3
            if overlap:
                check.item("macro overlap", False, f"{first.getName()} and {second.getName()}")
    intruders = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or inst.getMaster().getType() == "CORE_WELLTAP":
            continue
        x0, y0, x1, y1 = box_um(block, inst.getBBox())
        for _, (mx0, my0, mx1, my1) in boxes:
            if x0 < mx1 + HALO_UM - 1e-3 and mx0 - HALO_UM + 1e-3 < x1 and y0 < my1 + HALO_UM - 1e-3 and my0 - HALO_UM + 1e-3 < y1:
                intruders += 1
                break
    check.item("macro halos", intruders == 0, f"{intruders} cells within {HALO_UM} um of a macro")


# MACROS OF THE PARTITION

def placed_x(inst, local_x):
    """x of a master coordinate in an R0 or MY instance, in database units."""
    box = inst.getBBox()
    if inst.getOrient() == "MY":
        return box.xMax() - local_x
    return box.xMin() + local_x


def macro_pin_side(block, inst):
    """Edge of the placed macro that carries its signal pins."""
    xs = []
    for iterm in inst.getITerms():
        mterm = iterm.getMTerm()
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for geometry in mpin.getGeometry():
                xs.append(placed_x(inst, (geometry.xMin() + geometry.xMax()) / 2))
    x0, _, x1, _ = box_um(block, inst.getBBox())
    mean = microns(block, sum(xs) / len(xs))
    return ("left", x0) if mean - x0 < x1 - mean else ("right", x1)


def check_channel_macros(check, block):
    die = box_um(block, block.getDieArea())
    centre_x = (die[0] + die[2]) / 2
    centre_y = (die[1] + die[3]) / 2
    found = {}
    for inst in macros(block):
        found.setdefault(inst.getMaster().getName(), []).append(inst)
    counts = {name: len(insts) for name, insts in found.items()}
    check.item("macro set", counts == CHANNEL_MACROS, f"{counts}")

    soft_blockages = [box_um(block, b.getBBox()) for b in block.getBlockages() if b.isSoft()]
    back_to_back = {}
    for inst in macros(block):
        name = inst.getName()
        half = 0 if "u_pc0" in name else 1 if "u_pc1" in name else None
        x0, y0, x1, y1 = box_um(block, inst.getBBox())
        check.item(f"macro {name} orientation", inst.getOrient() in ("R0", "MY"), f"{inst.getOrient()} keeps the M4 pins on tracks")
        if half is None:
            check.item(f"macro {name} half", False, "not in a pseudo-channel")
            continue
        mid = (x0 + x1) / 2
        check.item(f"macro {name} half", (mid < centre_x) == (half == 0), f"pseudo-channel {half}, centre at x = {mid:.2f}")

        side, pin_x = macro_pin_side(block, inst)
        own = (die[0], centre_x) if half == 0 else (centre_x, die[2])
        front, behind = (x0 - own[0], own[1] - x1) if side == "left" else (own[1] - x1, x0 - own[0])
        check.item(f"macro {name} pins", front > behind,
                   f"pin wall on the {side} faces {front:.2f} um of its own half, {behind:.2f} um behind it")

        master = inst.getMaster().getName()
        outer_gap = x0 - die[0] if half == 0 else die[2] - x1
        spine_gap = centre_x - x1 if half == 0 else x0 - centre_x
        if master in ("fakeram7_64x256", "fakeram7_64x28"):
            check.item(f"macro {name} place", outer_gap <= 2.0 and (y0 + y1) / 2 < centre_y,
                       f"outer edge gap {outer_gap:.2f} um, lower half")
        elif "u_tracker" in name:
            check.item(f"macro {name} place", outer_gap <= 2.0 and (y0 + y1) / 2 > centre_y,
                       f"outer edge gap {outer_gap:.2f} um, upper half")
        else:
            near = spine_gap <= BUFFER_REACH_UM and abs((y0 + y1) / 2 - centre_y) <= BUFFER_REACH_UM
            check.item(f"macro {name} place", near, f"{spine_gap:.2f} um from the centre line, "
                       f"{(y0 + y1) / 2 - centre_y:.2f} um from the middle height")
            if abs(spine_gap) <= 0.1:
                back_to_back[half] = back_to_back.get(half, 0) + 1

        wall = [pin_x - CHANNEL_UM, y0, pin_x] if side == "left" else [pin_x, y0, pin_x + CHANNEL_UM]
        covered = any(b[0] <= wall[0] + 1e-3 and b[2] >= wall[2] - 1e-3 and b[1] <= y0 + 1e-3 and b[3] >= y1 - 1e-3
                      for b in soft_blockages)
        check.item(f"macro {name} pin channel", covered, f"at least {CHANNEL_UM} um kept clear in front of the pin wall")
    check.item("return buffers back to back", back_to_back == {0: 2, 1: 2},
               f"{back_to_back} return buffers on the centre line per half")


# PINS

def check_channel_pins(check, block):
    die = box_um(block, block.getDieArea())
    width = die[2] - die[0]
    centre = (die[0] + die[2]) / 2
    counts = {}
    for bterm in signal_bterms(block):
        name = bterm.getName()
        layer, shape = pin_shape(block, bterm)
        if shape is None:
            check.item(f"pin {name}", False, "not placed")
            continue
        edge = edge_of(shape, die)
        counts[(edge, layer)] = counts.get((edge, layer), 0) + 1
        x = (shape[0] + shape[2]) / 2
        if name.startswith("phy_"):
            want = "bottom"
        else:
            want = "top"
        problems = []
        if edge != want:
            problems.append(f"on the {edge} edge, wants {want}")
        if layer not in ("M3", "M5"):
            problems.append(f"on {layer}")
        match = re.match(r"(ctl|phy|rty|log)_pc(\d)_", name)
        if match and match.group(1) in ("ctl", "phy") and (x < centre) != (match.group(2) == "0"):
            problems.append(f"x = {x:.2f} in the other half")
        if not match and abs(x - centre) > CENTRE_SHARE * width / 2 + 1e-3:
            problems.append(f"x = {x:.2f} away from the centre")
        if match and match.group(1) in ("rty", "log") and abs(x - centre) > 0.5 * width / 2:
            problems.append(f"x = {x:.2f} away from the centre")
        if problems:
            check.item(f"pin {name}", False, "; ".join(problems))
    summary = ", ".join(f"{edge} {layer} {count}" for (edge, layer), count in sorted(counts.items()))
    sides = {edge for edge, _ in counts}
    check.item("pin sides", sides <= {"top", "bottom"}, summary)
    for edge in ("top", "bottom"):
        layers = {layer for e, layer in counts if e == edge}
        check.item(f"pin layers {edge}", layers == {"M3", "M5"}, f"{sorted(layers)}")


def check_top(check, block):
    die = box_um(block, block.getDieArea())
    partitions = sorted((i for i in block.getInsts() if i.getMaster().getName() == "lrb_channel"),
                        key=lambda i: i.getBBox().xMin())
    check.item("partitions", len(partitions) == 4, f"{len(partitions)} copies of lrb_channel")
    if len(partitions) != 4:
        return
    boxes = [box_um(block, p.getBBox()) for p in partitions]
    check.item("partition row", len({round(b[1], 3) for b in boxes}) == 1 and all(p.getOrient() == "R0" for p in partitions),
               f"bottoms at {sorted({round(b[1], 3) for b in boxes})}, all R0")
    channels = [boxes[i + 1][0] - boxes[i][2] for i in range(3)]
    check.item("partition channels", all(0 < c <= CHANNEL_LIMIT_UM for c in channels), f"{[round(c, 2) for c in channels]} um")
    check.item("PHY band", boxes[0][1] - die[1] <= TOP_BAND_MAX_UM, f"partitions {boxes[0][1] - die[1]:.2f} um above the bottom edge")
    strip = die[3] - max(b[3] for b in boxes)
    check.item("top strip", strip >= STRIP_MIN_UM, f"{strip:.2f} um above the partitions")
    centre = (die[0] + die[2]) / 2
    for inst in macros(block):
        if inst.getMaster().getName() == "lrb_channel":
            continue
        x0, y0, x1, y1 = box_um(block, inst.getBBox())
        check.item(f"macro {inst.getName()} place", y0 >= boxes[0][3] and abs((x0 + x1) / 2 - centre) <= 40.0,
                   f"({x0:.2f}, {y0:.2f}) in the strip near the centre")

    counts = {}
    middle = (boxes[1][2], boxes[2][0])
    for bterm in signal_bterms(block):
        name = bterm.getName()
        layer, shape = pin_shape(block, bterm)
        if shape is None:
            check.item(f"pin {name}", False, "not placed")
            continue
        edge = edge_of(shape, die)
        counts[(edge, layer)] = counts.get((edge, layer), 0) + 1
        x = (shape[0] + shape[2]) / 2
        problems = []
        match = re.match(r"(ctl|phy)_pc(\d)_(.*)$", name)
        if match:
            side, channel, rest = match.groups()
            want = "top" if side == "ctl" else "bottom"
            inst = partitions[int(channel) // 2]
            iterm = inst.findITerm(f"{side}_pc{int(channel) % 2}_{rest}")
            geometry = iterm.getMTerm().getMPins()[0].getGeometry()[0]
            partition_x = microns(block, placed_x(inst, (geometry.xMin() + geometry.xMax()) / 2))
            if abs(partition_x - x) > 0.005 or geometry.getTechLayer().getName() != layer:
                problems.append(f"x = {x:.3f} on {layer}, partition pin at {partition_x:.3f} on {geometry.getTechLayer().getName()}")
        elif name.startswith("phy_rty_") or name in ("clk", "rst_n"):
            want = "bottom" if name.startswith("phy_") else "top"
            if not middle[0] < x < middle[1]:
                problems.append(f"x = {x:.2f} outside the middle channel")
        elif name.startswith(("ring_in", "ring_clk", "ring_rst", "scan_en")):
            want = "left"
        elif name.startswith("ring_out"):
            want = "right"
        elif name.startswith("scan_"):
            chain = int(re.search(r"\[(\d+)\]", name).group(1))
            if chain < 32:
                want = "left" if chain // 8 < 2 else "right"
            else:
                want = edge if edge in ("left", "right") else "left or right"
        else:
            want = "?"
        if edge != want:
            problems.append(f"on the {edge} edge, wants {want}")
        if layer_number(layer) > layer_number(SIGNAL_LAYERS["lrb_top"]):
            problems.append(f"on {layer}")
        if problems:
            check.item(f"pin {name}", False, "; ".join(problems))
    summary = ", ".join(f"{edge} {layer} {count}" for (edge, layer), count in sorted(counts.items()))
    check.item("pin sides", True, summary)


# SCAN

def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDFH")


def is_repeater(inst):
    return inst.getMaster().getName().startswith(("BUF", "HB", "INV"))


def next_stage(net, seen):
    """Scan flops and output ports reached from a net through repeaters."""
    reached = []
    queue = [net]
    while queue:
        net = queue.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                reached.append(("port", bterm.getName()))
        for iterm in net.getITerms():
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if is_scan_flop(inst) and pin == "SI":
                reached.append(("flop", inst))
            elif is_repeater(inst) and iterm.isInputSignal():
                for out in inst.getITerms():
                    if out.isOutputSignal():
                        queue.append(out.getNet())
    return reached


def check_scan(check, block, level):
    flops = [i for i in block.getInsts() if is_scan_flop(i)]
    plain = [i for i in block.getInsts() if i.getMaster().getName().startswith(("DFFHQ", "DFFLQ"))]
    check.item("scan flops", not plain, f"{len(flops)} scan flops, {len(plain)} flops without scan")
    enable = block.findBTerm("scan_en").getNet()
    chained = set()
    for group in CHAINS[level]:
        lengths = []
        for index in group:
            bterm = block.findBTerm(f"scan_in[{index}]")
            length = 0
            net = bterm.getNet() if bterm else None
            ended = None
            seen = set()
            while net is not None:
                reached = next_stage(net, seen)
                stages = [inst for kind, inst in reached if kind == "flop" and inst.getName() not in chained]
                ports = [name for kind, name in reached if kind == "port" and name.startswith("scan_out")]
                if len(stages) == 1:
                    inst = stages[0]
                    chained.add(inst.getName())
                    length += 1
                    net = inst.findITerm("QN").getNet()
                elif ports and not stages:
                    ended = ports[0]
                    break
                else:
                    break
            lengths.append(length)
            check.item(f"scan chain {index}", ended == f"scan_out[{index}]", f"{length} flops, ends at {ended}")
        check.item(f"scan chains {group[0]}..{group[-1]} balance", max(lengths) - min(lengths) <= 1,
                   f"lengths {lengths}")
    unchained = [i.getName() for i in flops if i.getName() not in chained]
    check.item("scan coverage", not unchained, f"{len(unchained)} scan flops in no chain")
    off_enable = [i.getName() for i in flops if not _driven_from(i.findITerm("SE").getNet(), enable)]
    check.item("scan enable", not off_enable, f"{len(off_enable)} scan flops whose SE is not on scan_en")


def _driven_from(net, source):
    for _ in range(32):
        if net is None:
            return False
        if net.getName() == source.getName():
            return True
        driver = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver = iterm.getInst()
        if driver is None or not is_repeater(driver):
            return False
        net = next(i.getNet() for i in driver.getITerms() if i.isInputSignal())
    return False


# SUPPLY CONNECTIONS

def check_supplies(check, block):
    loose = 0
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None:
                loose += 1
    check.item("supply connections", loose == 0, f"{loose} supply pins on no net")


# ROUTING LAYERS

def check_layers(check, block, level, flow_dir):
    limit = SIGNAL_LAYERS[level]
    high = []
    for bterm in signal_bterms(block):
        layer, _ = pin_shape(block, bterm)
        if layer and layer_number(layer) > layer_number(limit):
            high.append(bterm.getName())
    check.item("signal pin layers", not high, f"{len(high)} signal pins above {limit}")
    if level == "lrb_channel":
        supply_layers = set()
        for bterm in block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                for bpin in bterm.getBPins():
                    supply_layers.update(box.getTechLayer().getName() for box in bpin.getBoxes())
        check.item("supply pin layers", supply_layers == {"M6"}, f"{sorted(supply_layers)}")

    settings = []
    patterns = [
        (r"set_kit_parasitics\s+(M\d)", 1),
        (r"set_routing_layers\s+.*-signal\s+M\d-(M\d)", 1),
        (r"MAX_ROUTING_LAYER\s*[?:]?=\s*(M\d)", 1),
        (r"global_route\s+.*-max_routing_layer\s+(M\d)", 1),
    ]
    for path in sorted(glob.glob(f"{flow_dir}/{level}/*.tcl") + glob.glob(f"{flow_dir}/{level}/*.mk")):
        with open(path) as source:
            for number, line in enumerate(source, 1):
                if line.lstrip().startswith("#"):
                    continue
                for pattern, group in patterns:
                    match = re.search(pattern, line)
                    if match:
                        settings.append((f"{path}:{number}", match.group(group)))
    wrong = [f"{where} {layer}" for where, layer in settings if layer != limit]
    check.item("flow routing layers", bool(settings) and not wrong,
               f"{len(settings)} settings, top signal layer {limit}" + (f"; off: {', '.join(wrong)}" if wrong else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(SIGNAL_LAYERS), required=True)
    parser.add_argument("--db", required=True)
    parser.add_argument("--flow-dir", default="flow")
    parser.add_argument("--stage", choices=["placed", "routed"], default="placed")
    args = parser.parse_args(sys.argv[1:])

    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    block = db.getChip().getBlock()
    check = Check()
    die = box_um(block, block.getDieArea())
    print(f"{args.level}: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um from {args.db}")

    if args.level == "lrb_channel":
        check_utilization(check, block, args.stage)
        check_keepouts(check, block, BAND_UM)
        check_channel_macros(check, block)
        check_channel_pins(check, block)
    else:
        check_keepouts(check, block, 0)
        check_top(check, block)
    check_supplies(check, block)
    check_scan(check, block, args.level)
    check_layers(check, block, args.level, args.flow_dir)

    print(f"FLOORPLAN CHECK {'PASS' if check.failures == 0 else 'FAIL'} ({check.failures} failed)")
    sys.exit(1 if check.failures else 0)


main()
