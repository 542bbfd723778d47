"""Where the sign-off's DRC markers lie, rule by rule."""

import argparse
import collections
import glob
import math
import os
import re
import sys

import klayout.db  # noqa: F401  binds the geometry types that klayout.rdb returns
import klayout.rdb

CLASSES = ["standard cells", "fill", "macro edge", "die edge", "power grid", "signal routing"]
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
BUCKET_UM = 2.0


def fail(message):
    print(f"drc_markers: FAIL, {message}")
    sys.exit(1)


def read_markers(path):
    markers = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                box = tuple(float(value) for value in fields[1:])
            except ValueError:
                box = ()
            if len(box) != 4:
                fail(f"{path} line {number} is not 'RULE x1 y1 x2 y2': {line.strip()}")
            markers.append((fields[0], box))
    if not markers:
        fail(f"{path} holds no markers")
    return markers


def read_rule_descriptions(paths):
    """Return each rule's description and item count over all windows."""
    descriptions = {}
    counts = collections.Counter()
    for path in paths:
        report = klayout.rdb.ReportDatabase("")
        try:
            report.load(path)
        except Exception as error:
            fail(f"cannot read {path}: {error}")
        names = {}
        for category in report.each_category():
            # Some rules carry a blank name and give it only in the
            # description; others carry the whole description as their name,
            # with the rule's name written twice ahead of the colon
            text = category.name().strip()
            if " : " in text:
                name, description = text.split(" : ", 1)
                name = name.strip()
                half = len(name) // 2
                if len(name) % 2 == 0 and name[:half] == name[half:]:
                    name = name[:half]
            else:
                name = text or category.description.split(":")[0].strip()
                description = category.description.split(":", 1)[-1]
            names[category.rdb_id()] = name
            descriptions[name] = description.strip()
        for item in report.each_item():
            counts[names[item.category_id()]] += 1
    return descriptions, counts


def read_lef_sizes(paths):
    """Return the size and class of every LEF macro, in um."""
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as source:
            for line in source:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    macro = fields[1]
                    sizes[macro] = [0.0, 0.0, ""]
                elif macro and fields[:1] == ["SIZE"] and len(fields) >= 4:
                    sizes[macro][0] = float(fields[1])
                    sizes[macro][1] = float(fields[3])
                elif macro and fields[:1] == ["CLASS"]:
                    sizes[macro][2] = fields[1]
                elif macro and fields[:2] == ["END", macro]:
                    macro = None
    return sizes


def def_sections(path):
    """Return the DEF's units, die box and the statements of its sections."""
    with open(path) as source:
        text = source.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        fail(f"{path} has no UNITS or rectangular DIEAREA")
    sections = {}
    for name in ("VIAS", "COMPONENTS", "SPECIALNETS"):
        found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        if not found:
            fail(f"{path} has no {name} section")
        sections[name] = [statement.strip() for statement in found.group(1).split(";") if statement.strip()]
    scale = float(units.group(1))
    die_box = tuple(int(value) / scale for value in die.groups())
    return scale, die_box, sections


