# ------------------------------------------------------------------------------
# notches.py  Notches and necks closed inside routed nets
# ------------------------------------------------------------------------------

import klayout.db as db

# The router's technology LEF has no notch or minimum-step rule, so a via
# pad that stands a few nm proud of its wire, or a wire that ends just short
# of a pin's jog, leaves a notch under the spacing rule or a neck under the
# width rule inside one net (run R7: M2.a 2, M2.b 7, TM1.b 1). Each such gap
# lies between two edges of one merged polygon, which is one conductor, so
# it is filled with metal of that net. A patch that would come within the
# spacing rule of another polygon is left alone.
# Layer, datatype, spacing (notch) and width in um
RULES = [
    (10,  0, 0.21, 0.20),    # Metal2: M2.b, M2.a
    (126, 0, 1.64, 1.64),    # TopMetal1: TM1.b, TM1.a
]

layout = db.Layout()
layout.read(source)
top   = layout.top_cell()
dbu   = layout.dbu
store = db.DeepShapeStore()

for number, datatype, spacing, width in RULES:
    layer   = layout.layer(number, datatype)
    metal   = db.Region(top.begin_shapes_rec(layer), store).merged()
    errors  = metal.notch_check(int(round(spacing / dbu))) + metal.width_check(int(round(width / dbu)))
    patches = errors.polygons().merged().flatten()

    added   = 0
    skipped = 0
    for patch in patches.each():
        near       = db.Region(patch).sized(int(round(spacing / dbu)))
        owners     = metal.interacting(db.Region(patch)).count()
        neighbours = metal.interacting(near).count()
        if owners == 1 and neighbours == 1:
            top.shapes(layer).insert(patch)
            added += 1
        else:
            skipped += 1
    print(f"notches: layer {number}/{datatype}, {added} patches added, {skipped} left")

layout.write(target)
