#!/usr/bin/env python3
"""SLVT share of the standard cells of the top and its four partitions."""

import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIMIT = 0.25
TOP = "scmp_top"
PARTITION = "scmp_channel"
COPIES = 4
CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(R|L|SL)$")

# Physical cells carry no logic and are left out of the count.
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "wand", "wor",
            "parameter", "localparam", "defparam", "specify", "endspecify", "initial", "always", "integer",
            "genvar", "generate", "endgenerate"}
TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\S", re.S)


class CheckError(Exception):
    pass


def read_modules(path):
    """Instances of each module of a structural netlist, as (master, name) pairs."""
    modules = {}
    current = None
    statement = []
    for match in TOKEN.finditer(Path(path).read_text(errors="replace")):
        token = match.group(0)
        if token.startswith("//") or token.startswith("/*") or token.startswith("(*"):
            continue
        if token == "module" and current is None:
            statement = ["module"]
            continue
        if token == "endmodule":
            if current is None:
                raise CheckError(f"{path}: endmodule without module")
            current = None
            statement = []
            continue
        if token != ";":
            statement.append(token)
            continue
        if statement[:1] == ["module"]:
            if len(statement) < 2:
                raise CheckError(f"{path}: module without a name")
            current = statement[1]
            modules[current] = []
        elif current is None:
            raise CheckError(f"{path}: statement outside a module: {' '.join(statement[:4])}")
        elif statement and statement[0] not in KEYWORDS:
            if len(statement) < 3 or statement[2] != "(" and statement[1] != "#":
                raise CheckError(f"{path}: unparsed statement in {current}: {' '.join(statement[:6])}")
            name = statement[1] if statement[1] != "#" else "(parameterized)"
            modules[current].append((statement[0], name.lstrip("\\")))
        statement = []
    if current is not None:
        raise CheckError(f"{path}: module {current} has no endmodule")
    return modules


def count_level(modules, module, macros, stop, excluded, seen=()):
    """Standard cells of a module and its submodules, except the partitions below it."""
    if module in seen:
        raise CheckError(f"module {module} instantiates itself")
    counts = Counter()
    for master, name in modules[module]:
        if master.startswith(PHYSICAL):
            excluded[master] += 1
        elif CELL.match(master):
            counts["SL" if master.endswith("_SL") else "other"] += 1
        elif master in macros:
            counts["macros"] += 1
        elif master == stop:
            counts["partitions"] += 1
        elif master in modules:
            counts.update(count_level(modules, master, macros, stop, excluded, seen + (module,)))
        else:
            raise CheckError(f"instance {name} of {module} has the unknown master {master}")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--channel-netlist", required=True)
    args = parser.parse_args()

    print(f"top netlist       {args.top_netlist}")
    print(f"partition netlist {args.channel_netlist}")
    try:
        for path in (args.top_netlist, args.channel_netlist):
            if not Path(path).is_file():
                raise CheckError(f"netlist {path} is missing")
        design = json.loads((ROOT / "design.json").read_text())
        macros = set(design["macros"]) - {PARTITION}
        top_modules = read_modules(args.top_netlist)
        channel_modules = read_modules(args.channel_netlist)
        if TOP not in top_modules:
            raise CheckError(f"{args.top_netlist} has no module {TOP}")
        if PARTITION not in channel_modules:
            raise CheckError(f"{args.channel_netlist} has no module {PARTITION}")
        if PARTITION in top_modules:
            raise CheckError(f"{args.top_netlist} defines {PARTITION} itself")
        modules = dict(channel_modules)
        modules.update(top_modules)

        excluded = Counter()
        top = count_level(modules, TOP, macros, PARTITION, excluded)
        top_excluded = Counter(excluded)
        excluded.clear()
        channel = count_level(modules, PARTITION, macros, None, excluded)
        channel_excluded = Counter(excluded)
        if top["partitions"] != COPIES:
            raise CheckError(f"{TOP} holds {top['partitions']} partitions, expected {COPIES}")
        if channel["partitions"] or channel["macros"]:
            raise CheckError(f"{PARTITION} holds macros or partitions")
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"SLVT SHARE ERROR: {error}")
        return 2

    rows = [
        ("top", top["SL"], top["SL"] + top["other"]),
        (f"{PARTITION} (one copy)", channel["SL"], channel["SL"] + channel["other"]),
        (f"{PARTITION} x {COPIES}", COPIES * channel["SL"], COPIES * (channel["SL"] + channel["other"])),
    ]
    overall_slvt = rows[0][1] + rows[2][1]
    overall_total = rows[0][2] + rows[2][2]
    rows.append(("overall", overall_slvt, overall_total))
    if overall_total == 0:
        print("SLVT SHARE ERROR: no standard cells found")
        return 2

    print()
    print(f"{'level':<24} {'SLVT':>8} {'cells':>8} {'share':>7}")
    for name, slvt, total in rows:
        share = 100.0 * slvt / total if total else 0.0
        print(f"{name:<24} {slvt:>8} {total:>8} {share:>6.2f}%")
    print()
    print(f"left out of the count (fill, tap, decap): top {sum(top_excluded.values())}, "
          f"{PARTITION} {sum(channel_excluded.values())} a copy")
    for master, count in sorted((top_excluded + channel_excluded).items()):
        print(f"  {master} {count}")
    print(f"macros left out: {top['macros']}")

    share = overall_slvt / overall_total
    if share > LIMIT:
        print(f"SLVT SHARE FAIL: {100 * share:.2f}% of cells are SLVT, above {100 * LIMIT:.0f}%")
        return 1
    print(f"SLVT SHARE PASS: {100 * share:.2f}% of cells are SLVT, within {100 * LIMIT:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
