#!/usr/bin/env python3
"""usage: eco_cones.py OLD.v NEW.v POINTS.txt OUT_DIR LEF...

Copies the next-state logic of the registers named in POINTS.txt (INSTANCE PIN), and of
every register that only NEW.v has, from NEW.v into OLD.v. The copied cells and nets get
the prefix eco_, the registers keep their names, and the cells of OLD.v that then drive
nothing are removed. OUT_DIR gets the patched netlist and the lists that the layout's
ECO script applies to the routed database.
"""

import os
import re
import sys

PREFIX = "eco_"


def read_directions(lefs):
    directions = {}
    macro = None
    pin = None
    for path in lefs:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";").upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def bit_name(pin, index, width):
    return f"{pin}[{width - 1 - index}]" if width > 1 else pin


def is_source(cell):
    return cell.startswith(("DFF", "SDF", "ICG", "DLL", "DHL", "fake"))


def is_buffer(cell):
    return re.match(r"(BUF|HB\d)", cell) is not None


class Netlist:
    def __init__(self, path, directions):
        with open(path) as handle:
            text = handle.read()
        self.generator = text.split("\n", 1)[0] if text.startswith("/*") else ""
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        if re.search(r"^\s*assign\b", text, flags=re.M):
            raise SystemExit(f"{path}: assign statements are not read")
        header = re.match(r"\s*(module\s+\w+\s*\(.*?\);)", text, flags=re.S)
        self.header = header.group(1)
        self.declarations = re.findall(r"^\s*((?:input|output)\b[^;]*;)", text, flags=re.M)
        self.ports = {}
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[[^\]]+\])?\s*([^;]+);", text, flags=re.M):
            for name in names.split(","):
                name = name.strip()
                if width:
                    high, low = (int(value) for value in width[1:-1].split(":"))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction
        self.directions = directions
        self.cells = {}
        for cell, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, flags=re.M | re.S):
            if cell in ("module", "input", "output", "wire"):
                continue
            pins = {}
            for pin, nets in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
                nets = nets.strip()
                if nets.startswith("{"):
                    pins[pin] = [net.strip() for net in nets[1:-1].split(",")]
                elif nets:
                    pins[pin] = [nets]
            self.cells[name.lstrip("\\")] = [cell, pins]
        self.index()

    def direction(self, cell, pin, index=0, width=1):
        pins = self.directions.get(cell)
        if pins is None:
            raise SystemExit(f"no LEF view of cell {cell}")
        key = bit_name(pin, index, width)
        if key not in pins:
            key = pin
        if key not in pins:
            raise SystemExit(f"cell {cell} has no pin {pin} in its LEF view")
        return pins[key]

    def index(self):
        self.driver = {}
        self.loads = {}
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("@port", port)
            else:
                self.loads.setdefault(port, []).append(("@port", port))
        for name, (cell, pins) in self.cells.items():
            for pin, nets in pins.items():
                for position, net in enumerate(nets):
                    key = bit_name(pin, position, len(nets))
                    if self.direction(cell, pin, position, len(nets)) == "OUTPUT":
                        self.driver[net] = (name, key)
                    else:
                        self.loads.setdefault(net, []).append((name, key))

    def net_at(self, name, key):
        cell, pins = self.cells[name]
        for pin, nets in pins.items():
            for position, net in enumerate(nets):
                if bit_name(pin, position, len(nets)) == key:
                    return net
        raise SystemExit(f"{name} has no connected pin {key}")

    def set_net(self, name, key, new_net):
        cell, pins = self.cells[name]
        for pin, nets in pins.items():
            for position, net in enumerate(nets):
                if bit_name(pin, position, len(nets)) == key:
                    nets[position] = new_net
                    return
        raise SystemExit(f"{name} has no connected pin {key}")

    def inputs(self, name):
        cell, pins = self.cells[name]
        return [(bit_name(pin, position, len(nets)), net)
                for pin, nets in sorted(pins.items())
                for position, net in enumerate(nets)
                if self.direction(cell, pin, position, len(nets)) == "INPUT"]

    def cone(self, net, cells):
        """Every cell, buffers and ties included, between a net and its registers and ports."""
        driver = self.driver.get(net)
        if driver is None:
            raise SystemExit(f"net {net} has no driver")
        name = driver[0]
        if name == "@port" or is_source(self.cells[name][0]) or name in cells:
            return
        cells.add(name)
        for _, input_net in self.inputs(name):
            self.cone(input_net, cells)

    def reference(self, net):
        """A cone net by name, or its source as @PORT or @INSTANCE/PIN."""
        name, key = self.driver[net]
        if name == "@port":
            return "@" + key
        if is_source(self.cells[name][0]):
            return f"@{name}/{key}"
        return net

    def write(self, path):
        used = set()
        for cell, pins in self.cells.values():
            for nets in pins.values():
                used.update(nets)
        with open(path, "w") as handle:
            if self.generator:
                handle.write(self.generator + "\n")
            handle.write(self.header + "\n")
            for line in self.declarations:
                handle.write(f"  {line}\n")
            for net in sorted(used - set(self.ports)):
                if not re.match(r"^1'b[01]$", net):
                    handle.write(f"  wire {escape(net)};\n")
            for name, (cell, pins) in self.cells.items():
                connections = []
                for pin, nets in pins.items():
                    if len(nets) > 1:
                        connections.append(f".{pin}({{ {', '.join(escape(net) for net in nets)} }})")
                    else:
                        connections.append(f".{pin}({escape(nets[0])})")
                handle.write(f"  {cell} {escape(name)} (\n    " + ",\n    ".join(connections) + "\n  );\n")
            handle.write("endmodule\n")


