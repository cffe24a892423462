#!/usr/bin/env python3
"""Standby standard-cell power against the four-channel workload, from gate-level activity."""

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
POWER_SOURCES = ROOT / "tests" / "sim" / "power"
LIMIT = 0.15
MINIMUM_ANNOTATED = 0.90
VT_FLAVORS = ("LVT", "RVT", "SLVT")
LIBRARY_GROUPS = ("AO_{}_TT_nldm_211120.lib.gz", "INVBUF_{}_TT_nldm_220122.lib.gz",
                  "OA_{}_TT_nldm_211120.lib.gz", "SEQ_{}_TT_nldm_220123.lib",
                  "SIMPLE_{}_TT_nldm_211120.lib.gz")
SRAM_MASTERS = ("fakeram7_256x256", "fakeram_256x128", "fakeram_256x64")
PAYLOADS = ((r"axi_aw(id|addr|len|size|burst)", "axi_awvalid"), (r"axi_w(data|strb|last)", "axi_wvalid"),
            (r"axi_ar(id|addr|len|size|burst)", "axi_arvalid"), (r"ring_out_(data|sop)", "ring_out_valid"))

# Windows as NAME:ANCHOR:OFFSET_NS:LENGTH_NS. The standby run idles for 3,000 core cycles
# after its two register reads and then offers tiles of every channel at the 4K60 pacing,
# which the design drops while ring reads go on, so both parts are measured and the
# higher one counts. The workload window lies 100 us into the four-channel load. Before
# about 80 us there the first frames are still being written and no channel reads yet,
# and from then on every channel shows frames while the stream, AXI writes and AXI reads
# run at about the 4K60 rates (this window: 1,767 pixels, 248 write and 284 read beats
# per 1,000 cycles, against 1,769, 249 and 249).
STANDBY_WINDOWS = ("idle:start:1000:2000", "traffic:stream:3000:4000")
WORKLOAD_WINDOWS = ("load:workload_load_from_ns:100000:4000",)


class CheckError(Exception):
    pass


def run(command, log, cwd=ROOT, timeout=None):
    with open(log, "w") as output:
        result = subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    return result.returncode


def pinned(command, cpus):
    if cpus and shutil.which("taskset"):
        return ["taskset", "-c", cpus] + command
    return command


def digest(paths, settings):
    hasher = hashlib.sha256(repr(settings).encode())
    for path in paths:
        hasher.update(str(path).encode())
        hasher.update(Path(path).read_bytes())
    return hasher.hexdigest()


def require(path, what):
    if not Path(path).is_file():
        raise CheckError(f"{what} {path} is missing")


def library_files(flow_home):
    directory = Path(flow_home) / "platforms" / "asap7" / "lib" / "NLDM"
    files = [directory / ("asap7sc7p5t_" + group.format(flavor)) for flavor in VT_FLAVORS for group in LIBRARY_GROUPS]
    for path in files:
        require(path, "Liberty file")
    return files


def sram_libraries(flow_home):
    directory = Path(flow_home) / "platforms" / "asap7" / "lib" / "NLDM"
    files = [directory / f"{master}.lib" for master in SRAM_MASTERS]
    for path in files:
        require(path, "SRAM Liberty file")
    return files


# cell models
def write_cell_models(libraries, build, cpus):
    script = build / "cells.ys"
    raw = build / "cells_raw.v"
    lines = [f"read_liberty -ignore_miss_func {path}" for path in libraries]
    lines.append(f"write_verilog -noattr {raw}")
    script.write_text("\n".join(lines) + "\n")
    if run(pinned(["yosys", "-q", "-s", str(script)], cpus), build / "cells.log") != 0 or not raw.is_file():
        raise CheckError(f"Yosys failed on the cell models, see {build / 'cells.log'}")

    # Internal nodes of the models stay out of the activity files, only cell pins go in.
    models = []
    ports = set()
    count = 0
    for line in raw.read_text().splitlines():
        header = re.match(r"module (\S+)\((.*)\);", line)
        if header:
            ports = {name.strip() for name in header.group(2).split(",")}
            count += 1
            models.append(line)
            continue
        declaration = re.match(r"\s*(wire|reg) (\S+);", line)
        if declaration and declaration.group(2) not in ports:
            models.append("  /*verilator tracing_off*/ " + line.strip() + " /*verilator tracing_on*/")
            continue
        models.append(line)
    if count < 100:
        raise CheckError(f"Yosys wrote only {count} cell models")
    path = build / "cells.v"
    path.write_text("// Kit cell models written by Yosys from Liberty for the power runs\n" + "\n".join(models) + "\n")
    return path


