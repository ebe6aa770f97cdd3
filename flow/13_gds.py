import os
import sys
import time

import pya

# The DEF to read and the GDS to write come as -rd def_path=... -rd output=...
for name in ("def_path", "output"):
    if name not in globals():
        sys.exit(f"gds: -rd {name}=... is missing")
started = time.time()
tech_lef = os.environ["TECH_LEF"]
lef_files = [tech_lef] + os.environ["CELL_LEF"].split() + os.environ["PAD_LEF"].split() + os.environ["MACRO_LEF"].split()
cell_gds = os.environ["CELL_GDS"].split()


def layer_of(layout, number, datatype):
    return layout.layer(pya.LayerInfo(number, datatype))


# MERGE
# Cells, pads and macros take their drawn views, wires and vias come from the
# DEF through the kit's layer map.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.map_file = os.environ["GDS_LAYER_MAP"]
config.macro_layout_files = cell_gds
config.macro_resolution_mode = 2
config.dbu = 0.001
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False

layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()
if top.name != os.environ["DESIGN_TOP"]:
    sys.exit(f"gds: top cell is {top.name}, not {os.environ['DESIGN_TOP']}")

# Every placed master must have a drawn view, apart from the memory kit's
# empty bit-cell wrappers.
empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_1P_BITKIT")
         and not cell.name.startswith("VIA_") and cell.cell_index() != top.cell_index()]
if empty:
    sys.exit(f"gds: {len(empty)} cells without layout, such as {empty[:5]}")
print(f"gds: merged {top.name}, {sum(1 for _ in top.each_inst())} instances, {time.time() - started:.0f} s")

# The die is the DEF's own area, whatever the shapes reach.
with open(def_path) as text:
    for line in text:
        if line.startswith("UNITS DISTANCE MICRONS"):
            def_units = float(line.split()[3])
        if line.startswith("DIEAREA"):
            numbers = [float(word) / def_units for word in line.replace("(", " ").replace(")", " ").split()[1:5]]
            break
die = pya.DBox(*numbers)

# SEAL RING
# The kit's seal ring cell is drawn at the die's edge and its shapes are
# copied into the top cell, so that the GDS holds no cell beyond the layout's.
library = pya.Library.library_by_name("SG13_dev")
if library is None:
    sys.exit("gds: the kit's device library is not loaded (run with the kit's technology)")
declaration = library.layout().pcell_declaration("sealring")
edge_default = [parameter.default for parameter in declaration.get_parameters() if parameter.name == "edgeBox"][0]
edge = float(str(edge_default).rstrip("um"))
ring = layout.add_pcell_variant(library, declaration.id(),
                                {"w": f"{die.width() - 2 * edge}u", "l": f"{die.height() - 2 * edge}u"})
instance = top.insert(pya.CellInstArray(ring, pya.Trans(pya.Point(int(die.left / layout.dbu), int(die.bottom / layout.dbu)))))
instance.flatten()
layout.cleanup()
print(f"gds: seal ring {die.width():.2f} x {die.height():.2f} um, edge {edge} um, {time.time() - started:.0f} s")


# FILL
# Squares on a fixed grid, each kept whole inside the free area of its layer,
# worked out in tiles to keep the shape counts small. Device fill stays
# outside every cell outline, because no device layer may cover a cell. The
# shapes go straight into the top cell.
def micron(value):
    return int(round(value / layout.dbu))


def grid_of(area, box, size_x, size_y, pitch_x, pitch_y):
    squares = pya.Region()
    step_x = micron(pitch_x)
    step_y = micron(pitch_y)
    width = micron(size_x)
    height = micron(size_y)
    x = box.left - box.left % step_x
    while x + width <= box.right:
        y = box.bottom - box.bottom % step_y
        while y + height <= box.top:
            squares.insert(pya.Box(x, y, x + width, y + height))
            y += step_y
        x += step_x
    return squares.inside(area)


seal = pya.Region(top.begin_shapes_rec(layer_of(layout, 39, 0)))
frame = seal.holes().sized(-micron(10.0))

# Bond pads keep all fill out, and macros all fill below Metal5, where their
# obstructions end. The pad ring's cells take metal fill between their own
# shapes, as they have no Metal2 and open space on the other layers.
blocks = pya.Region()
bond_pads = pya.Region()
outlines = pya.Region()
block_cells = set()
ring_cells = set()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_"):
        continue
    outlines.insert(instance.bbox())
    if name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler")):
        ring_cells.add(instance.cell.cell_index())
    elif not name.startswith("sg13g2_"):
        blocks.insert(instance.bbox())
        block_cells.add(instance.cell.cell_index())
        if name.startswith("bondpad"):
            bond_pads.insert(instance.bbox())
