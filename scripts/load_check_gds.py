import os

import pya

layout = pya.Layout()
layout.read(os.environ["LOAD_GDS"])
for cell in layout.top_cells():
    box = cell.dbbox()
    print(f"top {cell.name} {box.left:.4f} {box.bottom:.4f} {box.right:.4f} {box.top:.4f}")
print("gds done")
