import json
import os

# placement before routing, in the cell layout of a nextpnr json, so that the
# picture and the utilization can be read when routing does not finish
cells = {}
for name, cell in ctx.cells:
    if cell.bel:
        bel = cell.bel if isinstance(cell.bel, str) else ctx.getBelName(cell.bel)
        cells[name] = {"type": str(cell.type), "attributes": {"NEXTPNR_BEL": str(bel)}}

with open(os.environ["PLACEMENT_DUMP"], "w") as handle:
    json.dump({"modules": {"placed": {"cells": cells}}}, handle)
print("placement_dump: %d placed cells" % len(cells))
