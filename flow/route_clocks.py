# the second nextpnr of a split run reads a placed design, whose PLL outputs
# carry no derived constraint, so the five clocks are set again on their
# global nets at the targets of the pin and clock plan
targets = {"clk_mem": 125.0, "clk_sys": 62.5, "clk_core": 50.0, "clk_pix": 71.0, "clk_usb": 60.0}

for name, frequency in targets.items():
    net = "$glbnet$" + name
    try:
        ctx.nets[net]
    except Exception:
        raise RuntimeError("route_clocks: no global net %s in the placed design" % net)
    ctx.addClock(net, frequency)
    print("route_clocks: %s at %.2f MHz" % (net, frequency))
