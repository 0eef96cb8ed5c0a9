# Picture of the routed block by top-level unit, with the SRAM pairs, I/O pins and M7 reservation

import argparse
import collections
import re

import odb
import klayout.db as kdb
import klayout.lay as klay

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=1000, help="image width in pixels")
parser.add_argument("--oversampling", type=int, default=3, choices=(1, 2, 3))
parser.add_argument("--small-unit", type=int, default=100,
                    help="units with fewer cells share one colour")
parser.add_argument("--closing", type=float, default=2.5,
                    help="gap in um closed between cells of one unit")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
tech = db.getTech()
scale = block.getDbUnitsPerMicron()


def dbu(microns):
    return int(round(microns * scale))


def box_of(rect):
    return kdb.Box(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


die = box_of(block.getDieArea())

# Cells by unit
# The unit is the text before the first unescaped '/'. Clock buffers named
# after a gated net (clkbuf_0_u_prefetch\/...) belong to the top level.
hierarchy = re.compile(r"(?<!\\)/")
cells = collections.defaultdict(list)
macros = []
for inst in block.getInsts():
    kind = inst.getMaster().getType()
    if kind == "BLOCK":
        macros.append(inst)
    elif kind not in ("CORE_SPACER", "CORE_WELLTAP"):
        parts = hierarchy.split(inst.getName(), 1)
        cells[parts[0] if len(parts) > 1 else None].append(box_of(inst.getBBox()))

named = [name for name in cells if name is not None]
units = sorted((name for name in named if len(cells[name]) >= args.small_unit),
               key=lambda name: (-len(cells[name]), name))
small = sorted(name for name in named if len(cells[name]) < args.small_unit)
for name in units + small:
    print(f"{name:20s} {len(cells[name]):7d}")
print(f"{'(top level)':20s} {len(cells[None]):7d}")

# Layout, one layer per drawing class, bottom first
layout = kdb.Layout()
layout.dbu = 1.0 / scale
top = layout.create_cell("ide_rx")
styles = []


def new_layer(fill, frame=None, width=1, hollow=False, line_style=None):
    index = layout.layer(len(styles) + 1, 0)
    styles.append((index, fill, frame or fill, width, hollow, line_style))
    return top.shapes(index)


text_size = 3.2


def label(shapes, string, x, y, halign=0, valign=0, rotation=kdb.Trans.R0):
    text = kdb.Text(string, kdb.Trans(rotation, dbu(x), dbu(y)))
    text.size = dbu(text_size)
    text.halign = kdb.HAlign(halign)
    text.valign = kdb.VAlign(valign)
    shapes.insert(text)


PALETTE = ["#3a6fd8", "#e8701a", "#2e9e3e", "#d62728", "#9467bd", "#8c564b", "#17b8c8",
           "#e6b800", "#f08cc0", "#9acd32", "#1a2a6c", "#bc8f8f"]
TOP_COLOUR = "#909090"
SMALL_COLOUR = "#000000"
MACRO_COLOURS = ["#d9d9d9", "#f2f2f2"]
RESERVED_COLOUR = "#e000e0"

die_layer = new_layer("#f4f4f4", "#404040")
die_layer.insert(die)

# Units
# Each unit is drawn as its cells with gaps up to the closing distance filled,
# because single cells are below one pixel and would show as noise.
closing = dbu(args.closing / 2)
unit_layers = {}
for name, colour in zip(units, PALETTE):
    unit_layers[name] = new_layer(colour)
    region = kdb.Region(cells[name])
    unit_layers[name].insert(region.sized(closing).sized(-closing))
top_layer = new_layer(TOP_COLOUR)
for box in cells[None]:
    top_layer.insert(box)
small_layer = new_layer(SMALL_COLOUR)
for name in small:
    for box in cells[name]:
        small_layer.insert(box.enlarged(dbu(0.3), dbu(0.3)))

# SRAM pairs
# Bank 0 (MY) and bank 1 (R0) of one slice face each other across a channel.
# The pairs are told apart by their fill, and every macro's signal pin edge is
# widened to 1.5 um to show at this scale.
macro_layers = [new_layer(colour, "#202020") for colour in MACRO_COLOURS]
pin_edge_layer = new_layer("#404040")
macro_text = new_layer("#000000")
slice_pattern = re.compile(r"u_sram_bank(\d+)_slice(\d+)")
pairs = collections.defaultdict(list)
for inst in macros:
    bank, index = map(int, slice_pattern.search(inst.getName()).groups())
    box = box_of(inst.getBBox())
    pairs[index].append(box)
    macro_layers[index % 2].insert(box)
    pins = kdb.Box()
    for iterm in inst.getITerms():
        if iterm.getSigType() not in ("POWER", "GROUND"):
            pins += box_of(iterm.getBBox())
    if pins.left - box.left < box.right - pins.right:
        pins.right = max(pins.right, pins.left + dbu(1.5))
    else:
        pins.left = min(pins.left, pins.right - dbu(1.5))
    pin_edge_layer.insert(pins)
    label(macro_text, f"bank {bank}", box.center().x / scale, box.center().y / scale, 1, 1, kdb.Trans.R90)
for index, boxes in sorted(pairs.items()):
    pair = kdb.Box()
    for box in boxes:
        pair += box
    bracket = pair.bottom - dbu(1.2)
    macro_text.insert(kdb.Box(pair.left + dbu(0.6), bracket - dbu(0.5), pair.right - dbu(0.6), bracket))
    for x in (pair.left + dbu(0.6), pair.right - dbu(1.1)):
        macro_text.insert(kdb.Box(x, bracket, x + dbu(0.5), pair.bottom))
    label(macro_text, f"slice {index}", pair.center().x / scale, bracket / scale - 0.8, 1, 0)

# M7 reservation
# The reserved tracks are stored as one routing obstruction per track, a wire
# wide and the full die high. At this scale they merge, so the picture shows
# the span they cover and the key has a close-up of the track pattern.
m7 = tech.findLayer("M7")
reserved = []
for obstruction in block.getObstructions():
    rect = obstruction.getBBox()
    if rect.getTechLayer().getName() == "M7":
        reserved.append(box_of(rect))
reserved_span = kdb.Box()
for box in reserved:
    reserved_span += box
reserved_layer = new_layer(RESERVED_COLOUR, width=2, hollow=True, line_style=2)
reserved_layer.insert(reserved_span)
print(f"M7 obstructions {len(reserved)}, x {reserved_span.left / scale:.3f} to "
      f"{reserved_span.right / scale:.3f} um")

# I/O pins
# Every pin box is drawn as a tick outside the die edge, widened by 0.1 um on
# each side because the boxes are 0.024 um across.
pin_length = 2.5
pin_layer = new_layer("#000000")
pin_text = new_layer("#000000")
edges = collections.defaultdict(list)
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    prefix = bterm.getName().split("_")[0]
    for bpin in bterm.getBPins():
        for rect in bpin.getBoxes():
            pin = box_of(rect)
            if pin.bottom <= die.bottom:
                edge = "south"
                tick = kdb.Box(pin.left, die.bottom - dbu(pin_length), pin.right, die.bottom)
            elif pin.top >= die.top:
                edge = "north"
                tick = kdb.Box(pin.left, die.top, pin.right, die.top + dbu(pin_length))
            elif pin.right >= die.right:
                edge = "east"
                tick = kdb.Box(die.right, pin.bottom, die.right + dbu(pin_length), pin.top)
            else:
                edge = "west"
                tick = kdb.Box(die.left - dbu(pin_length), pin.bottom, die.left, pin.top)
            edges[edge].append((prefix, tick))
            if edge in ("south", "north"):
                pin_layer.insert(tick.enlarged(dbu(0.1), 0))
            else:
                pin_layer.insert(tick.enlarged(0, dbu(0.1)))
for edge, pins in sorted(edges.items()):
    prefixes = collections.Counter(prefix for prefix, tick in pins).most_common()
    span = kdb.Box()
    for prefix, tick in pins:
        span += tick
    string = f"{', '.join(prefix + '_*' for prefix, count in prefixes)}  ({len(pins)} pins)"
    print(f"pins {edge}: {string}")
    centre = span.center()
    if edge == "north":
        label(pin_text, string, centre.x / scale, span.top / scale + 0.8, 1, 2)
    elif edge == "south":
        label(pin_text, string, centre.x / scale, span.bottom / scale - 0.8, 1, 0)
    else:
        label(pin_text, string, span.right / scale + 0.8, centre.y / scale, 1, 0, kdb.Trans.R90)

# Key
# Sizes are in um of the canvas, about 0.33 um a pixel at 1000 pixels.
margin = 4.0
east_label = 10.0
row = 5.2
swatch = 3.0
left = die.left / scale - margin + 2.0
key_top = die.bottom / scale - pin_length - 9.0
column = (die.width() / scale + pin_length + east_label) / 4
key_shapes = new_layer("#000000")


def key_entry(shapes, string, x, y, hollow=False):
    if shapes is not None:
        box = kdb.Box(dbu(x), dbu(y - swatch), dbu(x + swatch), dbu(y))
        shapes.insert(box.enlarged(-dbu(0.3), -dbu(0.3)) if hollow else box)
    label(key_shapes, string, x + swatch + 1.5, y - swatch / 2, 0, 1)


entries = [(unit_layers[name], f"{name}  {len(cells[name]):,}") for name in units]
entries.append((top_layer, f"top level, clock tree  {len(cells[None]):,}"))
unit_rows = (len(entries) + 3) // 4
for index, (shapes, string) in enumerate(entries):
    key_entry(shapes, string, left + index // unit_rows * column, key_top - index % unit_rows * row)
y = key_top - unit_rows * row
key_entry(small_layer, f"{', '.join(small)}  {sum(len(cells[name]) for name in small):,}", left, y)
key_entry(macro_layers[0], "SRAM macro, signal pin edge dark", left, y - row)
key_entry(pin_layer, f"I/O pin, {sum(len(pins) for pins in edges.values())} (supply pins not drawn)",
          left + 2 * column, y - row)
key_entry(reserved_layer, "M7 reserved for the top level, outlined", left, y - 2 * row, True)

# M7 close-up
# A window across one pair of supply straps near the die centre, magnified so
# that the obstructions and straps show beside the free tracks.
tracks = block.findTrackGrid(m7).getGridX()
straps = []
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for wire in swire.getWires():
            if not wire.isVia() and wire.getTechLayer().getName() == "M7":
                straps.append(box_of(wire))
straps.sort(key=lambda box: (abs(box.center().x - die.center().x), box.left))
inset = kdb.DBox(left + 2 * column, y - 5 * row - swatch, left + 4 * column - 8.0, y - 2 * row)
zoom = inset.width() / 2.0
window_left = min(box.left for box in straps[:2]) - dbu(0.1)
window_bottom = die.center().y
window = kdb.Box(window_left, window_bottom, window_left + dbu(2.0), window_bottom + dbu(inset.height() / zoom))


def inset_box(box):
    clipped = box & window
    return kdb.DBox((clipped.left - window.left) / scale * zoom + inset.left,
                    (clipped.bottom - window.bottom) / scale * zoom + inset.bottom,
                    (clipped.right - window.left) / scale * zoom + inset.left,
                    (clipped.top - window.bottom) / scale * zoom + inset.bottom)


inset_frame = new_layer("#ffffff", "#404040")
inset_frame.insert(inset)
track_layer = new_layer("#c8c8c8")
strap_layer = new_layer("#707070")
inset_reserved = new_layer(RESERVED_COLOUR)
for x in tracks:
    if window.left < x < window.right:
        track_layer.insert(inset_box(kdb.Box(x - dbu(0.002), window.bottom, x + dbu(0.002), window.top)))
for box in straps:
    if box.overlaps(window):
        strap_layer.insert(inset_box(box))
for box in reserved:
    if box.overlaps(window):
        inset_reserved.insert(inset_box(box))
caption = [f"Close-up of M7, {window.width() / scale:.1f} um wide:",
           f"{len(reserved):,} obstructions on tracks 3k+2 (magenta),",
           "VDD and VSS straps (grey), free tracks (lines)"]
for index, string in enumerate(caption):
    label(key_shapes, string, left + swatch + 1.5, y - (3 + index) * row - swatch / 2, 0, 1)

canvas = kdb.DBox(die.left / scale - margin, y - 5 * row - swatch - margin,
                  die.right / scale + pin_length + east_label + margin,
                  die.top / scale + pin_length + 6.0 + margin)

# Rendering
view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("drawing-workers", "1")
view.set_config("text-font", "2")
view.set_config("default-font-size", "2")
view.show_layout(layout, False)
view.clear_layers()
for index, fill, frame, width, hollow, line_style in styles:
    node = klay.LayerPropertiesNode()
    info = layout.get_info(index)
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = 1 if hollow else 0
    node.width = width
    if line_style is not None:
        node.line_style = line_style
    view.insert_layer(view.end_layers(), node)
view.max_hier()
height = int(round(args.width * canvas.height() / canvas.width()))
view.save_image_with_options(args.png, args.width, height, 0, args.oversampling, 0, canvas, False)
print(f"wrote {args.png}, {args.width} x {height} pixels")
