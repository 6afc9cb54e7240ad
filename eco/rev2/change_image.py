# ============================================================================
# change_image.py : the changed region before and after revision 2
# ============================================================================
"""Usage: python change_image.py RELEASE_DEF REV2_DEF BOXES PNG LEF... [--crop-um SIZE] [--width PIXELS]

Run with the Python that carries the klayout module. Draws the same square of
the release's and of revision 2's final layout side by side, centred where
the new cells (BOXES, from new_cells.tcl) lie thickest, with cells as grey
frames and, on the right, the new cells filled red.
"""

import os
import sys

import klayout.db as db
import klayout.lay as lay

BACKGROUND = 0xffffffff
NEW = 0xffd02020


def option(arguments, name, default, kind):
    if name in arguments:
        index = arguments.index(name)
        value = kind(arguments[index + 1])
        del arguments[index:index + 2]
        return value
    return default


def render(def_file, lef_files, box, width):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(lef) for lef in lef_files]
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.macro_resolution_mode = 1
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(def_file, options, True)
    layout = view.active_cellview().layout()
    layer = view.begin_layers()
    while not layer.at_end():
        node = layer.current()
        name = layout.get_info(node.layer_index()).name if node.layer_index() >= 0 else ""
        node.visible = name in ("OUTLINE", "M4.OBS")
        if node.visible:
            node.fill_color, node.frame_color, node.dither_pattern = (
                (0x909090, 0x707070, 1) if name == "OUTLINE" else (0x6080d0, 0x203070, 0))
        layer.next()
    view.max_hier()
    view.zoom_box(box)
    return view.get_pixels_with_options(width, width, 1, 1, 0, box)


def main(arguments):
    crop_um = option(arguments, "--crop-um", 30.0, float)
    width = option(arguments, "--width", 640, int)
    if len(arguments) < 5:
        sys.exit(__doc__)
    release_def, rev2_def, boxes_file, png_file, lef_files = (arguments[0], arguments[1], arguments[2],
                                                             arguments[3], arguments[4:])
    boxes = []
    with open(boxes_file) as handle:
        for line in handle:
            fields = line.split()
            boxes.append(db.DBox(*[float(value) for value in fields[1:5]]))
    if not boxes:
        sys.exit(f"change_image: no new cell in {boxes_file}")

    # The square that holds the most new cells, on a grid of half squares
    best, best_count = None, -1
    step = crop_um / 2
    xs = [box.center().x for box in boxes]
    ys = [box.center().y for box in boxes]
    x = min(xs)
    while x <= max(xs):
        y = min(ys)
        while y <= max(ys):
            square = db.DBox(x, y, x + crop_um, y + crop_um)
            count = sum(1 for box in boxes if square.contains(box.center()))
            if count > best_count:
                best, best_count = square, count
            y += step
        x += step

    left = render(release_def, lef_files, best, width)
    right = render(rev2_def, lef_files, best, width)
    scale = width / crop_um
    for box in boxes:
        if not best.contains(box.center()):
            continue
        x0 = int((box.left - best.left) * scale)
        x1 = int((box.right - best.left) * scale)
        y0 = int((best.top - box.top) * scale)
        y1 = int((best.top - box.bottom) * scale)
        for y in range(max(y0, 0), min(y1 + 1, width)):
            for x in range(max(x0, 0), min(x1 + 1, width)):
                right.set_pixel(x, y, NEW)
    gap = 12
    picture = lay.PixelBuffer(2 * width + gap, width)
    picture.fill(BACKGROUND)
    for y in range(width):
        for x in range(width):
            picture.set_pixel(x, y, left.pixel(x, y))
            picture.set_pixel(width + gap + x, y, right.pixel(x, y))
    picture.write_png(png_file)
    print(f"change_image: {png_file}, {crop_um:g} um square at ({best.left:.1f}, {best.bottom:.1f}) um, "
          f"{best_count} of {len(boxes)} new cells in it")


if __name__ == "__main__":
    main(sys.argv[1:])
