"""Floorplan targets of the placed scmp_top.

    openroad -python -exit scripts/check_top_floorplan.py PLACED.odb flow/top/config.mk
"""

import re
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "flow" / "top"))
from floorplan import SRAM_ROLES, channel_of  # noqa: E402

MAX_CHANNEL = 12.0
ASPECT = (1.8, 2.2)
SOUTH_LAYERS = {"M5", "M6", "M7"}
CENTRE_TOLERANCE = 2.0

# place_macro moves a macro onto the routing grid by up to a few tracks.
SNAP = 0.05


def settings(config):
    values = {}
    for line in Path(config).read_text().splitlines():
        found = re.match(r"\s*export\s+(\w+)\s*=\s*(.*)$", line)
        if found:
            values[found.group(1)] = found.group(2).strip()
    for key in ("MAX_ROUTING_LAYER", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y", "PLACE_DENSITY"):
        if key not in values:
            sys.exit(f"check_top_floorplan: {config} does not set {key}")
    return values


def main(odb_path, config):
    flow = settings(config)
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    misses = []
    lines = []

    def um(value):
        return value / unit

    def box(inst):
        bbox = inst.getBBox()
        return um(bbox.xMin()), um(bbox.yMin()), um(bbox.xMax()), um(bbox.yMax())

    die_width, die_height = um(die.dx()), um(die.dy())
    lines.append(f"die {die_width:.2f} x {die_height:.2f} um")
    if not ASPECT[0] <= die_width / die_height <= ASPECT[1]:
        misses.append(f"die aspect {die_width / die_height:.2f} outside {ASPECT}")

    # partitions
    partitions = {}
    for inst in block.getInsts():
        found = re.fullmatch(r"u_channel(\d)", inst.getName())
        if found and inst.getMaster().isBlock():
            partitions[int(found.group(1))] = inst
    if sorted(partitions) != [0, 1, 2, 3]:
        misses.append(f"partitions u_channel0..3 not all found: {sorted(partitions)}")
        partitions = {}
    for channel, inst in partitions.items():
        if inst.getOrient() != "R0":
            misses.append(f"u_channel{channel} is {inst.getOrient()}, not R0")
        if not inst.isFixed():
            misses.append(f"u_channel{channel} is not fixed")
    spans = [box(partitions[channel]) for channel in sorted(partitions)]
    for channel in range(1, len(spans)):
        gap = spans[channel][0] - spans[channel - 1][2]
        lines.append(f"channel between partitions {channel - 1} and {channel}: {gap:.2f} um")
        if not 0 < gap <= MAX_CHANNEL:
            misses.append(f"channel between partitions {channel - 1} and {channel} is {gap:.2f} um")
        if abs(spans[channel][1] - spans[0][1]) > SNAP:
            misses.append(f"u_channel{channel} is not in the row of u_channel0")
    if spans:
        strip = um(die.yMax()) - spans[0][3]
        lines.append(f"partitions at y {spans[0][1]:.2f}, {strip:.2f} um under the north edge")
        if strip > 10.0:
            misses.append(f"partitions stand {strip:.2f} um under the north edge")

    # SRAM groups
    groups = {}
    for inst in block.getInsts():
        role = SRAM_ROLES.get(inst.getMaster().getName())
        if role:
            groups.setdefault(channel_of(inst.getName()), []).append((role, inst))
    if sorted(groups) != [0, 1, 2, 3]:
        misses.append(f"SRAMs found for channels {sorted(groups)}")

    def pin_side(inst):
        """Edge of the macro that carries its signal pins, after orientation."""
        xs = []
        for iterm in inst.getITerms():
            if iterm.getSigType() != "SIGNAL":
                continue
            found, x, y = iterm.getAvgXY()
            if found:
                xs.append(um(x))
        x0, _, x1, _ = box(inst)
        mean = sum(xs) / len(xs)
        return "west" if mean - x0 < x1 - mean else "east"

    for channel, members in sorted(groups.items()):
        roles = sorted(role for role, _ in members)
        if roles != ["icon", "prefetch", "prefetch", "signature"]:
            misses.append(f"channel {channel} SRAMs are {roles}")
            continue
        for role, inst in members:
            x0, y0, x1, y1 = box(inst)
            if abs(y0 - um(core.yMin())) > SNAP:
                misses.append(f"{inst.getName()} is not flush with the south edge (y {y0:.2f})")
            if channel in partitions:
                px0, _, px1, _ = box(partitions[channel])
                if x0 < px0 - MAX_CHANNEL / 2 or x1 > px1 + MAX_CHANNEL / 2:
                    misses.append(f"{inst.getName()} lies outside the span of u_channel{channel}")
            if not inst.isFixed():
                misses.append(f"{inst.getName()} is not fixed")

        # facing pairs: the west one has its pins on its east edge and the east one on its west edge
        for pair in (("prefetch", "prefetch"), ("signature", "icon")):
            chosen = []
            pool = list(members)
            for role in pair:
                match = next(entry for entry in pool if entry[0] == role)
                pool.remove(match)
                chosen.append(match[1])
            west, east = sorted(chosen, key=lambda inst: box(inst)[0])
            gap = box(east)[0] - box(west)[2]
            sides = (pin_side(west), pin_side(east))
            lines.append(f"channel {channel} {pair[0]}-{pair[1]}: pins {sides[0]} | {sides[1]}, pin channel {gap:.2f} um")
            if sides != ("east", "west"):
                misses.append(f"channel {channel} {'/'.join(pair)} pins face {sides}, not each other")
            if not 0 < gap <= MAX_CHANNEL:
                misses.append(f"channel {channel} {'/'.join(pair)} pin channel is {gap:.2f} um")

    # keep-outs: no cell on a macro or within its halo
    halo_x = float(flow["MACRO_ROWS_HALO_X"])
    halo_y = float(flow["MACRO_ROWS_HALO_Y"])
    macros = [box(inst) for inst in block.getInsts() if inst.getMaster().isBlock()]
    cell_area = 0.0
    intruders = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        x0, y0, x1, y1 = box(inst)
        if not master.getType().startswith("CORE_") and master.getType() != "CORE":
            continue
        cell_area += (x1 - x0) * (y1 - y0)
        for mx0, my0, mx1, my1 in macros:
            if x0 < mx1 + halo_x and x1 > mx0 - halo_x and y0 < my1 + halo_y and y1 > my0 - halo_y:
                intruders += 1
                break
    if intruders:
        misses.append(f"{intruders} cells on a macro or within its keep-out")
    free = um(core.dx()) * um(core.dy()) - sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in macros)
    utilization = cell_area / free
    lines.append(f"standard cells {cell_area:.0f} um2 over {free:.0f} um2 of free core: {100 * utilization:.1f}%")
    if utilization > float(flow["PLACE_DENSITY"]):
        misses.append(f"utilization {100 * utilization:.1f}% above the placement density {flow['PLACE_DENSITY']}")

    # Root clock gates are the clock-gate cells clocked straight from a clock port, and
    # like every clock gate they stay LVT.
    root_gates = 0
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if not master.startswith("ICG"):
            continue
        net = inst.findITerm("CLK").getNet()
        ports = [bterm.getName() for bterm in net.getBTerms()] if net else []
        root = bool(ports) and re.fullmatch(r"core_clk|pix_clk\d", ports[0]) is not None
        root_gates += root
        if not master.endswith("_L"):
            misses.append(f"{'root ' if root else ''}clock gate {inst.getName()} is {master}, not LVT")
        if root and not inst.isDoNotTouch():
            misses.append(f"root clock gate {inst.getName()} is not dont_touch")
    lines.append(f"root clock gates: {root_gates}")
    if root_gates != 9:
        misses.append(f"{root_gates} root clock gates, the plan has 9")

    # pin sides and layers
    top_layer = int(flow["MAX_ROUTING_LAYER"].lstrip("M"))
    centre = um(die.xMin() + die.xMax()) / 2
    counts = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        pins = list(bterm.getBPins())
        if not pins or pins[0].getPlacementStatus() == "NONE":
            misses.append(f"port {name} is not placed")
            continue
        pin_box = pins[0].getBoxes()[0]
        layer = pin_box.getTechLayer().getName()
        x, y = um(pin_box.xMin() + pin_box.xMax()) / 2, um(pin_box.yMin() + pin_box.yMax()) / 2
        if abs(y - um(die.yMin())) < 0.5:
            edge = "south"
        elif abs(y - um(die.yMax())) < 0.5:
            edge = "north"
        elif abs(x - um(die.xMin())) < 0.5:
            edge = "west"
        else:
            edge = "east"
        counts[edge] = counts.get(edge, 0) + 1
        if int(layer.lstrip("M")) > top_layer:
            misses.append(f"port {name} on {layer}, above {flow['MAX_ROUTING_LAYER']}")
        found = re.match(r"(lane(\d)_|fwd_clk(\d)|pix_clk(\d)|pix_rst_n(\d))", name)
        if name.startswith(("cmp_", "axi_")) or name in ("core_clk", "core_rst_n"):
            want = "south"
            if layer not in SOUTH_LAYERS:
                misses.append(f"port {name} on {layer}, which the SRAMs block")
        elif found:
            want = "north"
            channel = int(next(group for group in found.groups()[1:] if group is not None))
            if channel in partitions:
                px0, _, px1, _ = box(partitions[channel])
                if not px0 <= x <= px1:
                    misses.append(f"port {name} at x {x:.2f} is not above u_channel{channel}")
        elif name.startswith(("ring_", "fault_", "scan_")):
            want = "west"
        else:
            want = None
            misses.append(f"port {name} has no edge in the plan")
        if want and edge != want:
            misses.append(f"port {name} is on the {edge} edge, not the {want}")
        if name == "core_clk" and abs(x - centre) > CENTRE_TOLERANCE:
            misses.append(f"core_clk at x {x:.2f}, {abs(x - centre):.2f} um from the centre")
    lines.append("ports by edge: " + ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items())))

    # routing layers of the flow
    if flow["MAX_ROUTING_LAYER"] != "M7":
        misses.append(f"MAX_ROUTING_LAYER is {flow['MAX_ROUTING_LAYER']}, the top routes to M7")

    for line in lines:
        print(f"check_top_floorplan: {line}")
    for miss in misses:
        print(f"check_top_floorplan: MISS {miss}")
    print(f"check_top_floorplan: {'FAIL' if misses else 'PASS'}, {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    sys.exit(main(sys.argv[1], sys.argv[2]))
