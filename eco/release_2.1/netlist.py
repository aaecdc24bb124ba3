"""Release layout's netlist for the metal-only ECO: DEF connectivity, LEF pins and Liberty functions, and a
bit-parallel simulation that tells which nets carry a given function."""

import gzip
import random
import re

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s*(.*)$")
PLACE = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
PIN_REF = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def unescape(name):
    return name.replace("\\", "")


class Design:
    """Components, nets and ports of a DEF, in microns"""

    def __init__(self, path):
        self.components = {}
        self.nets = {}
        self.ports = {}
        self.port_direction = {}
        self.dbu = 1000
        section = None
        statement = []
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            for line in stream:
                text = line.strip()
                if section is None:
                    if text.startswith("UNITS DISTANCE MICRONS"):
                        self.dbu = int(text.split()[3])
                    elif text.startswith(("COMPONENTS ", "NETS ", "PINS ")):
                        section = text.split()[0]
                    continue
                if text.startswith("END " + section):
                    section = None
                    continue
                statement.append(text)
                if not text.endswith(";"):
                    continue
                whole = " ".join(statement)
                statement = []
                if section == "COMPONENTS":
                    self._component(whole)
                elif section == "NETS":
                    self._net(whole)
                elif section == "PINS":
                    self._pin(whole)
        self.pin_net = {}
        for net, pins in self.nets.items():
            for inst, pin in pins:
                self.pin_net[(inst, pin)] = net

    def _component(self, text):
        match = COMPONENT.match(text)
        if not match:
            return
        name, master, rest = match.groups()
        place = PLACE.search(rest)
        entry = {"master": master, "status": None, "x": None, "y": None, "orient": None}
        if place:
            entry.update(status=place.group(1), x=int(place.group(2)) / self.dbu, y=int(place.group(3)) / self.dbu,
                         orient=place.group(4))
        self.components[unescape(name)] = entry

    def _net(self, text):
        head = text[1:].strip()
        name = head.split()[0]
        body = head[len(name):]
        cut = body.find("+")
        refs = body if cut < 0 else body[:cut]
        pins = []
        for inst, pin in PIN_REF.findall(refs):
            if inst == "PIN":
                pins.append(("PIN", unescape(pin)))
                self.ports[unescape(pin)] = unescape(name)
            else:
                pins.append((unescape(inst), pin))
        self.nets[unescape(name)] = pins

    def _pin(self, text):
        match = re.search(r"^-\s+(\S+).*\+\s+DIRECTION\s+(\w+)", text)
        if match:
            self.port_direction[unescape(match.group(1))] = match.group(2)


class Lef:
    """Macro sizes and pin directions and centres from LEF files"""

    def __init__(self, paths):
        self.size = {}
        self.direction = {}
        self.pin_centre = {}
        for path in paths:
            self._read(path)

    def _read(self, path):
        macro = pin = layer = None
        boxes = []
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                self.direction[macro] = {}
                self.pin_centre[macro] = {}
            elif macro and words[0] == "SIZE":
                self.size[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
                boxes = []
            elif pin and words[0] == "DIRECTION":
                self.direction[macro][pin] = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT" and layer:
                boxes.append(tuple(float(value) for value in words[1:5]))
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                if boxes:
                    area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes) or 1.0
                    self.pin_centre[macro][pin] = (
                        sum((b[0] + b[2]) / 2 * (b[2] - b[0]) * (b[3] - b[1]) for b in boxes) / area,
                        sum((b[1] + b[3]) / 2 * (b[2] - b[0]) * (b[3] - b[1]) for b in boxes) / area)
                pin = None
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None

    def pin_position(self, design, inst, pin):
        """Pin centre of a placed cell, in microns (orientations N, S, FN and FS)"""
        entry = design.components[inst]
        master = entry["master"]
        width, height = self.size[master]
        px, py = self.pin_centre.get(master, {}).get(pin, (width / 2, height / 2))
        orient = entry["orient"] or "N"
        if orient in ("S", "FN"):
            px = width - px
        if orient in ("S", "FS"):
            py = height - py
        return entry["x"] + px, entry["y"] + py


def read_liberty_functions(paths):
    """Output pin functions of combinational cells, and the inputs of each cell"""
    functions = {}
    inputs = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                text = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", text)
                if match:
                    cell = match.group(1)
                    inputs.setdefault(cell, [])
                    continue
                match = re.match(r"pin\s*\(\s*\"?([\w]+)\"?\s*\)", text)
                if match and cell:
                    pin = match.group(1)
                    continue
                if cell and pin and text.startswith("direction"):
                    if "input" in text and pin not in inputs[cell]:
                        inputs[cell].append(pin)
                if cell and pin and text.startswith("function"):
                    expression = text.split(":", 1)[1].strip().strip(";").strip().strip('"')
                    functions.setdefault(cell, {})[pin] = expression
    return functions, inputs


def python_expression(expression):
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    return compile(text, "<liberty>", "eval")


class Simulator:
    """Random-pattern values of every net; sequential and macro outputs are free variables"""

    def __init__(self, design, functions, width=4096, seed=1):
        self.design = design
        self.width = width
        self.mask = (1 << width) - 1
        self.functions = functions
        self.compiled = {}
        generator = random.Random(seed)
        self.values = {}
        self.sources = {}
        drivers = {}
        for net, pins in design.nets.items():
            for inst, pin in pins:
                if inst == "PIN":
                    if design.port_direction.get(pin, "INPUT") == "INPUT":
                        drivers[net] = ("PIN", pin)
                    continue
                master = design.components[inst]["master"]
                cell_functions = functions.get(master)
                if cell_functions and pin in cell_functions:
                    drivers[net] = (inst, pin)
                elif self._is_state_output(master, pin):
                    drivers[net] = (inst, pin)
        self.drivers = drivers
        self.generator = generator
        self.state = {}

    @staticmethod
    def _is_state_output(master, pin):
        return (master.startswith(("SDFH", "DFF", "fakeram", "ICG", "DHLx", "DLLx")) and pin in ("QN", "Q", "GCLK")) or \
            (master.startswith("fakeram") and pin.startswith("rd_out"))

    def state_of(self, inst):
        """the stored value of a flop (QN is its complement)"""
        if inst not in self.state:
            self.state[inst] = self.generator.getrandbits(self.width)
        return self.state[inst]

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None:
                self.values[current] = self.generator.getrandbits(self.width)
                stack.pop()
                continue
            inst, pin = driver
            if inst == "PIN":
                self.values[current] = self.generator.getrandbits(self.width)
                stack.pop()
                continue
            master = self.design.components[inst]["master"]
            if self._is_state_output(master, pin):
                stored = self.state_of(inst)
                self.values[current] = (~stored & self.mask) if pin == "QN" else stored
                stack.pop()
                continue
            expression = self.functions[master][pin].strip()
            if expression in ("0", "1"):
                self.values[current] = self.mask if expression == "1" else 0
                stack.pop()
                continue
            needed = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
            missing = [self.design.pin_net.get((inst, name)) for name in needed]
            pending = [other for other in missing if other is not None and other not in self.values]
            if pending:
                stack.extend(pending)
                continue
            env = {name: (self.values[other] if other is not None else 0) for name, other in zip(needed, missing)}
            key = (master, pin)
            if key not in self.compiled:
                self.compiled[key] = python_expression(expression)
            self.values[current] = eval(self.compiled[key], {}, env) & self.mask
            stack.pop()
        return self.values[net]
