import re


def top_ports(netlist, top):
    """Ports of the top module in declaration order, as (direction, msb, lsb, name)."""
    ports = []
    inside = False
    pattern = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+?);")
    with open(netlist) as source:
        for line in source:
            if not inside:
                inside = re.match(r"\s*module\s+\\?%s\b" % re.escape(top), line) is not None
                continue
            if re.match(r"\s*endmodule\b", line):
                break
            match = pattern.match(line)
            if not match:
                continue
            direction, msb, lsb, names = match.groups()
            for name in names.split(","):
                name = name.strip().lstrip("\\")
                if msb is None:
                    ports.append((direction, None, None, name))
                else:
                    ports.append((direction, int(msb), int(lsb), name))
    if not ports:
        raise ValueError("%s: no module %s with ports" % (netlist, top))
    return ports


def declaration(port):
    direction, msb, lsb, name = port
    width = "" if msb is None else "[%d:%d] " % (msb, lsb)
    return "  logic %s%s;" % (width, name)
