import argparse
import os
import re
import tempfile

import klayout.db as db
import klayout.lay as lay

# GDS numbers of the routing and via layers (platform layer map)
METALS = {"M1": 19, "V1": 21, "M2": 20, "V2": 25, "M3": 30, "V3": 35, "M4": 40, "V4": 45,
          "M5": 50, "V5": 55, "M6": 60, "V6": 65, "M7": 70}


def flat_region(layout, number):
    index = layout.find_layer(number, 0)
    if index is None:
        return db.Region()
    return db.Region(layout.top_cell().begin_shapes_rec(index))


def main():
    parser = argparse.ArgumentParser(description="Draws the metal that differs between two GDS files over the block's outline and macros.")
    parser.add_argument("before", help="GDS before the change")
    parser.add_argument("after", help="GDS after the change")
    parser.add_argument("image", help="PNG to write")
    parser.add_argument("--width", type=int, default=1000, help="image width in pixels")
    parser.add_argument("--grow", type=float, default=0.4, help="growth of each changed shape in um, so that it shows")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a macro, whose GDS cell is empty")
    arguments = parser.parse_args()

    before = db.Layout()
    before.read(arguments.before)
    after = db.Layout()
    after.read(arguments.after)
    dbu = before.dbu

    # CONTEXT
    picture = db.Layout()
    picture.dbu = dbu
    top = picture.create_cell("change")
    die_layer = picture.layer(1, 0)
    macro_layer = picture.layer(2, 0)
    change_layer = picture.layer(3, 0)
    top.shapes(die_layer).insert(before.top_cell().bbox())
    sizes = {}
    for path in arguments.lef:
        with open(path) as lef:
            text = lef.read()
        name = re.search(r"^MACRO\s+(\S+)", text, re.M).group(1)
        width, height = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", text, re.M).groups()
        sizes[name] = db.Box(0, 0, int(round(float(width) / dbu)), int(round(float(height) / dbu)))
    for instance in before.top_cell().each_inst():
        if instance.cell.name in sizes:
            top.shapes(macro_layer).insert(sizes[instance.cell.name].transformed(instance.cplx_trans))

    # CHANGED METAL
    changed = db.Region()
    counts = {}
    for name, number in METALS.items():
        difference = flat_region(before, number) ^ flat_region(after, number)
        counts[name] = difference.count()
        changed += difference
    grow = int(round(arguments.grow / dbu))
    top.shapes(change_layer).insert(changed.sized(grow).merged())
    if len(sizes) != len(arguments.lef) or top.shapes(macro_layer).is_empty() and sizes:
        raise SystemExit("a macro of the LEF files was not found in the GDS")
    if not changed.count():
        raise SystemExit("the two GDS files have the same metal, so there is nothing to draw")
    print("changed shapes by layer: " + ", ".join(f"{name} {count}" for name, count in counts.items() if count))

    # DRAW
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "change.gds")
        picture.write(path)
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.load_layout(path, True)
        styles = {(1, 0): (0x303030, 1), (2, 0): (0xb8c4d6, 0), (3, 0): (0xd02020, 0)}
        for layer in view.each_layer():
            key = (layer.source_layer, layer.source_datatype)
            if key in styles:
                color, dither = styles[key]
                layer.fill_color = color
                layer.frame_color = color
                layer.dither_pattern = dither
        view.max_hier()
        view.zoom_fit()
        box = before.top_cell().dbbox()
        height = int(arguments.width * box.height() / box.width())
        view.save_image(arguments.image, arguments.width, height)


if __name__ == "__main__":
    main()
