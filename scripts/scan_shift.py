#!/usr/bin/env python3

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_CELLS = FLOW_HOME / "platforms/asap7/verilog/stdcell"
KIT_MODELS = [
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
VTS = ["R", "L", "SL"]
PERIOD_NS = 10
MARGIN = 200
MIN_COMPARED = 64
TESTBENCH = "lrb_scan_shift_tb"


class Failure(Exception):
    pass


def read_chains(specs):
    """Length of each chain, numbered from the offset given with its file."""
    chains = {}
    for spec in specs:
        path, _, base = spec.partition(":")
        path = Path(path)
        if not path.is_file():
            raise Failure(f"chain file {path} not found")
        offset = int(base) if base else 0
        index = None
        for number, line in enumerate(path.read_text().splitlines(), 1):
            header = re.match(r"chain (\d+) length (\d+)$", line)
            if header:
                index = int(header[1]) + offset
                if index in chains:
                    raise Failure(f"{path}:{number}: chain {index} given twice")
                chains[index] = {"length": int(header[2]), "flops": 0, "file": path}
            elif line.startswith("  ") and index is not None:
                chains[index]["flops"] += 1
            elif line.strip():
                raise Failure(f"{path}:{number}: cannot read '{line}'")
        for index, chain in chains.items():
            if chain["file"] == path and chain["flops"] != chain["length"]:
                raise Failure(f"{path}: chain {index} says length {chain['length']} "
                              f"but lists {chain['flops']} flops")
    if not chains:
        raise Failure("no chain in the chain files")
    return chains


def read_ports(netlist, top):
    """Direction and width of each port of the top module, from its declarations."""
    text = netlist.read_text(errors="replace")
    module = re.search(rf"^module\s+{re.escape(top)}\b(.*?)^endmodule", text, flags=re.S | re.M)
    if not module:
        raise Failure(f"module {top} not found in {netlist}")
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", module[1], flags=re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        ports[name] = (direction, width)
    if not ports:
        raise Failure(f"no port declarations in module {top}")
    return ports


def vt_copy(source, vt, folder):
    """The kit ships RVT models only. Other flavours are the same functions under another suffix."""
    target = folder / f"{source.stem}_{vt}.v"
    target.write_text(source.read_text().replace("_ASAP7_75t_R", f"_ASAP7_75t_{vt}"))
    return target


def stimulus(chains, length):
    """A walking one and a walking zero across the chains, then a random stream per chain."""
    streams = {}
    count = len(chains)
    for position, index in enumerate(chains):
        walking_one = ["1" if cycle == position else "0" for cycle in range(count)]
        walking_zero = ["0" if cycle == position else "1" for cycle in range(count)]
        generator = random.Random(7919 * (index + 1))
        rest = [str(generator.getrandbits(1)) for _ in range(length - 2 * count)]
        streams[index] = "".join(walking_one + walking_zero + rest)
    return streams


def write_testbench(path, top, ports, phases, holds, memories):
    scan_width = ports["scan_in"][1]
    lines = ["`timescale 1ns/1ps", f"module {TESTBENCH};", ""]

    lines.append("  // PORTS")
    for name, (direction, width) in ports.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            lines.append(f"  logic {vector}{name} = '0;")
        else:
            lines.append(f"  wire {vector}{name};")
    lines.append("")
    connections = ",\n".join(f"    .{name}({name})" for name in ports)
    lines += [f"  {top} dut (", connections, "  );", ""]

    lines.append("  // STIMULUS")
    for number, phase in enumerate(phases):
        lines.append(f"  logic [{scan_width - 1}:0] stimulus_{number} [0:{phase['cycles'] - 1}];")
    lines += ["  integer cycle;", "", "  initial begin"]
    for number, memory in enumerate(memories):
        lines.append(f"    $readmemb(\"{memory}\", stimulus_{number});")
    lines.append("    #1;")
    lines.append("    scan_en = 1'b1;")
    for name, value in holds.items():
        lines.append(f"    {name} = 1'b{value};")
    lines.append("    #9;")

    for number, phase in enumerate(phases):
        clock = phase["clock"]
        lines += ["",
                  f"    // SHIFT ON {clock.upper()}",
                  f"    $display(\"SAMPLE {number} 0 %b\", scan_out);",
                  f"    for (cycle = 0; cycle < {phase['cycles']}; cycle = cycle + 1) begin",
                  f"      scan_in = stimulus_{number}[cycle];",
                  f"      #{PERIOD_NS // 2} {clock} = 1'b1;",
                  f"      #{PERIOD_NS // 2 - 1} $display(\"SAMPLE {number} %0d %b\", cycle + 1, scan_out);",
                  f"      #1 {clock} = 1'b0;",
                  "    end"]
    lines += ["", "    $display(\"SHIFT DONE\");", "    $finish;", "  end", "", "endmodule"]
    path.write_text("\n".join(lines) + "\n")


def run(command, log, timeout, cwd):
    started = time.monotonic()
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"{command[0]} timed out after {timeout} s (log {log})")
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise Failure(f"{command[0]} exited with {result.returncode} (log {log}):\n  " + "\n  ".join(tail))
    return time.monotonic() - started