outlines.merge()
blocks.merge()
bond_pads.merge()
standard_cells = {cell.cell_index() for cell in layout.each_cell()
                  if cell.name.startswith("sg13g2_") and cell.cell_index() not in block_cells | ring_cells}
print(f"gds: fill frame {frame.area() * layout.dbu ** 2 / 1e6:.2f} mm2, cell outlines {outlines.area() * layout.dbu ** 2 / 1e6:.2f} mm2, "
      f"macros and bond pads {blocks.area() * layout.dbu ** 2 / 1e6:.2f} mm2, {time.time() - started:.0f} s")


def shapes_near(number, box, skipped):
    found = pya.Region()
    for datatype in (0, 2):
        iterator = pya.RecursiveShapeIterator(layout, top, layer_of(layout, number, datatype), box, True)
        if skipped:
            iterator.unselect_cells(list(skipped))
        found += pya.Region(iterator)
    return found


tile = micron(float(os.environ["FILL_TILE"]))
frame_box = frame.bbox()
tiles = [pya.Box(x, y, min(x + tile, frame_box.right), min(y + tile, frame_box.top))
         for x in range(frame_box.left, frame_box.right, tile) for y in range(frame_box.bottom, frame_box.top, tile)]

# name, layer, keep-out from cells or blocks, area kept clear, the shapes by
# width, height, pitches and keep-out from the layer's own shapes, and the
# density that gap fill brings a tile up to.
# Small squares and strips come nearer the wires, down to the kit's least
# space, where the routing leaves only narrow gaps.
# GatPoly fill that meets Activ fill must cross it with an end cap (GFil.j,
# 0.18 um), so GatPoly first crosses each Activ square as a strip, 1.4 um
# high with caps of CROSS_CAP, where the whole strip keeps the layer's
# clearance; its own squares then keep CROSS_CLEAR from every Activ square,
# which also holds them 0.9 um from the strips (GFil.c asks 0.8).
CROSS_CAP = 0.3
CROSS_HEIGHT = 1.4
CROSS_CLEAR = 1.2
metal_squares = [(4.0, 4.0, 5.2, 5.2, 1.0), (2.0, 2.0, 2.8, 2.8, 0.6),
                 (3.0, 1.0, 3.8, 1.8, 0.5), (1.0, 3.0, 1.8, 3.8, 0.5), (1.0, 1.0, 1.8, 1.8, 0.5)]
fill_plan = [
    ("Activ", 1, 1.5, outlines, [(3.4, 3.4, 5.0, 5.0, None)], None),
    ("GatPoly", 5, 1.5, outlines, [(1.4, 1.4, 3.0, 3.0, None)], None),
    ("Metal1", 8, 1.5, outlines, metal_squares, None),
    ("Metal2", 10, 2.0, blocks, metal_squares, 0.32),
    ("Metal3", 30, 2.0, blocks, metal_squares, 0.32),
    ("Metal4", 50, 2.0, blocks, metal_squares, 0.32),
    ("Metal5", 67, 2.0, bond_pads, metal_squares, None),
    ("TopMetal1", 126, 4.0, bond_pads, [(8.0, 8.0, 11.0, 11.0, 3.5)], None),
    ("TopMetal2", 134, 4.0, bond_pads, [(8.0, 8.0, 11.0, 11.0, 3.5)], None),
]

# GAP FILL
# The squares miss the gaps of two or three free tracks between routed wires,
# which left 800 um windows of the core under the kit's 25% on Metal2 to
# Metal4. In a tile below its target, the free area 0.45 um from every wire
# (the rule asks 0.42) is cut into cells of at most 4.8 um, within the kit's
# largest fill shape of 5 um, 0.5 um apart, and each cell's free area is
# opened by GAP_WIDTH, the kit's least fill width (MnFil.a1, 1.0 um). A piece
# that still has a part narrower than that, or stands less than GAP_SPACE
# from another piece (MnFil.b asks 0.42 um), is dropped. Evenly spread pieces
# are then added up to the target, 0.5 um clear of the squares.
GAP_KEEP_OUT = 0.45
GAP_CELL = 4.8
GAP_PITCH = 5.3
GAP_WIDTH = 1.0
GAP_SPACE = 0.5

