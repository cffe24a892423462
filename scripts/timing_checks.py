"""Runs the flat timing sessions of one check and sums up their figures."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
MODES = ("func", "shift")
CORNERS = ("slow", "fast")
STATUS = {0: "pass", 1: "MISS"}


def environment(name):
    value = os.environ.get(name, "")
    if not value:
        sys.exit(f"timing: {name} is not set")
    return value


def extract(odb, spef, pin):
    """Extracts the level's final database, again whenever the database changes."""
    if not odb.is_file():
        raise RuntimeError(f"no database {odb}")
    stamp = spef.with_name(spef.name + ".source")
    source = f"{odb.resolve()} {odb.stat().st_size} {odb.stat().st_mtime_ns}\n"
    if spef.is_file() and stamp.is_file() and stamp.read_text() == source:
        return
    spef.parent.mkdir(parents=True, exist_ok=True)
    log = spef.with_suffix(".log")
    command = pin + ["openroad", "-python", "-exit", "-no_splash", "-threads", "1",
                     str(ROOT / "scripts/extract_parasitics.py"), str(odb), str(spef)]
    print(f"timing: extracting {odb}", flush=True)
    with open(log, "w") as output:
        status = subprocess.call(command, stdout=output, stderr=subprocess.STDOUT)
    if status != 0 or not spef.is_file():
        raise RuntimeError(f"extraction of {odb} failed, see {log}")
    stamp.write_text(source)


def run_session(check, scope, mode, corner, judged, inputs, out, pin):
    folder = out / f"{scope}_{mode}_{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    for stale in ("figures.txt", "report.txt"):
        (folder / stale).unlink(missing_ok=True)
    variables = dict(os.environ, TIMING_SCOPE=scope, TIMING_MODE=mode, TIMING_CORNER=corner,
                     TIMING_CHECK=check, TIMING_OUT=str(folder), PROJECT_ROOT=str(ROOT),
                     TIMING_ROLE="judged" if judged else "comparison", **inputs)
    if scope == "top":
        variables["CHANNEL_VIEW"] = inputs[f"CHANNEL_VIEW_{corner.upper()}"]
    command = pin + ["sta", "-threads", "1", "-no_splash", "-exit", str(ROOT / "scripts/flat_timing.tcl")]
    with open(folder / "session.log", "w") as log:
        status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT, env=variables, cwd=folder)
    text = (folder / "session.log").read_text(errors="replace")
    for line in text.splitlines():
        if line.startswith("figure ") or line.startswith("flat_timing:"):
            print(line)
    # a session that ends without its closing line has crashed
    if status in STATUS and not re.search(r"^flat_timing: .*(every limit met|limits missed|figures for comparison)$", text, re.M):
        status = 2
    return status, folder


def figures(folder):
    values = {}
    path = folder / "figures.txt"
    if not path.is_file():
        return values
    for line in path.read_text().splitlines():
        found = re.match(r"figure (\S+) (\S+) (-?[\d.]+) ps", line)
        if found:
            values[found.group(2)] = float(found.group(3))
        elif not line.startswith("error "):
            raise RuntimeError(f"unparsed line in {path}: {line}")
    return values


