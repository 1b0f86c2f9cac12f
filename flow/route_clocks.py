# the second nextpnr of a split run reads a placed design, whose PLL outputs
# carry no derived constraint, so every clock of the LPF (ROUTE_CLOCKS_LPF) is
# set again on its global net
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import clock_targets

targets = clock_targets.read(os.environ["ROUTE_CLOCKS_LPF"])

for name, frequency in targets.items():
    net = "$glbnet$" + name
    try:
        ctx.nets[net]
    except Exception:
        raise RuntimeError("route_clocks: no global net %s in the placed design" % net)
    ctx.addClock(net, frequency)
    print("route_clocks: %s at %.2f MHz" % (net, frequency))
