# Pre-place script for tests/test_preroute.py: binds every flip-flop of the
# small design to one region and leaves the tables that flow/preroute.py reads.
REGIONS = {"box": (30, 1, 95, 41)}
ctx.createRectangularRegion("box", 30, 1, 95, 41)
REGION_OF_CELL = {}
for cell_name, cell in ctx.cells:
    if cell.type == "TRELLIS_FF":
        ctx.constrainCellToRegion(cell_name, "box")
        REGION_OF_CELL[cell_name] = "box"
