REGIONS = {
    "core": (30, 1, 95, 41),
    "link5": (107, 45, 124, 63),
}

for name, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)
