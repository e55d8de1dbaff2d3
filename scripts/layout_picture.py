# Placement, clock gating and routed pictures of the block, as small PNGs for the documents
#   klayout -zz -r scripts/layout_picture.py -rd shapes=NPZ -rd placement=PNG -rd gating=PNG -rd routed=PNG
#     [-rd width=1100]
# The shapes, the unit of every cell and the clock gating come from scripts/layout_shapes.py.

import os
import struct
import zlib

import numpy
import pya

picture_width = int(globals().get("width", "1100"))
picture_height_max = 800
picture_bytes_max = 300_000

for name in ("shapes", "placement", "gating", "routed"):
    if name not in globals():
        raise RuntimeError(f"layout_picture: -rd {name}=FILE is missing")
if not os.path.isfile(shapes):
    raise RuntimeError(f"layout_picture: {shapes} does not exist")

data = numpy.load(shapes)
dbu = int(data["dbu"])
die = pya.Box(*data["die"][0].tolist())
core = pya.Box(*data["core"][0].tolist())
units = [str(name) for name in data["units"]]
cell_boxes = data["cell_boxes"]
cell_units = data["cell_units"]
cell_gating = data["cell_gating"]
cell_spare = data["cell_spare"]
macro_names = [str(name) for name in data["macro_names"]]
macro_boxes = data["macro_boxes"]
macro_gating = data["macro_gating"]
routed_layout = bool(data["routed"])
signal_layers = [str(name) for name in data["signal_layers"]]
wire_boxes = data["wire_boxes"]
wire_layers = data["wire_layers"]
power_boxes = data["power_boxes"]
source = str(data["source"])
if len(cell_boxes) == 0 or len(macro_names) == 0 or len(power_boxes) == 0:
    raise RuntimeError(f"layout_picture: {shapes} lacks cells, macros or the power grid")
if routed_layout and len(wire_boxes) == 0:
    raise RuntimeError(f"layout_picture: {shapes} lacks wires")

# Colours
unit_colours = [0x1f77b4, 0xff7f0e, 0xd62728, 0x000000, 0x2ca02c, 0x17becf, 0xbcbd22,
                0xffd92f, 0x9467bd, 0x8c564b, 0xe377c2, 0xaec7e8, 0x98df8a, 0xc5b0d5]
if len(units) > len(unit_colours):
    raise RuntimeError(f"layout_picture: {len(units)} units, but colours for only {len(unit_colours)}")
clock_colour = 0xa0a0a0
layer_colours = {"M2": 0x1f78b4, "M3": 0xe31a1c, "M4": 0x33a02c, "M5": 0xff7f00, "M6": 0x6a3d9a, "M7": 0xd01c8b}
power_colour = 0xb4b4b4
core_colour = 0xf4f4f4
core_edge = 0x909090
ink = 0x000000
white = 0xffffff
other_colour = 0xd0d0d0
gated_colour = 0x1f77b4
ungated_colour = 0xd62728

# Gating classes, as scripts/layout_shapes.py numbers them
GATED, UNGATED, GATE, TRUNK = 1, 2, 3, 4

# Sizes follow the die, so that another block reads the same. The stroke
# font advances about 0.9 of the text size a character.
text_size = die.height() * 0.02
char_width = 0.95 * text_size
line_pitch = 1.8 * text_size
margin = round(1.5 * text_size)
rule = round(0.15 * text_size)

