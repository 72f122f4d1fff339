import re
import struct
import zlib

import numpy
import pya

# klayout -zz -r scripts/layout_picture.py -rd def_file=DEF -rd lefs=LEF,LEF,...
#   [-rd layout=PNG] [-rd density=PNG] [-rd bin=20]
roles = [
    (r"u_matrix_engine\.g_group\\?\[(\d)\\?\]", "coef{}"),
    (r"u_compensator\.g_plane\\?\[0\\?\]", "hist_x"),
    (r"u_compensator\.g_plane\\?\[1\\?\]", "hist_y"),
    (r"u_projection\.g_memory\\?\[0\\?\]", "proj_x"),
    (r"u_projection\.g_memory\\?\[1\\?\]", "proj_y"),
    (r"u_reference\.u_golden", "golden"),
]


def role(name):
    for pattern, label in roles:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups())
    raise RuntimeError("no role for memory instance " + name)


if "layout" not in globals() and "density" not in globals():
    raise RuntimeError("give -rd layout=PNG, -rd density=PNG or both")

# read the DEF
# The kit's LEF macros name a FOREIGN cell, so KLayout would leave them empty
# without macro_resolution_mode 1.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split(",")
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.special_routing_suffix = ".SPNET"
config.special_routing_datatype = 50
config.instance_property_name = "name"
source = pya.Layout()
source.read(def_file, options)
top = source.top_cell()
die = top.bbox()
width, height = die.width() / 1000, die.height() / 1000

site_heights = {}
for lef in lefs.split(","):
    with open(lef) as stream:
        for site, height_text in re.findall(r"^SITE\s+(\S+)\s.*?SIZE\s+\S+\s+BY\s+(\S+)", stream.read(), re.M | re.S):
            site_heights[site] = int(round(float(height_text) * 1000))

row_boxes = []
with open(def_file) as stream:
    for line in stream:
        if line.startswith("COMPONENTS"):
            break
        fields = line.split()
        if fields and fields[0] == "ROW":
            x, y, count, step = int(fields[3]), int(fields[4]), int(fields[7]), int(fields[11])
            row_boxes.append(pya.Box(x, y, x + count * step, y + site_heights[fields[2]]))
rows = pya.Region(row_boxes).merged()

# standard cells without fill, and the memories
outline = source.find_layer("OUTLINE")
cell_boxes = []
memories = []
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA") or name.startswith("sg13g2_fill"):
        continue
    if name.startswith("RM_IHPSG13"):
        memories.append((role(instance.property("name")), instance.bbox(outline)))
    else:
        cell_boxes.append(instance.bbox(outline))
if len(memories) != 9:
    raise RuntimeError("expected nine memories, found {}".format(len(memories)))


def shapes(name):
    index = source.find_layer(name)
    return pya.Region(top.shapes(index)) if index is not None else pya.Region()


def border(box, thickness):
    return pya.Region(box) - pya.Region(box.enlarged(-thickness, -thickness))


def texts(*items):
    result = []
    for string, size, x, y, angle, align in items:
        # three offset copies thicken the stroke font
        for dx, dy in [(0, 0), (0.8, 0), (0, 0.8)]:
            text = pya.DText(string, pya.DTrans(angle, False, x + dx, y + dy))
            text.size = size
            text.halign = align
            text.valign = pya.Text.VAlignCenter
            result.append(text)
    return result


centre = pya.Text.HAlignCenter
left = pya.Text.HAlignLeft
memory_labels = texts(*[(label, 44, box.center().x / 1000, box.center().y / 1000, 0, centre)
                        for label, box in memories])
memory_boxes = pya.Region([box for _, box in memories])
memory_borders = pya.Region()
for _, box in memories:
    memory_borders += border(box, 5000)


def render(layers, frame, columns, base=None):
    picture = pya.Layout()
    picture.dbu = 0.001
    canvas = picture.create_cell("picture")
    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "2")
    view.set_config("text-color", "#000000")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-lazy-rendering", "false")
    view.show_layout(picture, False)
    view.clear_layers()
    for index, (content, _, _) in enumerate(layers):
        layer = picture.layer(index + 1, 0)
        for shape in content if isinstance(content, list) else [content]:
            canvas.shapes(layer).insert(shape)
        properties = pya.LayerPropertiesNode()
        properties.source_layer_index = layer
        properties.source_cellview = 0
        # a text's origin is drawn as a dot in the frame colour, so text layers get a white frame
        properties.fill_color = properties.frame_color = 0x000000
        if isinstance(content, list) and isinstance(content[0], pya.DText):
            properties.frame_color = 0xffffff
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    # every layer as a coverage mask, blended over the base
    lines = int(round(columns * frame.height() / frame.width()))
    image = numpy.ones((lines, columns, 3)) if base is None else base(frame, columns, lines)
    nodes = list(view.each_layer())
    for index, (content, colour, opacity) in enumerate(layers):
        for other, node in enumerate(nodes):
            node.visible = other == index
        text = isinstance(content, list) and isinstance(content[0], pya.DText)
        pixels = view.get_pixels_with_options(columns, lines, 0, 3, 1.0 / 3 if text else 1.0, frame)
        values = numpy.array([pixels.pixel(x, y) & 0xff for y in range(lines) for x in range(columns)], dtype=float)
        alpha = opacity * (1.0 - values.reshape(lines, columns, 1) / 255.0)
        rgb = numpy.array([(colour >> 16) & 0xff, (colour >> 8) & 0xff, colour & 0xff]) / 255.0
        image = image * (1.0 - alpha) + rgb * alpha
    return image


