"""Writes a copy of the partition's final netlist with cells slowed down, for the timing checks' broken runs.

    python3 tests/cases/timing_broken_netlist.py lane|clock GOOD.v BROKEN.v

Each cell keeps its pins and nets, so the partition's SPEF still annotates every net. A hold buffer
(HB4xp67, RVT) in place of a buffer adds some 70 to 150 ps at the slow corner. One that replaces an
inverter changes the logic, which timing does not mind.
"""

import re
import sys
from pathlib import Path

SLOW_CELL = "HB4xp67_ASAP7_75t_R"
LANE_BIT = 7

statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
connection = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^\s()]+)\s*\)")


def instances(text):
    for found in statement.finditer(text):
        master, name, body = found.groups()
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in connection.findall(body)}
        yield found, master, name.lstrip("\\").strip(), pins


def slow_down(text, target):
    master = target[1]
    if not master.startswith(("BUF", "INV")):
        sys.exit(f"broken netlist: {target[2]} is a {master}, not a buffer or inverter")
    start = target[0].start(1)
    print(f"broken netlist: {target[2]} from {master} to {SLOW_CELL}")
    return text[:start] + SLOW_CELL + text[start + len(master):]


def driver_of(cells, net):
    for cell in cells:
        if cell[3].get("Y") == net:
            return cell
    sys.exit(f"broken netlist: nothing drives {net}")


def main(edit, good, broken):
    text = Path(good).read_text()
    cells = list(instances(text))
    if not cells:
        sys.exit(f"broken netlist: no instance found in {good}")

    if edit == "lane":
        # one lane bit's pin buffer and its driver, so that bit leaves late
        name = f"u_lane.u_buffer.g_buffer[{LANE_BIT}].u_buffer"
        target = next((cell for cell in cells if cell[2] == name), None)
        if target is None:
            sys.exit(f"broken netlist: no {name}")

        # At the top the buffer drives a short net, where it adds only some 70 ps,
        # so the cell before it is slowed as well.
        text = slow_down(text, driver_of(cells, target[3]["A"]))
        cells = list(instances(text))
        target = next(cell for cell in cells if cell[2] == name)
    elif edit == "clock":
        # the leaf buffer above one lane flop and its parent, so that its sinks are clocked late
        flop = next((cell for cell in cells if cell[2].startswith(f"u_lane.pixel_q[{LANE_BIT}]")), None)
        if flop is None or "CLK" not in flop[3]:
            sys.exit(f"broken netlist: no lane flop u_lane.pixel_q[{LANE_BIT}]")
        target = driver_of(cells, flop[3]["CLK"])
        sinks = [cell[2] for cell in cells if cell[3].get("CLK") == flop[3]["CLK"]]
        print(f"broken netlist: leaf {flop[3]['CLK']} clocks {len(sinks)} sinks")

        # The buffer above the leaf is slowed as well, since one hold buffer alone
        # adds only some 80 ps to a leaf of eight flops.
        parent = driver_of(cells, target[3]["A"])
        text = slow_down(text, parent)
        cells = list(instances(text))
        target = next(cell for cell in cells if cell[2] == target[2])
    else:
        sys.exit(f"broken netlist: unknown edit {edit}")

    Path(broken).parent.mkdir(parents=True, exist_ok=True)
    Path(broken).write_text(slow_down(text, target))


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
