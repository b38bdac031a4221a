# ------------------------------------------------------------------------------
# views_check_gds.py  Top cell of the hand-off GDS
# ------------------------------------------------------------------------------

import sys

import pya

layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
print(f"{gds}: top cells {' '.join(tops)}")

if tops != [top]:
    print(f"FAIL views: {gds} must hold exactly one top cell, {top}")
    sys.exit(1)

box = layout.top_cell().dbbox()
print(f"{top}: {box.width():.2f} x {box.height():.2f} um")