# Legends. Every picture gets the width of the longest one, so that they
# have the same size. A line without a colour is a heading. The spare
# flip-flops are counted among the flip-flops as well.
unit_legend = [(name, unit_colours[index], "solid") for index, name in enumerate(units)]
unit_legend += [("clock tree", clock_colour, "solid"), ("SRAM", ink, "frame")]
layer_legend = [(name, layer_colours[name], "solid") for name in signal_layers]
layer_legend += [("power grid", power_colour, "solid"), ("SRAM", ink, "frame")]
gating_legend = [
    ("other cells", other_colour, "solid"),
    ("flip-flops", None, None),
    (f"gated {numpy.count_nonzero(cell_gating == GATED)}", gated_colour, "solid"),
    (f"ungated {numpy.count_nonzero(cell_gating == UNGATED)}", ungated_colour, "solid"),
    ("spare flops", None, None),
    (f"gated {numpy.count_nonzero(cell_spare & (cell_gating == GATED))}", gated_colour, "spare"),
    (f"ungated {numpy.count_nonzero(cell_spare & (cell_gating == UNGATED))}", ungated_colour, "spare"),
    ("SRAMs", None, None),
    (f"gated {numpy.count_nonzero(macro_gating == GATED)}", gated_colour, "frame"),
    (f"ungated {numpy.count_nonzero(macro_gating == UNGATED)}", ungated_colour, "frame"),
    ("clock gates", None, None),
    (f"trunk {numpy.count_nonzero(cell_gating == TRUNK)}", ink, "trunk"),
    (f"unit/hold {numpy.count_nonzero(cell_gating == GATE)}", ink, "gate"),
]
legend_width = 1.6 * text_size + max(len(label) for label, colour, style
                                     in unit_legend + layer_legend + gating_legend) * char_width


def frame_region(box, width):
    return pya.Region(box) - pya.Region(box.enlarged(-width, -width))


# Markers are rings, which leave the cells beneath them in view: a diamond
# on a unit or hold gate, a larger and heavier square on a trunk gate and a
# circle on a spare flip-flop
def ring_region(polygon, width):
    region = pya.Region(polygon)
    return region - region.sized(-width)


def marker_box(x, y, radius):
    return pya.Box(round(x - radius), round(y - radius), round(x + radius), round(y + radius))


def gate_region(x, y, size):
    radius = 0.6 * size
    return ring_region(pya.Polygon([pya.Point(round(x - radius), round(y)), pya.Point(round(x), round(y + radius)),
                                    pya.Point(round(x + radius), round(y)), pya.Point(round(x), round(y - radius))]),
                       2 * rule)


def trunk_region(x, y, size):
    return ring_region(pya.Polygon(marker_box(x, y, 0.75 * size)), 3 * rule)


def spare_region(x, y, size):
    return ring_region(pya.Polygon.ellipse(marker_box(x, y, 0.5 * size), 32), 2 * rule)


markers = {"gate": gate_region, "trunk": trunk_region, "spare": spare_region}


def insert_text(shapes, string, x, y, size, turned=False, centred=False):
    text = pya.Text(string, pya.Trans(pya.Trans.R90 if turned else pya.Trans.R0, pya.Vector(round(x), round(y))))
    text.size = round(size)
    text.valign = pya.VAlign.VAlignCenter
    if centred:
        text.halign = pya.HAlign.HAlignCenter
    shapes.insert(text)


