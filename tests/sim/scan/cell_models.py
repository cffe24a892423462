"""Simulation models of the ASAP7 standard cells, written from the kit's Liberty."""

import gzip
import re
import subprocess
from pathlib import Path

LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
THRESHOLDS = ("LVT", "RVT", "SLVT")

# read_liberty leaves out the clock gate, whose Liberty is a state table.
# An unknown enable passes no clock edge, so a register behind that gate keeps
# its unknown value. A plain AND would give an edge from 0 to x, which Verilog
# takes as a rising edge, and would reset registers behind a gate that may be closed.
CLOCK_GATE_MODEL = """
module {name} (GCLK, CLK, ENA, SE);
  output GCLK;
  input CLK;
  input ENA;
  input SE;
  reg enable_latched;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched <= ENA | SE;

  assign GCLK = CLK & (enable_latched === 1'b1);
endmodule
"""


def liberty_files(flow_home):
    folder = Path(flow_home) / "platforms" / "asap7" / "lib" / "NLDM"
    files = []
    for group in LIBRARY_GROUPS:
        for threshold in THRESHOLDS:
            found = sorted(folder.glob(f"asap7sc7p5t_{group}_{threshold}_TT_nldm_2*.lib*"))
            if not found:
                raise FileNotFoundError(f"no TT Liberty for {group} {threshold} in {folder}")
            files.append(found[0])
    return files


def clock_gate_names(files):
    names = set()
    for path in files:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*(ICG\w+)\s*\)", line)
                if match:
                    names.add(match.group(1))
    return sorted(names)


def build(flow_home, out_dir, timeout=600):
    """Write cells.v under out_dir and return its path and the pin directions."""
    out_dir = Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    files = liberty_files(flow_home)
    generated = out_dir / "liberty_cells.v"
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in files)
    script += f" write_verilog -noattr {generated}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, timeout=timeout)
    if result.returncode != 0 or not generated.exists():
        raise RuntimeError(f"yosys read_liberty failed:\n{result.stdout}\n{result.stderr}")

    gates = clock_gate_names(files)
    if not gates:
        raise RuntimeError("no clock-gate cell found in the Liberty")
    models = out_dir / "cells.v"
    with open(models, "w") as handle:
        handle.write(generated.read_text())
        for name in gates:
            handle.write(CLOCK_GATE_MODEL.format(name=name))
    return models, pin_directions(models)


def pin_directions(models):
    """Map each cell to its output pins, from the model file's declarations."""
    outputs = {}
    module = None
    for line in open(models):
        match = re.match(r"\s*module\s+(\w+)", line)
        if match:
            module = match.group(1)
            outputs[module] = set()
            continue
        match = re.match(r"\s*output\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", line)
        if match and module:
            outputs[module].add(match.group(1))
    return outputs
