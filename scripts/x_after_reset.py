#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import shlex
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_ports import declaration, top_ports  # noqa: E402

CONTROL_OUTPUTS = ["*_valid", "*_ready", "apb_pready", "apb_pslverr", "host_cpl_last", "mem_wdat_last", "scan_out"]
CORE_PERIOD_NS = 0.68
PCLK_PERIOD_NS = 10.0
CORE_RESET_CYCLES = 8
APB_RESET_CYCLES = 4


def bench(ports, top, cycles, pclk_phase_ns, limit):
    inputs = [port for port in ports if port[0] == "input"]
    controls = [port for port in ports if port[0] == "output"
                and any(fnmatch.fnmatchcase(port[3], pattern) for pattern in CONTROL_OUTPUTS)]
    idle = []
    for port in inputs:
        name = port[3]
        if name in ("core_clk", "pclk", "core_rst_n", "presetn"):
            continue
        idle.append("    %s = %s;" % (name, "'1" if name.endswith("_ready") else "'0"))
    checks = []
    counts = []
    for index, port in enumerate(controls):
        checks.append("      if ($isunknown(%s)) report(%d, \"%s\", $sformatf(\"%%b\", %s));"
                      % (port[3], index, port[3], port[3]))
        counts.append("    $display(\"UNKNOWN_CYCLES %s %%0d\", unknown_cycles[%d]);" % (port[3], index))

    return "\n".join([
        "`timescale 1ns/1ps",
        "module x_after_reset_tb;",
        *[declaration(port) for port in ports],
        "  int unknown_samples = 0;",
        "  int unknown_cycles [%d];" % len(controls),
        "  int checked_cycles = 0;",
        "  realtime released_ns;",
        "",
        "  %s dut (.*);" % top,
        "",
        "  task automatic report(int index, string name, string value);",
        "    unknown_samples++;",
        "    unknown_cycles[index]++;",
        "    if (unknown_samples <= %d)" % limit,
        "      $display(\"UNKNOWN %s %s at %0.3f ns, cycle %0d after release\", name, value, $realtime, checked_cycles);",
        "  endtask",
        "",
        "  // clocks",
        "  initial begin",
        "    core_clk = 1'b0;",
        "    forever #(%g) core_clk = ~core_clk;" % (CORE_PERIOD_NS / 2),
        "  end",
        "  initial begin",
        "    pclk = 1'b0;",
        "    #(%g);" % pclk_phase_ns,
        "    forever #(%g) pclk = ~pclk;" % (PCLK_PERIOD_NS / 2),
        "  end",
        "",
        "  // idle inputs, both resets at their minimum length",
        "  initial begin",
        *idle,
        "    core_rst_n = 1'b0;",
        "    presetn = 1'b0;",
        "    fork",
        "      begin",
        "        repeat (%d) @(posedge core_clk);" % CORE_RESET_CYCLES,
        "        @(negedge core_clk) core_rst_n = 1'b1;",
        "      end",
        "      begin",
        "        repeat (%d) @(posedge pclk);" % APB_RESET_CYCLES,
        "        @(negedge pclk) presetn = 1'b1;",
        "      end",
        "    join",
        "    released_ns = $realtime;",
        "    $display(\"both resets released at %0.3f ns\", released_ns);",
        "    foreach (unknown_cycles[index]) unknown_cycles[index] = 0;",
        "    repeat (%d) begin" % cycles,
        "      @(negedge core_clk);",
        "      checked_cycles++;",
        *checks,
        "    end",
        *counts,
        "    $display(\"X_AFTER_RESET cycles %0d unknown %0d\", checked_cycles, unknown_samples);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]), [port[3] for port in controls]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="mee_slice")
    parser.add_argument("--models", nargs="+", required=True, help="cell and memory models")
    parser.add_argument("--simulator", required=True, help="command with {top} and {files}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--cycles", type=int, default=500)
    parser.add_argument("--pclk-phase-ns", type=float, default=3.21)
    parser.add_argument("--name", default="x_after_reset")
    arguments = parser.parse_args()

    for path in [arguments.netlist] + arguments.models:
        if not os.path.isfile(path):
            print("FIGURE %s_unknown_samples unmeasured" % arguments.name)
            print("FAIL %s: %s is missing" % (arguments.name, path))
            return 1

    os.makedirs(arguments.work, exist_ok=True)
    ports = top_ports(arguments.netlist, arguments.top)
    text, controls = bench(ports, arguments.top, arguments.cycles, arguments.pclk_phase_ns, 40)
    bench_path = os.path.join(arguments.work, "x_after_reset_tb.sv")
    with open(bench_path, "w") as output:
        output.write(text)
    files_path = os.path.join(arguments.work, "files.f")
    with open(files_path, "w") as output:
        output.write("\n".join(arguments.models + [arguments.netlist, bench_path]) + "\n")
    print("%s: %d control outputs: %s" % (arguments.name, len(controls), " ".join(controls)))

    command = arguments.simulator.format(top="x_after_reset_tb", files=files_path)
    log_path = os.path.join(arguments.work, "sim.log")
    with open(log_path, "w") as log:
        status = subprocess.call(shlex.split(command), stdout=log, stderr=subprocess.STDOUT)
    log_text = open(log_path, errors="replace").read()

    for line in [line for line in log_text.splitlines() if line.startswith("UNKNOWN ")][:10]:
        print(line)
    summary = re.search(r"^X_AFTER_RESET cycles (\d+) unknown (\d+)", log_text, re.M)
    if status != 0 or summary is None:
        print("\n".join(log_text.splitlines()[-20:]))
        print("FIGURE %s_unknown_samples unmeasured" % arguments.name)
        print("FAIL %s: the simulation did not finish (exit %d, log %s)" % (arguments.name, status, log_path))
        return 1
    cycles, unknown = int(summary.group(1)), int(summary.group(2))
    for name, count in re.findall(r"^UNKNOWN_CYCLES (\S+) (\d+)", log_text, re.M):
        if int(count):
            print("%s unknown in %s of %d cycles" % (name, count, cycles))
    print("FIGURE %s_cycles %d" % (arguments.name, cycles))
    print("FIGURE %s_unknown_samples %d" % (arguments.name, unknown))
    if unknown or cycles != arguments.cycles:
        print("FAIL %s: %d unknown control output samples in %d cycles after reset" % (arguments.name, unknown, cycles))
        return 1
    print("PASS %s: no control output unknown in %d core_clk cycles after reset" % (arguments.name, cycles))
    return 0


if __name__ == "__main__":
    sys.exit(main())
