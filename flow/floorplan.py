# Floorplan of the sensing channels
#
# nextpnr-ecp5 runs this before placement (--pre-place). Channels 0 and 1 are placed in the upper
# half of the die and channels 2 and 3 in the lower half, and inside its half each channel gets a
# DSP row and a block RAM row of its own; the loops share the second DSP row with channel 1.
# Left to the placer, three channels and the loops put their multipliers into the middle DSP row,
# and the wiring around that row could not be routed.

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
# rows of the die half that holds the rest of each channel's logic
HALVES = {
    "core.fixed.sensing[0].": (0, 47),
    "core.fixed.sensing[1].": (0, 47),
    "core.fixed.sensing[2].": (48, 94),
    "core.fixed.sensing[3].": (48, 94),
}
LAST_COLUMN = 125


def region(name, first_row, last_row):
    if name not in regions:
        ctx.createRectangularRegion(name, 0, first_row, LAST_COLUMN, last_row)
        regions.add(name)
    return name


# Constrain every multiplier and block RAM of a channel or loop to its row, and every other cell
# of a channel to its half
regions = set()
placed = {}
for name, cell in ctx.cells:
    rows = {"MULT18X18D": DSP_ROWS, "DP16KD": RAM_ROWS}.get(str(cell.type))
    if rows is None:
        for prefix, (first, last) in HALVES.items():
            if name.startswith(prefix):
                key = "rows%d-%d" % (first, last)
                ctx.constrainCellToRegion(name, region(key, first, last))
                placed[key] = placed.get(key, 0) + 1
        continue
    for prefix, row in rows.items():
        if name.startswith(prefix):
            key = "row%d" % row
            ctx.constrainCellToRegion(name, region(key, row - 2, row + 2))
            placed[key] = placed.get(key, 0) + 1

for key in sorted(placed):
    print("floorplan: %s holds %d constrained cells" % (key, placed[key]))
