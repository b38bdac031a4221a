# ------------------------------------------------------------------------------
# tm2_space_bad.py  TopMetal2 wide-line pairs for the TM2.bR deck
# ------------------------------------------------------------------------------

import pya

# Three pairs of 20 um lines, each 100 um long: 2 um apart (broken), 5 um
# apart (legal), and 2 um apart over a 40 um run (legal, the run is short).
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_space_bad")
topmetal2 = layout.layer(134, 0)


def line(x, y, width, length):
    top.shapes(topmetal2).insert(pya.DBox(x, y, x + length, y + width))


line(0, 0, 20, 100)
line(0, 22, 20, 100)

line(200, 0, 20, 100)
line(200, 25, 20, 100)

line(400, 0, 20, 100)
line(460, 22, 20, 100)

layout.write(target)
