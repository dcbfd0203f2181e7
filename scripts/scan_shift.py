#!/usr/bin/env python3
# ============================================================================
# scan_shift.py  Scan shift simulation of a placed or routed netlist
# ============================================================================

import argparse
import random
import re
import subprocess
import sys
import time
from pathlib import Path

SAMPLES = 24
MARGIN = 64


def result(name, passed, detail):
    print(f"CHECK {name} {'PASS' if passed else 'FAIL'} {detail}")
    return 0 if passed else 1


# ----------------------------------------------------------------------------
# Chains from the database
# ----------------------------------------------------------------------------


class Chains:
    def __init__(self, path):
        self.level = None
        self.parasitics = None
        self.scan_flops = None
        self.chains = {}
        self.faults = []
        current = None
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            words = line.split()
            if not words:
                continue
            kind = words[0]
            if kind == "level":
                self.level = words[1]
            elif kind in ("database", "parasitics"):
                setattr(self, kind, " ".join(words[1:]))
            elif kind == "scan_flops":
                self.scan_flops = int(words[1])
            elif kind == "chain":
                current = (words[1], words[2], [])
            elif kind in ("flop", "inverter", "lockup", "block") and current:
                current[2].append(words)
            elif kind == "end" and current:
                self.chains[current[1]] = current
                current = None
            elif kind == "broken":
                self.faults.append(f"{words[1]} broken: {' '.join(words[2:])}")
            elif kind == "unchained":
                self.faults.append(f"{words[1]} is on no chain")
            else:
                raise ValueError(f"{path}:{number}: unparsed line: {line}")
        if self.level is None or self.scan_flops is None or current is not None:
            raise ValueError(f"{path}: incomplete chain file")


def netlist_name(name):
    return name.replace("\\", "")


def expand(chains, blocks):
    """Stages of each chain as (kind, hierarchical name), through blocks."""
    expanded = {}
    for output, (source, _, elements) in chains.chains.items():
        stages = []
        for words in elements:
            if words[0] == "block":
                instance, block_input, block_output = words[1:4]
                inner = blocks.chains.get(block_output) if blocks else None
                if inner is None or inner[0] != block_input:
                    raise ValueError(f"{output}: no chain {block_input} to {block_output} in {instance}")
                for kind, name in expand_block(inner):
                    stages.append((kind, [netlist_name(instance)] + name))
            else:
                stages.append((words[0], [netlist_name(words[1])]))
        expanded[output] = (source, stages)
    return expanded


def expand_block(chain):
    return [(words[0], [netlist_name(words[1])]) for words in chain[2] if words[0] != "block"]


def reference(path):
    return "dut." + ".".join(f"\\{part} " for part in path)


def bit_index(port):
    match = re.match(r"(\w+)\[(\d+)\]$", port)
    return (match[1], int(match[2])) if match else (port, None)


# ----------------------------------------------------------------------------
# Ports of the top module of the netlist
# ----------------------------------------------------------------------------


def ports(netlist, module):
    text = Path(netlist).read_text()
    body = re.search(rf"^module\s+{module}\b.*?;(.*?)^endmodule", text, re.M | re.S)
    if not body:
        raise ValueError(f"{netlist}: no module {module}")
    found = {}
    for direction, msb, _, name in re.findall(
        r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", body[1], re.M
    ):
        found[name] = (direction, int(msb) + 1 if msb else 1)
    return found


# ----------------------------------------------------------------------------
# Netlist copy for the simulator
# ----------------------------------------------------------------------------


def simulator_copy(netlist, work):
    """Renames instances that share a net's name, which Verilog forbids.

    The spare-cell ties are written so, and only their instance names change.
    """
    text = Path(netlist).read_text()
    wires = set(re.findall(r"^\s*wire\s+(?:\[\d+:\d+\]\s+)?(\S+)\s*;", text, re.M))
    renamed = []

    def rename(match):
        if match[2] in wires:
            renamed.append(match[2])
            return f"{match[1]}{match[2]}_cell ("
        return match[0]

    text = re.sub(r"^(\s*\w+\s+)(\S+) \(", rename, text, flags=re.M)
    copy = Path(work) / Path(netlist).name
    copy.write_text(text)
    return copy, renamed


# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------