# port table of the recording and replay harnesses
def write_port_table(top_netlist, build):
    design = json.loads((ROOT / "design.json").read_text())
    clocks = {clock["port"] for clock in design["clocks"]}
    text = Path(top_netlist).read_text(errors="replace")
    header = re.search(r"^module scmp_top\s*\(", text, re.M)
    if not header:
        raise CheckError(f"{top_netlist} has no module scmp_top")
    body = text[header.end():text.index("endmodule", header.end())]
    ports = re.findall(r"^\s*(input|output)\s*(\[(\d+):(\d+)\])?\s*([A-Za-z_][A-Za-z0-9_]*)\s*;", body, re.M)
    inputs = [(name, int(high) - int(low) + 1 if high else 1) for direction, _, high, low, name in ports if direction == "input"]
    outputs = [(name, int(high) - int(low) + 1 if high else 1) for direction, _, high, low, name in ports if direction == "output"]
    if len(inputs) < 10 or len(outputs) < 10 or not clocks <= {name for name, _ in inputs}:
        raise CheckError(f"unexpected ports of scmp_top in {top_netlist}")

    # Scan outputs carry the chains' last flops in the netlists and a constant in the RTL,
    # and a payload means something only with its valid, as the AXI and ring rules have it.
    lines = ["// Ports of scmp_top for the power record and replay, written by standby_power.py",
             "#define POWER_INPUTS(X) \\"]
    lines += [f"    X({name}, {width}, {1 if name in clocks else 0}) \\" for name, width in inputs]
    lines += ["", "#define POWER_OUTPUTS(X) \\"]
    for name, width in outputs:
        judged = "0" if name.startswith("scan_") else "1"
        for payload, valid in PAYLOADS:
            if re.fullmatch(payload, name):
                judged = f"top->{valid}"
        lines.append(f"    X({name}, {width}, {judged}) \\")
    lines.append("")
    (build / "power_ports.h").write_text("\n".join(lines) + "\n")

    public = ["`verilator_config", "// bench signals that the recording run reads"]
    for name in [name for name, _ in inputs + outputs] + ["outputs_armed"]:
        public.append(f'public_flat_rd -module "scmp_tb" -var "{name}"')
    (build / "power_record.vlt").write_text("\n".join(public) + "\n")
    return build / "power_ports.h", build / "power_record.vlt"


def verilate(command, binary, inputs, settings, build, name, cpus):
    key = digest(inputs, settings)
    stamp = build / f"{name}.key"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == key:
        print(f"{name} model {binary} is up to date")
        return binary
    shutil.rmtree(binary.parent, ignore_errors=True)
    stamp.unlink(missing_ok=True)
    print(f"building the {name} model with Verilator")
    if run(pinned(command, cpus), build / f"{name}_build.log") != 0 or not binary.is_file():
        raise CheckError(f"Verilator build of the {name} model failed, see {build / (name + '_build.log')}")
    stamp.write_text(key)
    return binary


