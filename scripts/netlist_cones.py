import gzip
import re

import numpy as np


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# liberty: output functions, input pins and sequential cells
def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        pin_depth = None
        with open_text(path) as text:
            for line in text:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = {"inputs": [], "outputs": {}, "sequential": False}
                    cells[match.group(1)] = cell
                match = re.match(r"\s*(ff|latch|memory)\s*\(", line)
                if match and cell is not None:
                    cell["sequential"] = True
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match and cell is not None:
                    pin = match.group(1)
                    pin_depth = depth
                if pin is not None:
                    match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                    if match:
                        if match.group(1) == "input":
                            cell["inputs"].append(pin)
                        elif match.group(1) == "output":
                            cell["outputs"].setdefault(pin, None)
                    match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                    if match:
                        cell["outputs"][pin] = match.group(1)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
    return cells


# structural verilog of one module, every instance with its pin connections
def read_netlist(path):
    with open(path) as text:
        body = text.read()
    body = re.sub(r"//[^\n]*", "", body)
    instances = {}
    statement = re.compile(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^\s()]+)?\s*\)")
    for text in body.split(";\n"):
        text = text.strip()
        if not text or text.split()[0] in ("module", "input", "output", "wire", "inout", "assign", "endmodule"):
            continue
        match = statement.match(text + ");") if not text.endswith(")") else statement.match(text + ";")
        if not match:
            continue
        cell, name, pins = match.group(1), match.group(2).strip(), match.group(3)
        instances[unescape(name)] = (cell, {pin: unescape(net.strip()) for pin, net in connection.findall(pins) if net})
    return instances


def unescape(name):
    if name.startswith("\\"):
        return name[1:].strip()
    return name


# placement of every component in a DEF, in um
def read_def_places(path):
    places = {}
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \) (\w+)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (float(match.group(3)) / 1000, float(match.group(4)) / 1000)
    return places


class Netlist:
    def __init__(self, instances, cells):
        self.instances = instances
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in instances.items():
            info = cells.get(cell)
            if info is None:
                continue
            for pin, net in pins.items():
                if pin in info["outputs"]:
                    self.driver[net] = (name, pin)
                elif pin in info["inputs"]:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_sequential(self, name):
        cell = self.instances[name][0]
        info = self.cells.get(cell)
        return info is None or info["sequential"]

    # combinational fan-in of nets down to flip-flop outputs, ports and constants
    def cone(self, nets):
        gates = []
        leaves = []
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            source = self.driver.get(net)
            if source is None or self.is_sequential(source[0]):
                leaves.append(net)
                continue
            cell, pins = self.instances[source[0]]
            info = self.cells[cell]
            if not info["inputs"]:
                leaves.append(net)
                continue
            gates.append(source[0])
            for pin in info["inputs"]:
                stack.append(pins[pin])
        return gates, leaves

    # truth tables of every net of a cone over its leaves, as boolean arrays
    def evaluate(self, gates, values):
        values = dict(values)
        pending = list(gates)
        while pending:
            rest = []
            for name in pending:
                cell, pins = self.instances[name]
                info = self.cells[cell]
                if any(pins[pin] not in values for pin in info["inputs"]):
                    rest.append(name)
                    continue
                inputs = {pin: values[pins[pin]] for pin in info["inputs"]}
                for pin, function in info["outputs"].items():
                    if pin in pins and function:
                        values[pins[pin]] = apply_function(function, inputs)
            if len(rest) == len(pending):
                raise RuntimeError("combinational loop or unknown input among " + " ".join(rest[:5]))
            pending = rest
        return values


def apply_function(function, inputs):
    text = function.replace("!", " ~ ").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\)\s*\(", ") & (", text)
    return eval(text, {"__builtins__": {}}, dict(inputs))


def patterns(count):
    index = np.arange(1 << count, dtype=np.uint32)
    return [((index >> bit) & 1).astype(bool) for bit in range(count)]
