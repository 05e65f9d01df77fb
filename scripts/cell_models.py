#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

# Register and latch outputs change a little after the clock, and all other cells switch at once. A zero-delay
# register would race the clock tree's buffers and gates, so that a flop late on the tree takes its neighbour's new
# value.
REGISTER_DELAY_NS = 0.01


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# liberty groups

def groups(text, start=0):
    pattern = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{|\}")
    depth = 0
    stack = []
    for match in pattern.finditer(text, start):
        if match.group(0) == "}":
            if not stack:
                return
            kind, name, begin = stack.pop()
            depth -= 1
            yield depth, kind, name, text[begin:match.start()]
            continue
        stack.append((match.group(1), match.group(2).strip().strip('"'), match.end()))
        depth += 1


def attribute(body, name):
    match = re.search(r"\b%s\s*:\s*\"?([^\";]*)\"?\s*;" % name, body)
    return match.group(1).strip() if match else None


def direct_attributes(body):
    flat = re.sub(r"\w+\s*\([^)]*\)\s*\{(?:[^{}]|\{[^{}]*\})*\}", "", body)
    return flat


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = []
        self.directions = {}
        self.functions = {}
        self.registers = []
        self.latches = []
        self.clock_gate = None


def read_liberty(path, wanted):
    text = open_text(path).read()
    cells = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        if wanted and name not in wanted:
            continue
        cell = Cell(name)
        for depth, kind, group_name, body in groups(text, match.end()):
            if depth != 0:
                continue
            flat = direct_attributes(body)
            if kind == "pin":
                direction = attribute(flat, "direction")
                if direction in ("input", "output"):
                    cell.pins.append(group_name)
                    cell.directions[group_name] = direction
                    function = attribute(flat, "function") or attribute(flat, "state_function")
                    if function is not None and direction == "output":
                        cell.functions[group_name] = function
            elif kind == "ff":
                if attribute(flat, "clear") or attribute(flat, "preset"):
                    cell.registers = None
                    continue
                states = [word.strip() for word in group_name.split(",")]
                if cell.registers is not None:
                    cell.registers.append((states, attribute(flat, "clocked_on"), attribute(flat, "next_state")))
            elif kind == "latch":
                states = [word.strip() for word in group_name.split(",")]
                cell.latches.append((states, attribute(flat, "enable"), attribute(flat, "data_in")))
        cell.clock_gate = attribute(text[match.end():match.end() + 400], "clock_gating_integrated_cell")
        cells[name] = cell
    return cells


# liberty function to verilog

def tokens(function):
    for match in re.finditer(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^])", function):
        yield match.group(1)


def translate(function):
    items = list(tokens(function))
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        word = take()
        if word == "!":
            text = "~" + primary()
        elif word == "(":
            text = "(" + disjunction() + ")"
            take()
        elif word in ("0", "1"):
            text = "1'b" + word
        else:
            text = word
        while peek() == "'":
            take()
            text = "~" + text
        return text

    def conjunction():
        terms = [primary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return " & ".join(terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return " ^ ".join("(%s)" % term if "&" in term else term for term in terms)

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return " | ".join(terms)

    return disjunction()


# models

def module_head(cell):
    lines = ["module %s (%s);" % (cell.name, ", ".join(cell.pins))]
    for pin in cell.pins:
        lines.append("  %s %s;" % (cell.directions[pin], pin))
    return lines


def model(cell):
    lines = module_head(cell)
    delay = "#%g " % REGISTER_DELAY_NS

    if cell.clock_gate == "latch_posedge_precontrol":
        clock = next(pin for pin in cell.pins if pin == "CLK")
        gated = next(pin for pin in cell.pins if cell.directions[pin] == "output")
        enables = " | ".join(pin for pin in cell.pins if cell.directions[pin] == "input" and pin != clock)
        lines += [
            "  reg open;",
            "  always @* begin",
            "    if (%s === 1'b0) open = %s;" % (clock, enables),
            "    else if (%s !== 1'b1 && open !== (%s)) open = 1'bx;" % (clock, enables),
            "  end",
            "  assign %s = %s & open;" % (gated, clock),
            "endmodule",
        ]
        return lines
    if cell.clock_gate:
        raise ValueError("%s: clock gate class %s has no model" % (cell.name, cell.clock_gate))

    for states, clocked_on, next_state in cell.registers:
        state, inverse = states[0], states[1] if len(states) > 1 else None
        value = translate(next_state)
        edge = "posedge" if not clocked_on.startswith("!") else "negedge"
        clock = clocked_on.lstrip("!")
        settled = "1'b1" if edge == "posedge" else "1'b0"
        lines += [
            "  reg %s;" % state,
            "  always @(%s %s)" % (edge, clock),
            "    %s <= %s(%s === %s) ? (%s) : (%s === (%s) ? %s : 1'bx);"
            % (state, delay, clock, settled, value, state, value, state),
        ]
        if inverse:
            lines.append("  wire %s = ~%s;" % (inverse, state))
    for states, enable, data_in in cell.latches:
        state, inverse = states[0], states[1] if len(states) > 1 else None
        lines += [
            "  reg %s;" % state,
            "  always @* begin",
            "    if ((%s) === 1'b1) %s <= %s(%s);" % (translate(enable), state, delay, translate(data_in)),
            "    else if ((%s) !== 1'b0) %s <= %s1'bx;" % (translate(enable), state, delay),
            "  end",
        ]
        if inverse:
            lines.append("  wire %s = ~%s;" % (inverse, state))
    for pin in cell.pins:
        if pin in cell.functions:
            lines.append("  assign %s = %s;" % (pin, translate(cell.functions[pin])))
    lines.append("endmodule")
    return lines


def netlist_masters(paths):
    masters = set()
    pattern = re.compile(r"^\s*([A-Za-z]\w*)\s+\\?\S+\s*\(", re.M)
    for path in paths:
        with open(path) as netlist:
            masters.update(pattern.findall(netlist.read()))
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--netlist", action="append", default=[], help="only the cells these netlists use")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    wanted = netlist_masters(arguments.netlist) if arguments.netlist else None
    cells = {}
    for path in arguments.liberty:
        for name, cell in read_liberty(path, wanted).items():
            cells.setdefault(name, cell)
    skipped = sorted(name for name, cell in cells.items() if cell.registers is None)

    with open(arguments.output, "w") as output:
        output.write("`timescale 1ns/1ps\n")
        for name in sorted(cells):
            if cells[name].registers is None:
                continue
            output.write("\n".join(model(cells[name])) + "\n")
    print("cell models: %d cells in %s" % (len(cells) - len(skipped), arguments.output))
    if skipped:
        print("cell models: no model for cells with asynchronous set or clear: %s" % " ".join(skipped))
    if wanted:
        modules = set(cells)
        missing = sorted(name for name in wanted if re.search(r"_ASAP7_", name) and name not in modules)
        if missing:
            print("cell models: the netlist uses cells that no library gives: %s" % " ".join(missing))
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