# The bench runs on the RTL, and its ports are recorded at every time slot. The
# netlists then replay those inputs, and every output that the bench judges must equal
# the RTL's in every slot, so the bench would have seen the same run on the netlists.
def build_models(top_netlist, channel_netlist, libraries, build, cpus):
    design = json.loads((ROOT / "design.json").read_text())
    rtl = [ROOT / name for name in design["files"]] + [ROOT / "tests" / "sim" / "kit_cells.sv"]
    srams = ROOT / "tests" / "sim" / "sram_models.sv"
    bench = [ROOT / name for name in design["bench"]["files"]]
    record_main = POWER_SOURCES / "power_record.cpp"
    replay_main = POWER_SOURCES / "power_replay.cpp"
    gates = POWER_SOURCES / "clock_gate_cells.sv"
    for path in rtl + bench + [srams, record_main, replay_main, gates]:
        require(path, "source")
    ports, public = write_port_table(top_netlist, build)
    common = ["--cc", "--exe", "--build", "-j", "1", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ZERODLY",
              "--timescale", "1ns/1ps", "-CFLAGS", f"-I{build}"]

    record = build / "record" / "power_record"
    command = ["verilator"] + common + ["--timing", "--top-module", design["bench"]["top"],
                                        "-Mdir", str(record.parent), "-o", record.name, str(public)] + \
              [str(path) for path in rtl + [srams] + bench + [record_main]]
    verilate(command, record, rtl + bench + [srams, record_main, ports, public], command,
             build, "record", cpus)

    replay = build / "replay" / "power_replay"
    inputs = [top_netlist, channel_netlist] + libraries + [gates, srams, replay_main, ports]
    key = digest(inputs, "cells")
    models = build / "cells.v"
    if not models.is_file() or not (build / "cells.key").is_file() or (build / "cells.key").read_text() != key:
        models = write_cell_models(libraries, build, cpus)
        (build / "cells.key").write_text(key)
    # Yosys names most cells and nets with a leading underscore, which Verilator leaves
    # out of its traces unless told otherwise.
    command = ["verilator"] + common + ["--trace-saif", "--trace-underscore", "--top-module", "scmp_top", "-MAKEFLAGS", "OPT_FAST=-O1",
                                        "-Mdir", str(replay.parent), "-o", replay.name, str(models), str(gates),
                                        str(srams), str(channel_netlist), str(top_netlist), str(replay_main)]
    verilate(command, replay, inputs + [models], command, build, "replay", cpus)
    return record, replay


# bench runs
def parse_marks(log):
    marks = {}
    pattern = re.compile(r"POWER mark (\S+) (\d+) ps, core cycles (\d+), stream beats (\d+), "
                         r"write beats (\d+), read beats (\d+)")
    for line in log.read_text(errors="replace").splitlines():
        match = pattern.match(line)
        if match:
            marks[match.group(1)] = [int(value) for value in match.groups()[1:]]
    return marks


def cached(stamp, key, outputs):
    return stamp.is_file() and stamp.read_text() == key and all(path.is_file() for path in outputs)


