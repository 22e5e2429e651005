import argparse

import klayout.db as db

# FILL RULES
# Layer, then tile size and pitch of each pass and the space to other shapes, in um.
# Tiles are square, within the kit's filler widths of 1 to 5 um. Metal tiles keep 0.6 um
# to drawn metal and to each other, above the kit's 0.42 um. Later passes put smaller
# tiles into the gaps between wires that the first leaves, which lifts the routed layers
# over the 35% global minimum. Metal2 and Metal3 keep 0.5 um: the cells' pin stubs leave
# Metal2 the least room, and at 0.6 um one window of 800 um stayed under the 25% local
# minimum on each of them (Metal3 in layout run L10).
METALS = [
    ("Metal1", 8, [(2.5, 3.1), (1.2, 1.8), (1.0, 1.6)], 0.6),
    ("Metal2", 10, [(2.5, 3.0), (1.2, 1.7), (1.0, 1.5)], 0.5),
    ("Metal3", 30, [(2.5, 3.1), (1.2, 1.8), (1.0, 1.6)], 0.5),
    ("Metal4", 50, [(2.5, 3.1), (1.2, 1.8), (1.0, 1.6)], 0.6),
    ("Metal5", 67, [(2.5, 3.1), (1.2, 1.8), (1.0, 1.6)], 0.6),
    ("TopMetal1", 126, [(6.0, 9.0)], 3.0),
    ("TopMetal2", 134, [(6.0, 9.0)], 3.0),
]
FILL_DATATYPE = 22

# Activ fill never lies over a cell, and keeps 1.1 um from every cell outline, which
# holds all active, gate poly, contacts and n-well of the layout.
ACTIV = (1, 3.4, 5.0)
CELL_KEEPOUT = 1.1

# Metal1 to Metal4 are left alone over the macros, whose own metal fills them. The cells'
# own Metal1 lies inside their outlines, which stand in for it.
MACRO_LAYERS = {8, 10, 30, 50}
OUTLINE_LAYERS = {8}


def um(layout, value):
    return int(round(value / layout.dbu))


def shapes_of(layout, top, layer_number, flat=True):
    region = db.Region()
    region.merged_semantics = False
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == layer_number and info.datatype != FILL_DATATYPE:
            if flat:
                region.insert(top.begin_shapes_rec(index))
            else:
                region.insert(top.shapes(index))
    return region


# A tile is placed where no shape comes within the space of it: the shapes, grown by
# the space, are rasterized on pixels of the tile's own size and place. Pixels can't be
# larger than their pitch, so the space goes on the shapes and not on the pixels.
def fill(layout, top, area, blocking, layer_number, size, pitch, space):
    step = um(layout, pitch)
    width = um(layout, size)
    columns = (area.width() - width) // step + 1
    rows = (area.height() - width) // step + 1
    keepout = blocking.sized(um(layout, space))
    covered = keepout.rasterize(db.Point(area.left, area.bottom), db.Vector(step, step),
                                db.Vector(width, width), columns, rows)
    placed = db.Region()
    placed.merged_semantics = False
    for row in range(rows):
        for column in range(columns):
            if covered[row][column] == 0:
                x = area.left + column * step
                y = area.bottom + row * step
                placed.insert(db.Box(x, y, x + width, y + width))
    top.shapes(layout.layer(layer_number, FILL_DATATYPE)).insert(placed)
    return placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    die = top.bbox()
    margin = um(layout, 1.0)
    inner = die.enlarged(-margin, -margin)

    macros = db.Region()
    cells = db.Region()
    for instance in top.each_inst():
        box = instance.bbox()
        if instance.cell.name.startswith("RM_IHPSG13"):
            macros.insert(box)
        cells.insert(box)
    macros.merged_semantics = False
    cells.merged_semantics = False

    print(f"die {die.width() * layout.dbu:.2f} x {die.height() * layout.dbu:.2f} um, "
          f"{cells.count()} instances", flush=True)
    die_area = die.area() * layout.dbu ** 2
    for name, number, passes, space in METALS:
        blocking = shapes_of(layout, top, number, flat=number not in OUTLINE_LAYERS)
        if number in OUTLINE_LAYERS:
            blocking += cells
        if number in MACRO_LAYERS:
            blocking += macros
        counts = []
        area = 0.0
        for size, pitch in passes:
            placed = fill(layout, top, inner, blocking, number, size, pitch, space)
            blocking += placed
            counts.append(str(placed.count()))
            area += placed.count() * size * size
        print(f"{name}: {' + '.join(counts)} tiles, {100 * area / die_area:.1f}% of the die", flush=True)

    number, size, pitch = ACTIV
    placed = fill(layout, top, inner, cells, number, size, pitch, CELL_KEEPOUT)
    print(f"Activ: {placed.count()} tiles, {100 * placed.count() * size * size / die_area:.1f}% of the die", flush=True)

    # The writer stamps the clock time into the library and every structure record by
    # default. Those times are written as zero instead, so that a rebuild of one commit
    # gives the same GDS and the hand-off sums can be confirmed.
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
