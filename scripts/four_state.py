#!/usr/bin/env python3
"""Four-state Icarus run of the top with every channel disabled: no control output may be unknown."""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tests" / "sim" / "scan"))

import cell_models  # noqa: E402

PASS = 0
UNKNOWN_OUTPUT = 1
CANNOT_RUN = 2
SIGNALS = 19


class Failure(Exception):
    pass


def run(command, log, timeout):
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"{command[0]} ran past {timeout} s (log {log})")
    return result.returncode, time.time() - start


def rtl_sources():
    packages = [ROOT / "rtl" / "common" / "scmp_pkg.sv", ROOT / "rtl" / "channel" / "scmp_channel_pkg.sv"]
    others = sorted(path for folder in ("common", "channel", "top") for path in (ROOT / "rtl" / folder).glob("*.sv")
                    if path not in packages)
    return packages + others


def simulate(name, sources, work, timeout):
    """Compile and run one source set; return the verdict lines or raise Failure."""
    testbench = ROOT / "tests" / "sim" / "four_state" / "four_state_tb.sv"
    image = work / f"{name}.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "four_state_tb", str(testbench)]
    command += [str(source) for source in sources]
    status, compile_time = run(command, work / f"{name}_compile.log", timeout)
    if status != 0:
        return None, compile_time, 0
    status, run_time = run(["vvp", "-n", str(image)], work / f"{name}_run.log", timeout)
    text = (work / f"{name}_run.log").read_text()
    if status != 0:
        raise Failure(f"vvp stopped with exit code {status} (log {work / f'{name}_run.log'})")
    return text.splitlines(), compile_time, run_time


def verdict(lines):
    """Count unknown samples per output from the run's lines."""
    counts = {}
    done = None
    for line in lines:
        match = re.match(r"four-state: signal (\w+) unknown in (\d+) of (\d+) samples, last value (\S+)$", line)
        if match:
            counts[match.group(1)] = (int(match.group(2)), int(match.group(3)), match.group(4))
        match = re.match(r"four-state: done, (\d+) samples", line)
        if match:
            done = int(match.group(1))
    if done is None or done == 0 or len(counts) != SIGNALS:
        raise Failure(f"the run printed {len(counts)} of {SIGNALS} signal lines and "
                      f"{'no' if done is None else done} closing line")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True, help="synthesized netlist of scmp_top")
    parser.add_argument("--channel-netlist", required=True, help="synthesized netlist of scmp_channel")
    parser.add_argument("--flow-home", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--skip-rtl", action="store_true", help="run the netlists only")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()
    failed = False
    try:
        for path in (args.top_netlist, args.channel_netlist):
            if not Path(path).is_file():
                raise Failure(f"missing netlist {path}")
        models, _ = cell_models.build(args.flow_home, work / "cells", args.timeout)
        memories = ROOT / "tests" / "sim" / "sram_models.sv"

        # Icarus cannot elaborate the packages' constant functions, so the RTL
        # is tried first and the netlists are run in any case.
        runs = []
        if not args.skip_rtl:
            lines, compile_time, _ = simulate("rtl", rtl_sources() + [models, memories], work, args.timeout)
            if lines is None:
                errors = [line for line in (work / "rtl_compile.log").read_text().splitlines() if "error" in line]
                print(f"RTL: not run, Icarus cannot elaborate it ({len(errors)} errors in {compile_time:.0f} s), "
                      f"first: {errors[0] if errors else 'none printed'}")
            else:
                runs.append(("RTL", lines))

        netlists = [Path(args.top_netlist), Path(args.channel_netlist), models, memories]
        lines, compile_time, run_time = simulate("netlist", netlists, work, args.timeout)
        if lines is None:
            tail = (work / "netlist_compile.log").read_text().splitlines()[-10:]
            raise Failure("Icarus cannot compile the netlists:\n" + "\n".join(tail))
        print(f"netlists: {args.top_netlist} with {args.channel_netlist}, compiled in {compile_time:.0f} s, "
              f"run in {run_time:.0f} s")
        runs.append(("netlists", lines))

        results = [(name, verdict(lines), lines) for name, lines in runs]
    except Exception as error:
        print(f"four-state: FAIL, could not run: {error}")
        return CANNOT_RUN

    for name, counts, lines in results:
        print(f"{name}:")
        print(f"  {'output':<16} {'unknown samples':>16}  last value")
        for signal, (unknown, samples, value) in counts.items():
            print(f"  {signal:<16} {unknown:>8} of {samples:<6} {value}")
            failed |= unknown > 0
        for line in lines:
            if line.startswith("four-state: unknown "):
                print("  first " + line[len("four-state: unknown "):])
            if "lane pixels" in line or ("fwd_clk" in line and "rose" in line):
                print("  " + line[len("four-state: "):])
    print(f"four-state: {'FAIL' if failed else 'PASS'} ({time.time() - started:.0f} s)")
    return UNKNOWN_OUTPUT if failed else PASS


if __name__ == "__main__":
    sys.exit(main())