def write_bench(path, module, port_list, expanded, cycles, patterns):
    scan_in_width = port_list["scan_in"][1]
    scan_out_width = port_list["scan_out"][1]
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_bench;",
        f"  reg  [{scan_in_width - 1}:0] scan_in;",
        f"  wire [{scan_out_width - 1}:0] scan_out;",
        "  reg clock = 1'b0;",
        f"  reg [{scan_in_width - 1}:0] pattern [0:{cycles - 1}];",
        "  integer cycle;",
        "  integer file;",
    ]
    connections = []
    for name, (direction, width) in sorted(port_list.items()):
        if name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "output":
            lines.append(f"  wire [{width - 1}:0] {name};")
            connections.append(f".{name}({name})")
        elif name in ("clk", "reg_clk"):
            connections.append(f".{name}(clock)")
        elif name in ("scan_en", "scan_mode", "rst_n", "reg_rst_n"):
            connections.append(f".{name}(1'b1)")
        else:
            connections.append(f".{name}({width}'d0)")
    lines.append(f"  {module} dut ({', '.join(connections)});")
    lines += [
        "  initial begin",
        f'    $readmemb("{patterns}", pattern);',
        '    file = $fopen("shift.log", "w");',
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      scan_in = pattern[cycle];",
        "      #2.5;",
        '      $fwrite(file, "O %0d %b\\n", cycle, scan_out);',
        f"      if (cycle >= {cycles - SAMPLES}) begin",
    ]
    for output, (_, stages) in sorted(expanded.items()):
        flops = [reference(name) + ".QN" for kind, name in stages if kind == "flop"]
        if flops:
            lines.append(f'        $fwrite(file, "S %0d {output} %b\\n", cycle, {{{", ".join(flops)}}});')
    lines += [
        "      end",
        "      #2.5 clock = 1'b1;",
        "      #5 clock = 1'b0;",
        "    end",
        '    $fwrite(file, "DONE\\n");',
        "    $fclose(file);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------


def judge(expanded, sequences, outputs, samples, cycles):
    problems = []
    lengths = {}
    for output, (source, stages) in sorted(expanded.items(), key=lambda item: bit_index(item[0])[1] or 0):
        sequence = sequences[source]
        index = bit_index(output)[1]
        observed = [value[index] if value else None for value in outputs]
        flops = sum(1 for kind, _ in stages if kind == "flop")
        inverting = sum(1 for kind, _ in stages if kind in ("flop", "inverter")) % 2

        # Delay at which the output repeats the input
        found = None
        for delay in range(0, cycles - SAMPLES + 1):
            for polarity in (0, 1):
                if all(observed[t] == sequence[t - delay] ^ polarity for t in range(delay, cycles)):
                    found = (delay, polarity)
                    break
            if found:
                break
        if found is None:
            problems.append(f"{output}: pattern from {source} never emerges")
            lengths[output] = None
            continue
        delay, polarity = found
        lengths[output] = delay
        if delay != flops:
            problems.append(f"{output}: {delay} shifts in simulation, {flops} flops in the database")
        elif polarity != inverting:
            problems.append(f"{output}: polarity {polarity}, expected {inverting}")

        # Each flop holds the bit that its database position predicts. A
        # lockup latch passes its bit within the cycle, so it takes no place.
        position = 0
        parity = 0
        misplaced = []
        for kind, name in stages:
            if kind == "lockup":
                continue
            if kind == "inverter":
                parity ^= 1
                continue
            position += 1
            parity ^= 1
            for t, bits in samples.get(output, []):
                if bits[position - 1] != sequence[t - position] ^ parity:
                    misplaced.append(f"{'/'.join(name)} at {position}")
                    break
        if misplaced:
            problems.append(f"{output}: {len(misplaced)} flops out of order, first {', '.join(misplaced[:3])}")
    return problems, lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--block-netlist", action="append", default=[])
    parser.add_argument("--block-chains")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1200)
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()
    name = "scan_shift"
    try:
        chains = Chains(arguments.chains)
        name = f"scan_shift_{chains.level}"
        blocks = Chains(arguments.block_chains) if arguments.block_chains else None
        expanded = expand(chains, blocks)
        port_list = ports(arguments.netlist, chains.level)
    except (OSError, ValueError) as error:
        return result(name, False, f"cannot run: {error}")

    problems = list(chains.faults)
    if blocks:
        problems += [f"block {fault}" for fault in blocks.faults]
    scan_outputs = [f"scan_out[{bit}]" for bit in range(port_list["scan_out"][1])]
    for output in scan_outputs:
        source = output.replace("scan_out", "scan_in")
        if output not in expanded:
            problems.append(f"{output}: no chain in the database")
        elif expanded[output][0] != source:
            problems.append(f"{output}: chain starts at {expanded[output][0]}, expected {source}")
    if not expanded:
        return result(name, False, "no chain found in the database")

    # Patterns, one random sequence for each scan input
    longest = max(sum(1 for kind, _ in stages if kind == "flop") for _, stages in expanded.values())
    cycles = 2 * longest + MARGIN + SAMPLES
    width = port_list["scan_in"][1]
    sequences = {}
    for bit in range(width):
        generator = random.Random(1000 + bit)
        sequences[f"scan_in[{bit}]"] = [generator.getrandbits(1) for _ in range(cycles)]
    with open(work / "patterns.mem", "w") as patterns:
        for t in range(cycles):
            patterns.write("".join(str(sequences[f"scan_in[{bit}]"][t]) for bit in reversed(range(width))) + "\n")

    write_bench(work / "bench.v", chains.level, port_list, expanded, cycles, (work / "patterns.mem").resolve())
    sources = [str(Path(path).resolve()) for path in arguments.models]
    renamed = []
    for netlist in arguments.block_netlist + [arguments.netlist]:
        copy, names = simulator_copy(netlist, work)
        sources.append(str(copy.resolve()))
        renamed += names
    if renamed:
        print(f"  note: {len(renamed)} instances share a net's name and are renamed for the simulator, "
              f"first {renamed[0]}")
    (work / "shift.log").unlink(missing_ok=True)
    compile_command = ["iverilog", "-g2012", "-o", "bench.vvp", "-s", "scan_shift_bench", "bench.v"] + sources
    try:
        compiled = subprocess.run(compile_command, cwd=work, capture_output=True, text=True,
                                  timeout=arguments.timeout)
        (work / "compile.log").write_text(compiled.stdout + compiled.stderr)
        if compiled.returncode:
            return result(name, False, f"cannot run: iverilog failed, see {work / 'compile.log'}")
        simulated = subprocess.run(["vvp", "-n", "bench.vvp"], cwd=work, capture_output=True, text=True,
                                   timeout=arguments.timeout)
        (work / "simulation.log").write_text(simulated.stdout + simulated.stderr)
    except FileNotFoundError as error:
        return result(name, False, f"cannot run: {error}")
    except subprocess.TimeoutExpired:
        return result(name, False, f"cannot run: simulation exceeded {arguments.timeout} s")

    # Simulation log
    outputs = [None] * cycles
    samples = {}
    complete = False
    log = work / "shift.log"
    if simulated.returncode or not log.exists():
        return result(name, False, f"cannot run: vvp exit {simulated.returncode}")
    for line in log.read_text().splitlines():
        words = line.split() or [""]
        if words[0] == "O" and len(words) == 3:
            outputs[int(words[1])] = [int(bit) if bit in "01" else None for bit in reversed(words[2])]
        elif words[0] == "S" and len(words) == 4:
            bits = [int(bit) if bit in "01" else None for bit in words[3]]
            samples.setdefault(words[2], []).append((int(words[1]), bits))
        elif words[0] == "DONE":
            complete = True
        else:
            return result(name, False, f"cannot run: unparsed simulation line {line[:60]}")
    if not complete or None in outputs:
        return result(name, False, "cannot run: simulation ended early")
    for output, (_, stages) in expanded.items():
        if any(kind == "flop" for kind, _ in stages) and len(samples.get(output, [])) != SAMPLES:
            return result(name, False, f"cannot run: no flop samples for {output}")

    found, lengths = judge(expanded, sequences, outputs, samples, cycles)
    problems += found
    seconds = time.time() - started
    summary = ", ".join(f"{bit_index(output)[1]}:{length}" for output, length in
                        sorted(lengths.items(), key=lambda item: bit_index(item[0])[1]))
    report = work / "report.txt"
    report.write_text("\n".join([f"level {chains.level}", f"database {chains.database}",
                                 f"cycles {cycles}", f"chain lengths {summary}"] + problems) + "\n")
    for problem in problems:
        print(f"  {problem}")
    flops = sum(length or 0 for length in lengths.values())
    inner = flops - chains.scan_flops
    lockups = sum(1 for _, stages in expanded.values() for kind, _ in stages if kind == "lockup")
    through = f" through {lockups} lockup latch{'es' if lockups > 1 else ''}" if lockups else ""
    detail = (f"{len(lengths)} chains shifted {flops} flops"
              f"{f' ({chains.scan_flops} here, {inner} in the blocks)' if blocks else ''}{through},"
              f" lengths {summary}, {seconds:.0f} s")
    if problems:
        detail = f"{len(problems)} faults, first: {problems[0]}; {detail}"
    return result(name, not problems, detail)


if __name__ == "__main__":
    sys.exit(main())
