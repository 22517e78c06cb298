# Floorplan of the hard blocks
#
# nextpnr-ecp5 runs this before placement (--pre-place). Each sensing channel gets a DSP row and a
# block RAM row of its own, and the loops share the second DSP row with channel 1. Left to the
# placer, three channels and the loops put their multipliers into the middle DSP row, and the
# wiring around that row could not be routed.

DSP_ROWS = {
    "core.fixed.sensing[0].": 10,
    "core.fixed.sensing[1].": 34,
    "core.fixed.sensing[2].": 58,
    "core.fixed.sensing[3].": 58,
    "core.variant_a.": 34,
}
RAM_ROWS = {
    "core.fixed.sensing[0].": 22,
    "core.fixed.sensing[1].": 46,
    "core.fixed.sensing[2].": 70,
    "core.fixed.sensing[3].": 82,
}
LAST_COLUMN = 125


def row_region(row):
    name = "row%d" % row
    if name not in regions:
        ctx.createRectangularRegion(name, 0, row - 2, LAST_COLUMN, row + 2)
        regions.add(name)
    return name


# Constrain every multiplier and block RAM of a channel or loop to its row
regions = set()
placed = {}
for name, cell in ctx.cells:
    rows = {"MULT18X18D": DSP_ROWS, "DP16KD": RAM_ROWS}.get(str(cell.type))
    if rows is None:
        continue
    for prefix, row in rows.items():
        if name.startswith(prefix):
            ctx.constrainCellToRegion(name, row_region(row))
            placed[row] = placed.get(row, 0) + 1

for row in sorted(placed):
    print("floorplan: row %d holds %d constrained blocks" % (row, placed[row]))
