# the SDRAM controller, its I/O cells and the speed bridge sit along the left
# edge, where the SDRAM pins are. With the die nearly full the placer spreads
# them otherwise, and the 125 MHz paths to the pins cross the die.
ctx.createRectangularRegion("sdram", 1, 6, 18, 92)

prefixes = ("u_system.u_mem_system.controller", "u_system.u_mem_system.phy", "u_system.u_mem_system.bridge")
kinds = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")
count = 0
for name, cell in ctx.cells:
    if str(cell.type) in kinds and str(name).startswith(prefixes):
        ctx.constrainCellToRegion(name, "sdram")
        count += 1
print("floorplan: %d cells in the sdram region" % count)
