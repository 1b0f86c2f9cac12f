#!/usr/bin/env python3
import argparse
import json
import sys

# cell types that the proof can read from the ecp5 simulation library
MODELLED = {"CCU2C", "LUT4", "LUT2", "PFUMX", "L6MUX21"}


def load(path, top):
    with open(path) as handle:
        design = json.load(handle)
    if top not in design.get("modules", {}):
        sys.exit("carry_cells: %s has no module %s" % (path, top))
    return design, design["modules"][top]


def carry_cells(module):
    return sorted((name, cell) for name, cell in module.get("cells", {}).items() if cell["type"] == "CCU2C")


def is_open(bits):
    return not bits or bits[0] in ("x", "z")


def count(arguments):
    design, module = load(arguments.input, arguments.top)
    cells = carry_cells(module)
    opened = sum(is_open(cell["connections"].get("CIN")) for _, cell in cells)
    print("carry cells: %d CCU2C, %d open carry ins" % (len(cells), opened))


def free(arguments):
    design, module = load(arguments.input, arguments.top)

    others = sorted({cell["type"] for cell in module.get("cells", {}).values()
                     if not cell["type"].startswith("$")} - MODELLED)
    if others:
        sys.exit("carry_cells: no simulation model taken for %s" % ", ".join(others))

    # every open carry in becomes a net of its own with no driver, which sat
    # leaves free, because a constant x would be read as zero
    highest = 1
    for cell in module.get("cells", {}).values():
        for bits in cell["connections"].values():
            highest = max([highest] + [bit for bit in bits if isinstance(bit, int)])
    for bits in (port["bits"] for port in module.get("ports", {}).values()):
        highest = max([highest] + [bit for bit in bits if isinstance(bit, int)])
    for net in module.get("netnames", {}).values():
        highest = max([highest] + [bit for bit in net["bits"] if isinstance(bit, int)])

    cells = carry_cells(module)
    freed = 0
    for name, cell in cells:
        if is_open(cell["connections"].get("CIN")):
            highest += 1
            cell["connections"]["CIN"] = [highest]
            cell.setdefault("port_directions", {})["CIN"] = "input"
            module["netnames"]["free_carry_%d" % freed] = {"hide_name": 0, "bits": [highest], "attributes": {}}
            freed += 1

    # opened outputs get nets of their own, since yosys refuses a constant on an output
    for name, cell in cells:
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output" and is_open(bits):
                highest += 1
                cell["connections"][port] = [highest]

    with open(arguments.output, "w") as handle:
        json.dump({"creator": design.get("creator", ""), "modules": {arguments.top: module}}, handle)
    types = {}
    for cell in module.get("cells", {}).values():
        types[cell["type"]] = types.get(cell["type"], 0) + 1
    print("carry cells: %s, %d open carry ins left free" %
          (", ".join("%d %s" % (types[name], name) for name in sorted(types)), freed))


def constant(bits):
    return bits[0] if bits and bits[0] in ("0", "1") else None


def plant(arguments):
    design, module = load(arguments.input, arguments.top)

    # a body cell, so that both halves sit inside a chain
    cells = [(name, cell) for name, cell in carry_cells(module)
             if not is_open(cell["connections"].get("CIN")) and constant(cell["connections"]["CIN"]) is None]
    if not cells:
        sys.exit("carry_cells: no chained CCU2C to plant in")
    name, cell = cells[len(cells) // 2]
    connections = cell["connections"]

    if arguments.kind == "init":
        # the LUT4 entry that the tied inputs can reach, with A0 and B0 high
        index = 0
        for position, port in enumerate(("A0", "B0", "C0", "D0")):
            value = constant(connections.get(port, ["1"]))
            index |= (1 if value in (None, "1") else 0) << position
        init = str(cell["parameters"]["INIT0"])
        width = len(init)
        value = int(init, 2) ^ (1 << index)
        cell["parameters"]["INIT0"] = format(value, "0%db" % width)
        print("plant init: %s INIT0 bit %d, %s to %s" % (name, index, init[-16:], cell["parameters"]["INIT0"][-16:]))
    else:
        if constant(connections["A0"]) is not None or constant(connections["A1"]) is not None \
                or connections["A0"] == connections["A1"]:
            sys.exit("carry_cells: %s has no two data inputs to swap" % name)
        connections["A0"], connections["A1"] = connections["A1"], connections["A0"]
        print("plant swap: %s A0 and A1 exchanged" % name)

    with open(arguments.output, "w") as handle:
        json.dump(design, handle)


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
for command in ("count", "free", "plant"):
    sub = commands.add_parser(command)
    if command == "plant":
        sub.add_argument("kind", choices=("init", "swap"))
    sub.add_argument("input")
    if command != "count":
        sub.add_argument("output")
    sub.add_argument("--top", default="cell_color_distance")
arguments = parser.parse_args()
{"count": count, "free": free, "plant": plant}[arguments.command](arguments)