def simulate(args, sources, folder):
    for tool in ["iverilog", "vvp"]:
        if shutil.which(tool) is None:
            raise Failure(f"{tool} not found on PATH")
    image = folder / "shift.vvp"
    build = ["iverilog", "-g2012", "-o", str(image), "-s", TESTBENCH] + [str(source) for source in sources]
    build_seconds = run(build, folder / "build.log", args.timeout, folder)
    run_seconds = run(["vvp", "-n", str(image)], folder / "shift.log", args.timeout, folder)
    return build_seconds, run_seconds, (folder / "shift.log").read_text(errors="replace")


def read_samples(log, phases, width):
    samples = [dict() for _ in phases]
    for line in log.splitlines():
        words = line.split()
        if len(words) == 4 and words[0] == "SAMPLE":
            phase, cycle, bits = int(words[1]), int(words[2]), words[3].lower()
            if len(bits) != width:
                raise Failure(f"sample line with {len(bits)} bits, expected {width}: {line}")
            samples[phase][cycle] = bits
    if "SHIFT DONE" not in log:
        raise Failure("the simulation stopped before the end of the shift")
    for number, phase in enumerate(phases):
        missing = [cycle for cycle in range(phase["cycles"] + 1) if cycle not in samples[number]]
        if missing:
            raise Failure(f"phase {number}: {len(missing)} samples missing, first at cycle {missing[0]}")
    return samples


def align(sent, received):
    """The smallest delay at which received repeats sent, and whether it is inverted."""
    inverse = sent.translate(str.maketrans("01", "10"))
    for delay in range(1, len(sent) + 2 - MIN_COMPARED):
        window = received[delay:]
        if window == sent[:len(window)]:
            return delay, False
        if window == inverse[:len(window)]:
            return delay, True
    return None, None


