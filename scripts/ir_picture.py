# Drop map of the top from sign-off's cluster IR run, with the tiles and feed points
import os
import re
import sys

import numpy
import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from pictures import WIDTH, Picture  # noqa: E402

NETS = ("VDD", "VSS")
LEVELS = 10
BIN_PIXELS = 2
# viridis at ten even steps, low drop dark
PALETTE = [0x440154, 0x482878, 0x3E4989, 0x31688E, 0x26828E, 0x1F9E89, 0x35B779, 0x6ECE58, 0xB5DE2B, 0xFDE725]
STEPS = [0.1, 0.2, 0.25, 0.5, 1.0, 2.0, 2.5, 5.0, 10.0, 20.0, 25.0, 50.0]


def read_size(lef):
    """Name and size in um of the one macro of a LEF."""
    name = size = None
    for line in open(lef):
        fields = line.split()
        if fields[:1] == ["MACRO"]:
            if name is not None:
                sys.exit(f"{lef}: more than one macro")
            name = fields[1]
        elif fields[:1] == ["SIZE"] and name is not None and size is None:
            if len(fields) < 4 or fields[2] != "BY":
                sys.exit(f"{lef}: size line not understood: {line.strip()}")
            size = (float(fields[1]), float(fields[3]))
    if name is None or size is None:
        sys.exit(f"{lef}: no macro with a size")
    return name, size


def read_def(path, macro):
    """Database units, die and the placed instances of a macro. Reading
    stops at the end of the components."""
    units = die = None
    instances = {}
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    in_components = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            if len(numbers) != 4:
                sys.exit(f"{path}: die area not understood: {line.strip()}")
            die = numbers
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components and f" {macro} " in line:
            match = component.match(line)
            if not match or match.group(2) != macro:
                sys.exit(f"{path}: component line not understood: {line.strip()}")
            name, _, x, y, orient = match.groups()
            instances[name] = (int(x), int(y), orient)
    if units is None or die is None or not instances:
        sys.exit(f"{path}: no units, die area or placed {macro}")
    return units, die, instances


def read_settings(path, tiles):
    """Supply, feed points and the tiles' powers that sign-off's NET.tcl gives its IR run."""
    volts = sources = None
    watts = {}
    feed = re.compile(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]')
    for line in open(path):
        if line.startswith("set ::so::volts "):
            volts = float(line.split('"')[1])
        elif line.startswith("set ::so::sources "):
            sources = [(layer, *map(int, box)) for layer, *box in feed.findall(line)]
            if feed.sub("", line).split() != ["set", "::so::sources", "[list", "]"]:
                sys.exit(f"{path}: feed points not understood")
        elif line.startswith("set ::so::watts "):
            for tile in tiles:
                match = re.search(rf'"{re.escape(tile)}" "([^"]+)"', line)
                watts[tile] = float(match.group(1)) if match else 0.0
    if volts is None or not sources or len(watts) != len(tiles):
        sys.exit(f"{path}: no supply, feed points or powers")
    return volts, sources, watts


def read_map(path, net, supply, units):
    """Drop in mV at every instance pin of sign-off's NET.voltage.csv."""
    rows = []
    with open(path) as lines:
        header = lines.readline().rstrip("\r\n")
        if header != "Instance,Terminal,Layer,X location,Y location,Voltage":
            sys.exit(f"{path}: columns '{header}' not understood")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\r\n").split(",")
            try:
                if len(fields) != 6 or fields[1] != net:
                    raise ValueError
                x, y, voltage = float(fields[3]), float(fields[4]), float(fields[5])
            except ValueError:
                sys.exit(f"{path}:{number}: unparsed line '{line.strip()}'")
            drop = supply - voltage if net == "VDD" else voltage
            rows.append((fields[0], x * units, y * units, 1000 * drop))
    if not rows:
        sys.exit(f"{path}: no instances")
    return rows


def scale_step(largest):
    for step in STEPS:
        if step * LEVELS >= largest:
            return step
    sys.exit(f"a drop of {largest:.1f} mV is beyond the colour scale")


