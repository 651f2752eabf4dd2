# Input registers go to the left edge of the die and output registers to the
# right edge, so the unit between them sees several ns of routing on its port
# paths, as it does from other units in the full design. The unit's own cells
# are left free, because a region on them splits the LUT and flip-flop pairs
# that feed the output registers, and no placer then finds a legal placement.
INPUT_COLUMNS = (2, 8)
OUTPUT_COLUMNS = (116, 122)
ROWS = (2, 90)

ctx.createRectangularRegion("inputs", INPUT_COLUMNS[0], ROWS[0], INPUT_COLUMNS[1], ROWS[1])
ctx.createRectangularRegion("outputs", OUTPUT_COLUMNS[0], ROWS[0], OUTPUT_COLUMNS[1], ROWS[1])

counts = {"inputs": 0, "outputs": 0}
for name, cell in ctx.cells:
    if name.startswith("input_register."):
        ctx.constrainCellToRegion(name, "inputs")
        counts["inputs"] += 1
    elif name.startswith("output_register."):
        ctx.constrainCellToRegion(name, "outputs")
        counts["outputs"] += 1

if counts["inputs"] == 0 or counts["outputs"] == 0:
    raise RuntimeError(f"port registers missing from the design: {counts}")
print(f"Info: {counts['inputs']} input and {counts['outputs']} output registers placed at the die's edges")
