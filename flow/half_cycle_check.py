# nextpnr-ecp5 --post-route script: times every path from an I/O input register
# clocked on the falling edge (CLKIMUX INV) to the next rising edge.
#
# nextpnr times an IOLOGIC register on the rising edge whatever its CLKIMUX, so
# these paths get a full period in its own report. Here the arrival is summed
# from the routed net delays, with bounds for the cells taken from the Project
# Trellis ECP5 timing database, speed grade 8: clock to INFF 0.5 ns (the
# figure nextpnr uses, the database has 0.364 ns), any combinational cell
# 0.5 ns (largest path of SCCU2C, 0.395 ns in SLOGICB) and any register setup
# 0.3 ns (LSR 0.287 ns, TXDATA0 0.113 ns, DI 0). Every combinational input is
# taken to reach every output of its cell.
#
# Environment: HALF_CYCLE_MHZ, the clock frequency; HALF_CYCLE_REPORT, the file
# that receives the result lines.

import os

CLOCK_TO_Q = 0.5
CELL_BOUND = 0.5
SETUP_BOUND = 0.3
COMB_TYPES = ("TRELLIS_COMB", "TRELLIS_RAMW")

megahertz = float(os.environ["HALF_CYCLE_MHZ"])
budget = 0.5 * 1000.0 / megahertz
lines = []


def text(value):
    return str(value).strip('"')


# falling-edge input registers
starts = []
for name, cell in ctx.cells:
    if text(cell.type) not in ("IOLOGIC", "SIOLOGIC"):
        continue
    if "CLKIMUX" not in cell.params or text(cell.params["CLKIMUX"]) != "INV":
        continue
    if "INFF" not in cell.ports or cell.ports["INFF"].net is None:
        continue
    starts.append((name, cell.ports["INFF"].net))

if not starts:
    lines.append("FAIL: no I/O input register on the falling edge")

# longest arrival at every endpoint, by propagation through the cone
worst = None
endpoints = 0
for start_name, start_net in starts:
    arrival = {start_net.name: CLOCK_TO_Q}
    through = {start_net.name: [start_name]}
    pending = [start_net]
    visits = 0
    while pending:
        visits += 1
        if visits > 100000:
            lines.append("FAIL: cone of %s does not end" % start_name)
            break
        net = pending.pop()
        at_driver = arrival[net.name]
        for user in net.users:
            at_pin = at_driver + ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
            cell = user.cell
            kind = text(cell.type)
            if kind in COMB_TYPES:
                for port_name, port in cell.ports:
                    if port.net is None or str(port.type) not in ("PortType.PORT_OUT", "PORT_OUT", "1"):
                        continue
                    at_output = at_pin + CELL_BOUND
                    if at_output > arrival.get(port.net.name, -1.0):
                        arrival[port.net.name] = at_output
                        through[port.net.name] = through[net.name] + [
                            "%s.%s %.3f" % (cell.name, user.port, at_pin), "%s.%s %.3f" % (cell.name, port_name, at_output)]
                        pending.append(port.net)
            else:
                endpoints += 1
                total = at_pin + SETUP_BOUND
                if worst is None or total > worst[0]:
                    worst = (total, start_name, "%s.%s" % (cell.name, user.port), through[net.name])

if worst is not None:
    total, start_name, endpoint, path = worst
    lines.append("half cycle: %.3f ns available at %.2f MHz" % (budget, megahertz))
    lines.append("worst path: %.3f ns from %s to %s" % (total, start_name, endpoint))
    for step in path[1:]:
        lines.append("  through %s" % step)
    lines.append("endpoints: %d, slack %.3f ns" % (endpoints, budget - total))
    if total > budget:
        lines.append("FAIL: half-cycle path misses by %.3f ns" % (total - budget))
elif starts:
    lines.append("FAIL: no endpoint reached from a falling-edge register")

with open(os.environ["HALF_CYCLE_REPORT"], "w") as report:
    report.write("\n".join(lines) + "\n")
for line in lines:
    print("half_cycle_check: " + line)
