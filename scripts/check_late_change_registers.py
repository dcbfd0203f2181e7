#!/usr/bin/env python3
# ============================================================================
# check_late_change_registers.py  Late-change inputs kept as last-stage registers
# ============================================================================
"""Fails unless the lane netlist keeps both SID type bits and the 20-bit
cache index as registers of the stage that feeds the label add.

Usage: check_late_change_registers.py NETLIST.v
"""

import re
import sys

# ----------------------------------------------------------------------------
# Registers the adjacency label change reads
# ----------------------------------------------------------------------------
REQUIRED = {
    "u_label.correct_sid_type": 2,
    "u_label.correct_index": 20,
}


def main():
    if len(sys.argv) != 2:
        print("CHECK late_change_registers FAIL usage: check_late_change_registers.py NETLIST.v")
        return 1
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        print(f"CHECK late_change_registers FAIL cannot read {sys.argv[1]}: {error}")
        return 1

    failed = []
    for register, width in REQUIRED.items():
        pattern = re.escape(register) + r"\[(\d+)\]\S*DFF\S*"
        bits = {int(bit) for bit in re.findall(pattern, text)}
        missing = sorted(set(range(width)) - bits)
        if missing:
            failed.append(f"{register} bits {missing}")
        else:
            print(f"pass  {register}[{width - 1}:0] are registers")

    if failed:
        print("CHECK late_change_registers FAIL missing " + ", ".join(failed))
        return 1
    print("CHECK late_change_registers PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
