import os

import pya

# klayout -zz -r layouts.py -rd out=FOLDER: small.gds, an L of 10.8 um with the block tiny inside,
# and bad.gds, which lacks tiny, puts metal in the notch and reaches past the abstract's box
for case in ("small", "bad"):
    layout = pya.Layout()
    layout.dbu = 0.00025
    metal1 = layout.layer(19, 0)
    metal2 = layout.layer(20, 0)
    top = layout.create_cell("small")
    top.shapes(metal1).insert(pya.DPolygon([pya.DPoint(5.4, 0), pya.DPoint(10.8, 0), pya.DPoint(10.8, 10.8),
                                            pya.DPoint(0, 10.8), pya.DPoint(0, 5.4), pya.DPoint(5.4, 5.4)]))
    if case == "small":
        tiny = layout.create_cell("tiny")
        tiny.shapes(metal1).insert(pya.DBox(0, 0, 2.16, 2.16))
        top.insert(pya.DCellInstArray(tiny.cell_index(), pya.DTrans(6.0, 6.0)))
    else:
        top.shapes(metal2).insert(pya.DBox(1.0, 1.0, 2.0, 2.0))
        top.shapes(metal2).insert(pya.DBox(10.0, 10.0, 11.5, 10.5))
    layout.write(os.path.join(out, f"{case}.gds"))
