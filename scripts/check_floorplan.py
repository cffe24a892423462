#!/usr/bin/env python3
"""Floorplan and scan targets of the placed channel partition and its flow settings."""
import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    # odb is OpenROAD's own Python module, so the check runs inside it.
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", __file__] + sys.argv[1:])

# interfaces by edge and layer
EDGES = {
    "south": ("M5", [r"link_.*", r"core_clk", r"core_rst_n", r"channel_run", r"channel_stopped", r"fault_.*"]),
    "north": ("M5", [r"lane_.*", r"fwd_clk", r"pix_clk", r"pix_rst_n"]),
    "west": ("M4", [r"ring_in_.*", r"ring_clk", r"ring_rst_n", r"ring_station.*", r"ring_config_open", r"scan_.*"]),
    "east": ("M4", [r"ring_out_.*"]),
}
LANE_PORTS = r"lane_(pixel\[\d+\]|de|hs|vs)$"
SCAN_CLOCKS = ["core_clk", "pix_clk", "ring_clk"]
TOP_LAYER = "M6"
SUPPLY_LAYER = "M6"
CORE_MARGIN_UM = 1.0
# the outline declared at the RTL freeze, which the top and chip integration build on
FROZEN_OUTLINE_UM = (100.17, 83.43)

results = []


