#!/usr/bin/env python3
"""Forwarded clock arc of the partition's timing view.

write_timing_model models fwd_clk as a register output of pix_clk, with a
rising_edge arc and a falling_edge arc whose rise is negative (the rise after
pix_clk's rise, counted from its fall). Through such arcs the top's generated
fwd_clkN takes its rise from the fall of pix_clkN, half a period early. fwd_clk
is pix_clk through a clock gate and delay cells, so the view gets one positive
unate combinational arc: the rise of the rising_edge arc and the fall of the
falling_edge arc.
"""
import re
import sys


def group_end(text, start):
    """Index just past the brace group that opens at or after start."""
    depth = 0
    index = text.index("{", start)
    while True:
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1


def tables(group):
    """The delay and transition tables of a timing group, by name."""
    found = {}
    for name in ("cell_rise", "rise_transition", "cell_fall", "fall_transition"):
        match = re.search(r"\n(\s*)" + name + r"\s*\(", group)
        if not match:
            raise SystemExit(f"clock_arc: no {name} in a fwd_clk timing group")
        found[name] = group[match.start() + 1:group_end(group, match.start())]
    return found


def main(path):
    text = open(path).read()
    pin = re.search(r'pin\("fwd_clk"\)\s*\{', text)
    if not pin:
        raise SystemExit(f"clock_arc: {path} has no pin fwd_clk")
    pin_end = group_end(text, pin.start())
    body = text[pin.start():pin_end]

    groups = {}
    spans = []
    for match in re.finditer(r"\n(\s*)timing\(\)\s*\{", body):
        end = group_end(body, match.start())
        group = body[match.start():end]
        kind = re.search(r"timing_type\s*:\s*(\w+)", group)
        related = re.search(r'related_pin\s*:\s*"(\w+)"', group)
        if not kind or not related or related.group(1) != "pix_clk":
            raise SystemExit("clock_arc: a fwd_clk timing group is not from pix_clk")
        groups[kind.group(1)] = tables(group)
        spans.append((match.start(), end))
    if sorted(groups) != ["falling_edge", "rising_edge"] or len(spans) != 2:
        raise SystemExit(f"clock_arc: fwd_clk has arcs {sorted(groups)}, not one rising and one falling edge")

    indent = re.match(r"\n(\s*)", body[spans[0][0]:]).group(1)
    rising = groups["rising_edge"]
    falling = groups["falling_edge"]
    arc = (f"\n{indent}/* one combinational arc, written by flow/channel/clock_arc.py */"
           f"\n{indent}timing() {{"
           f'\n{indent}  related_pin : "pix_clk";'
           f"\n{indent}  timing_sense : positive_unate;"
           f"\n{indent}  timing_type : combinational;"
           f"\n{rising['cell_rise']}\n{rising['rise_transition']}"
           f"\n{falling['cell_fall']}\n{falling['fall_transition']}"
           f"\n{indent}}}")
    body = body[:spans[0][0]] + arc + body[spans[1][1]:]
    open(path, "w").write(text[:pin.start()] + body + text[pin_end:])
    print(f"clock_arc: {path}: fwd_clk has one combinational arc from pix_clk")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        raise SystemExit("usage: clock_arc.py VIEW.lib")
    main(sys.argv[1])
