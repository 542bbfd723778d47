# Layout and congestion pictures from the dump of picture.tcl

import sys

import klayout.db as db
import klayout.lay as lay

GROUP_COLOURS = {
    "macro": 0x808080,
    "lane_0": 0x2060ff,
    "lane_1": 0x20c060,
    "channel": 0xffa000,
    "feed": 0x000000,
    "staging": 0xe03030,
    "control": 0xb040e0,
    "other": 0x40c0c0,
    "tap": 0x303030,
    "spare": 0xff00ff,
}

TRACK_PITCH = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
GCELL = 1.08


def read_dump(path):
    boxes = {}
    usage = {}
    with open(path) as dump:
        for line in dump:
            fields = line.split()
            if fields[0] == "usage":
                layer, x, y, count = fields[1], int(fields[2]), int(fields[3]), int(fields[4])
                usage.setdefault(layer, {})[(x, y)] = count
            else:
                boxes.setdefault(fields[0], []).append([float(value) for value in fields[1:5]])
    return boxes, usage


def new_view(boxes):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    view = lay.LayoutView()
    view.set_config("grid-visible", "false")
    return layout, top, view


def add_layer(layout, top, view, name, colour, rectangles, fill=True):
    number = len(layout.layer_infos()) + 1
    index = layout.layer(number, 0, name)
    for x0, y0, x1, y1 in rectangles:
        top.shapes(index).insert(db.DBox(x0, y0, x1, y1))
    return number, colour, fill


def finish(layout, view, layers, path, width):
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.clear_layers()
    for number, colour, fill in layers:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if fill else 1
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(path, width, width // 2 + 20)
    print(f"picture: wrote {path}")


def layout_picture(boxes, path):
    layout, top, view = new_view(boxes)
    layers = [add_layer(layout, top, view, "die", 0x000000, boxes["die"], fill=False)]
    for group in ("tap", "other", "control", "staging", "channel", "lane_0", "lane_1", "feed", "macro", "spare"):
        if group in boxes:
            layers.append(add_layer(layout, top, view, group, GROUP_COLOURS[group], boxes[group]))
    finish(layout, view, layers, path, 1000)


def congestion_picture(boxes, usage, layer, path):
    capacity = GCELL / TRACK_PITCH[layer]
    bands = [(0.0, 0.5, 0xd0f0d0), (0.5, 0.75, 0xf0e060), (0.75, 0.9, 0xf09030), (0.9, 100.0, 0xe02020)]
    layout, top, view = new_view(boxes)
    layers = [add_layer(layout, top, view, "die", 0x000000, boxes["die"], fill=False)]
    for low, high, colour in bands:
        cells = [
            [x * GCELL, y * GCELL, (x + 1) * GCELL, (y + 1) * GCELL]
            for (x, y), count in usage.get(layer, {}).items()
            if low <= count / capacity < high
        ]
        layers.append(add_layer(layout, top, view, f"{low}", colour, cells))
    layers.append(add_layer(layout, top, view, "macro", 0x000000, boxes["macro"], fill=False))
    finish(layout, view, layers, path, 1000)


def field_crossing(boxes, usage, layer):
    """Nets that cross the middle of the macro field on one layer, against its tracks."""
    macros = boxes["macro"]
    west = min(box[0] for box in macros)
    east = max(box[2] for box in macros)
    south = min(box[1] for box in macros)
    north = max(box[3] for box in macros)
    column = int((west + east) / 2 / GCELL)
    rows = range(int(south / GCELL), int(north / GCELL))
    nets = sum(usage.get(layer, {}).get((column, row), 0) for row in rows)
    tracks = (north - south) / TRACK_PITCH[layer]
    print(f"picture: {nets} nets cross the middle of the field on {layer}, {tracks:.0f} tracks")


def main():
    dump, layout_path = sys.argv[1], sys.argv[2]
    boxes, usage = read_dump(dump)
    layout_picture(boxes, layout_path)
    if len(sys.argv) > 3 and usage:
        congestion_picture(boxes, usage, "M6", sys.argv[3])
        field_crossing(boxes, usage, "M6")


if __name__ == "__main__":
    main()