def report(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def load(path):
    if not os.path.exists(path):
        sys.exit(f"check_floorplan: no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    return database, block


def settings(path):
    values = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def inside(box, outer):
    return (outer.xMin() <= box.xMin() and box.xMax() <= outer.xMax()
            and outer.yMin() <= box.yMin() and box.yMax() <= outer.yMax())


def area(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight()


def is_register(master_name):
    return re.match(r"(SDF|DFF|ASYNC|DHL|DLL)", master_name) is not None


def driver_inst(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def register_behind(net):
    """The register that drives a net through buffers and inverters."""
    for _ in range(8):
        inst = driver_inst(net)
        if inst is None:
            return None
        name = inst.getMaster().getName()
        if is_register(name):
            return inst
        if not re.match(r"(BUF|INV|HB)", name):
            return None
        net = inst.findITerm("A").getNet()
    return None


def clock_port(net, cache):
    """The input port that clocks a net, through buffers, inverters and clock gates."""
    seen = []
    while net is not None and net.getName() not in cache:
        seen.append(net.getName())
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            cache[net.getName()] = ports[0]
            break
        inst = driver_inst(net)
        if inst is None:
            net = None
            break
        name = inst.getMaster().getName()
        if name.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"(BUF|INV|HB|CKINV)", name):
            net = inst.findITerm("A").getNet()
        else:
            net = None
    found = cache.get(net.getName(), "") if net is not None else ""
    for name in seen:
        cache[name] = found
    return found


def check_settings(config):
    values = settings(config)
    for key, wanted in (("MIN_ROUTING_LAYER", "M2"), ("MAX_ROUTING_LAYER", TOP_LAYER)):
        report(f"settings {key}", values.get(key) == wanted, f"{values.get(key, 'unset')}, target {wanted}")


def check_utilization(block, target, tolerance):
    core = block.getCoreArea()
    cells = sum(area(inst) for inst in block.getInsts())
    percent = 100.0 * cells / core.area()
    dbu = block.getDbUnitsPerMicron()
    report("utilization at the floorplan", abs(percent - target) <= tolerance,
           f"{percent:.1f}% of a {core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um core, target {target}% +/- {tolerance}")


def check_outline(block):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width, height = die.dx() / dbu, die.dy() / dbu
    wanted = FROZEN_OUTLINE_UM
    report("outline", abs(width - wanted[0]) < 0.001 and abs(height - wanted[1]) < 0.001,
           f"{width:.3f} x {height:.3f} um, frozen {wanted[0]} x {wanted[1]} um")


def check_keepouts(block):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    margin = min(core.xMin() - die.xMin(), core.yMin() - die.yMin(),
                 die.xMax() - core.xMax(), die.yMax() - core.yMax()) / dbu
    report("keep-out at the die edge", margin >= CORE_MARGIN_UM, f"{margin:.2f} um, target {CORE_MARGIN_UM} um")

    outside = [inst.getName() for inst in block.getInsts()
               if inst.isPlaced() and not inside(inst.getBBox(), core)]
    report("cells inside the core", not outside, f"{len(outside)} outside" + (f", e.g. {outside[0]}" if outside else ""))

    regions = [region for region in block.getRegions() if region.getName() == "lane_output"]
    if not regions:
        report("lane fence", False, "no region lane_output")
        return
    region = regions[0]
    boxes = [box for box in region.getBoundaries()]
    fence_ok = str(region.getRegionType()).endswith("EXCLUSIVE") and len(boxes) == 1 and boxes[0].yMax() == core.yMax()
    report("lane fence", fence_ok, f"{region.getRegionType()}, {len(boxes)} box(es), at the north edge of the core: "
           f"{bool(boxes) and boxes[0].yMax() == core.yMax()}")
    if not boxes:
        return
    box = boxes[0]
    lane_registers = []
    for bterm in block.getBTerms():
        if re.match(LANE_PORTS, bterm.getName()):
            register = register_behind(bterm.getNet())
            if register is not None:
                lane_registers.append(register)
    stray = [inst.getName() for inst in lane_registers if not inside(inst.getBBox(), box)]
    ports = sum(1 for bterm in block.getBTerms() if re.match(LANE_PORTS, bterm.getName()))
    report("lane registers in the fence", len(lane_registers) == ports and not stray,
           f"{len(lane_registers)} of {ports} lane ports from a register, {len(stray)} outside the fence")


def edge_of(box, die):
    distances = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                 "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
    return min(distances, key=distances.get)


def check_pins(block):
    die = block.getDieArea()
    misplaced = []
    unlisted = []
    lane_x = []
    clock_x = None
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        wanted = [edge for edge, (_, patterns) in EDGES.items() if any(re.fullmatch(p, name) for p in patterns)]
        if not wanted:
            unlisted.append(name)
            continue
        pins = bterm.getBPins()
        if len(pins) != 1 or len(pins[0].getBoxes()) != 1:
            misplaced.append(f"{name} has {len(pins)} pins")
            continue
        box = pins[0].getBoxes()[0]
        layer = box.getTechLayer().getName()
        edge = edge_of(box, die)
        if edge != wanted[0] or layer != EDGES[wanted[0]][0]:
            misplaced.append(f"{name} on {edge} {layer}")
        if re.match(LANE_PORTS, name):
            lane_x.append((box.xMin() + box.xMax()) / 2)
        if name == "pix_clk":
            clock_x = (box.xMin() + box.xMax()) / 2
    report("pins on their edges and layers", not misplaced and not unlisted,
           f"{len(misplaced)} misplaced, {len(unlisted)} not in an interface"
           + (f", e.g. {(misplaced + unlisted)[0]}" if misplaced or unlisted else ""))
    if clock_x is None or not lane_x:
        report("pix_clk in the middle of the lane", False, "no pix_clk or lane pins")
        return
    dbu = block.getDbUnitsPerMicron()
    middle = (min(lane_x) + max(lane_x)) / 2
    offset = abs(clock_x - middle) / dbu
    report("pix_clk in the middle of the lane", offset <= 1.0, f"{offset:.2f} um from the middle of the lane pins")


def check_layers(block):
    tech = block.getDataBase().getTech()
    top = tech.findLayer(TOP_LAYER).getRoutingLevel()
    high = []
    supply_layers = set()
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer()
                if bterm.getSigType() in ("POWER", "GROUND"):
                    supply_layers.add(layer.getName())
                elif layer.getRoutingLevel() > top:
                    high.append(bterm.getName())
    report(f"signal pins up to {TOP_LAYER}", not high, f"{len(high)} above")
    report(f"supply pins on {SUPPLY_LAYER}", supply_layers == {SUPPLY_LAYER}, f"on {sorted(supply_layers) or 'none'}")
    grid_layers = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for wire in swire.getWires():
                    layer = wire.getTechLayer() if not wire.isVia() else None
                    if layer is not None:
                        grid_layers.add(layer.getName())
    wanted = {f"M{level}" for level in range(1, 7)}
    report("power grid within M1 to M6", bool(grid_layers) and grid_layers <= wanted, f"on {sorted(grid_layers) or 'none'}")


def scan_loads(net):
    """The scan flops whose SI the net reaches, through buffers that repair put in."""
    found = []
    pending = [net]
    while pending:
        current = pending.pop()
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if iterm.getMTerm().getName() == "SI":
                found.append(inst)
            elif re.match(r"(BUF|HB)", master):
                pending.append(inst.findITerm("Y").getNet())
    return found


def check_chains(block, synchronizers):
    cache = {}
    by_domain = {}
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("SDFH"):
            by_domain.setdefault(clock_port(inst.findITerm("CLK").getNet(), cache), set()).add(inst.getName())
    for chain, clock in enumerate(SCAN_CLOCKS):
        label = f"scan chain {chain} ({clock})"
        expected = by_domain.get(clock, set())
        scan_in = block.findBTerm(f"scan_in[{chain}]")
        scan_out = block.findBTerm(f"scan_out[{chain}]")
        if scan_in is None or scan_out is None or not expected:
            report(label, False, f"ports {scan_in is not None}/{scan_out is not None}, {len(expected)} flops on {clock}")
            continue

        # walk from scan_in through each SI and QN
        net = scan_in.getNet()
        walked = []
        while len(walked) <= len(expected):
            following = scan_loads(net)
            if len(following) != 1:
                break
            walked.append(following[0])
            net = following[0].findITerm("QN").getNet()
        last = register_behind(scan_out.getNet())
        names = [inst.getName() for inst in walked]
        ends_right = last is not None and walked and last.getName() == walked[-1].getName()
        ends_on_sync = last is not None and last.getName().replace("\\", "") in synchronizers
        complete = set(names) == expected and len(names) == len(expected)
        report(label, complete and ends_right and not ends_on_sync,
               f"{len(names)} of {len(expected)} flops walked, ends at scan_out: {bool(ends_right)}, "
               f"ends on a synchronizer: {ends_on_sync}")
    stray = {clock: len(names) for clock, names in by_domain.items() if clock not in SCAN_CLOCKS}
    report("scan flops on a chain clock", not stray, f"others: {stray}" if stray else "all")
    kept = [inst.getName() for inst in block.getInsts()
            if re.match(r"DFF", inst.getMaster().getName()) and inst.getName().replace("\\", "") not in synchronizers]
    report("every register but the synchronizers scanned", not kept,
           f"{len(kept)} plain flops outside the synchronizers" + (f", e.g. {kept[0]}" if kept else ""))


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    build = os.path.join(root, "build", "channel")
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["channel"], default="channel")
    parser.add_argument("--config", default=os.path.join(root, "flow", "channel", "config.mk"),
                        help="ORFS design configuration")
    parser.add_argument("--floorplan", default=os.path.join(build, "floorplan.odb"), help="database after the floorplan")
    parser.add_argument("--placed", default=os.path.join(build, "placed.odb"), help="database after placement")
    parser.add_argument("--synchronizers", default=os.path.join(build, "synth", "synchronizers.txt"),
                        help="synchronizer registers from synthesis")
    parser.add_argument("--utilization", type=float, default=58.0, help="target at the floorplan, percent")
    parser.add_argument("--tolerance", type=float, default=1.0, help="percent")
    arguments = parser.parse_args()

    if not os.path.exists(arguments.synchronizers):
        sys.exit(f"check_floorplan: no synchronizer list {arguments.synchronizers}")
    with open(arguments.synchronizers) as listing:
        synchronizers = {line.strip().split("/")[-1] for line in listing if line.strip()}

    check_settings(arguments.config)
    _, floorplan = load(arguments.floorplan)
    check_utilization(floorplan, arguments.utilization, arguments.tolerance)
    _, placed = load(arguments.placed)
    check_outline(placed)
    check_keepouts(placed)
    check_pins(placed)
    check_layers(placed)
    check_chains(placed, synchronizers)

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
