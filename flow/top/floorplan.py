"""Outline, macro places, root clock gates and pin sides of scmp_top, from its netlist.

    openroad -python -exit flow/top/floorplan.py plan build/top/synth/1_synth.odb build/top
    python3 flow/top/floorplan.py standin rtl/channel/scmp_channel.sv PACKAGES... build/top/partition
"""

import json
import math
import re
import sys
from pathlib import Path

ROW = 0.270
SITE = 0.054
M5_PITCH = 0.048
M5_OFFSET = 0.012
M4_PITCH = 0.048
M4_OFFSET = 0.012

# partition size of its floorplan (BLEND_LANES = 1), until its abstract exists
STANDIN_WIDTH = 100.17
STANDIN_HEIGHT = 83.70

# margins
CHANNEL = 8.0           # between partitions and at the west and east edges, at most 12
ROWS_HALO = 1.0         # MACRO_ROWS_HALO_X and _Y of the flow
CORE_MARGIN = 1.08      # four rows, so that the outer rails lie inside the die; macros stay in the core
ASPECT = 2.0            # width over height
BAND_DENSITY = 0.40     # top's own cells over the band
PIN_CHANNEL_DENSITY = 0.50
HOLD_BUFFERS_PER_INPUT = 5
NORTH_STRIP_ROWS = 14   # lane and forwarded-clock buffers, pixel gates and resets
CORE_GATE = "ICGx4_ASAP7_75t_L"   # root gates of the core clock
PORTS_PER_UM = 4.0      # south edge, on M5 and M7 together

SRAM_ROLES = {
    "fakeram7_256x256": "signature",
    "fakeram_256x128": "prefetch",
    "fakeram_256x64": "icon",
}


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def on_track(value, pitch, offset):
    return offset + round((value - offset) / pitch) * pitch


def channel_of(name):
    """Channel number of an instance from its hierarchical name, or None."""
    parts = re.split(r"[./]", name.replace("\\", ""))[:-1]
    for part in parts:
        found = re.search(r"channel\w*?\[(\d+)\]$|channel\w*?_?(\d+)$", part, re.IGNORECASE)
        if found:
            return int(found.group(1) or found.group(2))
    for part in parts:
        found = re.search(r"\[(\d+)\]$", part)
        if found:
            return int(found.group(1))
    return None


# stand-in abstract of the partition

PORT_RE = re.compile(r"^\s*(input|output)\s+(?:logic|wire)?\s*(?:\[([^:\]]+):0\])?\s*(\w+)\s*,?\s*$")
PARAMETER_RE = re.compile(r"localparam\s+(?:int\s+)?(\w+)\s*=\s*([^;]+);")


def read_ports(path, packages):
    values = {}
    for package in packages:
        for name, value in PARAMETER_RE.findall(Path(package).read_text()):
            try:
                values[name] = int(eval(value, {}, dict(values)))
            except Exception:
                pass
    ports = []
    for line in Path(path).read_text().splitlines():
        found = PORT_RE.match(line.split("//")[0])
        if found:
            direction, msb, name = found.groups()
            ports.append((direction, int(eval(msb, {}, dict(values))) + 1 if msb else 1, name))
    if not ports:
        sys.exit(f"floorplan.py: no ANSI ports found in {path}")
    return ports


