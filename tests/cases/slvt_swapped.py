#!/usr/bin/env python3
"""Swaps every RVT cell of a partition netlist for its SLVT twin, which the SLVT share check must reject."""

import re
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
text, swapped = re.subn(r"^(\s*[A-Za-z0-9]+_ASAP7_75t_)R(\s)", r"\1SL\2", source.read_text(), flags=re.M)
if swapped == 0:
    sys.exit(f"{source} has no RVT cell to swap")
target.write_text(text)
print(f"wrote {target} with {swapped} RVT cells swapped for SLVT")
