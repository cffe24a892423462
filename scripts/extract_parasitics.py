"""Extracts one level's final database to SPEF for the flat timing scripts."""

import os
import sys
from pathlib import Path

from openroad import Design, Tech

if len(sys.argv) != 3:
    sys.exit("usage: openroad -python -exit scripts/extract_parasitics.py FINAL.odb OUT.spef")
database, spef = Path(sys.argv[1]), Path(sys.argv[2])
if not database.is_file():
    sys.exit(f"extract: no database {database}")
rules = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/rcx_patterns.rules"
if not rules.is_file():
    sys.exit(f"extract: no extraction rules {rules}")

tech = Tech()
design = Design(tech)
design.readDb(str(database))
design.evalTclString(f"extract_parasitics -ext_model_file {rules}")

# A crash must not leave a partial SPEF that a later run takes for a finished one.
spef.parent.mkdir(parents=True, exist_ok=True)
partial = spef.with_suffix(".partial")
design.evalTclString(f"write_spef {partial}")
if not partial.is_file() or partial.stat().st_size == 0:
    sys.exit(f"extract: write_spef left no {partial}")
partial.replace(spef)
print(f"extract: {database} to {spef}")
