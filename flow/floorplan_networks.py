# each median network in its own quarter of the die, the two of one direction
# side by side with their shared weights between them. Unconstrained, the
# placer interleaves the four networks and their stage wiring crosses.
quarters = {
    "refinement[0].median.component_v.": ("net_0v", 1, 1, 63, 47),
    "refinement[0].median.component_u.": ("net_0u", 64, 1, 126, 47),
    "refinement[1].median.component_u.": ("net_1u", 1, 48, 63, 94),
    "refinement[1].median.component_v.": ("net_1v", 64, 48, 126, 94),
}
for region, x0, y0, x1, y1 in quarters.values():
    ctx.createRectangularRegion(region, x0, y0, x1, y1)

kinds = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")
counts = dict.fromkeys(quarters, 0)
for name, cell in ctx.cells:
    if str(cell.type) not in kinds:
        continue
    for prefix, (region, *_) in quarters.items():
        if prefix in str(name):
            ctx.constrainCellToRegion(name, region)
            counts[prefix] += 1
            break
for prefix, count in counts.items():
    print("floorplan: %d cells of %s in %s" % (count, prefix.rstrip("."), quarters[prefix][0]))
