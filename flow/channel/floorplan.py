#!/usr/bin/env python3
"""Die and core of the channel partition: the frozen outline, checked against the
synthesized area and its scan flops."""
import argparse
import math
import re
import sys

# The partition's width is set by the SRAM group under it at the top (about
# 107 um wide, with a channel of at most 12 um between partitions). The height
# was taken from the area at the RTL freeze (301 rows, 100.17 x 83.43 um) and is
# held there since: the top and chip integration build on that outline, and a
# synthesis that moves the area by a few cells (channel-final-7, one row more)
# must not move it. --rows gives the frozen height; without it the height
# follows the area at the target utilization.
CORE_WIDTH = 98.0
MARGIN = 1.08
ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054


def lef_areas(path):
    areas = {}
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                areas[name] = float(words[1]) * float(words[3])
                name = None
    return areas


def synthesized_cells(path):
    counts = {}
    total = None
    with open(path) as stat:
        for line in stat:
            words = line.split()
            if len(words) == 3 and words[2].endswith(("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL")):
                counts[words[2]] = counts.get(words[2], 0) + int(words[0])
            match = re.match(r"\s*Chip area for module '\\?scmp_channel': ([0-9.]+)", line)
            if match:
                total = float(match.group(1))
    if total is None or not counts:
        sys.exit(f"floorplan: no cell table or chip area in {path}")
    return counts, total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stat", required=True, help="Yosys stat report of the synthesized netlist")
    parser.add_argument("--synchronizers", required=True, help="synchronizer registers, left unscanned")
    parser.add_argument("--lef", required=True, help="LVT cell LEF, for the scan flop sizes")
    parser.add_argument("--utilization", type=float, required=True, help="target in percent")
    parser.add_argument("--rows", type=int, help="frozen core height in rows")
    parser.add_argument("--max-utilization", type=float, default=60.0,
                        help="highest utilization in percent that the frozen outline may take")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    counts, area = synthesized_cells(arguments.stat)
    with open(arguments.synchronizers) as listing:
        synchronizers = sum(1 for line in listing if line.strip())
    sizes = lef_areas(arguments.lef)

    # Each flop becomes its scan twin after the floorplan, except the
    # synchronizers, whose share is taken at the mean growth.
    flops = 0
    growth = 0.0
    for cell, count in counts.items():
        match = re.match(r"DFFHQNx(\d)_ASAP7_75t_", cell)
        if match:
            strength = match.group(1)
            flops += count
            growth += count * (sizes[f"SDFHx{strength}_ASAP7_75t_L"] - sizes[f"DFFHQNx{strength}_ASAP7_75t_L"])
    if flops < synchronizers:
        sys.exit("floorplan: fewer flops than synchronizer registers")
    growth *= (flops - synchronizers) / flops if flops else 0.0

    # core and die, on the row and site grid
    core_area = (area + growth) / (arguments.utilization / 100.0)
    width = math.ceil(CORE_WIDTH / SITE_WIDTH) * SITE_WIDTH
    if arguments.rows:
        height = arguments.rows * ROW_HEIGHT
        utilization = 100 * (area + growth) / (width * height)
        if utilization > arguments.max_utilization:
            sys.exit(f"floorplan: {area + growth:.1f} um2 fills the frozen core of {arguments.rows} rows "
                     f"to {utilization:.1f}%, over {arguments.max_utilization}%")
    else:
        height = math.ceil(core_area / width / ROW_HEIGHT) * ROW_HEIGHT
    die = (0.0, 0.0, width + 2 * MARGIN, height + 2 * MARGIN)
    core = (MARGIN, MARGIN, MARGIN + width, MARGIN + height)
    with open(arguments.out, "w") as out:
        out.write(" ".join(f"{value:.3f}" for value in die) + "\n")
        out.write(" ".join(f"{value:.3f}" for value in core) + "\n")
    print(f"floorplan: {sum(counts.values())} cells, {area:.1f} um2, {flops} flops "
          f"({synchronizers} unscanned), scan adds {growth:.1f} um2")
    print(f"floorplan: core {width:.3f} x {height:.3f} um at {100 * (area + growth) / (width * height):.1f}%, "
          f"die {die[2]:.3f} x {die[3]:.3f} um")


if __name__ == "__main__":
    main()
