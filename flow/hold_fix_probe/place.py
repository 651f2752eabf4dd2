# nextpnr --pre-place script of the hold fix probe: the flip-flop fed by the input pin and the
# three fed by stage[0] to stage[2] go to column 22 or 21 by turns, the first column of the spine of
# tap C31 and the last of the spine of tap C13 (Trellis globals table), in rows 30 and 31.
import re

SITES = ["X22/Y30/SLICEA.FF0", "X21/Y30/SLICED.FF1", "X22/Y31/SLICEA.FF0", "X21/Y31/SLICED.FF1"]
placed = set()
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF":
        continue
    for port, info in cell.ports:
        if port != "M" or info.net is None:
            continue
        if info.net.name.startswith("d$"):
            index = 0
        else:
            m = re.fullmatch(r"stage\[(\d)\]", info.net.name)
            index = int(m.group(1)) + 1 if m else None
        if index is not None:
            cell.setAttr("BEL", SITES[index])
            placed.add(index)
if placed != set(range(len(SITES))):
    raise RuntimeError(f"hold fix probe: placed {sorted(placed)} of the four flip-flops")