def simulate(record_model, replay_model, test, windows, period, build, cpus):
    record_log = build / f"{test}_record.log"
    record = build / f"{test}.record"
    arguments = [str(record_model), f"+test={test}", f"+period_ns={period}", "--record", str(record)]
    for window in windows:
        arguments += ["--window", window]

    # A run is repeated only when its model or its windows changed.
    key = digest([record_model], arguments)
    stamp = build / f"{test}_record.key"
    if cached(stamp, key, [record_log, record]):
        print(f"reusing the {test} bench run in {record_log}")
    else:
        stamp.unlink(missing_ok=True)
        print(f"running {test} on the RTL and recording its ports")
        status = run(pinned(arguments, cpus), record_log)
        text = record_log.read_text(errors="replace")
        last = [line for line in text.splitlines() if line.startswith("BENCH ")]
        if status != 0 or not last or last[-1] != "BENCH PASS":
            verdict = last[-1] if last else f"no verdict (exit {status})"
            raise CheckError(f"{test} bench run did not pass: {verdict}, see {record_log}")
        stamp.write_text(key)
    marks = parse_marks(record_log)

    spans = re.findall(r"^POWER window (\S+) from (\d+) to (\d+) ps$", record_log.read_text(errors="replace"), re.M)
    names = [window.split(":")[0] for window in windows]
    if [span[0] for span in spans] != names:
        raise CheckError(f"windows of {test} were not all completed, see {record_log}")
    files = {name: build / f"{test}_{name}.saif" for name in names}
    replay_log = build / f"{test}_replay.log"
    arguments = [str(replay_model), "--record", str(record)]
    for name, start, end in spans:
        arguments += ["--window", f"{name}:{start}:{end}:{files[name]}"]
    key = digest([replay_model, record], arguments)
    stamp = build / f"{test}_replay.key"
    outputs = [replay_log] + list(files.values()) + [Path(f"{path}.opening") for path in files.values()]
    if cached(stamp, key, outputs):
        print(f"reusing the {test} replay in {replay_log}")
    else:
        stamp.unlink(missing_ok=True)
        print(f"replaying {test} on the netlists")
        status = run(pinned(arguments, cpus), replay_log)
        if status != 0:
            raise CheckError(f"{test} replay on the netlists failed (exit {status}), see {replay_log}")
        stamp.write_text(key)
    summary = re.search(r"^POWER replay (\d+) slots, (\d+) compared, (\d+) mismatches$",
                        replay_log.read_text(errors="replace"), re.M)
    if not summary or int(summary.group(3)) != 0 or int(summary.group(2)) == 0:
        raise CheckError(f"{test} replay did not match the RTL's outputs, see {replay_log}")
    print(f"{test}: netlist outputs equal the RTL's in {summary.group(2)} of {summary.group(1)} time slots "
          f"(the rest precede the bench's first judged output)")
    return files, marks


def window_rates(marks, name):
    opened = marks[f"open_{name}"]
    closed = marks[f"close_{name}"]
    cycles = closed[1] - opened[1]
    if cycles <= 0:
        raise CheckError(f"window {name} has no core cycles")
    return {
        "from_ns": opened[0] / 1000.0,
        "to_ns": closed[0] / 1000.0,
        "cycles": cycles,
        "pixels_per_kcycle": 8000.0 * (closed[2] - opened[2]) / cycles,
        "write_beats_per_kcycle": 1000.0 * (closed[3] - opened[3]) / cycles,
        "read_beats_per_kcycle": 1000.0 * (closed[4] - opened[4]) / cycles,
    }


# The SAIF writer counts the window from time zero and a toggle for every bit that is
# high at its first dump. Its durations are cut to the window here, and the opening
# file, which holds only that first dump, gives the toggles to take off.
def correct_saif(path, opening_path, window_from_ps, window_to_ps, corrected_path):
    entry = re.compile(r"^(\s*\(\S+ \(T0 )(\d+)(\) \(T1 )(\d+)(\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC )(\d+)(\)\))$")
    duration = window_to_ps - window_from_ps
    entries = 0
    with open(path) as window_file, open(opening_path) as opening_file, open(corrected_path, "w") as output:
        for line, opening in zip(window_file, opening_file):
            match = entry.match(line.rstrip("\n"))
            if match:
                first = entry.match(opening.rstrip("\n"))
                if not first or first.group(1) != match.group(1):
                    raise CheckError(f"{path} and its opening file differ at {line.strip()}")
                high = int(match.group(4))
                toggles = int(match.group(6)) - int(first.group(6))
                if high > duration or toggles < 0:
                    raise CheckError(f"{path} has an entry outside its window: {line.strip()}")
                output.write(f"{match.group(1)}{duration - high}{match.group(3)}{high}{match.group(5)}{toggles}{match.group(7)}\n")
                entries += 1
            elif line.startswith("(DURATION "):
                output.write(f"(DURATION {duration})\n")
            else:
                output.write(line)
    if entries == 0:
        raise CheckError(f"{path} holds no activity")
    return entries


# power
POWER_GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


