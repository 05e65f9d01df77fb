#!/usr/bin/env python3
import argparse
import json
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from layout_read import read_lefs  # noqa: E402

# planted faults
#   reset    the completion valid has no reset
#   scan     the clock gate's test enable is tied low, so chain 0 stops in shift
#   power    the register bank is clocked straight from the port and loads in every cycle
#   layout   every cell is SLVT, the bank is ungated, the core is twice too large, and the clock slew limit is 1 ps

BANK = 100
ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
DBU = 1000
UTILIZATION = 0.62


class Slice:
    def __init__(self, fault, flavour):
        self.fault = fault
        self.flavour = flavour
        self.cells = []
        self.ports = [
            ("input", "core_clk", 1), ("input", "core_rst_n", 1), ("input", "pclk", 1), ("input", "presetn", 1),
            ("input", "host_req_valid", 1), ("output", "host_req_ready", 1), ("output", "host_cpl_valid", 1),
            ("input", "host_cpl_ready", 1), ("input", "host_wdat_data", 8), ("output", "host_cpl_data", 8),
            ("output", "apb_pready", 1),
            ("input", "scan_en", 1), ("input", "scan_mode", 1), ("input", "scan_in", 2), ("output", "scan_out", 2),
        ]
        self.chains = [[], []]

    def cell(self, name, master, **pins):
        if master not in ("SDFHx1", "DLLx1"):
            name = "u_" + name
        self.cells.append((name, "%s_ASAP7_75t_%s" % (master, self.flavour), pins))

    def flop(self, name, chain, clock, clock_name, data):
        chain_list = self.chains[chain]
        scan_in = chain_list[-1][3] if chain_list else "scan_in[%d]" % chain
        if chain_list and chain_list[-1][1] != clock_name:
            latch = "scan_lockup_%d" % chain
            self.cell(latch, "DLLx1", CLK=chain_list[-1][2], D=scan_in, Q=latch + "_q")
            chain_list.append((latch, chain_list[-1][1], chain_list[-1][2], latch + "_q", "lockup"))
            scan_in = latch + "_q"
        output = name + "_qn"
        self.cell(name, "SDFHx1", CLK=clock, D=data, SE="scan_en", SI=scan_in, QN=output)
        chain_list.append((name, clock_name, clock, output, "flop"))
        return output

    def build(self):
        # reset synchronizers
        core_rst_a = self.flop("core_sync_0", 0, "core_clk", "core_clk", "core_rst_n")
        self.cell("core_sync_inv", "INVx1", A=core_rst_a, Y="core_sync_d")
        core_rst = self.flop("core_sync_1", 0, "core_clk", "core_clk", "core_sync_d")
        self.cell("core_run_inv", "INVx1", A=core_rst, Y="core_run")
        apb_rst_a = self.flop("apb_sync_0", 1, "pclk", "pclk", "presetn")
        self.cell("apb_sync_inv", "INVx1", A=apb_rst_a, Y="apb_sync_d")
        apb_rst = self.flop("apb_sync_1", 1, "pclk", "pclk", "apb_sync_d")

        # ready outputs, high out of reset
        apb_ready = self.flop("apb_ready", 1, "pclk", "pclk", apb_rst)
        self.cell("apb_ready_out", "BUFx2", A=apb_ready, Y="apb_pready")
        host_ready = self.flop("host_ready", 1, "core_clk", "core_clk", core_rst)
        self.cell("host_ready_out", "BUFx2", A=host_ready, Y="host_req_ready")

        # register bank behind a clock gate opened by a request or the reset
        if self.fault in ("power", "layout"):
            self.cell("toggle_set", "OR2x2", A=core_rst, B="toggle_qn", Y="toggle_d")
            toggle = self.flop("toggle", 0, "core_clk", "core_clk", "toggle_d")
            bank_clock = "core_clk"
            first = toggle
        else:
            self.cell("bank_enable", "OR2x2", A="host_req_valid", B=core_rst, Y="bank_enable")
            test_enable = "scan_en"
            if self.fault == "scan":
                self.cell("tie", "TIELOx1", L="tie_low")
                test_enable = "tie_low"
            self.cell("bank_gate", "ICGx1", CLK="core_clk", ENA="bank_enable", SE=test_enable, GCLK="bank_clock")
            bank_clock = "bank_clock"
            first = "core_run"
        previous = first
        for index in range(BANK):
            self.cell("bank_%d_d" % index, "XOR2x2", A="host_wdat_data[%d]" % (index % 8), B=previous,
                      Y="bank_%d_d" % index)
            previous = self.flop("bank_%d" % index, 0, bank_clock, "core_clk", "bank_%d_d" % index)
        for bit in range(8):
            self.cell("data_out_%d" % bit, "INVx1", A="bank_%d_qn" % (BANK - 8 + bit), Y="host_cpl_data[%d]" % bit)

        # completion valid, set by a request and cleared by the host's ready
        if self.fault == "reset":
            self.cell("valid_set", "OR2x2", A="host_req_valid", B="valid_qn", Y="valid_next")
            self.cell("valid_d_inv", "INVx1", A="valid_next", Y="valid_d")
        else:
            self.cell("valid_keep", "INVx1", A="host_cpl_ready", Y="valid_not_ready")
            self.cell("valid_stay", "AND2x2", A="valid_qn", B="valid_not_ready", Y="valid_stays")
            self.cell("valid_set", "OR2x2", A="host_req_valid", B="valid_stays", Y="valid_next")
            self.cell("valid_reset", "AND2x2", A="valid_next", B="core_run", Y="valid_next_run")
            self.cell("valid_d_inv", "INVx1", A="valid_next_run", Y="valid_d")
        valid = self.flop("valid", 0, "core_clk", "core_clk", "valid_d")
        self.cell("valid_out", "BUFx2", A=valid, Y="host_cpl_valid")

        # chain ends
        for chain in range(2):
            self.cell("scan_out_buffer_%d" % chain, "BUFx2", A=self.chains[chain][-1][3], Y="scan_out[%d]" % chain)
        return self

    def verilog(self, top):
        names = []
        lines = []
        for direction, name, width in self.ports:
            names.append(name)
            lines.append("  %s %s%s;" % (direction, "[%d:0] " % (width - 1) if width > 1 else "", name))
        nets = set()
        for name, master, pins in self.cells:
            nets.update(net for net in pins.values() if "[" not in net)
        port_names = set(names)
        for net in sorted(nets - port_names):
            lines.append("  wire %s;" % net)
        for name, master, pins in self.cells:
            connections = ", ".join(".%s(%s)" % (pin, net) for pin, net in sorted(pins.items()))
            lines.append("  %s %s (%s);" % (master, name, connections))
        return "module %s (%s);\n%s\nendmodule\n" % (top, ", ".join(names), "\n".join(lines))

    def chain_description(self):
        lines = ["# chain scan_in scan_out length; then one line a cell in shift order: instance clock kind"]
        for index, chain in enumerate(self.chains):
            lines.append("chain %d scan_in[%d] scan_out[%d] %d" % (index, index, index, len(chain)))
            for name, clock_name, clock, output, kind in chain:
                lines.append("  %s %s %s" % (name, clock_name, kind))
        return "\n".join(lines) + "\n"

    def layout(self, top, masters, core_scale):
        area = sum(masters[master].area for name, master, pins in self.cells)
        side = (area * core_scale / UTILIZATION) ** 0.5
        rows = max(2, int(round(side / ROW_HEIGHT)))
        sites = int(round(area * core_scale / UTILIZATION / (rows * ROW_HEIGHT) / SITE_WIDTH))
        margin = 2.16
        core_width = sites * SITE_WIDTH
        core_height = rows * ROW_HEIGHT

        def units(value):
            return int(round(value * DBU))

        lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN %s ;" % top,
                 "UNITS DISTANCE MICRONS %d ;" % DBU,
                 "DIEAREA ( 0 0 ) ( %d %d ) ;" % (units(core_width + 2 * margin), units(core_height + 2 * margin))]
        for row in range(rows):
            lines.append("ROW ROW_%d asap7sc7p5t %d %d %s DO %d BY 1 STEP %d 0 ;"
                         % (row, units(margin), units(margin + row * ROW_HEIGHT), "FS" if row % 2 else "N", sites,
                            units(SITE_WIDTH)))
        lines.append("COMPONENTS %d ;" % len(self.cells))
        x, row = 0.0, 0
        for name, master, pins in self.cells:
            width = masters[master].width
            if x + width > core_width:
                x, row = 0.0, (row + 1) % rows
            lines.append("- %s %s + PLACED ( %d %d ) %s ;"
                         % (name, master, units(margin + x), units(margin + row * ROW_HEIGHT), "FS" if row % 2 else "N"))
            x += width
        lines.append("END COMPONENTS")
        pins = []
        for direction, name, width in self.ports:
            for bit in range(width):
                pins.append(("%s[%d]" % (name, bit) if width > 1 else name, direction))
        lines.append("PINS %d ;" % len(pins))
        for index, (name, direction) in enumerate(pins):
            lines.append("- %s + NET %s + DIRECTION %s + USE SIGNAL" % (name, name, direction.upper()))
            lines.append("  + LAYER M4 ( -24 -24 ) ( 24 24 ) + PLACED ( %d %d ) S ;"
                         % (units(margin + 0.2 + 0.144 * index), units(core_height + 2 * margin)))
        lines.append("END PINS")
        connections = {}
        for name, master, cell_pins in self.cells:
            for pin, net in cell_pins.items():
                connections.setdefault(net, []).append("( %s %s )" % (name, pin))
        for name, direction in pins:
            connections.setdefault(name, []).append("( PIN %s )" % name)
        lines.append("NETS %d ;" % len(connections))
        for net in sorted(connections):
            lines.append("- %s %s ;" % (net, " ".join(connections[net])))
        lines.append("END NETS")
        lines.append("END DESIGN")
        return "\n".join(lines) + "\n"


