# ------------------------------------------------------------------------------
# routed_picture.py  Layout picture of the routed chip
# ------------------------------------------------------------------------------

import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lefdef.map_file = layer_map
lefdef.produce_fills = False

layout = pya.Layout()
layout.read(source, options)
top = layout.top_cell()

# Instances become plain boxes by kind, and the wiring of the top cell
# stays. Fill cells are left out, so that empty rows show.
# An optional name prefix (highlight) marks the cells of an ECO.
kinds = {
    "cell":  (layout.layer(200, 0), 0xc8d0e0),
    "macro": (layout.layer(201, 0), 0x3a5fa0),
    "pad":   (layout.layer(202, 0), 0xd08020),
    "new":   (layout.layer(203, 0), 0x00c000),
}
prefix = highlight if "highlight" in globals() else ""
marked = set()
if prefix:
    import re
    with open(source) as stream:
        text = stream.read()
    for x, y in re.findall(rf"^\s*- {re.escape(prefix)}\S+ \S+ .*?\+ PLACED \( (-?\d+) (-?\d+) \)",
                           text, re.M):
        marked.add((int(x), int(y)))
marked_x = {}
for x, y in marked:
    marked_x.setdefault(x, []).append(y)


# A placed cell's box reaches a little past its row, so its DEF origin is
# matched within half a micron of the box's lower edge.
def is_marked(box):
    return any(box.bottom <= y <= box.bottom + 500 for y in marked_x.get(box.left, []))
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA") or name.startswith("sg13g2_fill"):
        continue
    if name.startswith("RM_IHPSG13"):
        kind = "macro"
    elif name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        kind = "pad"
    elif is_marked(instance.bbox()):
        kind = "new"
    else:
        kind = "cell"
    top.shapes(kinds[kind][0]).insert(instance.bbox())
top.clear_insts()

view = pya.LayoutView()
view.show_layout(layout, False)
for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                   ("text-visible", "false")):
    view.set_config(key, value)

# Metal2 to TopMetal2 by their stream numbers, lower layers first
wiring = [(10, 0x2a9d8f), (30, 0xe9c46a), (50, 0xf4a261), (67, 0xe76f51),
          (126, 0x9b2226), (134, 0x6a4c93)]
view.clear_layers()
styles = [(layer, color) for name, (layer, color) in kinds.items() if name != "new"]
styles += [(layout.find_layer(number, 0), color) for number, color in wiring]
styles.append(kinds["new"])
for layer, color in styles:
    if layer is None:
        continue
    info = layout.get_info(layer)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

# An optional window (x1 y1 x2 y2 in um) shows part of the die
view.max_hier()
if "window" in globals() and window:
    x1, y1, x2, y2 = (float(value) for value in window.split())
    view.zoom_box(pya.DBox(x1, y1, x2, y2))
else:
    view.zoom_fit()
view.save_image(target, 900, 900)
