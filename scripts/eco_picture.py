# ============================================================================
# eco_picture.py : PNG of the ECO top with its used spares marked
# ============================================================================
#
# Run by klayout -zz with -rd gds=FILE -rd used=SPARES_USED_TSV -rd out=PNG
# -rd area="X0 Y0 X1 Y1" (um) -rd width=PIXELS.

import pya

layout_view = pya.LayoutView()
layout_view.load_layout(gds, False)
cell_view = layout_view.active_cellview()
layout = cell_view.layout()
top = cell_view.cell

# Marks on a layer of their own, a square of 24 um round each used spare
mark_layer = layout.layer(pya.LayerInfo(1000, 0, "eco_spares"))
count = 0
with open(used) as handle:
    for line in handle:
        if line.startswith("#") or line.startswith("cell\t"):
            continue
        fields = line.rstrip("\n").split("\t")
        x = float(fields[5]) / layout.dbu
        y = float(fields[6]) / layout.dbu
        half = 12.0 / layout.dbu
        top.shapes(mark_layer).insert(pya.Box(int(x - half), int(y - half), int(x + half), int(y + half)))
        count += 1
if count == 0:
    raise RuntimeError(f"no used spares in {used}")

# Cell outlines and the marks only
layout_view.clear_layers()
for info, colour in ((pya.LayerInfo(189, 4), 0x808080), (pya.LayerInfo(1000, 0), 0xff0000)):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if info.layer == 1000 else 1
    layout_view.insert_layer(layout_view.end_layers(), properties)
layout_view.max_hier()
x0, y0, x1, y1 = (float(value) for value in area.split())
layout_view.zoom_box(pya.DBox(x0, y0, x1, y1))
pixels = int(width)
layout_view.save_image(out, pixels, int(pixels * (y1 - y0) / (x1 - x0)))
print(f"eco_picture: {count} used spares marked in {out}")
