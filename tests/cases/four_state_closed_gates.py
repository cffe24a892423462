"""Closes the top's channel, shared and pixel clock gates for good in its synthesized netlist.

    python3 tests/cases/four_state_closed_gates.py 1_synth.v BROKEN.v

This is the fault of an enable that resets to 0 and keeps its gate closed through
reset, so no register behind the gate is ever reset. The four-state run must fail.
"""

import re
import sys
from pathlib import Path

text = Path(sys.argv[1]).read_text()
gate = re.compile(r"(ICG\w+\s+\\u_clock_control\.\S+\s+\((?:[^;])*?\.ENA\()([^()]*)(\))")
text, count = gate.subn(r"\g<1>1'b0\g<3>", text)
if count < 9:
    raise SystemExit(f"found {count} clock gates of u_clock_control, expected 9")
Path(sys.argv[2]).write_text(text)
print(f"{count} clock gates of u_clock_control closed")