def read_vias(statements, scale):
    """Return each DEF via as a list of (layer, box) relative to its origin, in um."""
    vias = {}
    for statement in statements:
        fields = statement.replace("(", " ").replace(")", " ").split()
        if fields[0] != "-":
            fail(f"unreadable via definition: {statement[:60]}")
        name = fields[1]
        shapes = []
        if "VIARULE" in fields:
            def numbers(keyword, count):
                at = fields.index(keyword)
                return [int(value) / scale for value in fields[at + 1:at + 1 + count]]
            cut_x, cut_y = numbers("CUTSIZE", 2)
            space_x, space_y = numbers("CUTSPACING", 2)
            bottom_x, bottom_y, top_x, top_y = numbers("ENCLOSURE", 4)
            rows, columns = (int(value) for value in fields[fields.index("ROWCOL") + 1:fields.index("ROWCOL") + 3])
            at = fields.index("LAYERS")
            bottom, cut, top = fields[at + 1:at + 4]
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            shapes.append((cut, (-half_x, -half_y, half_x, half_y)))
            shapes.append((bottom, (-half_x - bottom_x, -half_y - bottom_y, half_x + bottom_x, half_y + bottom_y)))
            shapes.append((top, (-half_x - top_x, -half_y - top_y, half_x + top_x, half_y + top_y)))
        else:
            for match in re.finditer(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                layer = match.group(1)
                x1, y1, x2, y2 = (int(value) / scale for value in match.groups()[1:])
                shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        if not shapes:
            fail(f"via {name} has no shapes")
        vias[name] = shapes
    return vias


def read_supply_shapes(statements, vias, scale):
    """Return every wire and via of the supply nets as (layer, box) in um."""
    shapes = []
    for statement in statements:
        for segment in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
            segment = segment.split("+ USE")[0]
            fields = segment.split()
            layer, width = fields[0], int(fields[1]) / scale
            points = []
            position = 2
            while position < len(fields):
                field = fields[position]
                if field == "(":
                    x = fields[position + 1]
                    y = fields[position + 2]
                    last = points[-1] if points else (0.0, 0.0)
                    points.append((last[0] if x == "*" else int(x) / scale, last[1] if y == "*" else int(y) / scale))
                    position = fields.index(")", position) + 1
                    continue
                if field in vias:
                    centre_x, centre_y = points[-1]
                    for via_layer, (x1, y1, x2, y2) in vias[field]:
                        shapes.append((via_layer, (centre_x + x1, centre_y + y1, centre_x + x2, centre_y + y2)))
                elif field == "DO":
                    fail(f"via arrays (DO) in the supply nets are not read: {segment[:60]}")
                elif field not in ("+", "SHAPE", "STRIPE", "FOLLOWPIN", "DRCFILL", "RING", "COREWIRE",
                                   "BLOCKWIRE", "IOWIRE", "PADRING", "BLOCKRING", "FILLWIRE", "FILLWIREOPC",
                                   "BLOCKAGEWIRE") and not field.isdigit():
                    fail(f"unread word '{field}' in the supply nets: {segment[:60]}")
                position += 1
            half = width / 2
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                shapes.append((layer, (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)))
    return shapes


def read_components(statements, sizes, scale):
    """Return the standard cells as (name, master, box) and the macros as boxes, in um."""
    cells = []
    macros = []
    for statement in statements:
        fields = statement.replace("(", " ").replace(")", " ").split()
        if fields[0] != "-":
            fail(f"unreadable component: {statement[:60]}")
        name, master = fields[1], fields[2]
        if master not in sizes:
            fail(f"no LEF size for {master} ({name})")
        placed = [at for at, field in enumerate(fields) if field in ("PLACED", "FIXED", "COVER")]
        if not placed:
            fail(f"{name} is not placed")
        at = placed[0]
        x, y, orientation = int(fields[at + 1]) / scale, int(fields[at + 2]) / scale, fields[at + 3]
        width, height, macro_class = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + width, y + height)
        if macro_class == "BLOCK":
            macros.append(box)
        else:
            cells.append((name, master, box))
    return cells, macros