def escape(name):
    if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name) or re.match(r"^1'b[01]$", name) or re.match(r"^\w+\[\d+\]$", name):
        return name
    return "\\" + name + " "


def main():
    old_path, new_path, points_path, out_dir = sys.argv[1:5]
    directions = read_directions(sys.argv[5:])
    sys.setrecursionlimit(100000)
    old = Netlist(old_path, directions)
    new = Netlist(new_path, directions)
    os.makedirs(out_dir, exist_ok=True)

    # endpoints: the named pins, and every input of a register that only the new netlist has
    added = sorted(name for name, (cell, _) in new.cells.items() if is_source(cell) and name not in old.cells)
    gone = sorted(name for name, (cell, _) in old.cells.items() if is_source(cell) and name not in new.cells)
    if gone:
        raise SystemExit(f"{len(gone)} registers of the old netlist are not in the new one, such as {gone[0]}")
    endpoints = []
    if os.path.exists(points_path):
        with open(points_path) as handle:
            for line in handle:
                words = line.split()
                if words and (words[0], words[1]) not in endpoints and words[0] not in added:
                    endpoints.append((words[0], words[1]))
    for name in added:
        for key, net in new.inputs(name):
            endpoints.append((name, key))

    # cones of the new netlist
    cone = set()
    for name, key in endpoints:
        if name not in new.cells:
            raise SystemExit(f"endpoint {name} is not in the new netlist")
        new.cone(new.net_at(name, key), cone)

    def old_net(reference):
        if not reference.startswith("@"):
            return PREFIX + reference
        if "/" not in reference:
            return reference[1:]
        name, key = reference[1:].rsplit("/", 1)
        if name in added:
            return PREFIX + new.net_at(name, key)
        return old.net_at(name, key)

    # lists for the layout
    with open(os.path.join(out_dir, "cells.txt"), "w") as handle:
        for name in sorted(cone):
            handle.write(f"{PREFIX}{name} {new.cells[name][0]}\n")
    with open(os.path.join(out_dir, "added.txt"), "w") as handle:
        for name in added:
            handle.write(f"{name} {new.cells[name][0]}\n")
    with open(os.path.join(out_dir, "pins.txt"), "w") as handle:
        for name in sorted(cone) + added:
            cell_name = name if name in added else PREFIX + name
            for key, net in sorted(new.inputs(name)):
                handle.write(f"{cell_name} {key} {old_reference(new, net, added)}\n")
            cell, pins = new.cells[name]
            for pin, nets in sorted(pins.items()):
                for position, net in enumerate(nets):
                    if new.direction(cell, pin, position, len(nets)) == "OUTPUT":
                        handle.write(f"{cell_name} {bit_name(pin, position, len(nets))} {PREFIX}{net}\n")
    with open(os.path.join(out_dir, "changed.txt"), "w") as handle:
        for name, key in endpoints:
            if name not in added:
                handle.write(f"{name} {key} {old_reference(new, new.net_at(name, key), added)}\n")

    # the same change on the old netlist
    for name in sorted(cone) + added:
        cell, pins = new.cells[name]
        copy = {}
        for pin, nets in pins.items():
            copy[pin] = []
            for position, net in enumerate(nets):
                if new.direction(cell, pin, position, len(nets)) == "OUTPUT":
                    copy[pin].append(PREFIX + net)
                else:
                    copy[pin].append(old_net(new.reference(net)))
        old.cells[name if name in added else PREFIX + name] = [cell, copy]
    for name, key in endpoints:
        if name not in added:
            old.set_net(name, key, old_net(new.reference(new.net_at(name, key))))
    old.index()

    removed = []
    while True:
        dead = []
        for name, (cell, pins) in old.cells.items():
            if is_source(cell):
                continue
            outputs = [net for pin, nets in pins.items() for position, net in enumerate(nets)
                       if old.direction(cell, pin, position, len(nets)) == "OUTPUT"]
            if outputs and all(not old.loads.get(net) for net in outputs):
                dead.append(name)
        if not dead:
            break
        for name in dead:
            removed.append((name, old.cells[name][0]))
            del old.cells[name]
        old.index()
    with open(os.path.join(out_dir, "removed.txt"), "w") as handle:
        for name, cell in removed:
            handle.write(f"{name} {cell}\n")
    old.write(os.path.join(out_dir, "patched.v"))

    registers = sorted({name for name, _ in endpoints})
    print(f"eco cones: {len(registers)} registers ({len(added)} added), {len(cone)} cells copied, "
          f"{len(removed)} cells removed from the old netlist")


def old_reference(new, net, added):
    reference = new.reference(net)
    if reference.startswith("@") and "/" in reference:
        name = reference[1:].rsplit("/", 1)[0]
        if name in added:
            return PREFIX + net
    elif not reference.startswith("@"):
        return PREFIX + reference
    return reference


if __name__ == "__main__":
    main()
