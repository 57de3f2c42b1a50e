"""DEF and LEF reader for the layout checks"""

import re

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class LayoutError(Exception):
    pass


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.directions = {}

    @property
    def area(self):
        return self.width * self.height

    @property
    def is_block(self):
        return self.kind.startswith("BLOCK")

    @property
    def is_physical(self):
        return self.kind.startswith(("CORE WELLTAP", "CORE SPACER", "ENDCAP")) or bool(PHYSICAL.match(self.name))


def read_lefs(paths):
    """Read size, class and pin directions of every macro in the LEF files"""
    masters = {}
    sites = {}
    for path in paths:
        master = None
        pin = None
        site = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = Master(words[1])
                    masters[master.name] = master
                elif words[0] == "SITE" and master is None:
                    site = words[1]
                elif master is not None and words[0] == "CLASS" and pin is None:
                    master.kind = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE" and len(words) >= 4:
                    if master is not None:
                        master.width, master.height = float(words[1]), float(words[3])
                    elif site:
                        sites[site] = (float(words[1]), float(words[3]))
                elif master is not None and words[0] == "PIN":
                    pin = words[1]
                elif pin is not None and words[0] == "DIRECTION":
                    master.directions[pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif master is not None and words[1] == master.name:
                        master = None
                    elif words[1] == site:
                        site = None
    return masters, sites


class Component:
    def __init__(self, name, master, x, y, orient, placed):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient
        self.placed = placed

    def box(self, masters):
        master = masters[self.master]
        width, height = master.width, master.height
        if self.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (self.x, self.y, self.x + width, self.y + height)

    def centre(self, masters):
        left, bottom, right, top = self.box(masters)
        return ((left + right) / 2, (bottom + top) / 2)


class Design:
    def __init__(self):
        self.name = ""
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.nets = {}
        self.pins = {}

    def core(self, sites):
        """Give the bounding box of the rows, in microns"""
        if not self.rows:
            raise LayoutError("the DEF has no rows")
        boxes = []
        for site, x, y, orient, count_x, count_y, step_x, step_y in self.rows:
            if site not in sites:
                raise LayoutError(f"site {site} is in no LEF")
            width, height = sites[site]
            boxes.append((x, y, x + max(count_x - 1, 0) * step_x + width, y + max(count_y - 1, 0) * step_y + height))
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))


class Connections:
    """Nets of a layout, by pin and by net"""

    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        for net, pins in design.nets.items():
            for inst, pin in pins:
                self.net_of[(inst, pin)] = net

    def master(self, inst):
        return self.masters[self.design.components[inst].master]

    def direction(self, inst, pin):
        return "PORT" if inst == "PIN" else self.master(inst).directions.get(pin, "")

    def drivers(self, net):
        return [(inst, pin) for inst, pin in self.design.nets.get(net, [])
                if inst != "PIN" and self.direction(inst, pin) == "OUTPUT"]

    def ports(self, net):
        return [pin for inst, pin in self.design.nets.get(net, []) if inst == "PIN"]


def statements(handle):
    """Give the DEF's statements, each up to its semicolon"""
    buffer = []
    for line in handle:
        if not buffer and line.lstrip().startswith("END "):
            yield line
            continue
        buffer.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)
            buffer = []
    if "".join(buffer).strip():
        raise LayoutError("the DEF ends inside a statement")


def read_def(path, nets=True):
    """Read die, rows, components, pins and (optionally) net connections; coordinates in microns"""
    design = Design()
    section = None
    with open(path) as handle:
        for text in statements(handle):
            words = text.split()
            if not words:
                continue
            head = words[0]
            if head == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS", "PINS", "SPECIALNETS"):
                section = None
                continue
            if head in ("COMPONENTS", "NETS", "PINS", "SPECIALNETS") and section is None:
                section = head
                continue
            if section is None:
                if head == "DESIGN":
                    design.name = words[1]
                elif head == "UNITS":
                    design.units = float(words[3])
                elif head == "DIEAREA":
                    numbers = [float(word) / design.units for word in re.findall(r"-?\d+", text)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    design.die = (min(xs), min(ys), max(xs), max(ys))
                elif head == "ROW":
                    design.rows.append((words[2], float(words[3]) / design.units, float(words[4]) / design.units,
                                        words[5], int(words[7]), int(words[9]),
                                        float(words[11]) / design.units, float(words[12]) / design.units))
                continue
            if head != "-":
                continue
            if section == "COMPONENTS":
                match = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", text)
                if match:
                    component = Component(words[1], words[2], float(match.group(2)) / design.units,
                                          float(match.group(3)) / design.units, match.group(4), True)
                else:
                    component = Component(words[1], words[2], 0.0, 0.0, "N", False)
                design.components[component.name] = component
            elif section == "NETS" and nets:
                name = words[1]
                head_text = text.split(" + ", 1)[0] if " + " in text else text.rsplit(";", 1)[0]
                design.nets[name] = CONNECTION.findall(head_text)
            elif section == "PINS":
                match = re.search(r"\+\s*NET\s+(\S+)", text)
                design.pins[words[1]] = match.group(1) if match else words[1]
    if design.die is None or not design.components:
        raise LayoutError(f"{path} has no die area or no components")
    return design
