#!/usr/bin/env python3
"""Draw a placed or routed design as a PNG: macros, standard cells and the outline.

Usage: python3 scripts/layout_picture.py DESIGN.def OUT.png LEF [LEF ...]
(write the DEF from the .odb with openroad's write_def first)
"""

import sys

import klayout.db as db
import klayout.lay as lay

WIDTH_PX = 900
KINDS = {
    "outline": (1, 0x000000, 0xffffff),
    "cell": (2, 0x8fa8d8, 0x8fa8d8),
    "macro": (3, 0x404040, 0xd08040),
    "block": (4, 0x404040, 0x70b070),
}


def main():
    def_path, png_path, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.produce_routing = False
    config.produce_obstructions = False
    source = db.Layout()
    source.read(def_path, options)
    top = source.top_cell()
    die = top.dbbox()

    # one box an instance, on a layer by kind
    picture = db.Layout()
    picture.dbu = source.dbu
    cell = picture.create_cell(top.name)
    layers = {kind: picture.layer(number, 0) for kind, (number, _, _) in KINDS.items()}
    for instance in top.each_inst():
        name = instance.cell.name
        if name.upper().startswith("VIA"):
            continue
        if name.startswith("fake"):
            kind = "macro"
        elif "ASAP7" in name:
            kind = "cell"
        else:
            kind = "block"
        cell.shapes(layers[kind]).insert(instance.bbox())
    frame = db.Region(db.Box(top.bbox())) - db.Region(db.Box(top.bbox()).enlarged(-20, -20))
    cell.shapes(layers["outline"]).insert(frame)

    view = lay.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(picture)
    view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
    for kind, (number, frame_color, fill_color) in KINDS.items():
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/0@{index + 1}"
        props.frame_color = frame_color
        props.fill_color = fill_color
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
    view.set_config("background-color", "#ffffff")
    view.max_hier()
    view.zoom_fit()

    height_px = max(200, int(WIDTH_PX * die.height() / max(die.width(), 1e-9)))
    view.save_image(png_path, WIDTH_PX, height_px)
    print(f"{png_path}: {die.width():.1f} x {die.height():.1f} um, {WIDTH_PX} x {height_px} px")


if __name__ == "__main__":
    main()
