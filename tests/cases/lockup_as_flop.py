#!/usr/bin/env python3
# ============================================================================
# lockup_as_flop.py  Netlist with each lockup latch made a flop
# ============================================================================

import re
import sys
from pathlib import Path

netlist, output = sys.argv[1:3]

# DFFHQNx1 has the latch's D and CLK pins and QN in place of Q
text = Path(netlist).read_text()
pattern = re.compile(r"\bDLLx1_(ASAP7_75t_\w+)(\s+\\?scan_lockup_\w+\s*\()([^;]*?)\.Q\(")
text, count = pattern.subn(r"DFFHQNx1_\1\2\3.QN(", text)
if count == 0:
    sys.exit("no lockup latch in the netlist")
Path(output).write_text(text)
print(f"{count} lockup latch{'es' if count > 1 else ''} made flops")