class Picture:
    def __init__(self, legend):
        self.layout = pya.Layout()
        self.layout.dbu = 1.0 / dbu
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.image = None
        self.legend = legend

        # Frame: the die, the legend on its right and a margin, in whole pixels
        width = die.width() + legend_width + 4 * margin
        height = die.height() + 2 * margin
        self.width = picture_width
        self.height = round(picture_width * height / width)
        if self.height > picture_height_max:
            self.width = round(picture_width * picture_height_max / self.height)
            self.height = picture_height_max
        self.pixel = max(width / self.width, height / self.height)
        self.left = die.left - margin - (self.width * self.pixel - width) / 2
        self.bottom = die.bottom - margin - (self.height * self.pixel - height) / 2

    def layer(self, colour):
        number = len(self.styles) + 1
        self.styles.append((number, colour))
        return self.top.shapes(self.layout.layer(number, 0))

    def draw_legend(self):
        # One swatch and name a line, right of the die, from its top
        names = self.layer(white)
        swatches = {}
        x = die.right + 2 * margin
        y = die.top - text_size / 2
        side = round(text_size)
        for label, colour, style in self.legend:
            if colour is None:
                insert_text(names, label, x, y, text_size)
                y -= line_pitch
                continue
            if (colour, style) not in swatches:
                swatches[(colour, style)] = self.layer(colour)
            box = pya.Box(x, round(y - side / 2), x + side, round(y + side / 2))
            if style == "solid":
                swatches[(colour, style)].insert(pya.Region(box))
            elif style == "frame":
                swatches[(colour, style)].insert(frame_region(box, rule))
            else:
                swatches[(colour, style)].insert(markers[style](box.center().x, box.center().y, side))
            insert_text(names, label, x + 1.6 * text_size, y, text_size)
            y -= line_pitch

    def background(self, rgb):
        # rgb: rows from the bottom, one pixel of the picture each, values 0 to 1
        height, width = rgb.shape[:2]
        channels = [rgb[:, :, index].ravel().tolist() for index in range(3)]
        trans = pya.DCplxTrans(self.pixel / dbu, 0, False, pya.DVector(self.left / dbu, self.bottom / dbu))
        self.image = pya.Image(width, height, trans, *channels)

    def save(self, path):
        self.draw_legend()
        view = pya.LayoutView()
        view.show_layout(self.layout, False)
        for number, colour in self.styles:
            node = pya.LayerPropertiesNode()
            node.source = f"{number}/0@1"
            node.fill_color = colour
            node.frame_color = colour
            node.dither_pattern = 0
            view.insert_layer(view.end_layers(), node)
        if self.image is not None:
            view.insert_image(self.image)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")

        # Stroke font 2 has lower case, which the instance names need. The
        # view marks each text's origin with a dot in the layer's colour, so
        # the text layers are white and the texts get their colour here.
        view.set_config("text-font", "2")
        view.set_config("text-color", "#000000")
        view.set_config("apply-text-trans", "true")
        view.max_hier()
        target = pya.DBox(self.left / dbu, self.bottom / dbu,
                          (self.left + self.width * self.pixel) / dbu, (self.bottom + self.height * self.pixel) / dbu)
        pixels = view.get_pixels_with_options(self.width, self.height, 1, 1, 0, target)
        write_png(path, pixels)
        size = os.path.getsize(path)
        print(f"Wrote {path}: {self.width} x {self.height} pixels, {size} bytes")
        if size > picture_bytes_max:
            os.remove(path)
            raise RuntimeError(f"layout_picture: {path} would have {size} bytes, more than {picture_bytes_max}")


