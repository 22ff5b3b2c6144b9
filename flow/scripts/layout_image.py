import argparse

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description="Writes a PNG of a GDS, or of a DEF with its LEFs.")
    parser.add_argument("layout", help="GDS or DEF file")
    parser.add_argument("image", help="PNG to write")
    parser.add_argument("--lef", action="append", default=[], help="LEF read with a DEF, technology first")
    parser.add_argument("--layers", help="KLayout layer properties (.lyp)")
    parser.add_argument("--width", type=int, default=1000, help="image width in pixels")
    parser.add_argument("--hide", action="append", default=[], help="layer to leave out, by name (M9)")
    parser.add_argument("--only", action="append", default=[], help="layer to show, all others left out")
    parser.add_argument("--color", action="append", default=[], help="solid fill for a layer, as NAME=#rrggbb")
    parser.add_argument("--frame", action="append", default=[], help="outline only for a layer, as NAME=#rrggbb")
    arguments = parser.parse_args()

    # LOAD
    options = db.LoadLayoutOptions()
    if arguments.layout.endswith(".def"):
        config = options.lefdef_config
        config.lef_files = arguments.lef
        config.read_lef_with_def = False
        config.macro_resolution_mode = 1
        config.produce_cell_outlines = True
        config.cell_outline_layer = "CELLS (200/0)"
        config.outline_layer = "DIE (201/0)"
        options.lefdef_config = config

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.load_layout(arguments.layout, options, True)
    if arguments.layers:
        view.load_layer_props(arguments.layers)

    # LAYER STYLES
    # Layers are told by the name in the layer properties or by their source.
    colors = dict(entry.split("=") for entry in arguments.color)
    frames = dict(entry.split("=") for entry in arguments.frame)
    for layer in view.each_layer():
        source = layer.source.split("@")[0]
        names = {layer.name, source, source.split(" ")[0]}
        if names & set(arguments.hide) or (arguments.only and not names & set(arguments.only)):
            layer.visible = False
        for name in names & set(colors):
            color = int(colors[name].lstrip("#"), 16)
            layer.fill_color = color
            layer.frame_color = color
            layer.dither_pattern = 0
        for name in names & set(frames):
            layer.frame_color = int(frames[name].lstrip("#"), 16)
            layer.dither_pattern = 1

    view.max_hier()
    view.zoom_fit()

    # IMAGE
    # The height follows the die's aspect ratio.
    box = view.active_cellview().cell.dbbox()
    height = max(1, round(arguments.width * box.height() / box.width()))
    view.save_image_with_options(arguments.image, arguments.width, height, 0, 0, 0, box, False)


if __name__ == "__main__":
    main()
