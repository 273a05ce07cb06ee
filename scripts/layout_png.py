"""Layout picture from instance boxes by unit, drawn with KLayout."""

import os
import sys

import klayout.db as db
import klayout.lay as lay

# Fill colour of each unit or kind
COLOURS = {
    "die": 0xFFFFFF, "macro": 0x808080, "blockage": 0xFFD0D0,
    "u_fbuf": 0x1F77B4, "u_sched": 0x17BECF, "u_shape": 0xFF7F0E, "g_lane": 0x2CA02C, "u_corr": 0xD62728,
    "u_tbase": 0x9467BD, "u_regs": 0x8C564B, "u_ring": 0xE377C2, "u_thru": 0x000000, "u_fbcap": 0xBCBD22,
    "other": 0xC0C0C0,
}


def main() -> int:
    if len(sys.argv) != 3:
        print("usage: layout_png.py TSV PNG", file=sys.stderr)
        return 2
    if not os.path.isfile(sys.argv[1]):
        print(f"layout_png: missing {sys.argv[1]}", file=sys.stderr)
        return 1

    # Draw each kind on a layer of its own, in nm
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("layout")
    layers = {}
    with open(sys.argv[1]) as boxes:
        for line in boxes:
            kind, *corners = line.split("\t")
            if kind not in COLOURS or len(corners) != 4:
                print(f"layout_png: unparsed line: {line.strip()}", file=sys.stderr)
                return 1
            if kind not in layers:
                layers[kind] = layout.layer(len(layers) + 1, 0, kind)
            x0, y0, x1, y1 = (round(float(value) * 1000) for value in corners)
            top.shapes(layers[kind]).insert(db.Box(x0, y0, x1, y1))

    # Render with solid fills, the macros and blockages under the cells
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    index = view.create_layout(True)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell_name = "layout"
    order = ["die", "blockage", "macro"] + [kind for kind in COLOURS if kind not in ("die", "blockage", "macro")]
    for kind in order:
        if kind not in layers:
            continue
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layers[kind] + 1}/0@{index + 1}"
        properties.source_layer_index = layers[kind]
        properties.source_cellview = index
        properties.fill_color = COLOURS[kind]
        properties.frame_color = 0x000000 if kind in ("die", "macro") else COLOURS[kind]
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(sys.argv[2], 1000, 520)
    print(f"layout_png: wrote {sys.argv[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
