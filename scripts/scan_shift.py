#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_ports import declaration, top_ports  # noqa: E402

SHIFT_PERIOD_NS = 5.0
INVERTING = re.compile(r"^SDF[HL]x")


def read_chains(path):
    chains = []
    with open(path) as description:
        for line in description:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                chains.append({"index": int(words[1]), "scan_in": words[2], "scan_out": words[3],
                               "length": int(words[4]), "cells": []})
            elif chains:
                chains[-1]["cells"].append((words[0], words[1], words[2]))
    return chains


def read_masters(netlist):
    masters = {}
    pattern = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(netlist) as source:
        for line in source:
            match = pattern.match(line)
            if match:
                masters[match.group(2).lstrip("\\")] = match.group(1)
    return masters


def pattern(chain):
    return "01101001" * 4 + "1110" + format(chain % 16, "04b")


def bench(ports, top, chain_count, cycles, stimulus_path):
    inputs = [port for port in ports if port[0] == "input"]
    idle = []
    for port in inputs:
        name = port[3]
        if name in ("core_clk", "pclk", "scan_in"):
            continue
        value = "'1" if name in ("core_rst_n", "presetn", "scan_en", "scan_mode") else "'0"
        idle.append("    %s = %s;" % (name, value))
    return "\n".join([
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        *[declaration(port) for port in ports],
        "  logic shift_clk;",
        "  logic [%d:0] stimulus [%d];" % (chain_count - 1, cycles),
        "",
        "  %s dut (.*);" % top,
        "",
        "  // the tester drives both clock ports from one shift clock",
        "  assign core_clk = shift_clk;",
        "  assign pclk = shift_clk;",
        "",
        "  initial begin",
        "    $readmemb(\"%s\", stimulus);" % stimulus_path,
        *idle,
        "    shift_clk = 1'b0;",
        "    scan_in = '0;",
        "    for (int cycle = 0; cycle < %d; cycle++) begin" % cycles,
        "      scan_in = stimulus[cycle];",
        "      #(%g) shift_clk = 1'b1;" % (SHIFT_PERIOD_NS / 2),
        "      #(%g) shift_clk = 1'b0;" % (SHIFT_PERIOD_NS / 2),
        "      $display(\"SHIFT %0d %b\", cycle, scan_out);",
        "    end",
        "    $display(\"SHIFT_DONE\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ])


def lag_of(sent, seen, longest):
    """The lag and inversion under which the output repeats the sent bits, or None."""
    for lag in range(0, longest + 1):
        if lag + len(sent) > len(seen):
            break
        window = seen[lag:lag + len(sent)]
        if "x" in window or "z" in window:
            continue
        for inverted in (False, True):
            expected = "".join(str(int(bit) ^ inverted) for bit in sent)
            if window == expected:
                return lag, inverted
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain description written by the scan step")
    parser.add_argument("--top", default="mee_slice")
    parser.add_argument("--models", nargs="+", required=True, help="cell and memory models")
    parser.add_argument("--simulator", required=True, help="command with {top} and {files}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--expect-chains", type=int, default=16)
    arguments = parser.parse_args()

    for path in [arguments.netlist, arguments.chains] + arguments.models:
        if not os.path.isfile(path):
            print("FIGURE scan_chains_passing unmeasured")
            print("FAIL scan_shift: %s is missing" % path)
            return 1

    chains = read_chains(arguments.chains)
    masters = read_masters(arguments.netlist)
    ports = top_ports(arguments.netlist, arguments.top)
    widths = {port[3]: (port[1] - port[2] + 1 if port[1] is not None else 1) for port in ports}
    failures = []
    if len(chains) != arguments.expect_chains:
        failures.append("%d chains described, %d expected" % (len(chains), arguments.expect_chains))
    if widths.get("scan_in") != len(chains) or widths.get("scan_out") != len(chains):
        failures.append("scan_in is %s bits and scan_out %s bits for %d chains"
                        % (widths.get("scan_in"), widths.get("scan_out"), len(chains)))

    # expected length and polarity
    for chain in chains:
        flops = [cell for cell in chain["cells"] if cell[2] == "flop"]
        missing = [cell[0] for cell in chain["cells"] if cell[0] not in masters]
        if missing:
            failures.append("chain %d: %d cells of the description are not in the netlist, first %s"
                            % (chain["index"], len(missing), missing[0]))
        chain["flops"] = len(flops)
        chain["inverted"] = sum(1 for cell in flops if INVERTING.match(masters.get(cell[0], ""))) % 2 == 1
        if chain["length"] != len(chain["cells"]):
            failures.append("chain %d: header gives %d cells, %d listed"
                            % (chain["index"], chain["length"], len(chain["cells"])))
        if chain["scan_in"] != "scan_in[%d]" % chain["index"] or chain["scan_out"] != "scan_out[%d]" % chain["index"]:
            failures.append("chain %d runs from %s to %s" % (chain["index"], chain["scan_in"], chain["scan_out"]))

    # stimulus: the pattern, then zeros
    os.makedirs(arguments.work, exist_ok=True)
    longest = max([chain["flops"] for chain in chains] + [1])
    sent = {chain["index"]: pattern(chain["index"]) for chain in chains}
    cycles = longest + len(pattern(0)) + 64
    count = len(chains)
    stimulus_path = os.path.join(arguments.work, "stimulus.txt")
    with open(stimulus_path, "w") as output:
        for cycle in range(cycles):
            bits = ["0"] * count
            for index, bits_sent in sent.items():
                if index < count and cycle < len(bits_sent):
                    bits[count - 1 - index] = bits_sent[cycle]
            output.write("".join(bits) + "\n")
    bench_path = os.path.join(arguments.work, "scan_shift_tb.sv")
    with open(bench_path, "w") as output:
        output.write(bench(ports, arguments.top, count, cycles, os.path.abspath(stimulus_path)))
    files_path = os.path.join(arguments.work, "files.f")
    with open(files_path, "w") as output:
        output.write("\n".join(arguments.models + [arguments.netlist, bench_path]) + "\n")

    command = arguments.simulator.format(top="scan_shift_tb", files=files_path)
    log_path = os.path.join(arguments.work, "sim.log")
    with open(log_path, "w") as log:
        status = subprocess.call(shlex.split(command), stdout=log, stderr=subprocess.STDOUT)
    log_text = open(log_path, errors="replace").read()
    samples = re.findall(r"^SHIFT (\d+) ([01xzXZ]+)\s*$", log_text, re.M)
    if status != 0 or "SHIFT_DONE" not in log_text or len(samples) != cycles:
        print("\n".join(log_text.splitlines()[-20:]))
        print("FIGURE scan_chains_passing unmeasured")
        print("FAIL scan_shift: the simulation did not finish (exit %d, log %s)" % (status, log_path))
        return 1

    # each scan_out against its chain
    passing = 0
    lengths = []
    for chain in chains:
        index = chain["index"]
        seen = "".join(sample[1][count - 1 - index].lower() for sample in samples)
        found = lag_of(sent[index] + "0" * 16, seen, cycles)
        expected = (chain["flops"], chain["inverted"])
        polarity = "inverting" if chain["inverted"] else "true"
        if found is None:
            measured = "pattern never seen"
            good = False
        else:
            lag, inverted = found
            measured = "%d cycles %s" % (lag + 1, "inverting" if inverted else "true")
            good = (lag + 1, inverted) == expected
            lengths.append(lag + 1)
        passing += good
        print("chain %2d  %5d flops  %d lockups  expected %d cycles %s  measured %s  %s"
              % (index, chain["flops"], len(chain["cells"]) - chain["flops"], chain["flops"], polarity, measured,
                 "pass" if good else "FAIL"))
        if not good:
            failures.append("chain %d: expected %d cycles %s, measured %s"
                            % (index, chain["flops"], polarity, measured))

    flops = sum(chain["flops"] for chain in chains)
    print("FIGURE scan_chains %d" % len(chains))
    print("FIGURE scan_flops %d" % flops)
    if chains:
        print("FIGURE scan_chain_length_min %d" % min(chain["flops"] for chain in chains))
        print("FIGURE scan_chain_length_max %d" % max(chain["flops"] for chain in chains))
    print("FIGURE scan_chains_passing %d" % passing)
    if failures or passing != len(chains) or not chains:
        for failure in failures[:40]:
            print("  " + failure)
        print("FAIL scan_shift: %d of %d chains shift their pattern as described" % (passing, len(chains)))
        return 1
    print("PASS scan_shift: every chain shifts its pattern in exactly its length")
    return 0


if __name__ == "__main__":
    sys.exit(main())