# Fill of a tile keeps this far from the fill of the tiles before it, which
# the grids alone do not ensure where squares of different sizes meet at a
# tile's edge (MnFil.b, AFil.b and GFil.c). The top metals' single grid keeps
# its own pitch across tiles.
TILE_SPACE = {1: 0.5, 5: 0.9, 8: 0.5, 10: 0.5, 30: 0.5, 50: 0.5, 67: 0.5}


def drawn_area(number, box):
    iterator = pya.RecursiveShapeIterator(layout, top, layer_of(layout, number, 0), box, True)
    return (pya.Region(iterator) & pya.Region(box)).area()


def gap_pieces(free, box, needed):
    cells = pya.Region()
    step = micron(GAP_PITCH)
    size = micron(GAP_CELL)
    for x in range(box.left - box.left % step, box.right, step):
        for y in range(box.bottom - box.bottom % step, box.top, step):
            cells.insert(pya.Box(x, y, x + size, y + size))
    pieces = free & cells
    half = micron(GAP_WIDTH / 2)
    pieces = pieces.sized(-half).sized(half) & free & cells
    narrow = pieces.width_check(micron(GAP_WIDTH)).polygons(1)
    close = pieces.space_check(micron(GAP_SPACE)).polygons(1)
    pieces = pieces.not_interacting(narrow).not_interacting(close)
    total = pieces.area()
    if total <= needed:
        return pieces
    share = needed / total
    chosen = pya.Region()
    for index, polygon in enumerate(pieces.each()):
        if int((index + 1) * share) > int(index * share):
            chosen.insert(polygon)
    return chosen


activ_squares = {}
for name, number, clearance, kept, squares_by_size, gap_target in fill_plan:
    target = top.shapes(layer_of(layout, number, 22))
    kept_clear = kept.sized(micron(clearance))
    skipped = block_cells | standard_cells if number == 8 else block_cells
    area = 0
    count = 0
    gap_area = 0
    for index, box in enumerate(tiles):
        base = (frame & pya.Region(box)) - kept_clear
        if base.is_empty():
            continue
        taken = shapes_near(number, box.enlarged(micron(5.0), micron(5.0)), skipped)
        if number in TILE_SPACE:
            earlier = pya.RecursiveShapeIterator(layout, top, layer_of(layout, number, 22),
                                                 box.enlarged(micron(5.0), micron(5.0)), False)
            base -= pya.Region(earlier).sized(micron(TILE_SPACE[number]))
        placed = pya.Region()
        if number == 5 and index in activ_squares:
            strips = pya.Region()
            for square in activ_squares[index].each():
                edge = square.bbox()
                middle = (edge.bottom + edge.top) // 2
                strips.insert(pya.Box(edge.left - micron(CROSS_CAP), middle - micron(CROSS_HEIGHT / 2),
                                      edge.right + micron(CROSS_CAP), middle + micron(CROSS_HEIGHT / 2)))
            strips = strips.inside((frame & pya.Region(box.enlarged(micron(1.0), micron(1.0)))) - kept_clear)
            target.insert(strips)
            area += strips.area()
            count += strips.count()
        if number == 5:
            near = pya.RecursiveShapeIterator(layout, top, layer_of(layout, 1, 22), box.enlarged(micron(5.0), micron(5.0)), False)
            base -= pya.Region(near).sized(micron(CROSS_CLEAR))
        for size_x, size_y, pitch_x, pitch_y, keep_out in squares_by_size:
            free = base - placed.sized(micron(pitch_x - size_x))
            if keep_out is not None:
                free -= taken.sized(micron(keep_out))
            squares = grid_of(free, box, size_x, size_y, pitch_x, pitch_y)
            target.insert(squares)
            placed += squares
            area += squares.area()
            count += squares.count()
        if number == 1:
            activ_squares[index] = placed
        if gap_target is None:
            continue
        needed = gap_target * box.area() - drawn_area(number, box) - placed.area()
        if needed <= 0:
            continue
        inner = pya.Region(box.enlarged(-micron(0.2), -micron(0.2)))
        free = (base & inner) - placed.sized(micron(GAP_SPACE)) - taken.sized(micron(GAP_KEEP_OUT))
        pieces = gap_pieces(free, box, needed)
        target.insert(pieces)
        gap_area += pieces.area()
        area += pieces.area()
        count += pieces.count()
    print(f"gds: {name} fill {count} shapes, {area * layout.dbu ** 2 / 1e6:.3f} mm2"
          f"{f', gaps {gap_area * layout.dbu ** 2 / 1e6:.3f} mm2' if gap_target else ''}, {time.time() - started:.0f} s")

layout.write(output)
print(f"gds: wrote {output}, {time.time() - started:.0f} s")
