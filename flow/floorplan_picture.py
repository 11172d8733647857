# Floorplan picture of the top level from its DEF and the slice's DEF, drawn by KLayout without a display
import os
import sys

import pya


def fail(message):
    print(f"floorplan_picture: {message}", file=sys.stderr)
    sys.exit(1)


def setting(name, default=None):
    value = globals().get(name, default)
    if not value:
        fail(f"missing setting, pass -rd {name}=...")
    return value


top_def = setting("top_def")
slice_def = setting("slice_def")
lef_files = setting("lefs").split()
image_file = setting("image")
image_width = int(setting("width", "660"))
clock_pin = setting("clock", "core_clk")
for path in [top_def, slice_def, *lef_files]:
    if not os.path.isfile(path):
        fail(f"input missing: {path}")


# LEF sizes and classes

def read_lef(path, macros, sites):
    block = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if block is None:
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    block = {"kind": words[0], "name": words[1], "size": None, "class": None}
                continue
            if words[0] == "END" and words[1:] == [block["name"]]:
                if block["size"] is None:
                    fail(f"{path}: {block['name']} has no SIZE")
                table = macros if block["kind"] == "MACRO" else sites
                table[block["name"]] = block
                block = None
            elif words[0] == "SIZE" and block["size"] is None:
                block["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and block["class"] is None:
                block["class"] = " ".join(word for word in words[1:] if word != ";")


macros = {}
sites = {}
for path in lef_files:
    read_lef(path, macros, sites)


# DEF header and sections

def read_def(path, wanted):
    design = {"name": None, "units": None, "die": None, "rows": []}
    for section in wanted:
        design[section] = []
    section = None
    remaining = set(wanted)
    tokens = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and not tokens:
                if section is not None:
                    remaining.discard(section)
                    section = None
                if not remaining:
                    break
                continue
            tokens += words
            if tokens[-1] != ";":
                continue
            statement, tokens = tokens, []
            keyword = statement[0]
            if section is not None:
                if keyword == "-":
                    design[section].append(statement)
            elif keyword in wanted:
                section = keyword
            elif keyword == "DESIGN":
                design["name"] = statement[1]
            elif keyword == "UNITS":
                design["units"] = float(statement[3])
            elif keyword == "DIEAREA":
                numbers = [float(word) for word in statement if word not in ("DIEAREA", "(", ")", ";")]
                xs, ys = numbers[0::2], numbers[1::2]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif keyword == "ROW":
                design["rows"].append(statement)
    if design["units"] is None or design["die"] is None:
        fail(f"{path}: no UNITS or DIEAREA")
    if remaining:
        fail(f"{path}: section {' '.join(sorted(remaining))} not found")
    return design


def unescape(name):
    return name.replace("\\", "")


# Orientation as KLayout transformation, then moved so the rotated box starts at the placement point
ORIENT = {"N": pya.DTrans.R0, "W": pya.DTrans.R90, "S": pya.DTrans.R180, "E": pya.DTrans.R270,
          "FN": pya.DTrans.M90, "FS": pya.DTrans.M0, "FW": pya.DTrans.M135, "FE": pya.DTrans.M45}


def placement(x, y, orient, width, height):
    rotation = ORIENT[orient]
    box = rotation * pya.DBox(0, 0, width, height)
    return pya.DTrans(pya.DVector(x - box.left, y - box.bottom)) * rotation


def components(design, path):
    placed = []
    for statement in design["COMPONENTS"]:
        name, master = unescape(statement[1]), statement[2]
        for status in ("PLACED", "FIXED", "COVER"):
            if status in statement:
                at = statement.index(status)
                x = float(statement[at + 2]) / design["units"]
                y = float(statement[at + 3]) / design["units"]
                placed.append((name, master, x, y, statement[at + 5]))
                break
    if not placed:
        fail(f"{path}: no placed components")
    return placed


def size_of(master, path):
    if master not in macros:
        fail(f"{path}: master {master} not in the LEF files")
    return macros[master]["size"]


top = read_def(top_def, ["COMPONENTS", "PINS"])
slice_design = read_def(slice_def, ["COMPONENTS"])
slice_master = slice_design["name"]
slice_width, slice_height = size_of(slice_master, slice_def)
slice_die = slice_design["die"]
slice_die_size = ((slice_die[2] - slice_die[0]) / slice_design["units"],
                  (slice_die[3] - slice_die[1]) / slice_design["units"])
if abs(slice_die_size[0] - slice_width) > 0.002 or abs(slice_die_size[1] - slice_height) > 0.002:
    fail(f"{slice_master} abstract is {slice_width} x {slice_height} um but its DEF die is "
         f"{slice_die_size[0]} x {slice_die_size[1]} um")


# SRAMs in slice coordinates

srams = []
origin_x, origin_y = slice_die[0] / slice_design["units"], slice_die[1] / slice_design["units"]
for name, master, x, y, orient in components(slice_design, slice_def):
    width, height = size_of(master, slice_def)
    if (macros[master]["class"] or "").startswith("BLOCK"):
        transformation = placement(x - origin_x, y - origin_y, orient, width, height)
        srams.append((master, transformation * pya.DBox(0, 0, width, height)))
if not srams:
    fail(f"{slice_def}: no SRAM (LEF class BLOCK) component found")


# Slices and the top's own cells

die = pya.DBox(*[value / top["units"] for value in top["die"]])
slices = []
cells = []
for name, master, x, y, orient in components(top, top_def):
    width, height = size_of(master, top_def)
    transformation = placement(x, y, orient, width, height)
    if master == slice_master:
        slices.append((name, orient, transformation))
    elif macros[master]["class"] not in ("CORE SPACER", "CORE WELLTAP"):
        cells.append(transformation * pya.DBox(0, 0, width, height))
if not slices:
    fail(f"{top_def}: no {slice_master} component found")


# Placement rows

row_boxes = []
for statement in top["rows"]:
    site = statement[2]
    if site not in sites:
        fail(f"{top_def}: row site {site} not in the LEF files")
    site_width, site_height = sites[site]["size"]
    x, y = float(statement[3]) / top["units"], float(statement[4]) / top["units"]
    columns = lines = 1
    step_x = step_y = 0
    if "DO" in statement:
        at = statement.index("DO")
        columns, lines = int(statement[at + 1]), int(statement[at + 3])
    if "STEP" in statement:
        at = statement.index("STEP")
        step_x, step_y = float(statement[at + 1]) / top["units"], float(statement[at + 2]) / top["units"]
    width = (columns - 1) * step_x + site_width
    height = (lines - 1) * step_y + site_height
    row_boxes.append(pya.DBox(x, y, x + width, y + height))


# Clock pin

clock = None
for statement in top["PINS"]:
    if unescape(statement[1]) != clock_pin:
        continue
    shape = pya.DBox(0, 0, 0, 0)
    if "LAYER" in statement:
        at = statement.index("(", statement.index("LAYER"))
        numbers = [float(statement[at + offset]) / top["units"] for offset in (1, 2, 5, 6)]
        shape = pya.DBox(*numbers)
    for status in ("PLACED", "FIXED", "COVER"):
        if status in statement:
            at = statement.index(status)
            x = float(statement[at + 2]) / top["units"]
            y = float(statement[at + 3]) / top["units"]
            clock = pya.DTrans(pya.DVector(x, y)) * ORIENT[statement[at + 5]] * shape
            break
    break
if clock is None:
    fail(f"{top_def}: placed pin {clock_pin} not found")


# Density of the top's logic cells over the row area, in square bins eight rows high
BIN = 2.16
LEVELS = [(0.3, 0xc5e3b5), (0.6, 0x7bbf67), (None, 0x2e8a3a)]

cell_area = {}
for box in cells:
    key = (int((box.center().x - die.left) // BIN), int((box.center().y - die.bottom) // BIN))
    cell_area[key] = cell_area.get(key, 0) + box.area()

row_area = {}
for box in row_boxes:
    for column in range(int((box.left - die.left) // BIN), int((box.right - die.left) // BIN) + 1):
        for line in range(int((box.bottom - die.bottom) // BIN), int((box.top - die.bottom) // BIN) + 1):
            bin_box = pya.DBox(die.left + column * BIN, die.bottom + line * BIN,
                               die.left + (column + 1) * BIN, die.bottom + (line + 1) * BIN)
            overlap = bin_box & box
            if not overlap.empty():
                row_area[(column, line)] = row_area.get((column, line), 0) + overlap.area()


# Drawing, in um on a layout of 1 nm units. The text font has a fixed pixel size, so margins and
# legend are laid out in pixels of the final image.
CHARACTER = 8
LINE = 16
LEFT, RIGHT, TOP = 30, 12, 36
pixel = die.width() / (image_width - LEFT - RIGHT)

layout = pya.Layout()
layout.dbu = 0.001
canvas = layout.create_cell(top["name"])
styles = []


def layer(fill, frame, width=1):
    styles.append((len(styles) + 1, fill, frame, width))
    return canvas.shapes(layout.layer(len(styles), 0))


def text(shapes, string, x, y, halign=pya.HAlign.HAlignLeft, valign=pya.VAlign.VAlignBottom):
    label = pya.DText(string, pya.DTrans(pya.DVector(x, y)))
    label.halign = halign
    label.valign = valign
    shapes.insert(label)


row_shapes = layer(0xe6e6e6, 0xe6e6e6)
density_shapes = [layer(colour, colour) for limit, colour in LEVELS]
slice_shapes = layer(0xdfe8f6, 0x2f5597, width=2)
sram_shapes = layer(0xe57d10, 0x9a4f00)
die_shapes = layer(None, 0x000000, width=2)
clock_shapes = layer(0xd01010, 0xd01010)

# Texts go on layers without a frame, because the frame width also draws a dot at each text origin
text_shapes = layer(None, 0x000000, width=0)
clock_text_shapes = layer(None, 0xd01010, width=0)


# Rows and cell density

rows = pya.Region()
for box in row_boxes:
    rows.insert(box.to_itype(layout.dbu))
rows.merge()
row_shapes.insert(rows)

levels = [pya.Region() for level in LEVELS]
for key, area in cell_area.items():
    density = area / row_area.get(key, BIN * BIN)
    level = next(index for index, (limit, colour) in enumerate(LEVELS) if limit is None or density < limit)
    column, line = key
    levels[level].insert(pya.DBox(die.left + column * BIN, die.bottom + line * BIN,
                                  die.left + (column + 1) * BIN, die.bottom + (line + 1) * BIN).to_itype(layout.dbu))
for shapes, region in zip(density_shapes, levels):
    shapes.insert((region & rows).merged())


# Slices and their SRAMs

for name, orient, transformation in slices:
    outline = transformation * pya.DBox(0, 0, slice_width, slice_height)
    slice_shapes.insert(outline)
    for master, box in srams:
        sram_shapes.insert(transformation * box)
    label = name.rsplit(".", 1)[0]
    text(text_shapes, f"{label}\n{orient}", outline.center().x, outline.center().y,
         pya.HAlign.HAlignCenter, pya.VAlign.VAlignCenter)
die_shapes.insert(die)


# Clock entry, an arrow from outside the nearest die edge pointing at the pin

length, half = 22 * pixel, 7 * pixel
pin = clock.center()
sides = {"west": (pin.x - die.left, pya.DTrans.R0, pya.DPoint(die.left, pin.y)),
         "south": (pin.y - die.bottom, pya.DTrans.R90, pya.DPoint(pin.x, die.bottom)),
         "east": (die.right - pin.x, pya.DTrans.R180, pya.DPoint(die.right, pin.y)),
         "north": (die.top - pin.y, pya.DTrans.R270, pya.DPoint(pin.x, die.top))}
side = min(sides, key=lambda name: sides[name][0])
distance, rotation, tip = sides[side]
neck, shaft = 0.45 * length, 0.4 * half
arrow = pya.DPolygon([pya.DPoint(0, 0), pya.DPoint(-neck, half), pya.DPoint(-neck, shaft),
                      pya.DPoint(-length, shaft), pya.DPoint(-length, -shaft), pya.DPoint(-neck, -shaft),
                      pya.DPoint(-neck, -half)])
clock_shapes.insert(pya.DTrans(tip - pya.DPoint()) * rotation * arrow)
clock_shapes.insert(pya.DBox(pin.x - 2 * pixel, pin.y - 2 * pixel, pin.x + 2 * pixel, pin.y + 2 * pixel))
if side == "west":
    text(clock_text_shapes, clock_pin, tip.x - length, tip.y - half - 2 * pixel, valign=pya.VAlign.VAlignTop)
elif side == "east":
    text(clock_text_shapes, clock_pin, tip.x + length, tip.y - half - 2 * pixel, pya.HAlign.HAlignRight,
         pya.VAlign.VAlignTop)
else:
    outward = -1 if side == "south" else 1
    text(clock_text_shapes, clock_pin, tip.x + half + 3 * pixel, tip.y + outward * length / 2,
         valign=pya.VAlign.VAlignCenter)


# Title and legend

text(text_shapes, f"{top['name']} floorplan, die {die.width():.3f} x {die.height():.3f} um",
     die.left, die.top + 12 * pixel)

columns = [
    [(slice_shapes, f"{slice_master} ({len(slices)}): name, orient"),
     (sram_shapes, f"SRAM macro ({len(slices) * len(srams)})"),
     (row_shapes, "top placement rows"),
     (clock_shapes, f"clock entry ({clock_pin})")],
    [(density_shapes[0], f"top logic cells, <{LEVELS[0][0]:.0%} of row area"),
     (density_shapes[1], f"top logic cells, {LEVELS[0][0]:.0%} to {LEVELS[1][0]:.0%}"),
     (density_shapes[2], f"top logic cells, >{LEVELS[1][0]:.0%}")],
]
legend_top = die.bottom - 2.2 * LINE * pixel
x = die.left
for entries in columns:
    for line, (shapes, string) in enumerate(entries):
        y = legend_top - line * LINE * pixel
        shapes.insert(pya.DBox(x, y - 4 * pixel, x + 14 * pixel, y + 4 * pixel))
        text(text_shapes, string, x + 20 * pixel, y, valign=pya.VAlign.VAlignCenter)
    x += (20 + CHARACTER * (max(len(string) for shapes, string in entries) + 2)) * pixel
legend_bottom = legend_top - max(len(entries) for entries in columns) * LINE * pixel


# Image

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
view.show_layout(layout, False)
view.clear_layers()
for number, fill, frame, width in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.frame_color = frame
    properties.fill_color = frame if fill is None else fill
    properties.dither_pattern = 1 if fill is None else 0
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

area = pya.DBox(die.left - LEFT * pixel, legend_bottom, die.right + RIGHT * pixel, die.top + TOP * pixel)
image_height = int(round(area.height() / pixel))
if os.path.exists(image_file):
    os.remove(image_file)
view.save_image_with_options(image_file, image_width, image_height, 0, 1, 0, area, False)
if not os.path.isfile(image_file):
    fail(f"image not written: {image_file}")
print(f"floorplan_picture: {image_file}, {len(slices)} slices, {len(slices) * len(srams)} SRAMs, "
      f"{len(cells)} top logic cells")
