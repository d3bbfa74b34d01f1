# GDS cell renamed, for bad inputs

import sys

import pya

layout = pya.Layout()
layout.read(gds)
cell = layout.cell(old)
if cell is None:
    print(f"rename_cell: no cell {old} in {gds}", flush=True)
    sys.exit(1)
layout.rename_cell(cell.cell_index(), new)
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out, options)
print(f"rename_cell: {old} renamed {new} in {out}", flush=True)