def main(run, ir, def_path, lef, image):
    macro, (width, height) = read_size(lef)
    units, die, placed = read_def(def_path, macro)
    tiles = sorted(placed)
    outlines = {}
    for name, (x, y, orient) in placed.items():
        if orient not in ("N", "FN", "S", "FS"):
            sys.exit(f"{def_path}: {name} is placed {orient}, which this picture does not draw")
        outlines[name] = db.Box(x, y, x + round(width * units), y + round(height * units))

    maps = {}
    feeds = {}
    powers = {}
    for net in NETS:
        supply, feeds[net], powers[net] = read_settings(os.path.join(ir, f"{net}.tcl"), tiles)
        maps[net] = (supply, read_map(os.path.join(ir, f"{net}.voltage.csv"), net, supply, units))
    largest = max(row[3] for _, rows in maps.values() for row in rows)
    step = scale_step(largest)

    # Panels: VDD above VSS, each with a title line above it, and the colour scale below.
    die_box = db.Box(*die)
    margin = die_box.width() // 80
    pixel = (die_box.width() + 2 * margin) / WIDTH
    title = round(30 * pixel)
    shift = die_box.height() + title + margin
    scale_height = round(70 * pixel)
    frame = db.Box(die_box.left - margin, die_box.bottom - scale_height, die_box.right + margin, die_box.top + shift + title)
    picture = Picture({"dbu": units, "level": "ppr_cluster_ir"}, frame)
    fills = [picture.add_layer(colour) for colour in PALETTE]
    tile_fill = picture.add_layer(0xFFFFFF)
    markers = [picture.add_layer(colour) for colour in PALETTE]
    lines = picture.add_layer(0x000000, hollow=True, above=True)
    feed_fill = picture.add_layer(0xFFFFFF, above=True)
    feed_frame = picture.add_layer(0x000000, hollow=True, above=True)

    size = BIN_PIXELS * picture.pixel
    for panel, net in enumerate(NETS):
        offset = shift if panel == 0 else 0
        supply, rows = maps[net]
        cells = [row for row in rows if row[0] not in outlines]
        if cells:
            x = numpy.array([row[1] for row in cells])
            y = numpy.array([row[2] for row in cells])
            drop = numpy.array([row[3] for row in cells])

            # Worst pin of each bin, one region per colour
            columns = numpy.floor((x - die_box.left) / size).astype(int)
            rows_index = numpy.floor((y - die_box.bottom) / size).astype(int)
            keys = columns * 1_000_000 + rows_index
            order = numpy.lexsort((drop, keys))
            last = numpy.append(keys[order][1:] != keys[order][:-1], True)
            regions = [db.Region() for _ in PALETTE]
            for key, value in zip(keys[order][last], drop[order][last]):
                column, row = divmod(int(key), 1_000_000)
                left = die_box.left + column * size
                bottom = die_box.bottom + row * size + offset
                level = min(int(value / step), LEVELS - 1)
                regions[level].insert(db.Box(int(left), int(bottom), int(left + size), int(bottom + size)))
            for layer, region in zip(fills, regions):
                picture.top.shapes(layer).insert(region.merged())

        picture.box(lines, die_box.moved(0, offset))
        for name, box in outlines.items():
            moved = box.moved(0, offset)
            picture.box(tile_fill, moved)
            picture.box(lines, moved)
            picture.text(name.upper(), moved.center().x, moved.center().y + moved.height() // 4, 16 * picture.pixel, centre=True)
        # A tile's own pin, at its reported place, as a marker of its colour.
        marker = 4 * picture.pixel
        for name, pin_x, pin_y, value in (row for row in rows if row[0] in outlines):
            level = min(int(value / step), LEVELS - 1)
            box = db.Box(int(pin_x - marker), int(pin_y + offset - marker), int(pin_x + marker), int(pin_y + offset + marker))
            picture.box(markers[level], box)
            picture.box(lines, box)
        half = 2 * picture.pixel
        for _, x0, y0, x1, y1 in feeds[net]:
            centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2 + offset
            box = db.Box(int(centre_x - half), int(centre_y - half), int(centre_x + half), int(centre_y + half))
            picture.box(feed_fill, box)
            picture.box(feed_frame, box)
        tile_mw = sorted({1000 * powers[net][tile] for tile in tiles})
        tile_text = f"{tile_mw[0]:.2f} MW" if len(tile_mw) == 1 else f"{tile_mw[0]:.2f} TO {tile_mw[-1]:.2f} MW"
        worst = max(row[3] for row in rows)
        picture.text(f"{net} DROP, RUN {run}: WORST {worst:.1f} MV OF {supply:.2f} V, EACH TILE DRAWING {tile_text}",
                     die_box.left, die_box.top + offset + 8 * picture.pixel, 14 * picture.pixel)

    # Colour scale
    bar = die_box.width() * 0.45 / LEVELS
    top = die_box.bottom - 14 * picture.pixel
    for level in range(LEVELS):
        left = die_box.left + level * bar
        picture.box(fills[level], db.Box(int(left), int(top - 18 * picture.pixel), int(left + bar), int(top)))
        if level % 2 == 0:
            picture.text(f"{level * step:g}", left, top - 36 * picture.pixel, 12 * picture.pixel)
    picture.text(f"{LEVELS * step:g} MV", die_box.left + LEVELS * bar, top - 36 * picture.pixel, 12 * picture.pixel)
    notes = die_box.left + LEVELS * bar + 70 * picture.pixel
    picture.text("COLOUR: WORST PIN IN A BIN, OR A TILE PIN", notes, top - 14 * picture.pixel, 12 * picture.pixel)
    picture.text("WHITE: FEED POINTS UNDER THE BUMPS", notes, top - 36 * picture.pixel, 12 * picture.pixel)
    os.makedirs(os.path.dirname(image) or ".", exist_ok=True)
    picture.save(image)
    print(f"{image}: run {run}, worst {largest:.2f} mV, scale {step:g} mV a colour")


if __name__ == "__main__":
    if len(sys.argv) != 6 or not sys.argv[1]:
        sys.exit("usage: ir_picture.py RUN CLUSTER_IR CLUSTER_DEF TILE_LEF IMAGE")
    main(*sys.argv[1:])
