import gzip
import re

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|ENDCAP)")


class Master:
    def __init__(self, name):
        self.name = name
        self.block = False
        self.width = 0.0
        self.height = 0.0
        self.outputs = set()
        self.inputs = set()

    @property
    def area(self):
        return self.width * self.height


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with (gzip.open(path, "rt") if path.endswith(".gz") else open(path)) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    master = Master(words[1])
                    masters[master.name] = master
                    pin = None
                elif master is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                    master = None
                elif words[0] == "CLASS" and pin is None:
                    master.block = words[1] in ("BLOCK", "RING", "COVER")
                elif words[0] == "SIZE":
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    master.inputs.add(pin)
                elif pin is not None and words[0] == "DIRECTION":
                    if words[1] in ("OUTPUT", "INOUT"):
                        master.inputs.discard(pin)
                        master.outputs.add(pin)
                elif pin is not None and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                    master.inputs.discard(pin)
                    master.outputs.discard(pin)
                elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


class Layout:
    def __init__(self):
        self.dbu = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.nets = {}
        self.pin_nets = {}

    def core(self, masters):
        """The core in um: the rows, and the macros that took rows away at its edges."""
        boxes = list(self.rows)
        for name, (master_name, status, at, orient) in self.components.items():
            master = masters.get(master_name)
            if master is not None and master.block and at is not None:
                turned = orient in ("E", "W", "FE", "FW")
                width, height = (master.height, master.width) if turned else (master.width, master.height)
                boxes.append((at[0], at[1], at[0] + width, at[1] + height))
        if not self.rows:
            return None
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))


def statements(handle):
    text = []
    for line in handle:
        if line.startswith("END ") or line.strip() == "END":
            if text:
                yield " ".join(text)
                text = []
            yield line
            continue
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path, masters, nets=False):
    layout = Layout()
    section = None
    with (gzip.open(path, "rt") if path.endswith(".gz") else open(path)) as handle:
        for statement in statements(handle):
            words = statement.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout.dbu = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(value) / layout.dbu for value in re.findall(r"-?\d+", statement)]
                    layout.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] == "ROW":
                    site = masters.get(words[2])
                    if site is None:
                        raise ValueError("%s: row site %s is in no LEF" % (path, words[2]))
                    x, y = float(words[3]) / layout.dbu, float(words[4]) / layout.dbu
                    count_x, count_y = int(words[7]), int(words[9])
                    step_x = float(words[11]) / layout.dbu
                    layout.rows.append((x, y, x + (count_x - 1) * step_x + site.width, y + count_y * site.height))
                elif words[0] in ("COMPONENTS", "NETS") and len(words) == 3:
                    section = words[0]
                continue
            if words[0] == "END":
                section = None
                continue
            if words[0] != "-":
                continue
            if section == "COMPONENTS":
                status, at, orient = None, None, None
                placed = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
                if placed:
                    status, orient = placed.group(1), placed.group(4)
                    at = (float(placed.group(2)) / layout.dbu, float(placed.group(3)) / layout.dbu)
                elif "+ UNPLACED" in statement:
                    status = "UNPLACED"
                layout.components[words[1]] = (words[2], status, at, orient)
            elif section == "NETS" and nets:
                head = statement.split(" + ", 1)[0]
                connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                layout.nets[words[1]] = connections
                for instance, pin in connections:
                    layout.pin_nets[(instance, pin)] = words[1]
    return layout


def cell_masters(layout, masters):
    """(name, master) of every placed instance, with masters that no LEF gives kept apart."""
    known = []
    unknown = set()
    for name, (master_name, status, at, orient) in layout.components.items():
        master = masters.get(master_name)
        if master is None:
            unknown.add(master_name)
        else:
            known.append((name, master))
    return known, sorted(unknown)