def write_png(path, pixels):
    # An indexed PNG, much smaller than the view's own RGB file. Beyond 256
    # colours the 160 commonest are kept exactly, which holds the flat areas
    # and the legend, and the rest share the means of the 96 commonest cells
    # of an 8 x 8 x 8 grid.
    width, height = pixels.width(), pixels.height()
    values = numpy.array([pixels.pixel(x, y) & 0xffffff for y in range(height) for x in range(width)],
                         dtype=numpy.int64)
    colours, index = numpy.unique(values, return_inverse=True)
    channels = numpy.stack([(colours >> 16) & 255, (colours >> 8) & 255, colours & 255], axis=1)
    if len(colours) > 256:
        counts = numpy.bincount(index)
        order = numpy.argsort(-counts, kind="stable")
        exact = order[:160]
        rest = order[160:]
        cells = (channels[rest, 0] // 32 * 8 + channels[rest, 1] // 32) * 8 + channels[rest, 2] // 32
        cell_counts = numpy.bincount(cells, weights=counts[rest], minlength=512)
        cell_sums = numpy.stack([numpy.bincount(cells, weights=counts[rest] * channels[rest, channel], minlength=512)
                                 for channel in range(3)], axis=1)
        kept = numpy.argsort(-cell_counts, kind="stable")[:96]
        kept = kept[cell_counts[kept] > 0]
        palette = numpy.vstack([channels[exact], numpy.round(cell_sums[kept] / cell_counts[kept, None])])
        nearest = numpy.zeros(len(colours), dtype=numpy.int64)
        nearest[exact] = numpy.arange(len(exact))
        for first in range(0, len(rest), 4096):
            part = rest[first:first + 4096]
            distance = ((channels[part, None, :] - palette[None, :, :]) ** 2).sum(axis=2)
            nearest[part] = numpy.argmin(distance, axis=1)
        index = nearest[index]
        channels = palette
    rows = index.reshape(height, width).astype(numpy.uint8)
    raw = b"".join(b"\0" + row.tobytes() for row in rows)

    def chunk(kind, payload):
        return struct.pack(">I", len(payload)) + kind + payload + struct.pack(">I", zlib.crc32(kind + payload))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", channels.astype(numpy.uint8).tobytes()))
        handle.write(chunk(b"tEXt", b"Software\0scripts/layout_picture.py"))
        handle.write(chunk(b"tEXt", b"Source\0" + source.encode()))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def insert_boxes(shapes, boxes):
    for left, bottom, right, top in boxes.tolist():
        shapes.insert(pya.Box(left, bottom, right, top))


def macro_label(name):
    # The wrapper's instance name, or the bank slice's where the banks'
    # wrappers share one name
    parts = name.split(".")
    wrapper = parts[-2] if len(parts) > 1 else parts[0]
    shared = sum(1 for other in macro_names if other.split(".")[-2:-1] == [wrapper])
    return parts[0] if shared > 1 else wrapper


def draw_macros(picture, colours, width):
    plates = picture.layer(white)
    outlines = {colour: picture.layer(colour) for colour in sorted(set(colours))}
    label_plates = picture.layer(white)
    labels = picture.layer(white)
    smallest = 0.8 * text_size
    for name, box, colour in zip(macro_names, macro_boxes.tolist(), colours):
        box = pya.Box(*box)
        plates.insert(box)
        outlines[colour].insert(frame_region(box, width))

        # As large as fits, turned in a tall macro. A label that would be too
        # small keeps a readable size on a white plate across the outline.
        label = macro_label(name)
        length = len(label) * char_width / text_size
        flat = min(text_size, 0.85 * box.width() / length, 0.5 * box.height())
        turned = min(text_size, 0.85 * box.height() / length, 0.5 * box.width())
        size = max(flat, turned)
        if size < smallest:
            size = smallest
            half_width = size * length / 2 + 2 * rule
            label_plates.insert(pya.Box(round(box.center().x - half_width), round(box.center().y - 0.7 * size),
                                        round(box.center().x + half_width), round(box.center().y + 0.7 * size)))
        insert_text(labels, label, box.center().x, box.center().y, size, turned > flat, True)


def coverage(boxes, picture):
    # Share of each pixel that the boxes cover. A box is the product of its
    # spans in x and y, and each span is a first pixel, whole pixels and a
    # last pixel, so a box adds nine rectangles to a difference array.
    columns = numpy.clip((boxes[:, [0, 2]] - picture.left) / picture.pixel, 0, picture.width)
    rows = numpy.clip((boxes[:, [1, 3]] - picture.bottom) / picture.pixel, 0, picture.height)
    keep = (columns[:, 1] > columns[:, 0]) & (rows[:, 1] > rows[:, 0])
    columns = columns[keep]
    rows = rows[keep]
    stride = picture.width + 1
    size = (picture.height + 1) * stride
    total = numpy.zeros(size)
    for column_start, column_end, column_weight in spans(columns[:, 0], columns[:, 1]):
        for row_start, row_end, row_weight in spans(rows[:, 0], rows[:, 1]):
            weight = column_weight * row_weight
            for row, column, sign in ((row_start, column_start, 1), (row_start, column_end, -1),
                                      (row_end, column_start, -1), (row_end, column_end, 1)):
                total += numpy.bincount(row * stride + column, weights=sign * weight, minlength=size)
    grid = total.reshape(picture.height + 1, stride).cumsum(axis=0).cumsum(axis=1)[:picture.height, :picture.width]

    # The sums leave rounding noise where nothing is drawn
    grid[grid < 1e-6] = 0
    return numpy.clip(grid, 0, 1)


def spans(low, high):
    first = numpy.floor(low).astype(int)
    last = numpy.ceil(high).astype(int) - 1
    single = first == last
    return [
        (first, first + 1, numpy.where(single, high - low, first + 1 - low)),
        (first + 1, numpy.maximum(last, first + 1), numpy.ones_like(low)),
        (last, last + 1, numpy.where(single, 0.0, high - last)),
    ]


def smooth(grid, radius):
    # Mean over a square of 2 radius + 1 pixels
    side = 2 * radius + 1
    sums = numpy.pad(numpy.pad(grid, radius, mode="edge").cumsum(axis=0).cumsum(axis=1), ((1, 0), (1, 0)))
    return (sums[side:, side:] - sums[:-side, side:] - sums[side:, :-side] + sums[:-side, :-side]) / side ** 2


def rgb_of(colour):
    return numpy.array([(colour >> 16) & 255, (colour >> 8) & 255, colour & 255]) / 255.0


# Placement: cells by unit, the clock tree in grey, macros in white
picture = Picture(unit_legend)
picture.layer(core_colour).insert(core)
picture.layer(core_edge).insert(frame_region(core, rule))
insert_boxes(picture.layer(clock_colour), cell_boxes[cell_units < 0])
for index, name in enumerate(units):
    insert_boxes(picture.layer(unit_colours[index]), cell_boxes[cell_units == index])
draw_macros(picture, [ink] * len(macro_names), rule)
picture.save(placement)

# Clock gating: flip-flops by their gating over the other cells in grey,
# SRAMs framed likewise, and a ring on every spare flip-flop and gate. The
# smaller group of flip-flops is drawn last, so that the larger one does not
# hide it.
picture = Picture(gating_legend)
picture.layer(core_colour).insert(core)
picture.layer(core_edge).insert(frame_region(core, rule))
insert_boxes(picture.layer(other_colour), cell_boxes[(cell_gating != GATED) & (cell_gating != UNGATED)])
groups = [(GATED, gated_colour), (UNGATED, ungated_colour)]
for gating_class, colour in sorted(groups, key=lambda group: -numpy.count_nonzero(cell_gating == group[0])):
    insert_boxes(picture.layer(colour), cell_boxes[cell_gating == gating_class])
draw_macros(picture, [gated_colour if gating == GATED else ungated_colour for gating in macro_gating.tolist()],
            2 * rule)

# A spare's ring lies on a white ring of its own, since most gated spares sit
# among flip-flops of their own colour
halos = picture.layer(white)
for gating_class, colour in groups:
    rings = picture.layer(colour)
    for left, bottom, right, top in cell_boxes[cell_spare & (cell_gating == gating_class)].tolist():
        x, y = (left + right) / 2, (bottom + top) / 2
        halos.insert(spare_region(x, y, text_size).sized(rule))
        rings.insert(spare_region(x, y, text_size))
rings = picture.layer(ink)
for gating_class, style in ((GATE, "gate"), (TRUNK, "trunk")):
    for left, bottom, right, top in cell_boxes[cell_gating == gating_class].tolist():
        rings.insert(markers[style]((left + right) / 2, (bottom + top) / 2, text_size))
picture.save(gating)

# No routed picture before routing
if not routed_layout:
    print(f"No routed picture: {source} has no routing")
    raise SystemExit(0)

# Routing: signal layers over a light power grid, as a picture of each
# layer's wire density. Every layer is laid over the ones below with some
# transparency, so that M2 and M3 still show beneath M4. The wires of M2 and
# M3 are far below a pixel, so their density is smoothed, which also keeps
# the file small.
picture = Picture(layer_legend)
rgb = numpy.ones((picture.height, picture.width, 3))
core_pixels = coverage(numpy.array([[core.left, core.bottom, core.right, core.top]]), picture)
rgb += (rgb_of(core_colour) - rgb) * core_pixels[:, :, None]

# Opacity, and the radius of the smoothing in pixels
layer_styles = {"M2": (0.6, 1), "M3": (0.6, 1), "M4": (0.75, 0)}
layers = [("power grid", power_boxes, power_colour, 0.6, 0)]
for index, name in enumerate(signal_layers):
    opacity, radius = layer_styles.get(name, (1.0, 0))
    layers.append((name, wire_boxes[wire_layers == index], layer_colours[name], opacity, radius))
for name, boxes, colour, opacity, radius in layers:
    if len(boxes) == 0:
        raise RuntimeError(f"layout_picture: no {name} shapes")
    density = coverage(boxes, picture)
    if radius:
        density = smooth(density, radius)

    # The densest pixels of a layer get full strength, so that sparse top
    # layers show as plainly as M2
    full = numpy.quantile(density[density > 0], 0.9)
    alpha = numpy.clip(density / full, 0, 1) * opacity
    rgb += (rgb_of(colour) - rgb) * alpha[:, :, None]
picture.background(rgb)
picture.layer(core_edge).insert(frame_region(core, rule))
outlines = picture.layer(ink)
for box in macro_boxes.tolist():
    outlines.insert(frame_region(pya.Box(*box), rule))
picture.save(routed)