def write_png(image, path):
    data = (numpy.clip(image, 0, 1) * 255 + 0.5).astype(numpy.uint8)
    lines, columns, _ = data.shape
    # each line filtered as none, sub or up, whichever gives the smallest residue
    flat = data.reshape(lines, -1)
    candidates = [
        flat,
        flat - numpy.hstack([numpy.zeros((lines, 3), numpy.uint8), flat[:, :-3]]),
        flat - numpy.vstack([numpy.zeros((1, columns * 3), numpy.uint8), flat[:-1]]),
    ]
    cost = [numpy.minimum(candidate, 256 - candidate.astype(int)).sum(axis=1) for candidate in candidates]
    choice = numpy.argmin(numpy.array(cost), axis=0)
    raw = b"".join(bytes([choice[line]]) + candidates[choice[line]][line].tobytes() for line in range(lines))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns, lines, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def legend(items, x, y, swatch=30, gap=40):
    boxes = []
    labels = []
    for label, colour in items:
        boxes.append((pya.Region(pya.Box(int(x * 1000), int((y - swatch / 2) * 1000),
                                         int((x + swatch) * 1000), int((y + swatch / 2) * 1000))), colour, 1.0))
        labels += texts((label, 28, x + swatch + 10, y, 0, left))
        x += swatch + 10 + 22 * len(label) + gap
    return boxes + [(labels, 0x202020, 1.0)]


# routed layout
if "layout" in globals():
    pins = pya.Region()
    for name in ["Metal2.PIN", "Metal3.PIN"]:
        for polygon in shapes(name).each():
            box = polygon.bbox()
            # Pins are 0.2 x 1 um, a tenth of a pixel, so each is drawn 20 um deep.
            if box.bottom <= die.bottom or box.top >= die.top:
                pins.insert(box.enlarged(700, 20000) & die)
            else:
                pins.insert(box.enlarged(20000, 700) & die)
    logic = pya.Region(cell_boxes).merged()
    colours = {"cells": 0xc2a878, "Metal2": 0x3d6fb8, "Metal3": 0x3c9a50, "Metal4": 0xd07a20,
               "Metal5": 0xa02870, "pins": 0xd01818}
    layers = [
        (pya.Region(die), 0xf4f4f4, 1.0),
        (rows, 0xe6e1d6, 1.0),
        (logic, colours["cells"], 1.0),
        (shapes("Metal2"), colours["Metal2"], 0.35),
        (shapes("Metal3"), colours["Metal3"], 0.35),
        (shapes("Metal4"), colours["Metal4"], 0.55),
        (shapes("Metal5"), colours["Metal5"], 0.55),
        (memory_boxes, 0xdde5ef, 1.0),
        (memory_borders, 0x1f3a60, 1.0),
        (border(die, 2500), 0x404040, 1.0),
        (pins, colours["pins"], 1.0),
        (memory_labels, 0x1f3a60, 1.0),
        (texts(("ingress channel", 30, width / 2, height - 60, 0, centre),
               ("egress channel", 30, width / 2, 60, 0, centre),
               ("ingress_*", 30, width / 2, height + 36, 0, centre),
               ("fast_*", 30, width / 2, -28, 0, centre),
               ("slow_*", 30, width + 30, height / 2, 1, centre),
               ("clocks, resets, scan", 30, -30, height / 2, 1, centre),
               ("Metal5 and TopMetal1 supply straps not drawn", 28, width - 44 * 22, -28, 0, left)), 0x202020, 1.0),
    ]
    layers += legend([("standard cells", colours["cells"]), ("Metal2", colours["Metal2"]),
                      ("Metal3", colours["Metal3"]), ("Metal4", colours["Metal4"]),
                      ("Metal5", colours["Metal5"]), ("signal pins", colours["pins"])], 0, -28, swatch=24)
    frame = pya.DBox(-60, -60, width + 60, height + 60)
    write_png(render(layers, frame, 1400), layout)