def judge(index, chain, streams, received):
    """Compare the delay at which scan_out repeats scan_in with the chain file."""
    sent = streams[index]
    cycles = len(sent)
    measured, inverting = align(sent, received)
    if measured is None:
        unknown = sum(bit not in "01" for bit in received[chain["length"]:])
        others = [other for other in streams if other != index and align(streams[other], received)[0]]
        if unknown:
            cause = f"{unknown} unknown bits after {chain['length']} cycles"
        elif others:
            cause = f"scan_out carries the stream sent into chain {others[0]}"
        elif len(set(received[chain["length"]:])) == 1:
            cause = f"scan_out stuck at {received[-1]}"
        else:
            cause = f"scan_out never repeats scan_in at any delay from 1 to {cycles + 1 - MIN_COMPARED}"
        return False, f"FAIL chain {index}: {cause} (file length {chain['length']})"

    detail = (f"length {measured} (file {chain['length']}), "
              f"{'inverting' if inverting else 'non-inverting'}, {cycles + 1 - measured} bits compared")
    faults = []
    if measured != chain["length"]:
        faults.append("length differs from the chain file")
    if inverting != (chain["length"] % 2 == 1):
        faults.append(f"polarity differs from {chain['length']} QN stages")
    if faults:
        return False, f"FAIL chain {index}: {detail}: {', '.join(faults)}"
    return True, f"PASS chain {index}: {detail}"


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a netlist through every chain.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="netlists, the top one first")
    parser.add_argument("--chains", action="append", required=True,
                        help="chain file, optionally FILE:OFFSET to number its chains from OFFSET")
    parser.add_argument("--models", action="append", default=[], help="behavioural macro models")
    parser.add_argument("--clock", action="append", default=[],
                        help="CLOCK for every chain not named elsewhere, or CLOCK=INDEX,INDEX")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held through the shift")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    started = time.monotonic()
    try:
        folder = Path(args.out).resolve()
        if folder.exists():
            shutil.rmtree(folder)
        folder.mkdir(parents=True)

        # INPUTS
        for path in args.netlist + args.models:
            if not Path(path).is_file():
                raise Failure(f"{path} not found")
        for name in KIT_MODELS:
            if not (KIT_CELLS / name).is_file():
                raise Failure(f"kit model {KIT_CELLS / name} not found")
        chains = read_chains(args.chains)
        ports = read_ports(Path(args.netlist[0]), args.top)
        for name in ["scan_en", "scan_in", "scan_out"]:
            if name not in ports:
                raise Failure(f"{args.top} has no port {name}")
        width = ports["scan_in"][1]
        if ports["scan_out"][1] != width:
            raise Failure(f"scan_in has {width} bits and scan_out {ports['scan_out'][1]}")
        faults = [f"FAIL chain {index}: no scan_in bit {index} on {args.top}" for index in chains if index >= width]
        faults += [f"FAIL chain {index}: scan_out[{index}] has no chain in the chain files"
                   for index in range(width) if index not in chains]
        if faults:
            raise Failure("\n".join(faults))

        holds = {}
        for hold in args.hold:
            name, _, value = hold.partition("=")
            if name not in ports or value not in ("0", "1"):
                raise Failure(f"cannot hold {hold}")
            holds[name] = value

        # CLOCK OF EACH CHAIN
        clock_of = {}
        default_clock = None
        for spec in args.clock:
            name, _, indices = spec.partition("=")
            if not indices:
                default_clock = name
                continue
            for index in indices.split(","):
                clock_of[int(index)] = name
        for index in set(clock_of) - set(chains):
            raise Failure(f"a clock is given for chain {index}, which no chain file has")
        for name in {default_clock, *clock_of.values()} - {None}:
            if ports.get(name, ("",))[0] != "input":
                raise Failure(f"clock {name} is not an input of {args.top}")
        for index in chains:
            if index not in clock_of:
                if default_clock is None:
                    raise Failure(f"chain {index} has no clock")
                clock_of[index] = default_clock

        # Each clock shifts alone, so a chain that strays into another domain loses its stream.
        phases = []
        for clock in sorted(set(clock_of.values()), key=lambda name: (name != default_clock, name)):
            members = sorted(index for index in chains if clock_of[index] == clock)
            cycles = max(chains[index]["length"] for index in members) + MARGIN
            phases.append({"clock": clock, "chains": members, "cycles": cycles,
                           "streams": stimulus(members, cycles)})

        memories = []
        for number, phase in enumerate(phases):
            memory = folder / f"stimulus_{number}.mem"
            rows = []
            for cycle in range(phase["cycles"]):
                bits = ["0"] * width
                for index, stream in phase["streams"].items():
                    bits[width - 1 - index] = stream[cycle]
                rows.append("".join(bits))
            memory.write_text("\n".join(rows) + "\n")
            memories.append(memory)

        # SOURCES
        # The kit's flops are UDP tables with no delay. A flop whose clock passes
        # through more tree buffers than its neighbour's could take the neighbour's
        # new value, which would show as a chain shorter than its file.
        cells = folder / "cells"
        cells.mkdir()
        sources = [folder / f"{TESTBENCH}.sv"]
        write_testbench(sources[0], args.top, ports, phases, holds, memories)
        for name in KIT_MODELS:
            sources.append(KIT_CELLS / name)
            for vt in VTS[1:]:
                sources.append(vt_copy(KIT_CELLS / name, vt, cells))
        sources += [Path(path).resolve() for path in args.netlist + args.models]

        # SIMULATION
        build_seconds, run_seconds, log = simulate(args, sources, folder)
        samples = read_samples(log, phases, width)

        # CHAINS
        results = []
        for number, phase in enumerate(phases):
            for index in phase["chains"]:
                received = "".join(samples[number][cycle][width - 1 - index]
                                   for cycle in range(phase["cycles"] + 1))
                passed, line = judge(index, chains[index], phase["streams"], received)
                results.append((index, passed, f"{line}, {phase['clock']}"))
        for _, _, line in sorted(results):
            print(line)
        passed = sum(result[1] for result in results)
        verdict = "PASS" if passed == len(results) else "FAIL"
        print(f"SCAN SHIFT {verdict} {args.top}: {passed} of {len(results)} chains, "
              f"build {build_seconds:.0f} s, shift {run_seconds:.0f} s, "
              f"total {time.monotonic() - started:.0f} s")
        return 0 if verdict == "PASS" else 1
    except Failure as failure:
        print(failure)
        print(f"SCAN SHIFT FAIL {args.top}: check could not complete")
        return 1


if __name__ == "__main__":
    sys.exit(main())
