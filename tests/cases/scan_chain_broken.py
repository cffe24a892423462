"""Writes broken copies of the partition's final netlist, on which the scan flush must fail.

    python3 tests/cases/scan_chain_broken.py FINAL.v FLOW_HOME OUT_DIR

simulated.v traces like the original, so only the shift shows its faults: a
falling-edge scan flop in the middle of chain 0, which takes the chain one shift
short, an inverter between two flops in the middle of chain 1, and a flop in the
middle of chain 2 whose scan enable is tied low. traced.v breaks the wiring itself: chain 0
is cut in the middle, and in chain 2 one flop's successor is fed from the flop
before it, so that the chain forks.
"""

import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
sys.path.insert(0, str(ROOT / "tests" / "sim" / "scan"))

import cell_models  # noqa: E402
import scan_flush  # noqa: E402


def middle_flops(netlist, chain):
    segments, _ = scan_flush.trace_chain(netlist, chain, {})
    flops = segments[0][1]
    return flops[len(flops) // 2 - 1:len(flops) // 2 + 1]


def instance_span(text, name):
    match = re.search(r"(?<=\s)" + re.escape(name) + r"\s+\(", text)
    if not match:
        raise SystemExit(f"instance {name} not found")
    return match.start(), text.index(");", match.end()) + 2


def set_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    block, count = re.subn(r"\." + pin + r"\(([^()]*)\)", f".{pin}({net})", text[start:end])
    if count != 1:
        raise SystemExit(f"{name} has {count} {pin} pins")
    return text[:start] + block + text[end:]


def set_master(text, name, master):
    start, end = instance_span(text, name)
    line_start = text.rindex("\n", 0, start) + 1
    return text[:line_start] + f" {master} " + text[start:]


def pin_net(text, name, pin):
    start, end = instance_span(text, name)
    return re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end]).group(1)


def main():
    source, flow_home, out_dir = Path(sys.argv[1]), sys.argv[2], Path(sys.argv[3])
    out_dir.mkdir(parents=True, exist_ok=True)
    _, outputs_of = cell_models.build(flow_home, out_dir / "cells")
    text = source.read_text()
    module = scan_flush.parse_netlist(source)[scan_flush.PARTITION]
    netlist = scan_flush.Netlist(module, outputs_of, {})

    # falling edge in chain 0, inverter in chain 1, scan enable tied low in chain 2
    _, falling = middle_flops(netlist, 0)
    _, inverted = middle_flops(netlist, 1)
    _, unshifted = middle_flops(netlist, 2)
    simulated = set_pin(text, inverted, "SI", "scan_broken_inverted")
    feed = pin_net(text, inverted, "SI")
    first_instance = re.search(r"\n [A-Z]\w+_ASAP7_75t_\w+ ", simulated).start()
    simulated = (simulated[:first_instance] + "\n wire scan_broken_inverted;"
                 f"\n INVx1_ASAP7_75t_R scan_broken_inverter (.A({feed}), .Y(scan_broken_inverted));"
                 + simulated[first_instance:])
    simulated = set_pin(simulated, unshifted, "SE", "1'b0")
    simulated = set_master(simulated, falling, "SDFLx1_ASAP7_75t_L")
    (out_dir / "simulated.v").write_text(simulated)
    print(f"simulated.v: {falling} on the falling edge (chain 0), inverter ahead of {inverted} (chain 1), "
          f"scan enable low on {unshifted} (chain 2)")

    # chain 0 cut, chain 2 forked
    _, cut = middle_flops(netlist, 0)
    before, skipped = middle_flops(netlist, 2)
    traced = set_pin(text, cut, "SI", "1'b0")
    segments, _ = scan_flush.trace_chain(netlist, 2, {})
    flops = segments[0][1]
    after = flops[flops.index(skipped) + 1]
    traced = set_pin(traced, after, "SI", pin_net(text, skipped, "SI"))
    (out_dir / "traced.v").write_text(traced)
    print(f"traced.v: chain 0 cut ahead of {cut}, chain 2 forks from {before} to {skipped} and {after}")


if __name__ == "__main__":
    main()
