#!/usr/bin/env python3
import json
import sys

if len(sys.argv) != 3:
    sys.exit("usage: carry_trim.py <in.json> <out.json>")

with open(sys.argv[1]) as handle:
    design = json.load(handle)

opened_outs = opened_ins = 0
for module in design["modules"].values():
    cells = module.get("cells", {})

    # readers of every net bit
    readers = {}
    for cell in cells.values():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port, "input") == "output":
                continue
            for bit in bits:
                readers[bit] = readers.get(bit, 0) + 1
    for port in module.get("ports", {}).values():
        if port["direction"] != "input":
            for bit in port["bits"]:
                readers[bit] = readers.get(bit, 0) + 1

    def unread(bit):
        return isinstance(bit, int) and readers.get(bit, 0) == 0

    for cell in cells.values():
        if cell["type"] != "CCU2C":
            continue
        connections = cell["connections"]

        # nextpnr-ecp5 0.11.1 packs a feed-out slice at the end of every chain
        # whose carry out is connected, read or not
        if unread(connections["COUT"][0]):
            connections["COUT"] = ["x"]
            opened_outs += 1

        # a chain head whose first LUT4 is zero with C0 and D0 high takes no
        # carry in, yet a constant CIN still costs a feed-in slice
        init0 = int(str(cell["parameters"]["INIT0"]), 2)
        head = connections.get("CIN", ["x"])[0] in ("0", "1")
        tied = all(connections.get(port) == ["1"] for port in ("C0", "D0"))
        if head and tied and init0 >> 12 == 0 and cell["parameters"].get("INJECT1_0") == "NO" \
                and not any(readers.get(bit, 0) for bit in connections.get("S0", []) if isinstance(bit, int)):
            connections["CIN"] = ["x"]
            opened_ins += 1

with open(sys.argv[2], "w") as handle:
    json.dump(design, handle)
print("carry_trim: %d carry outs and %d carry ins opened" % (opened_outs, opened_ins))