def write_standin(rtl, packages, out_dir):
    """A port list of the partition for synthesis, and an abstract with the pins where
    the partition's own pin plan puts them: link and faults south, lane north around
    pix_clk, ring in west and ring out east, scan west below the ring."""
    def term_x(name):
        term = partition_master.findMTerm(name)
        if term is None:
            sys.exit(f"floorplan.py: partition has no pin {name}")
        box = term.getBBox()
        return (box.xMin() + box.xMax()) / 2 / unit

    out = Path(out_dir)
    out.mkdir(parents=True, exist_ok=True)
    ports = read_ports(rtl, packages)
    declarations = [f"  {direction} logic {f'[{width - 1}:0] ' if width > 1 else ''}{name}"
                    for direction, width, name in ports]
    (out / "scmp_channel.sv").write_text("module scmp_channel (\n" + ",\n".join(declarations) + "\n);\nendmodule\n")

    bits = {}
    for direction, width, name in ports:
        for index in range(width):
            bits[f"{name}[{index}]" if width > 1 else name] = direction

    def named(*patterns):
        found = [label for label in bits if any(re.fullmatch(pattern, label) for pattern in patterns)]
        return sorted(found, key=lambda label: (patterns.index(next(p for p in patterns if re.fullmatch(p, label))),
                                                int(re.search(r"\[(\d+)\]", label).group(1)) if "[" in label else 0))

    width, height = STANDIN_WIDTH, STANDIN_HEIGHT
    middle = width / 2
    data = named(r"link_bg_data\[\d+\]")
    rows = [
        ("south", named("fault_crc", "fault_region", "fault_underflow", "channel_stopped", "channel_run",
                        "core_rst_n", "link_bg_valid", "link_bg_sof", "link_bg_epoch") + data[:128], 1.0, middle - 0.5),
        ("south", ["core_clk"], middle, middle),
        ("south", data[128:] + named("link_bg_credit", "link_side_valid", "link_side_kind", r"link_side_data\[\d+\]",
                                     "link_side_credit", "link_icon_request", "link_icon_layer",
                                     r"link_icon_row\[\d+\]", "link_blank", "link_blank_epoch"), middle + 0.5, width - 1.0),
    ]
    pixels = named(r"lane_pixel\[\d+\]")
    west = pixels[:30] + named("lane_de", "lane_hs", "fwd_clk")
    east = named("pix_rst_n", "lane_vs") + pixels[30:]
    rows += [("north", west, middle - 0.48 * len(west), middle - 0.48), ("north", ["pix_clk"], middle, middle),
             ("north", east, middle + 0.48, middle + 0.48 * len(east))]
    ring_in = named("ring_in_valid", "ring_in_sop", r"ring_in_data\[\d+\]")
    low = height / 2 - 0.96 * (len(ring_in) - 1) / 2
    high = low + 0.96 * (len(ring_in) - 1)
    control = named("ring_clk", "ring_rst_n", r"ring_station\[\d+\]", "ring_config_open")
    scan = named("scan_en", r"scan_in\[\d+\]", r"scan_out\[\d+\]")
    rows += [("west", ring_in, low, high), ("east", named("ring_out_valid", "ring_out_sop", r"ring_out_data\[\d+\]"), low, high),
             ("west", control, high + 0.96, high + 0.96 * len(control))]
    if scan:
        rows.append(("west", scan, low - 0.96 * len(scan), low - 0.96))
    placed = [label for _, labels, _, _ in rows for label in labels]
    missing = sorted(set(bits) - set(placed))
    if missing:
        sys.exit(f"floorplan.py: stand-in has no place for {missing}")

    lines = [
        "VERSION 5.8 ;", "BUSBITCHARS \"[]\" ;", "DIVIDERCHAR \"/\" ;", "",
        "MACRO scmp_channel", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;",
        f"  SIZE {width:.3f} BY {height:.3f} ;", "  SYMMETRY X Y ;",
    ]
    for edge, labels, start, end in rows:
        step = (end - start) / (len(labels) - 1) if len(labels) > 1 else 0.0
        for index, label in enumerate(labels):
            position = start + index * step
            if edge in ("north", "south"):
                x = on_track(position, M5_PITCH, M5_OFFSET)
                y0, y1 = (height - 0.288, height) if edge == "north" else (0.0, 0.288)
                layer, rect = "M5", (x - 0.012, y0, x + 0.012, y1)
            else:
                y = on_track(position, M4_PITCH, M4_OFFSET)
                x0, x1 = (0.0, 0.288) if edge == "west" else (width - 0.288, width)
                layer, rect = "M4", (x0, y - 0.012, x1, y + 0.012)
            lines.extend([
                f"  PIN {label}", f"    DIRECTION {bits[label].upper()} ;", "    USE SIGNAL ;",
                "    PORT", f"      LAYER {layer} ;",
                "      RECT {:.3f} {:.3f} {:.3f} {:.3f} ;".format(*rect), "    END", f"  END {label}",
            ])

    # supply straps on M6, as the partition's grid brings them out
    for net, use, offset in (("VDD", "POWER", 0.513), ("VSS", "GROUND", 3.213)):
        lines.extend([f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M6 ;"])
        y = offset
        while y + 0.288 < height - 0.5:
            lines.append(f"      RECT 1.080 {y:.3f} {width - 1.08:.3f} {y + 0.288:.3f} ;")
            y += 5.4
        lines.extend(["    END", f"  END {net}"])

    lines.append("  OBS")
    for layer in ("M1", "M2", "M3", "M4", "M5", "M6"):
        lines.extend([f"    LAYER {layer} ;", f"      RECT 0.300 0.300 {width - 0.3:.3f} {height - 0.3:.3f} ;"])
    lines.extend(["  END", "END scmp_channel", "", "END LIBRARY", ""])
    (out / "scmp_channel.lef").write_text("\n".join(lines))


# plan from the synthesized netlist

def plan(odb_path, out_dir):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, str(odb_path))
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()

    def size(master):
        return master.getWidth() / unit, master.getHeight() / unit

    # partitions
    partitions = {}
    for inst in block.getInsts():
        found = re.fullmatch(r"u_channel(\d)", inst.getName())
        if found and inst.getMaster().isBlock():
            partitions[int(found.group(1))] = inst
    if sorted(partitions) != [0, 1, 2, 3]:
        sys.exit(f"floorplan.py: expected partitions u_channel0..3, found {sorted(partitions)}")
    masters = {inst.getMaster().getName() for inst in partitions.values()}
    if len(masters) != 1:
        sys.exit(f"floorplan.py: partitions use more than one master: {masters}")
    partition_master = partitions[0].getMaster()
    part_width, part_height = size(partition_master)

    # SRAM groups by channel and role
    groups = {channel: {"signature": [], "prefetch": [], "icon": []} for channel in range(4)}
    for inst in block.getInsts():
        role = SRAM_ROLES.get(inst.getMaster().getName())
        if role is None:
            continue
        channel = channel_of(inst.getName())
        if channel not in groups:
            sys.exit(f"floorplan.py: no channel number in the name of SRAM {inst.getName()}")
        groups[channel][role].append(inst)
    for channel, group in groups.items():
        counts = {role: len(insts) for role, insts in group.items()}
        if counts != {"signature": 1, "prefetch": 2, "icon": 1}:
            sys.exit(f"floorplan.py: channel {channel} has SRAMs {counts}, expected 1 signature, 2 prefetch, 1 icon")
        group["prefetch"].sort(key=lambda inst: ("high" in inst.getName(), inst.getName()))

    # top's own standard cells
    cell_area = 0.0
    cell_count = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        cell_count += 1
        cell_area += master.getWidth() * master.getHeight() / unit**2

    def master_area(name):
        master = db.findMaster(name)
        if master is None:
            sys.exit(f"floorplan.py: cell {name} not in the libraries")
        width, height = size(master)
        return width * height

    hold_buffer = master_area("BUFx2_ASAP7_75t_L")
    register = master_area("DFFHQNx1_ASAP7_75t_L")
    selector = master_area("AO22x1_ASAP7_75t_L")

    def signal_pins(master):
        inputs = outputs = 0
        for term in master.getMTerms():
            if term.getSigType() not in ("SIGNAL",):
                continue
            if term.getIoType() == "INPUT":
                inputs += 1
            elif term.getIoType() == "OUTPUT":
                outputs += 1
        return inputs, outputs

    # Each pin channel holds the hold buffers of both macros' inputs and the registers
    # and selectors that hold their read data.
    def pin_channel(first, second):
        area = 0.0
        for inst in (first, second):
            inputs, outputs = signal_pins(inst.getMaster())
            area += inputs * HOLD_BUFFERS_PER_INPUT * hold_buffer + outputs * (register + selector)
        height = max(size(first.getMaster())[1], size(second.getMaster())[1])
        return snap_up(area / PIN_CHANNEL_DENSITY / height + 2 * ROWS_HALO, SITE)

    # group layout, west to east, with the prefetch pair towards the die's centre
    layouts = {}
    for channel, group in groups.items():
        signature, icon = group["signature"][0], group["icon"][0]
        low, high = group["prefetch"]
        table_channel = pin_channel(signature, icon)
        prefetch_channel = pin_channel(low, high)
        if channel < 2:
            order = [(signature, "MY", 0.0), (icon, "R0", table_channel),
                     (low, "MY", 0.0), (high, "R0", prefetch_channel)]
        else:
            order = [(low, "MY", 0.0), (high, "R0", prefetch_channel),
                     (icon, "MY", 0.0), (signature, "R0", table_channel)]
        width = sum(size(inst.getMaster())[0] + gap for inst, _, gap in order)
        layouts[channel] = {"order": order, "width": width,
                            "pin_channels": {"signature_icon": table_channel, "prefetch": prefetch_channel}}

    group_width = max(layout["width"] for layout in layouts.values())
    pitch = snap_up(max(part_width, group_width) + CHANNEL, SITE)
    die_width = snap_up(pitch * 4 + CHANNEL, SITE)

    # Heights from south to north: the SRAMs, the band, the partitions and a strip of
    # rows above them for the lane buffers and pixel gates.
    sram_height = max(size(inst.getMaster())[1] for group in groups.values() for insts in group.values() for inst in insts)
    strip = snap_up(NORTH_STRIP_ROWS * ROW + ROWS_HALO, ROW)
    band_needed = snap_up(cell_area / BAND_DENSITY / die_width + 2 * ROWS_HALO, ROW)
    stack = CORE_MARGIN + sram_height + band_needed + part_height + strip
    die_height = snap_up(max(stack, die_width / ASPECT), ROW)
    band = die_height - CORE_MARGIN - sram_height - part_height - strip

    # partitions
    part_y = snap_down(die_height - strip - part_height, ROW)
    part_x = {}
    for channel in range(4):
        part_x[channel] = snap_down(CHANNEL + channel * pitch, SITE)

    # SRAM positions: each group centred under its partition, flush with the core's south edge
    sram_places = []
    for channel, layout in layouts.items():
        x = snap_down(part_x[channel] + (part_width - layout["width"]) / 2, SITE)
        for inst, orient, gap in layout["order"]:
            x += gap
            sram_places.append((channel, inst.getName(), inst.getMaster().getName(), x, CORE_MARGIN, orient))
            x += size(inst.getMaster())[0]

    def term_x(name):
        term = partition_master.findMTerm(name)
        if term is None:
            sys.exit(f"floorplan.py: partition has no pin {name}")
        box = term.getBBox()
        return (box.xMin() + box.xMax()) / 2 / unit

    out = Path(out_dir)
    out.mkdir(parents=True, exist_ok=True)

    # outline for the flow
    (out / "floorplan.mk").write_text(
        "# written by flow/top/floorplan.py from the synthesized netlist\n"
        f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n"
        f"export CORE_AREA = {CORE_MARGIN:.3f} {CORE_MARGIN:.3f} {die_width - CORE_MARGIN:.3f} {die_height - CORE_MARGIN:.3f}\n")

    # macros
    lines = ["# written by flow/top/floorplan.py from the synthesized netlist", "",
             "# partitions in a row under the north strip, channel 0 in the west"]
    for channel in range(4):
        lines.append(f"place_macro -macro_name u_channel{channel} -location {{{part_x[channel]:.3f} {part_y:.3f}}} -orientation R0")
    current = None
    for channel, name, master, x, y, orient in sram_places:
        if channel != current:
            lines += ["", f"# channel {channel} SRAMs, flush with the south edge of the core, pins facing across their channels"]
            current = channel
        lines.append(f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} -orientation {orient}")

    # Root clock gates: the core gates side by side in the band's centre, north of the
    # core_clk pin, and each pixel gate in the strip under its pix_clk pin. They are the
    # clock-gate wrapper's cells whose clock comes straight from a clock port.
    root_gates = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != "ICGx2_ASAP7_75t_L":
            continue
        net = inst.findITerm("CLK").getNet()
        ports = [bterm.getName() for bterm in net.getBTerms()] if net else []
        if ports and re.fullmatch(r"core_clk|pix_clk\d", ports[0]):
            root_gates.setdefault(ports[0], []).append(inst)
    if len(root_gates.get("core_clk", [])) != 5:
        sys.exit(f"floorplan.py: expected five core gates on core_clk, found {len(root_gates.get('core_clk', []))}")
    for channel in range(4):
        if len(root_gates.get(f"pix_clk{channel}", [])) != 1:
            sys.exit(f"floorplan.py: expected one pixel gate on pix_clk{channel}, found {len(root_gates.get(f'pix_clk{channel}', []))}")
    (out / "macro_placement.tcl").write_text("\n".join(lines) + "\n")

    # The repairs swap threshold voltages, so the root gates are set dont_touch and
    # stay LVT, the tree's own type. The resizer stops on a net that it wants to
    # buffer when one of its pins is on a dont_touch cell. So the enable and the test
    # enable of each gate first get a buffer of their own, placed beside the gate with
    # it, and those two short nets are held as well.
    # The core gates drive the trunks to the partitions, the latest branches of the
    # core clock (top-final-6: ICGx2 at 47.7 ps with a 101 ps output slew at SS), so
    # they are taken a size up to ICGx4.
    lines = ["# written by flow/top/floorplan.py from the synthesized netlist", "",
             "proc hold_root_gate {name {master {}}} {",
             "  set gate [[ord::get_db_block] findInst $name]",
             "  if {$master ne {}} {",
             "    $gate swapMaster [[ord::get_db] findMaster $master]",
             "  }",
             "  foreach {pin kind} {ENA enable SE test_enable} {",
             "    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $name/$pin] \\",
             "      -buffer_name root_gate_${kind}_buffer -net_name root_gate_$kind",
             "  }",
             "  [[$gate findITerm ENA] getNet] setDoNotTouch 1",
             "  [[$gate findITerm SE] getNet] setDoNotTouch 1",
             "  $gate setDoNotTouch 1",
             "}", "",
             "# root clock gates stay LVT"]
    for port in sorted(root_gates):
        for inst in sorted(root_gates[port], key=lambda inst: inst.getName()):
            size_up = f" {CORE_GATE}" if port == "core_clk" else ""
            lines.append(f"hold_root_gate {{{inst.getName()}}}{size_up}")
    (out / "root_gates.tcl").write_text("\n".join(lines) + "\n")

    lines = ["# written by flow/top/floorplan.py from the synthesized netlist", "",
             "# Each gate takes the orientation of the row it stands on and stays there, with",
             "# the buffers of its enable and test enable east of it.",
             "proc place_on_row {name x y} {",
             "  set block [ord::get_db_block]",
             "  set dbu [$block getDbUnitsPerMicron]",
             "  foreach row [$block getRows] {",
             "    if {[[$row getBBox] yMin] == round($y * $dbu)} {",
             "      set gate [$block findInst $name]",
             "      set cells [list $gate]",
             "      foreach pin {ENA SE} {",
             "        lappend cells [[[[$gate findITerm $pin] getNet] getFirstOutput] getInst]",
             "      }",
             "      foreach cell $cells {",
             "        place_inst -name [$cell getName] -location [list $x $y] -orientation [$row getOrient] -status FIRM",
             "        set x [expr {$x + [[$cell getMaster] getWidth] / double($dbu)}]",
             "      }",
             "      return",
             "    }",
             "  }",
             "  utl::error FLW 943 \"No row at y $y um for $name.\"",
             "}", "",
             "# core gates in the band's centre, north of the core_clk pin"]
    gate_width = size(db.findMaster(CORE_GATE))[0]
    gates = sorted(root_gates["core_clk"], key=lambda inst: inst.getName())
    x = CORE_MARGIN + snap_down(die_width / 2 - len(gates) * (gate_width + 1.0) / 2 - CORE_MARGIN, SITE)
    y = CORE_MARGIN + snap_up(sram_height + ROWS_HALO + 2 * ROW, ROW)
    for inst in gates:
        lines.append(f"place_on_row {{{inst.getName()}}} {x:.3f} {y:.3f}")
        x = CORE_MARGIN + snap_up(x + gate_width + 1.0 - CORE_MARGIN, SITE)
    lines += ["", "# pixel gates in the strip, under their pix_clk pins"]
    gate_width = size(db.findMaster("ICGx2_ASAP7_75t_L"))[0]
    for channel in range(4):
        for inst in root_gates.get(f"pix_clk{channel}", []):
            x = CORE_MARGIN + snap_down(part_x[channel] + term_x("pix_clk") - gate_width / 2 - CORE_MARGIN, SITE)
            y = CORE_MARGIN + snap_up(part_y + part_height + ROWS_HALO - CORE_MARGIN, ROW)
            lines.append(f"place_on_row {{{inst.getName()}}} {x:.3f} {y:.3f}")
    (out / "clock_gates.tcl").write_text("\n".join(lines) + "\n")

    # pins

    def lane_span():
        xs = [(term.getBBox().xMin() + term.getBBox().xMax()) / 2 / unit
              for term in partition_master.getMTerms() if term.getName().startswith(("lane_", "fwd_clk", "pix_"))]
        return min(xs), max(xs)

    centre = die_width / 2
    south_ports = [bterm.getName() for bterm in block.getBTerms()
                   if bterm.getName().startswith(("cmp_", "axi_")) or bterm.getName() == "core_rst_n"]
    south_half = max(len(south_ports) / PORTS_PER_UM / 2, 10.0)
    band_low = CORE_MARGIN + sram_height + ROWS_HALO
    band_high = part_y - ROWS_HALO
    lines = ["# written by flow/top/floorplan.py from the synthesized netlist", "",
             "# south: the core clock at the centre, the stream and the NoC port around it, over the SRAMs on M5 and M7",
             f"set_io_pin_constraint -pin_names {{core_clk}} -region bottom:{centre - 1:.3f}-{centre + 1:.3f}",
             f"set_io_pin_constraint -pin_names {{core_rst_n cmp_* axi_*}} -region bottom:{centre - south_half:.3f}-{centre + south_half:.3f}",
             "", "# north: each channel's lane, forwarded clock, pixel clock and pixel reset above its partition"]
    low, high = lane_span()
    for channel in range(4):
        x0 = part_x[channel]
        clock = x0 + term_x("pix_clk")
        forward = x0 + term_x("fwd_clk")
        lines.append(f"set_io_pin_constraint -pin_names {{pix_clk{channel}}} -region top:{clock - 1:.3f}-{clock + 1:.3f}")
        lines.append(f"set_io_pin_constraint -pin_names {{fwd_clk{channel}}} -region top:{forward - 1:.3f}-{forward + 1:.3f}")
        lines.append(f"set_io_pin_constraint -pin_names {{lane{channel}_* pix_rst_n{channel}}} -region top:{x0 + low - 1:.3f}-{x0 + high + 1:.3f}")
    lines += ["", "# west: ring, faults and scan, level with the band",
              f"set_io_pin_constraint -pin_names {{ring_* fault_* scan_*}} -region left:{band_low:.3f}-{band_high:.3f}"]
    (out / "pin_placement.tcl").write_text("\n".join(lines) + "\n")

    summary = {
        "die": [die_width, die_height],
        "partition": {"master": partition_master.getName(), "size": [part_width, part_height],
                      "x": [part_x[c] for c in range(4)], "y": part_y},
        "channel": CHANNEL, "pitch": pitch, "band": [CORE_MARGIN + sram_height, CORE_MARGIN + sram_height + band], "strip": strip,
        "top_cells": cell_count, "top_cell_area_um2": round(cell_area, 1),
        "pin_channels": {str(c): layouts[c]["pin_channels"] for c in range(4)},
        "srams": [{"channel": c, "name": n, "master": m, "x": x, "y": y, "orient": o} for c, n, m, x, y, o in sram_places],
    }
    (out / "floorplan.json").write_text(json.dumps(summary, indent=2) + "\n")
    print(f"floorplan.py: {cell_count} top cells, {cell_area:.0f} um2; die {die_width:.3f} x {die_height:.3f} um, "
          f"band {band:.2f} um, partition pitch {pitch:.3f} um")


def main(argv):
    if len(argv) == 4 and argv[1] == "plan":
        plan(argv[2], argv[3])
    elif len(argv) >= 4 and argv[1] == "standin":
        write_standin(argv[2], argv[3:-1], argv[-1])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main(sys.argv)