def report_power(top_netlist, channel_netlist, libraries, saif, build, name, cpus):
    script = build / f"power_{name}.tcl"
    log = build / f"power_{name}.log"
    lines = [f"read_liberty {path}" for path in libraries + sram_libraries(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))]
    lines += [
        f"read_verilog {channel_netlist}",
        f"read_verilog {top_netlist}",
        "link_design scmp_top",
        f"cd {ROOT}",
        f"read_sdc {ROOT / 'constraints' / 'top' / 'func.sdc'}",
        f"read_saif -scope TOP/scmp_top {saif}",
        "report_activity_annotation",
        "report_power -digits 6",
    ]
    script.write_text("\n".join(lines) + "\n")
    status = run(pinned(["sta", "-no_init", "-no_splash", "-exit", str(script)], cpus), log)
    text = log.read_text(errors="replace")
    if status != 0:
        raise CheckError(f"OpenSTA ended with {status} on {name}, see {log}")

    annotation = {}
    for line in text.splitlines():
        match = re.match(r"^(saif|unannotated|vcd|user|constant|clock|propagated|default)\s+(\d+)\s*$", line.strip())
        if match:
            annotation[match.group(1)] = annotation.get(match.group(1), 0) + int(match.group(2))
    if "saif" not in annotation or "unannotated" not in annotation:
        raise CheckError(f"no activity annotation summary in {log}")
    share = 1.0 - annotation["unannotated"] / sum(annotation.values())

    groups = {}
    for line in text.splitlines():
        fields = line.split()
        if fields and fields[0] in POWER_GROUPS and len(fields) >= 5:
            try:
                groups[fields[0]] = [float(value) for value in fields[1:5]]
            except ValueError:
                raise CheckError(f"unparsed power line in {log}: {line}")
    if set(groups) != set(POWER_GROUPS):
        raise CheckError(f"power report incomplete in {log}: {sorted(groups)}")
    cells = sum(groups[group][3] for group in ("Sequential", "Combinational", "Clock"))
    if abs(groups["Total"][3] - cells - groups["Macro"][3] - groups["Pad"][3]) > 1e-3 * max(groups["Total"][3], 1e-12):
        raise CheckError(f"power groups do not add up to the total in {log}")
    return {"cells_w": cells, "macro_w": groups["Macro"][3], "annotated": share,
            "groups": {group: groups[group][3] for group in POWER_GROUPS}, "log": str(log)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", default=os.environ.get("POWER_TOP_NETLIST"))
    parser.add_argument("--channel-netlist", default=os.environ.get("POWER_CHANNEL_NETLIST"))
    parser.add_argument("--build", default=str(ROOT / "build" / "checks" / "power"))
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--cpus", default="13")
    parser.add_argument("--standby-activity", help="a corrected SAIF to take as the standby activity instead of a run")
    parser.add_argument("--workload-only", action="store_true", help="only simulate the workload and write its activity")
    args = parser.parse_args()

    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    print(f"top netlist       {args.top_netlist}")
    print(f"partition netlist {args.channel_netlist}")
    try:
        if not args.top_netlist or not args.channel_netlist:
            raise CheckError("both netlists must be named")
        top_netlist = Path(args.top_netlist).resolve()
        channel_netlist = Path(args.channel_netlist).resolve()
        require(top_netlist, "top netlist")
        require(channel_netlist, "partition netlist")
        for tool in ("yosys", "verilator", "sta"):
            if not shutil.which(tool):
                raise CheckError(f"{tool} is not installed")
        os.environ["FLOW_HOME"] = args.flow_home
        libraries = library_files(args.flow_home)
        design = json.loads((ROOT / "design.json").read_text())
        period = design["clocks"][0]["period_ns"]
        record_model, replay_model = build_models(top_netlist, channel_netlist, libraries, build, args.cpus)

        # workload
        files, marks = simulate(record_model, replay_model, "workload", WORKLOAD_WINDOWS, period, build, args.cpus)
        load_from = marks.get("workload_load_from_ns")
        load_to = marks.get("workload_load_to_ns")
        if not load_from or not load_to:
            raise CheckError("the workload run printed no load window")
        rates = window_rates(marks, "load")
        if rates["from_ns"] * 1000 < load_from[0] or rates["to_ns"] * 1000 > load_to[0]:
            raise CheckError(f"workload window {rates['from_ns']}-{rates['to_ns']} ns lies outside the load "
                             f"window {load_from[0] / 1000}-{load_to[0] / 1000} ns")
        saif = build / "workload_load.corrected.saif"
        correct_saif(files["load"], Path(str(files["load"]) + ".opening"), int(rates["from_ns"] * 1000),
                     int(rates["to_ns"] * 1000), saif)
        measured = {"workload": (rates, saif)}
        if args.workload_only:
            print(f"workload activity in {saif}")
            return 0

        # standby
        if args.standby_activity:
            require(args.standby_activity, "standby activity")
            measured["standby given"] = ({}, Path(args.standby_activity).resolve())
        else:
            files, marks = simulate(record_model, replay_model, "standby", STANDBY_WINDOWS, period, build, args.cpus)
            for name in ("idle", "traffic"):
                rates = window_rates(marks, name)
                saif = build / f"standby_{name}.corrected.saif"
                correct_saif(files[name], Path(str(files[name]) + ".opening"), int(rates["from_ns"] * 1000),
                             int(rates["to_ns"] * 1000), saif)
                measured[f"standby {name}"] = (rates, saif)
            if "stream" not in marks or marks["close_idle"][0] > marks["stream"][0]:
                raise CheckError("the idle window of the standby run overlaps the stream traffic")

        # power of each window
        results = {}
        for name, (rates, saif) in measured.items():
            power = report_power(top_netlist, channel_netlist, libraries, saif, build, name.replace(" ", "_"), args.cpus)
            results[name] = (rates, power)
    except (CheckError, subprocess.TimeoutExpired, OSError) as error:
        print(f"STANDBY POWER ERROR: {error}")
        return 2

    print()
    print(f"{'window':<16} {'from ns':>10} {'to ns':>10} {'px/kcyc':>8} {'W/kcyc':>7} {'R/kcyc':>7} "
          f"{'annotated':>9} {'cells mW':>9} {'macros mW':>9}")
    low_annotation = []
    for name, (rates, power) in results.items():
        print(f"{name:<16} {rates.get('from_ns', 0):>10.1f} {rates.get('to_ns', 0):>10.1f} "
              f"{rates.get('pixels_per_kcycle', 0):>8.0f} {rates.get('write_beats_per_kcycle', 0):>7.0f} "
              f"{rates.get('read_beats_per_kcycle', 0):>7.0f} {100 * power['annotated']:>8.1f}% "
              f"{1000 * power['cells_w']:>9.4f} {1000 * power['macro_w']:>9.4f}")
        if power["annotated"] < MINIMUM_ANNOTATED:
            low_annotation.append(name)

    workload = results["workload"][1]["cells_w"]
    standby_name = max((name for name in results if name.startswith("standby")), key=lambda name: results[name][1]["cells_w"])
    standby = results[standby_name][1]["cells_w"]
    if workload <= 0:
        print("STANDBY POWER ERROR: workload power is not positive")
        return 2
    ratio = standby / workload
    print()
    print(f"workload standard-cell power {1000 * workload:.4f} mW")
    print(f"standby standard-cell power  {1000 * standby:.4f} mW ({standby_name})")
    print(f"ratio {ratio:.4f}, limit {LIMIT}")
    if low_annotation:
        print(f"STANDBY POWER ERROR: fewer than {100 * MINIMUM_ANNOTATED:.0f}% of pins annotated in "
              + ", ".join(low_annotation))
        return 2
    if ratio > LIMIT:
        print(f"STANDBY POWER FAIL: ratio {ratio:.4f} above {LIMIT}")
        return 1
    print(f"STANDBY POWER PASS: ratio {ratio:.4f} within {LIMIT}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
