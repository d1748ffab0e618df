#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

SPARE_LAYER = (1002, 0)
USED_LAYER = (1003, 0)
MARK_UM = 3.0


def fail(message):
    print(f"FAIL spares-picture: {message}")
    sys.exit(1)


# SPARE PLACES
# The spare cells of a group stand within a few microns of each other, which is less than a pixel
# of a whole-level picture, so each spare is marked by a square of a few microns over its place.
def spare_places(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not components:
        fail(f"{path} has no units or COMPONENTS section")
    scale = 1.0 / int(units.group(1))
    places = {}
    pattern = r"^\s*-\s+(spare_\S+)\s+\S+.*?\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
    for name, x, y in re.findall(pattern, components.group(1), re.M):
        places[name] = (int(x) * scale, int(y) * scale)
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--used", default="", help="spares that an ECO took, drawn in a colour of their own")
    parser.add_argument("--width", type=int, default=3000)
    options = parser.parse_args()

    places = spare_places(options.def_file)
    if not places:
        fail(f"no spare cell in {options.def_file}")
    used = set()
    if options.used:
        used = {line.split()[0] for line in open(options.used) if line.strip()}
        missing = used - set(places)
        if missing:
            fail(f"{len(missing)} used spares are not in the layout, such as {sorted(missing)[0]}")

    view = lay.LayoutView()
    view.load_layout(options.gds, True)
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    spare_layer = layout.layer(*SPARE_LAYER)
    used_layer = layout.layer(*USED_LAYER)
    half = MARK_UM / 2
    for name, (x, y) in places.items():
        box = db.DBox(x - half, y - half, x + half, y + half)
        top.shapes(used_layer if name in used else spare_layer).insert(box)
    view.add_missing_layers()
    for layer in view.each_layer():
        source = (layer.source_layer, layer.source_datatype)
        if source in (SPARE_LAYER, USED_LAYER):
            layer.fill_color = 0x00e000 if source == SPARE_LAYER else 0xff00ff
            layer.frame_color = layer.fill_color
            layer.dither_pattern = 0
        else:
            layer.fill_color = 0x909090
            layer.frame_color = 0x707070
            layer.dither_pattern = 1
    view.max_hier()
    view.zoom_fit()
    box = top.dbbox()
    height = int(options.width * box.height() / box.width()) + 40
    view.save_image(options.out, options.width, height)
    print(f"PASS spares-picture: {len(places)} spares, {len(used)} used, written to {options.out}")


if __name__ == "__main__":
    main()