def bench(top):
    return "\n".join([
        "`timescale 1ns/1ps",
        "module case_bench;",
        "  logic core_clk = 0, pclk = 0, core_rst_n = 0, presetn = 0;",
        "  logic host_req_valid = 0, host_cpl_ready = 1, scan_en = 0, scan_mode = 0;",
        "  logic [7:0] host_wdat_data = 0;",
        "  logic [1:0] scan_in = 0;",
        "  logic host_req_ready, host_cpl_valid, apb_pready;",
        "  logic [7:0] host_cpl_data;",
        "  logic [1:0] scan_out;",
        "  string test = \"workload\";",
        "  %s dut (.*);" % top,
        "  always #0.34 core_clk = ~core_clk;",
        "  always #5 pclk = ~pclk;",
        "  initial begin",
        "    void'($value$plusargs(\"test=%s\", test));",
        "    repeat (10) @(posedge core_clk);",
        "    core_rst_n = 1;",
        "    presetn = 1;",
        "    repeat (20) @(posedge core_clk);",
        "    $display(\"FIGURE %s_start_ns %0.1f\", test == \"idle\" ? \"idle\" : \"busy\", $realtime);",
        "    repeat (400) begin",
        "      @(negedge core_clk);",
        "      if (test != \"idle\") begin",
        "        host_req_valid = ~host_req_valid;",
        "        host_wdat_data = host_wdat_data + 8'd37;",
        "      end",
        "    end",
        "    $display(\"FIGURE %s_end_ns %0.1f\", test == \"idle\" ? \"idle\" : \"busy\", $realtime);",
        "    repeat (20) @(posedge core_clk);",
        "    $display(\"BENCH PASS\");",
        "    $finish;",
        "  end",
        "endmodule",
        "",
    ])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["good", "reset", "scan", "power", "layout"])
    parser.add_argument("folder")
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    top = "case_slice"
    flavour = "SL" if arguments.fault == "layout" else "L"
    design = Slice(arguments.fault, flavour).build()
    os.makedirs(arguments.folder, exist_ok=True)

    def write(name, text):
        with open(os.path.join(arguments.folder, name), "w") as output:
            output.write(text)

    write("netlist.v", design.verilog(top))
    write("scan_chains.txt", design.chain_description())
    masters = read_lefs(arguments.lef)
    write("layout.def", design.layout(top, masters, 2.0 if arguments.fault == "layout" else 1.0))
    write("bench.sv", bench(top))
    write("design.json", json.dumps({"top": top, "bench": {"top": "case_bench",
                                                           "files": [os.path.join(arguments.folder, "bench.sv")]}},
                                    indent=2) + "\n")
    clock_sdc = ["create_clock -name core_clk -period 680 [get_ports core_clk]",
                 "create_clock -name pclk -period 10000 [get_ports pclk]",
                 "set_propagated_clock [all_clocks]",
                 "set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]"]
    if arguments.fault == "layout":
        clock_sdc.append("set_max_transition 1 -clock_path [all_clocks]")
    write("case.sdc", "\n".join(clock_sdc) + "\n")
    print("checks_case: %s case in %s, %d cells" % (arguments.fault, arguments.folder, len(design.cells)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
