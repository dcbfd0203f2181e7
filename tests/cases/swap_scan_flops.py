#!/usr/bin/env python3
# ============================================================================
# swap_scan_flops.py  Netlist with two scan flops of a chain swapped
# ============================================================================

import re
import sys
from pathlib import Path

netlist, chains, output = sys.argv[1:4]

# First and third flop of the first chain, as the chain file orders them
flops = []
for line in Path(chains).read_text().splitlines():
    words = line.split()
    if words and words[0] == "flop":
        flops.append(words[1].replace("\\", ""))
    elif words and words[0] == "end":
        break
first, third = flops[0], flops[2]

text = Path(netlist).read_text()
swapped = {first: third, third: first}
pattern = re.compile(r"(?<=\s)\\?(" + "|".join(re.escape(name) for name in swapped) + r")\s+\(")
text, count = pattern.subn(lambda match: f"\\{swapped[match[1]]}  (", text)
if count != 2:
    sys.exit(f"expected two instances to swap, found {count}")
Path(output).write_text(text)
print(f"swapped {first} and {third}")
