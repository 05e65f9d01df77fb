#!/usr/bin/env python3
import argparse
import re
import sys

# The simulator's activity file gives every net of the flat netlist, but only some cells' own pins, and the timer
# annotates a cell pin only from an entry of the cell. Every cell pin is therefore given the activity of its net.

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(%s)\s*\((.*)\)\s*$" % IDENTIFIER, re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()])*?)\s*\)", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def bits(expression, widths):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        parts = []
        depth = 0
        current = ""
        for character in expression[1:-1]:
            if character == "," and depth == 0:
                parts.append(current)
                current = ""
                continue
            depth += character == "{"
            depth -= character == "}"
            current += character
        parts.append(current)
        return [bit for part in parts for bit in bits(part, widths)]
    constant = re.fullmatch(r"(\d+)'[bB]([01xXzZ_]+)", expression)
    if constant:
        return ["'" + value for value in constant.group(2).replace("_", "")]
    name = plain(expression)
    if not expression.startswith("\\"):
        select = re.fullmatch(r"(\w+)\s*\[(\d+)\]", expression)
        if select:
            return ["%s[%s]" % select.groups()]
        if name in widths:
            msb, lsb = widths[name]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
    return [name]


def read_netlist(path, top):
    text = open(path).read()
    start = re.search(r"\bmodule\s+\\?%s\b" % re.escape(top), text)
    if not start:
        raise ValueError("%s: no module %s" % (path, top))
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    widths = {}
    instances = []
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] in ("input", "output", "inout", "wire"):
            match = re.match(r"\s*\w+\s+(?:wire\s+)?\[(\d+):(\d+)\]\s*(.*)", statement, re.S)
            if match:
                for name in match.group(3).split(","):
                    widths[plain(name)] = (int(match.group(1)), int(match.group(2)))
            continue
        if words[0] in KEYWORDS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            continue
        master, name, connections = match.groups()
        pins = []
        for pin, expression in CONNECTION.findall(connections):
            nets = bits(expression, widths)
            if len(nets) == 1:
                pins.append((pin, nets[0]))
            else:
                for index, net in enumerate(reversed(nets)):
                    pins.append(("%s[%d]" % (pin, index), net))
        instances.append((plain(name), pins))
    return instances


def scope_nets(path, scope):
    """Net activities directly under the scope (a path of instance names divided by '/')."""
    levels = scope.split("/")
    nets = {}
    duration = None
    timescale = "1 ps"
    stack = []
    entry = re.compile(r"^\((\S+)\s+((?:\(\w+\s+-?\d+\)\s*)+)\)\s*$")
    with open(path) as saif:
        for line in saif:
            stripped = line.strip()
            if not stripped:
                continue
            if stripped.startswith("(DURATION"):
                duration = int(stripped.split()[1].rstrip(")"))
                continue
            if stripped.startswith("(TIMESCALE"):
                timescale = stripped[len("(TIMESCALE"):].strip(" )")
                continue
            if stripped.startswith("(INSTANCE"):
                stack.append(("instance", stripped.split(None, 1)[1].replace("\\", "")))
                continue
            if stripped.startswith("(NET") or stripped.startswith("(PORT"):
                stack.append(("list", None))
                continue
            if stripped.startswith("(SAIFILE"):
                stack.append(("file", None))
                continue
            if stripped == ")":
                if stack:
                    stack.pop()
                continue
            match = entry.match(stripped)
            if match and [name for kind, name in stack if kind == "instance"] == levels:
                values = dict((key, int(value)) for key, value in re.findall(r"\((\w+)\s+(-?\d+)\)", match.group(2)))
                nets[match.group(1).replace("\\", "")] = values
    return nets, duration, timescale


def write_pins(path, instances, nets, duration, timescale, scope):
    missing = 0
    written = 0
    with open(path, "w") as saif:
        saif.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DESIGN )\n(DIVIDER / )\n")
        saif.write("(TIMESCALE %s)\n(DURATION %d)\n" % (timescale, duration))
        levels = scope.split("/")
        for level in levels:
            saif.write("(INSTANCE %s\n" % escaped(level))
        saif.write("(NET\n")
        for net, values in sorted(nets.items()):
            saif.write("(%s %s)\n" % (escaped(net), " ".join("(%s %d)" % item for item in values.items())))
        saif.write(")\n")
        for name, pins in instances:
            lines = []
            for pin, net in pins:
                if net.startswith("'"):
                    high = net[1:] == "1"
                    values = {"T0": 0 if high else duration, "T1": duration if high else 0, "TX": 0, "TC": 0}
                elif net in nets:
                    values = nets[net]
                else:
                    missing += 1
                    continue
                lines.append("(%s %s)\n" % (escaped(pin), " ".join("(%s %d)" % item for item in values.items())))
                written += 1
            if lines:
                saif.write("(INSTANCE %s\n(NET\n%s)\n)\n" % (escaped(name), "".join(lines)))
        saif.write(")\n" * (len(levels) + 1))
    return written, missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("activity")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="mee_slice")
    parser.add_argument("--scope", required=True, help="instance path of the top in the activity file, '/' between levels")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    nets, duration, timescale = scope_nets(arguments.activity, arguments.scope)
    if not nets or duration is None:
        print("saif_pins: no nets under %s in %s" % (arguments.scope, arguments.activity))
        return 1
    instances = read_netlist(arguments.netlist, arguments.top)
    written, missing = write_pins(arguments.output, instances, nets, duration, timescale, arguments.scope)
    print("saif_pins: %d nets, %d cells, %d pins written, %d pins on nets without activity"
          % (len(nets), len(instances), written, missing))
    return 0


if __name__ == "__main__":
    sys.exit(main())
