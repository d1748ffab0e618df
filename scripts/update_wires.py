#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

UPDATE_LAYER = (1000, 0)
CREDIT_LAYER = (1001, 0)
MARK_WIDTH_UM = 1.2


def fail(message):
    print(f"FAIL update-wires: {message}")
    sys.exit(1)


# DEF NETS
# The update nets run from the update register's outputs, and from the relays' outputs, through the
# buffers that repair put in, to the partitions' update pins. The credit nets run from each
# partition's upd_credit pin to the next register.
BUFFER = re.compile(r"(BUF|INV|HB)")


def update_nets(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not units or not components or not section:
        fail(f"{path} has no units, COMPONENTS or NETS section")
    scale = 1.0 / int(units.group(1))
    masters = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components.group(1), re.M))

    nets, routes, driven = {}, {}, {}
    for block in section.group(1).split(";"):
        block = block.strip()
        if not block.startswith("-"):
            continue
        head, _, routing = block.partition("+ ROUTED")
        name = head.split()[1]
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        nets[name] = pins
        routes[name] = routing
        for inst, pin in pins:
            if pin in ("Y", "Q", "QN") or pin.startswith("upd_credit"):
                driven[(inst, pin)] = name

    def follow(seeds):
        found, todo = set(), list(seeds)
        while todo:
            name = todo.pop()
            if name in found:
                continue
            found.add(name)
            for inst, pin in nets[name]:
                if pin == "A" and BUFFER.match(masters.get(inst, "")) and (inst, "Y") in driven:
                    todo.append(driven[(inst, "Y")])
        return found

    update_seeds = [name for (inst, pin), name in driven.items()
                    if pin in ("Q", "QN") and ("u_sequencer.update_" in inst or "u_update_relay" in inst)]
    credit_seeds = [name for (inst, pin), name in driven.items() if re.fullmatch(r"u_bank\d", inst)]
    update, credit = {}, {}
    for target, seeds in ((update, update_seeds), (credit, credit_seeds)):
        for name in follow(seeds):
            segments = route_segments(routes[name], scale)
            if not segments:
                fail(f"net {name} has no routed segment")
            target[name] = segments
    return update, credit


def route_segments(routing, scale):
    segments = []
    for piece in re.split(r"\bNEW\b", routing):
        points = []
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", piece):
            last = points[-1] if points else (None, None)
            px = last[0] if x == "*" else int(x) * scale
            py = last[1] if y == "*" else int(y) * scale
            points.append((px, py))
        segments.extend(zip(points, points[1:]))
    return segments


# PICTURE
def mark(layout, cell, layer_pair, nets):
    layer = layout.layer(*layer_pair)
    half = MARK_WIDTH_UM / 2
    count = 0
    for segments in nets.values():
        for (x0, y0), (x1, y1) in segments:
            box = db.DBox(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
            cell.shapes(layer).insert(box)
            count += 1
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=3000)
    options = parser.parse_args()

    update, credit = update_nets(options.def_file)
    if not update or not credit:
        fail(f"found {len(update)} update nets and {len(credit)} credit nets")

    view = lay.LayoutView()
    view.load_layout(options.gds, True)
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    shapes = mark(layout, top, UPDATE_LAYER, update) + mark(layout, top, CREDIT_LAYER, credit)
    view.add_missing_layers()
    for layer in view.each_layer():
        source = (layer.source_layer, layer.source_datatype)
        if source == UPDATE_LAYER or source == CREDIT_LAYER:
            layer.fill_color = 0xff2020 if source == UPDATE_LAYER else 0x20c0ff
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
    print(f"PASS update-wires: {len(update)} update nets and {len(credit)} credit nets, {shapes} segments, "
          f"written to {options.out}")


if __name__ == "__main__":
    main()
