#!/usr/bin/env python3
# ============================================================================
# move_lef_pin.py  Block LEF with one pin moved along its edge
# ============================================================================

import re
import sys
from pathlib import Path

lef, output = sys.argv[1:3]
step = 0.144

# First rectangle of the first signal pin, moved three M4 tracks along the
# edge it sits on
text = Path(lef).read_text()
width = float(re.search(r"^\s*SIZE\s+(\S+)\s+BY", text, re.M)[1])
pin = re.search(r"^\s*PIN\s+(\S+)\n(?:(?!\s*END).*\n)*?\s*USE SIGNAL ;\n(?:.*\n)*?\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", text, re.M)
if not pin:
    sys.exit(f"no signal pin with a rectangle in {lef}")
left, bottom, right, top = (float(word) for word in pin.groups()[1:])
if left <= 0.0 or right >= width:
    bottom, top = bottom + step, top + step
else:
    left, right = left + step, right + step
moved = f"{left:.3f} {bottom:.3f} {right:.3f} {top:.3f}"
start, end = pin.span(2)[0], pin.span(5)[1]
Path(output).write_text(text[:start] + moved + text[end:])
print(f"moved pin {pin[1]} to {moved}")
