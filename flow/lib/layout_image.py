# ============================================================================
# layout_image.py : PNG picture of a placed DEF
# ============================================================================
"""Usage: python layout_image.py DEF PNG LEF... [--width PIXELS]

Run with the Python that carries the klayout module. The DEF is read with the
given LEFs (technology first).
"""

import os
import sys

import klayout.db as db
import klayout.lay as lay


def main(arguments):
    width = 1600
    if "--width" in arguments:
        index = arguments.index("--width")
        width = int(arguments[index + 1])
        del arguments[index:index + 2]
    if len(arguments) < 3:
        sys.exit(__doc__)
    def_file, png_file, lef_files = arguments[0], arguments[1], arguments[2:]

    # LEF/DEF reader
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(lef) for lef in lef_files]
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_placement_blockages = True
    config.macro_resolution_mode = 1

    # Picture
    # Cell outlines in grey, macros (their M4 obstruction) in blue, the M7
    # supply straps in light green and the pins in red; other layers hidden.
    styles = {
        "OUTLINE": (0xc8c8c8, 0x808080, 1),
        "M4.OBS": (0x6080d0, 0x203070, 0),
        "M7": (0x60b060, 0x60b060, 2),
        "M4.PIN": (0xe02020, 0xe02020, 0),
    }
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("inst-visible", "false")
    view.load_layout(def_file, options, True)
    layout = view.active_cellview().layout()
    layer = view.begin_layers()
    while not layer.at_end():
        node = layer.current()
        name = layout.get_info(node.layer_index()).name if node.layer_index() >= 0 else ""
        style = styles.get(name)
        node.visible = style is not None
        if style:
            node.fill_color, node.frame_color, node.dither_pattern = style
        layer.next()
    view.max_hier()
    box = view.active_cellview().cell.dbbox()
    view.zoom_box(box)
    height = int(width * box.height() / box.width())
    view.save_image(png_file, width, height)
    print(f"layout picture written to {png_file} ({width} x {height})")


if __name__ == "__main__":
    main(sys.argv[1:])
