# nextpnr --pre-place script: regions of the floorplan. Tile rows grow downward, columns rightward.
# The device has 126 columns and 95 rows of tiles.

def region(name, x0, y0, x1, y1, prefixes):
    ctx.createRectangularRegion(name, x0, y0, x1, y1)
    for cell_name, cell in ctx.cells:
        if any(cell_name.startswith(prefix) for prefix in prefixes):
            ctx.constrainCellToRegion(cell_name, name)

# Regions are added here once a routed run shows which unit needs one.
