# nextpnr --post-route script: write every placed cell's tile and name, then run the route check.
import os

with open(os.environ["PLACEMENT_OUT"], "w") as out:
    for name, cell in ctx.cells:
        if cell.bel is None:
            continue
        location = ctx.getBelLocation(cell.bel)
        out.write(f"{location.x} {location.y} {cell.type} {name}\n")

exec(open(os.path.join(os.environ["FLOW_DIR"], "route_check.py")).read())