def bucket_keys(box):
    for column in range(int(math.floor(box[0] / BUCKET_UM)), int(math.floor(box[2] / BUCKET_UM)) + 1):
        for row in range(int(math.floor(box[1] / BUCKET_UM)), int(math.floor(box[3] / BUCKET_UM)) + 1):
            yield column, row


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def rule_layers(rule):
    """Return the layers a rule's markers sit on, or None for a cell layer."""
    found = re.match(r"^(M|V)(\d+)\b", rule)
    if not found:
        return None
    kind, level = found.group(1), int(found.group(2))
    if (kind, level) in (("M", 1), ("V", 0)):
        return None
    if kind == "M":
        return {f"M{level}"}
    return {f"V{level}", f"M{level}", f"M{level + 1}"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--drc", required=True, help="the sign-off's drc folder")
    parser.add_argument("--def", dest="def_file", required=True, help="the final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and macros")
    parser.add_argument("--margin", type=float, default=1.0, help="distance from an edge, um")
    arguments = parser.parse_args()

    # Read the markers and the rules
    violations = os.path.join(arguments.drc, "violations.txt")
    reports = sorted(glob.glob(os.path.join(arguments.drc, "*.lyrdb")))
    if not os.path.isfile(violations):
        fail(f"no {violations}")
    if not reports:
        fail(f"no *.lyrdb in {arguments.drc}")
    markers = read_markers(violations)
    descriptions, window_counts = read_rule_descriptions(reports)
    print(f"drc_markers: {len(markers)} markers in {violations}, {len(reports)} window reports")
    for rule in sorted({rule for rule, box in markers}):
        if rule not in descriptions:
            fail(f"rule {rule} of {violations} is in no window report")

    # Read the layout
    for path in [arguments.def_file] + arguments.lef:
        if not os.path.isfile(path):
            fail(f"no {path}")
    sizes = read_lef_sizes(arguments.lef)
    scale, die, sections = def_sections(arguments.def_file)
    vias = read_vias(sections["VIAS"], scale)
    supply = read_supply_shapes(sections["SPECIALNETS"], vias, scale)
    cells, macros = read_components(sections["COMPONENTS"], sizes, scale)
    if not macros or not supply:
        fail(f"{arguments.def_file} has {len(macros)} macros and {len(supply)} supply shapes")
    print(f"drc_markers: {len(cells)} cells, {len(macros)} macros, {len(supply)} supply shapes in {arguments.def_file}")

    # Index the cells and the supply shapes
    cell_index = collections.defaultdict(list)
    for name, master, box in cells:
        for key in bucket_keys(box):
            cell_index[key].append((bool(PHYSICAL_ONLY.match(master)), box))
    supply_index = collections.defaultdict(list)
    for layer, box in supply:
        for key in bucket_keys(box):
            supply_index[key].append((layer, box))

    # Place each marker
    margin = arguments.margin
    table = collections.defaultdict(collections.Counter)
    for rule, (x1, y1, x2, y2) in markers:
        box = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        near_macro = any(
            overlaps(box, (m[0] - margin, m[1] - margin, m[2] + margin, m[3] + margin))
            and not (m[0] + margin <= box[0] and box[2] <= m[2] - margin
                     and m[1] + margin <= box[1] and box[3] <= m[3] - margin)
            for m in macros)
        layers = rule_layers(rule)
        if near_macro:
            place = "macro edge"
        elif (box[0] < die[0] + margin or box[2] > die[2] - margin
              or box[1] < die[1] + margin or box[3] > die[3] - margin):
            place = "die edge"
        elif layers is None:
            key = (int(math.floor(centre[0] / BUCKET_UM)), int(math.floor(centre[1] / BUCKET_UM)))
            under = [physical for physical, cell in cell_index[key]
                     if cell[0] <= centre[0] <= cell[2] and cell[1] <= centre[1] <= cell[3]]
            if not under:
                fail(f"{rule} marker at ({centre[0]:.3f}, {centre[1]:.3f}) lies in no cell")
            place = "fill" if all(under) else "standard cells"
        else:
            on_supply = any(layer in layers and overlaps(box, shape)
                            for key in bucket_keys(box) for layer, shape in supply_index[key])
            place = "power grid" if on_supply else "signal routing"
        table[rule][place] += 1

    # Print the table
    width = max(len(rule) for rule in table)
    header = f"{'rule':<{width}} {'markers':>8} " + " ".join(f"{name:>14}" for name in CLASSES)
    print()
    print(header)
    totals = collections.Counter()
    for rule in sorted(table):
        row = table[rule]
        totals.update(row)
        print(f"{rule:<{width}} {sum(row.values()):>8} " + " ".join(f"{row[name]:>14}" for name in CLASSES))
    print(f"{'all':<{width}} {sum(totals.values()):>8} " + " ".join(f"{totals[name]:>14}" for name in CLASSES))

    # Print what each rule asks
    print()
    for rule in sorted(table):
        print(f"{rule:<{width}} {window_counts[rule]:>6} window items  {descriptions[rule]}")
    print()
    print(f"drc_markers: {sum(totals.values())} markers in {len(table)} rules placed")


if __name__ == "__main__":
    main()
