#!/usr/bin/env python3
"""Writes the workload's activity file as a standby one, which the standby power check must reject."""

import sys
from pathlib import Path

workload, standby = Path(sys.argv[1]), Path(sys.argv[2])
text = workload.read_text()
if "(DURATION " not in text or "(TC " not in text:
    sys.exit(f"{workload} is not an activity file with toggle counts")
standby.write_text("// workload activity given as the standby activity, a bad input of the standby power check\n" + text)
print(f"wrote {standby} from {workload}")