def comparison(results):
    """Slack of each level inside the flat run against the same level timed alone."""
    print("\ncomparison, ps (flat: the level's endpoints in the flat run; alone: the level with its own SDC and"
          " SPEF, the top with the partition's views)")
    print(f"{'mode/corner':<12} {'figure':<12} {'flat top':>9} {'alone top':>10} "
          f"{'flat u_channel0..3':>34} {'alone channel':>14}")
    for mode in MODES:
        for corner in CORNERS:
            flat = figures(results[("flat", mode, corner)])
            channel = figures(results[("channel", mode, corner)])
            top = figures(results[("top", mode, corner)])
            for name in ("setup_wns", "setup_tns", "hold_wns", "hold_tns"):
                copies = " ".join(f"{flat.get(f'{name}/u_channel{index}', float('nan')):8.1f}" for index in range(4))
                print(f"{mode + '/' + corner:<12} {name:<12} {flat.get(name + '/top', float('nan')):9.1f} "
                      f"{top.get(name + '/top', float('nan')):10.1f} {copies:>34} "
                      f"{channel.get(name + '/channel', float('nan')):14.1f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=("paths", "clock_tree", "lane_window"))
    parser.add_argument("--scope", choices=("flat", "channel"), default="flat")
    parser.add_argument("--out", required=True)
    parser.add_argument("--channel-netlist", help="a netlist in place of the partition's final one")
    parser.add_argument("--expect", help="broken run: every session must miss and report this pattern")
    parser.add_argument("--only", help="MODE/CORNER, the one session of a broken run")
    parser.add_argument("--watch", help="broken run: a regular expression of endpoints whose slack is reported")
    arguments = parser.parse_args()

    channel_build = Path(environment("CHANNEL_BUILD"))
    top_build = Path(environment("TOP_BUILD"))
    timing_build = Path(environment("TIMING_BUILD"))
    cpu = os.environ.get("TIMING_CPU", "")
    if arguments.watch:
        os.environ["TIMING_WATCH"] = arguments.watch
    pin = ["taskset", "-c", cpu] if cpu else []
    out = Path(arguments.out)

    sessions = []
    if arguments.check == "paths":
        modes, corners = MODES, CORNERS
    else:
        modes, corners = ("func",), CORNERS
    if arguments.only:
        modes, corners = (arguments.only.split("/")[0],), (arguments.only.split("/")[1],)
    for mode in modes:
        for corner in corners:
            sessions.append((arguments.scope, mode, corner, True))
    compare = arguments.check == "paths" and arguments.scope == "flat" and not arguments.only
    if compare:
        for scope in ("channel", "top"):
            for mode in MODES:
                for corner in CORNERS:
                    sessions.append((scope, mode, corner, False))

    # inputs, each level's parasitics from its own final database
    scopes = {session[0] for session in sessions}
    inputs = {}
    try:
        if scopes & {"flat", "channel"}:
            inputs["CHANNEL_NETLIST"] = arguments.channel_netlist or str(channel_build / "final/6_final.v")
            inputs["CHANNEL_SPEF"] = str(timing_build / "parasitics/channel.spef")
            extract(channel_build / "final/6_final.odb", Path(inputs["CHANNEL_SPEF"]), pin)
        if scopes & {"flat", "top"}:
            inputs["TOP_NETLIST"] = str(top_build / "final/6_final.v")
            inputs["TOP_SPEF"] = str(timing_build / "parasitics/top.spef")
            extract(top_build / "final/6_final.odb", Path(inputs["TOP_SPEF"]), pin)
        for corner in CORNERS:
            inputs[f"CHANNEL_VIEW_{corner.upper()}"] = str(channel_build / f"abstract/scmp_channel_{corner}.lib")
    except RuntimeError as error:
        print(f"timing: {arguments.check} cannot run: {error}")
        return 2

    results = {}
    statuses = {}
    for scope, mode, corner, judged in sessions:
        status, folder = run_session(arguments.check, scope, mode, corner, judged, inputs, out, pin)
        results[(scope, mode, corner)] = folder
        statuses[(scope, mode, corner)] = (status, judged)

    print()
    for (scope, mode, corner), (status, judged) in statuses.items():
        verdict = STATUS.get(status, "cannot run") if judged or status not in STATUS else "figures for comparison"
        print(f"timing: {arguments.check} {scope}/{mode}/{corner}: {verdict}")

    if arguments.expect:
        pattern = re.compile(arguments.expect)
        caught = True
        for (scope, mode, corner), (status, judged) in statuses.items():
            folder = results[(scope, mode, corner)]
            text = "".join((folder / name).read_text() for name in ("figures.txt", "report.txt")
                           if (folder / name).is_file())
            if status != 1 or not pattern.search(text):
                caught = False
                print(f"timing: broken input not caught in {scope}/{mode}/{corner} (status {status},"
                      f" pattern {'found' if pattern.search(text) else 'absent'})")
        print(f"timing: broken {arguments.check} run {'failed as it must' if caught else 'was NOT caught'}")
        return 0 if caught else 1

    try:
        if compare and all(status != 2 for status, _ in statuses.values()):
            comparison(results)
    except RuntimeError as error:
        print(f"timing: {error}")
        return 2
    if any(status not in STATUS for status, _ in statuses.values()):
        return 2
    if any(status == 1 and judged for status, judged in statuses.values()):
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