# placement density per bin
if "density" in globals():
    size = float(globals().get("bin", 20)) * 1000
    columns, lines = int(numpy.ceil(die.width() / size)), int(numpy.ceil(die.height() / size))

    def binned(boxes):
        area = numpy.zeros((lines, columns))
        lefts = numpy.array([box.left for box in boxes], dtype=float)
        bottoms = numpy.array([box.bottom for box in boxes], dtype=float)
        rights = numpy.array([box.right for box in boxes], dtype=float)
        tops = numpy.array([box.top for box in boxes], dtype=float)
        first_column, first_line = (lefts // size).astype(int), (bottoms // size).astype(int)
        span_columns = int(((rights - 1) // size - first_column).max()) + 1
        span_lines = int(((tops - 1) // size - first_line).max()) + 1
        for step_line in range(span_lines):
            line = first_line + step_line
            overlap_y = numpy.minimum(tops, (line + 1) * size) - numpy.maximum(bottoms, line * size)
            for step_column in range(span_columns):
                column = first_column + step_column
                overlap_x = numpy.minimum(rights, (column + 1) * size) - numpy.maximum(lefts, column * size)
                share = numpy.clip(overlap_x, 0, None) * numpy.clip(overlap_y, 0, None)
                inside = (share > 0) & (column < columns) & (line < lines)
                numpy.add.at(area, (line[inside], column[inside]), share[inside])
        return area

    cells = binned(cell_boxes)
    free = binned(row_boxes)
    # bins with less than a quarter of their area in rows are drawn grey
    placeable = free > 0.25 * size * size
    fill = numpy.where(placeable, cells / numpy.maximum(free, 1), numpy.nan)
    print("density: {} x {} bins of {:g} um, mean {:.1%}, highest {:.1%}, bins over 90%: {}".format(
        columns, lines, size / 1000, numpy.nanmean(fill), numpy.nanmax(fill), int(numpy.sum(fill > 0.9))))

    stops = numpy.array([0.0, 0.25, 0.5, 0.75, 1.0])
    palette = numpy.array([[0xff, 0xff, 0xe0], [0xfe, 0xd9, 0x76], [0xfd, 0x8d, 0x3c],
                           [0xe3, 0x1a, 0x1c], [0x80, 0x00, 0x26]]) / 255.0

    def colour_of(value):
        return numpy.stack([numpy.interp(value, stops, palette[:, channel]) for channel in range(3)], axis=-1)

    bar_left, bar_right, bar_bottom, bar_top = 0.0, 1000.0, -62.0, -36.0

    def heat(frame, columns_out, lines_out):
        x = frame.left + (numpy.arange(columns_out) + 0.5) * frame.width() / columns_out
        y = frame.top - (numpy.arange(lines_out) + 0.5) * frame.height() / lines_out
        image = numpy.ones((lines_out, columns_out, 3))
        column = numpy.floor(x * 1000 / size).astype(int)
        line = numpy.floor(y * 1000 / size).astype(int)
        inside_x = (x >= 0) & (x < width)
        inside_y = (y >= 0) & (y < height)
        grid = numpy.full((lines_out, columns_out), numpy.nan)
        rows_in, columns_in = numpy.nonzero(inside_y[:, None] & inside_x[None, :])
        grid[rows_in, columns_in] = fill[line[rows_in], column[columns_in]]
        known = ~numpy.isnan(grid)
        image[known] = colour_of(grid[known])
        image[(inside_y[:, None] & inside_x[None, :]) & ~known] = 0.8
        # colour bar
        in_bar = (x >= bar_left) & (x < bar_right)
        bar_lines = (y >= bar_bottom) & (y < bar_top)
        values = (x[in_bar] - bar_left) / (bar_right - bar_left)
        image[numpy.ix_(bar_lines, in_bar)] = colour_of(values)[None, :, :]
        return image

    ticks = [(bar_left + (bar_right - bar_left) * share, share) for share in (0, 0.25, 0.5, 0.75, 1.0)]
    tick_marks = pya.Region([pya.Box(int(x * 1000) - 1500, int(bar_bottom * 1000) - 8000, int(x * 1000) + 1500,
                                     int(bar_bottom * 1000)) for x, _ in ticks])
    layers = [
        (memory_boxes, 0xffffff, 1.0),
        (memory_borders, 0x1f3a60, 1.0),
        (border(die, 2500), 0x404040, 1.0),
        (border(pya.Box(int(bar_left * 1000), int(bar_bottom * 1000), int(bar_right * 1000), int(bar_top * 1000)),
                1500), 0x404040, 1.0),
        (tick_marks, 0x404040, 1.0),
        (memory_labels, 0x1f3a60, 1.0),
        (texts(("ingress channel", 30, width / 2, height - 60, 0, centre),
               ("egress channel", 30, width / 2, 60, 0, centre)), 0x606060, 1.0),
        (texts(*[("{:.0%}".format(share), 26, x, bar_bottom - 28, 0, centre) for x, share in ticks],
               ("standard-cell area over row area in each {:g} x {:g} um bin, filler cells not counted".format(
                   size / 1000, size / 1000), 28, bar_right + 40, (bar_bottom + bar_top) / 2, 0, left),
               ("grey: less than a quarter of the bin in rows", 28, width - 45 * 22, (bar_bottom + bar_top) / 2, 0, left)),
         0x202020, 1.0),
    ]
    frame = pya.DBox(-40, -118, width + 40, height + 30)
    write_png(render(layers, frame, 1400, heat), density)
