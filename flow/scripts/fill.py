#!/usr/bin/env python3
# Density fill for dace_dcf

import argparse
import math
import re
import sys
import time

import klayout.db as db

# Rule values are those of the SG13G2 KLayout DRC decks (density.drc, feol/5_6, feol/5_9, beol/5_18,
# beol/5_23, beol/5_26 and the filler rules of sg13g2_maximal.drc). Distances are in um.
METAL_SPACE = 0.42
METAL_FILL_SPACE = 0.42
METAL_TRANS_SPACE = 1.0
TOP_SPACE = 3.0
TOP_FILL_SPACE = 3.0
TOP_TRANS_SPACE = 4.9
FEOL_SPACE = 1.1
PWELL_BLOCK_SPACE = 1.5
METAL_DENSITY = (0.35, 0.60, 0.25, 0.75)
TOP_DENSITY = (0.25, 0.70, None, None)
ACTIV_DENSITY = (0.35, 0.55, 0.25, 0.65)
GATPOLY_DENSITY = (0.15, None, None, None)
WINDOW = 800.0
WINDOW_STEP = 400.0

FILL_DATATYPE = 22
TRANS = (26, 0)
PWELL_BLOCK = (46, 21)
NO_METAL_FILL = (160, 0)
FEOL_LAYERS = [(1, 0), (1, 20), (5, 0), (6, 0), (7, 0), (7, 21), (14, 0), (28, 0), (31, 0), (32, 0),
               (44, 0), (46, 0), (46, 21), (26, 0)]
ACTIV_LAYERS = [(1, 0), (1, 20), (1, FILL_DATATYPE)]
GATPOLY_LAYERS = [(5, 0), (5, FILL_DATATYPE)]


class Metal:
    def __init__(self, name, layer, space, trans_space, fill_space, pitch, sizes, bars, density, target):
        self.name = name
        self.layer = layer
        self.space = space
        self.trans_space = trans_space
        self.fill_space = fill_space
        self.pitch = pitch
        self.sizes = sizes
        self.bars = bars
        self.density = density
        self.target = target


# Metal fill boxes are at most 5 um (MFil.a2) and TopMetal boxes at most 10 um (TM1Fil.a1). The box
# shrinks from tile to tile around a fixed pitch, so neighbouring tiles never come closer than the
# pitch minus the largest box. Where the grid leaves a tile short, narrow bars follow the preferred
# direction of the layer. On Metal1 they are 2.4 um tall, which fits between the rails of a filler
# cell (2.5 um once both rails are kept 0.42 um away). Each bar in a layer's list fills what the ones
# before it left, until the tile meets its target.
METAL_SIZES = [5.0, 4.5, 4.0, 3.5, 3.0, 2.5, 2.0, 1.5, 1.0]
TOP_SIZES = [10.0, 9.0, 8.0, 7.0, 6.0, 5.0]
VERTICAL_BAR = (1.0, 2.4)
HORIZONTAL_BAR = (2.4, 1.0)

# Metal2 routes run vertically, so the space between them in the logic is narrow and tall. Its bars
# stand upright, 5 um long and 2 um wide where the gap takes them; with 2.4 um wide bars alone the
# emptiest window of dace_dcf stayed at 24.3%, under the 25% minimum.
METAL2_BARS = [(2.0, 5.0), (1.0, 5.0), VERTICAL_BAR]
METALS = [
    Metal("Metal1", 8, METAL_SPACE, METAL_TRANS_SPACE, METAL_FILL_SPACE, 5.5, METAL_SIZES, [VERTICAL_BAR],
          METAL_DENSITY, 0.45),
    Metal("Metal2", 10, METAL_SPACE, METAL_TRANS_SPACE, METAL_FILL_SPACE, 5.5, METAL_SIZES, METAL2_BARS,
          METAL_DENSITY, 0.45),
    Metal("Metal3", 30, METAL_SPACE, METAL_TRANS_SPACE, METAL_FILL_SPACE, 5.5, METAL_SIZES, [VERTICAL_BAR],
          METAL_DENSITY, 0.45),
    Metal("Metal4", 50, METAL_SPACE, METAL_TRANS_SPACE, METAL_FILL_SPACE, 5.5, METAL_SIZES, [HORIZONTAL_BAR],
          METAL_DENSITY, 0.45),
    Metal("Metal5", 67, METAL_SPACE, METAL_TRANS_SPACE, METAL_FILL_SPACE, 5.5, METAL_SIZES, [VERTICAL_BAR],
          METAL_DENSITY, 0.45),
    Metal("TopMetal1", 126, TOP_SPACE, TOP_TRANS_SPACE, TOP_FILL_SPACE, 13.0, TOP_SIZES, [(5.0, 5.0)],
          TOP_DENSITY, 0.40),
    Metal("TopMetal2", 134, TOP_SPACE, TOP_TRANS_SPACE, TOP_FILL_SPACE, 13.0, TOP_SIZES, [(5.0, 5.0)],
          TOP_DENSITY, 0.40),
]
MANUFACTURING_GRID = 0.005

# Each front-end fill element is an Activ square with a GatPoly bar 0.6 um above it. The two never
# overlap, so GFil.j does not apply, and neighbouring bars are 0.8 um apart (GFil.c).
FEOL_PITCH = (4.2, 6.0)
ACTIV_BOX = (0.0, 0.0, 3.4, 3.4)
GATPOLY_BOX = (0.0, 4.0, 3.4, 5.2)
TILE_PITCHES = 20


def log(message):
    print(f"[fill] {message}", flush=True)


class TileValues(db.TileOutputReceiver):
    def __init__(self):
        self.values = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        if isinstance(obj, db.Region):
            self.values[(ix, iy)] = obj.dup()
        else:
            self.values[(ix, iy)] = float(obj)


def chip_box(layout, top):
    for layer in [(189, 0), (39, 4)]:
        index = layout.find_layer(*layer)
        if index is not None:
            region = db.Region(top.begin_shapes_rec(index))
            if not region.is_empty():
                return region.bbox()
    return top.bbox()


def layer_indexes(layout, layers):
    indexes = []
    for layer, datatype in layers:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            indexes.append(index)
    return indexes


def shapes(layout, top, layers, exclude=None, depth=None):
    indexes = layer_indexes(layout, layers)
    if not indexes:
        return db.RecursiveShapeIterator(layout, top, [layout.layer(*layers[0])])
    iterator = db.RecursiveShapeIterator(layout, top, indexes)
    if exclude:
        iterator.unselect_cells(exclude)
    if depth is not None:
        iterator.max_depth = depth
    return iterator


def windows(chip, dbu):
    size = int(round(WINDOW / dbu))
    step = int(round(WINDOW_STEP / dbu))

    def starts(low, length):
        if length <= size:
            return [low]
        count = 1 + (length - size) // step
        result = [low + i * step for i in range(count)]
        if length > size + (count - 1) * step:
            result.append(low + length - size)
        return result

    xs = starts(chip.left, chip.width())
    ys = starts(chip.bottom, chip.height())
    return [db.Box(x, y, x + size, y + size) & chip for x in xs for y in ys]


def window_weights(tiles, window_list):
    weights = []
    for window in window_list:
        row = []
        for key, tile in tiles.items():
            overlap = tile & window
            if not overlap.empty() and overlap.area() > 0:
                row.append((key, overlap.area() / tile.area()))
        weights.append(row)
    return weights


# Read the wires of near-critical nets (layer, left, bottom, right, top in um)
def read_keepout(path, dbu):
    regions = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if len(fields) != 5:
                raise SystemExit(f"[fill] FAIL {path}:{number}: expected a layer and four coordinates: {line!r}")
            left, bottom, right, top = (int(round(float(value) / dbu)) for value in fields[1:])
            regions.setdefault(fields[0], db.Region()).insert(db.Box(left, bottom, right, top))
    for region in regions.values():
        region.merge()
    log(f"keep-out from {path}: " + ", ".join(f"{name} {region.count()}" for name, region in sorted(regions.items())))
    return regions


def fill_cell(layout, name, boxes):
    cell = layout.cell(name)
    if cell is None:
        cell = layout.create_cell(name)
        for layer, box in boxes:
            cell.shapes(layout.layer(layer, FILL_DATATYPE)).insert(box)
    return cell


def count_fill(cell):
    return sum(instance.cell_inst.size() for instance in cell.each_inst())


# Trials go to a scratch layout. Editing the design itself after each trial makes KLayout update
# the top cell with its 100,000 instances every time, which costs minutes per layer.
class Staging:
    def __init__(self, layout):
        self.layout = layout
        self.scratch = db.Layout()
        self.scratch.dbu = layout.dbu
        self.elements = {}
        self.areas = {}
        self.index_map = {}
        self.removed = 0

    def element(self, name, boxes):
        staged = fill_cell(self.scratch, name, boxes)
        self.elements[staged.cell_index()] = (name, boxes)
        self.areas[staged.cell_index()] = boxes[0][1].area()
        return staged

    def fill(self, region, element, footprint, step_x, step_y, origin, cell=None):
        if cell is None:
            cell = self.scratch.create_cell("TRIAL")
        cell.fill_region(region, element.cell_index(), footprint, step_x, step_y, origin,
                         None, db.Vector(), None, db.Box())
        return cell

    def area(self, cell):
        return sum(instance.cell_inst.size() * self.areas[instance.cell_index] for instance in cell.each_inst())

    def placed(self, cell, layer):
        index = self.scratch.find_layer(layer, FILL_DATATYPE)
        return db.Region(cell.begin_shapes_rec(index))

    def discard(self, cell):
        self.scratch.delete_cell(cell.cell_index())

    # Remove the placements of an element that touch any of the boxes
    def remove(self, cell, element, boxes):
        footprint = element.bbox()
        removed = 0
        for instance in list(cell.each_inst()):
            if instance.cell_index != element.cell_index():
                continue
            if not any(instance.bbox().touches(box) for box in boxes):
                continue
            kept = [trans for trans in instance.cell_inst.each_trans()
                    if not any(footprint.transformed(trans).touches(box) for box in boxes)]
            removed += instance.cell_inst.size() - len(kept)
            instance.delete()
            for trans in kept:
                cell.insert(db.CellInstArray(element.cell_index(), trans))
        self.removed += removed
        return removed

    def commit(self, cells, holder):
        for cell in cells:
            for instance in cell.each_inst():
                array = instance.cell_inst.dup()
                if array.cell_index not in self.index_map:
                    name, boxes = self.elements[array.cell_index]
                    self.index_map[array.cell_index] = fill_cell(self.layout, name, boxes).cell_index()
                array.cell_index = self.index_map[array.cell_index]
                holder.insert(array)


class Filler:
    def __init__(self, layout, top, args):
        self.layout = layout
        self.top = top
        self.args = args
        self.dbu = layout.dbu
        self.chip = chip_box(layout, top)
        self.core = self.chip.enlarged(-self.units(args.core_margin), -self.units(args.core_margin))
        self.window_list = windows(self.chip, self.dbu)
        self.macro_pattern = re.compile(args.macro)
        self.macro_names = set()
        self.macro_boxes = []
        self.outlines = db.Region()
        self.collect_instances()
        self.macro_region = db.Region()
        for box, _ in self.macro_boxes:
            self.macro_region.insert(box)
        self.macro_region.merge()
        self.report = []
        self.holders = []
        self.keepout = read_keepout(args.keepout, self.dbu) if args.keepout else {}

    def units(self, value):
        return int(round(value / self.dbu))

    def collect_instances(self):
        feol = layer_indexes(self.layout, FEOL_LAYERS)
        feol_box = {}
        for instance in self.top.each_inst():
            cell = instance.cell
            if self.macro_pattern.search(cell.name):
                self.macro_names.add(cell.name)
                for trans in instance.cell_inst.each_trans():
                    self.macro_boxes.append((cell.bbox().transformed(trans), cell.cell_index()))
                continue
            if cell.cell_index() not in feol_box:
                box = db.Box()
                for index in feol:
                    box += cell.bbox(index)
                feol_box[cell.cell_index()] = cell.bbox() if not box.empty() else None
            box = feol_box[cell.cell_index()]
            if box is not None:
                for trans in instance.cell_inst.each_trans():
                    self.outlines.insert(box.transformed(trans))
        log(f"{len(self.macro_boxes)} macros, {self.outlines.count()} cell outlines as front-end keep-out")

    def macro_exclude(self):
        return [self.layout.cell(name).cell_index() for name in sorted(self.macro_names)]

    # Find the macros that draw on a metal
    def macros_on(self, metal):
        indexes = [index for index in self.layout.layer_indexes()
                   if self.layout.get_info(index).layer == metal.layer]
        region = db.Region()
        count = 0
        for box, index in self.macro_boxes:
            cell = self.layout.cell(index)
            if any(not cell.bbox(layer_index).empty() for layer_index in indexes):
                region.insert(box)
                count += 1
        region.merge()
        log(f"{metal.name}: {count} of {len(self.macro_boxes)} macros draw on the layer and take no fill")
        return region

    # Keep fill away from near-critical wires on the same layer and off them on the layers next to it,
    # because fill beside or over a wire adds to its capacitance.
    def keepout_region(self, metal):
        names = [each.name for each in METALS]
        index = names.index(metal.name)
        region = db.Region()
        if metal.name in self.keepout:
            region += self.keepout[metal.name].sized(self.units(self.args.keepout_space))
        for neighbour in names[max(0, index - 1):index] + names[index + 1:index + 2]:
            if neighbour in self.keepout:
                region += self.keepout[neighbour].sized(self.units(self.args.keepout_cover))
        region.merge()
        if not region.is_empty():
            log(f"{metal.name}: {region.area() * self.dbu * self.dbu:.0f} um2 kept free beside near-critical wires")
        return region

    def density_of_macros(self, layers):
        indexes = layer_indexes(self.layout, layers)
        result = {}
        for name in self.macro_names:
            cell = self.layout.cell(name)
            region = db.Region()
            for index in indexes:
                region += db.Region(cell.begin_shapes_rec(index))
            result[cell.cell_index()] = region.area() / cell.bbox().area() if indexes else 0.0
        return result

    def macro_area(self, tiles, density):
        result = {key: 0.0 for key in tiles}
        for box, index in self.macro_boxes:
            if density.get(index, 0.0) == 0.0:
                continue
            for key, tile in tiles.items():
                overlap = tile & box
                if not overlap.empty():
                    result[key] += overlap.area() * density[index]
        return result

    def tile_grid(self, pitch_x, pitch_y, count):
        size_x = self.units(pitch_x) * count
        size_y = self.units(pitch_y) * count
        tiles = {}
        nx = math.ceil(self.chip.width() / size_x)
        ny = math.ceil(self.chip.height() / size_y)
        for ix in range(nx):
            for iy in range(ny):
                box = db.Box(self.chip.left + ix * size_x, self.chip.bottom + iy * size_y,
                             self.chip.left + (ix + 1) * size_x, self.chip.bottom + (iy + 1) * size_y)
                tiles[(ix, iy)] = box & self.chip
        return tiles, size_x, size_y

    def run_tiles(self, script, inputs, size_x, size_y, border, outputs):
        processor = db.TilingProcessor()
        processor.dbu = self.dbu
        processor.threads = self.args.threads
        processor.tile_size(size_x * self.dbu, size_y * self.dbu)
        processor.tile_origin(self.chip.left * self.dbu, self.chip.bottom * self.dbu)
        processor.tile_border(border * self.dbu, border * self.dbu)
        processor.frame = db.DBox(self.chip.to_dtype(self.dbu))
        for name, source in inputs.items():
            processor.input(name, source)
        receivers = {}
        for name in outputs:
            receivers[name] = TileValues()
            processor.output(name, receivers[name])
        processor.queue(script)
        processor.execute("fill")
        return {name: receiver.values for name, receiver in receivers.items()}

    # Fill Activ and GatPoly
    def fill_feol(self):
        start = time.time()
        pitch_x, pitch_y = FEOL_PITCH
        tiles, size_x, size_y = self.tile_grid(pitch_x, pitch_y, TILE_PITCHES)
        space = self.units(FEOL_SPACE)
        block_space = self.units(PWELL_BLOCK_SPACE)
        border = block_space + self.units(1.0)

        # Find the free area of each tile
        area = db.Region(self.core)
        outlines = self.outlines
        top_feol = shapes(self.layout, self.top, FEOL_LAYERS, depth=0)
        fills = shapes(self.layout, self.top, [(1, FILL_DATATYPE), (5, FILL_DATATYPE)])
        pwell_block = shapes(self.layout, self.top, [PWELL_BLOCK, TRANS])
        nofill = shapes(self.layout, self.top, [(1, 23), (5, 23)])
        activ_drawn = shapes(self.layout, self.top, ACTIV_LAYERS, exclude=self.macro_exclude())
        gatpoly_drawn = shapes(self.layout, self.top, GATPOLY_LAYERS, exclude=self.macro_exclude())
        inputs = {"area": area, "outlines": outlines, "macros": self.macro_region, "top_feol": top_feol,
                  "fills": fills, "pwell_block": pwell_block, "nofill": nofill, "activ": activ_drawn,
                  "gatpoly": gatpoly_drawn}
        script = f"""
            var blocked = outlines.sized({space}) + macros.sized({space}) + (top_feol + fills).sized({space})
                          + pwell_block.sized({block_space}) + nofill;
            _output(free, (area & _tile) - blocked);
            _output(activ_area, (activ & (_tile - macros)).area);
            _output(gatpoly_area, (gatpoly & (_tile - macros)).area);
        """
        result = self.run_tiles(script, inputs, size_x, size_y, border, ["free", "activ_area", "gatpoly_area"])
        free = result["free"]

        # Place the elements
        activ = db.Box(*[self.units(value) for value in ACTIV_BOX])
        gatpoly = db.Box(*[self.units(value) for value in GATPOLY_BOX])
        staging = Staging(self.layout)
        element = staging.element("FILL_Activ_GatPoly", [(1, activ), (5, gatpoly)])
        footprint = activ + gatpoly
        origin = db.Point(self.chip.left, self.chip.bottom)
        step_x = db.Vector(self.units(pitch_x), 0)
        step_y = db.Vector(0, self.units(pitch_y))
        kept = []
        elements = {key: 0 for key in tiles}
        for key in sorted(free):
            if not free[key].is_empty():
                cell = staging.fill(free[key], element, footprint, step_x, step_y, origin)
                kept.append(cell)
                elements[key] = count_fill(cell)
        holder = self.layout.create_cell("FILL_FEOL")
        staging.commit(kept, holder)
        self.top.insert(db.CellInstArray(holder.cell_index(), db.Trans()))
        self.holders.append((holder, [("Activ", 1), ("GatPoly", 5)]))

        # Estimate the densities
        for name, layers, box, limits in [("Activ", ACTIV_LAYERS, activ, ACTIV_DENSITY),
                                          ("GatPoly", GATPOLY_LAYERS, gatpoly, GATPOLY_DENSITY)]:
            in_macros = self.macro_area(tiles, self.density_of_macros(layers))
            drawn_area = {key: result[name.lower() + "_area"].get(key, 0.0) + in_macros[key] for key in tiles}
            filled = {key: elements[key] * box.area() for key in tiles}
            self.record(name, limits, tiles, drawn_area, filled)
        log(f"Activ/GatPoly: {count_fill(holder)} elements in {time.time() - start:.1f} s")

    # Fill one metal layer
    def fill_metal(self, metal):
        start = time.time()
        tiles, size_x, size_y = self.tile_grid(metal.pitch, metal.pitch, TILE_PITCHES)
        space = self.units(metal.space)
        trans_space = self.units(metal.trans_space)
        border = trans_space + self.units(1.0)
        own = [(metal.layer, 0), (metal.layer, 2), (metal.layer, FILL_DATATYPE)]

        # Find the free area and the drawn area of each tile
        area = db.Region(self.core)
        drawn = shapes(self.layout, self.top, own, exclude=self.macro_exclude())
        trans = shapes(self.layout, self.top, [TRANS])
        nofill = shapes(self.layout, self.top, [(metal.layer, 23), NO_METAL_FILL])
        slits = shapes(self.layout, self.top, [(metal.layer, 24)], exclude=self.macro_exclude())
        macros = self.macros_on(metal)
        keepout = self.keepout_region(metal)
        inputs = {"area": area, "drawn": drawn, "trans": trans, "nofill": nofill, "macros": macros,
                  "slits": slits, "keepout": keepout}
        script = f"""
            var blocked = drawn.sized({space}) + macros.sized({space}) + trans.sized({trans_space}) + nofill
                          + keepout;
            _output(free, (area & _tile) - blocked);
            _output(outside, ((drawn - slits) & (_tile - macros)).area);
            _output(inside, ((drawn - slits) & (_tile & macros)).area);
        """
        result = self.run_tiles(script, inputs, size_x, size_y, border, ["free", "outside", "inside"])
        free = result["free"]
        prepared = time.time()

        # Shapes over the macros often sit on the macros' own pins, so the larger of the two is taken
        # and not the sum. Macros without shapes on the layer take fill and count like open area.
        density = self.density_of_macros([(metal.layer, 0)])
        in_macros = self.macro_area(tiles, density)
        drawn_area = {key: result["outside"].get(key, 0.0) + max(result["inside"].get(key, 0.0), in_macros[key])
                      for key in tiles}

        # Build the boxes and bars
        pitch = self.units(metal.pitch)
        origin = db.Point(self.chip.left, self.chip.bottom)
        staging = Staging(self.layout)
        elements = {}
        for size in metal.sizes:
            box = self.units(size)
            offset = (pitch - box) // 2
            elements[size] = (staging.element(f"FILL_{metal.name}_{int(round(size * 1000))}",
                                              [(metal.layer, db.Box(0, 0, box, box))]),
                              db.Box(0, 0, box, box), db.Point(origin.x + offset, origin.y + offset))
        step_x = db.Vector(pitch, 0)
        step_y = db.Vector(0, pitch)
        fill_space = self.units(metal.fill_space)
        bars = []
        for width, height in metal.bars:
            bar = db.Box(0, 0, self.units(width), self.units(height))
            name = f"FILL_{metal.name}_bar_{int(round(width * 1000))}x{int(round(height * 1000))}"
            bars.append((staging.element(name, [(metal.layer, bar)]), bar,
                         db.Vector(bar.width() + fill_space, 0), db.Vector(0, bar.height() + fill_space)))
        grid = self.units(MANUFACTURING_GRID)
        half = (fill_space + 1) // 2

        def grid_fill(key, size):
            element, footprint, anchor = elements[size]
            return staging.fill(free[key], element, footprint, step_x, step_y, anchor)

        # Find fill closer than the filler space rule allows
        def too_close(cell):
            placed = staging.placed(cell, metal.layer)
            placed.min_coherence = True
            return [edge.bbox() for pair in placed.space_check(fill_space).each()
                    for edge in (pair.first, pair.second)]

        # Bars align to each leftover polygon, so the leftovers are put on the manufacturing grid and
        # kept half a fill space inside the tile. KLayout picks the origin per polygon, and per part where
        # it cuts a polygon at a narrow neck, so bars of neighbouring parts can end up closer than the
        # fill space. Those bars are dropped.
        def bar_fill(key, cell, need):
            for bar_element, bar, bar_x, bar_y in bars:
                if staging.area(cell) >= need:
                    break
                rest = free[key] - staging.placed(cell, metal.layer).sized(fill_space)
                rest &= db.Region(tiles[key].enlarged(-half, -half))
                rest = rest.snapped(grid, grid).sized(-grid)
                staging.fill(rest, bar_element, bar, bar_x, bar_y, None, cell)
                close = too_close(cell)
                while close and staging.remove(cell, bar_element, close):
                    close = too_close(cell)
            return cell

        # Measure each tile with the largest box
        largest = metal.sizes[0]
        trials = {}
        capacity = {}
        for key in tiles:
            if key in free and not free[key].is_empty():
                trials[key] = grid_fill(key, largest)
                capacity[key] = staging.area(trials[key])
            else:
                capacity[key] = 0.0

        targets = self.plan(metal, tiles, drawn_area, capacity)

        # Pick the smallest box that meets the target, else add bars
        filled = {}
        kept = []
        for key in tiles:
            need = targets[key] * tiles[key].area() - drawn_area[key]
            filled[key] = 0.0
            if key not in trials:
                continue
            if need <= 0.0:
                staging.discard(trials[key])
                continue
            chosen = trials[key]
            if need < capacity[key]:
                for size in reversed(metal.sizes[1:]):
                    candidate = grid_fill(key, size)
                    if staging.area(candidate) >= need:
                        staging.discard(chosen)
                        chosen = candidate
                        break
                    staging.discard(candidate)
            else:
                bar_fill(key, chosen, need)
            kept.append(chosen)
            filled[key] = staging.area(chosen)
        # Copy the chosen fill into the design
        holder = self.layout.create_cell(f"FILL_{metal.name}")
        staging.commit(kept, holder)
        self.top.insert(db.CellInstArray(holder.cell_index(), db.Trans()))
        self.holders.append((holder, [(metal.name, metal.layer)]))

        self.record(metal.name, metal.density, tiles, drawn_area, filled)
        log(f"{metal.name}: {count_fill(holder)} boxes, {staging.removed} bars dropped for spacing, "
            f"tiles {prepared - start:.1f} s, "
            f"fill {time.time() - prepared:.1f} s")

    # Set tile targets from the window limits
    def plan(self, metal, tiles, drawn_area, capacity):
        global_min, global_max, window_min, window_max = metal.density
        targets = {key: metal.target for key in tiles}
        margin = self.args.margin
        checks = [([(key, 1.0) for key in tiles], self.chip.area(), global_min, global_max, 0.1)]
        if window_min is not None:
            weights = window_weights(tiles, self.window_list)
            checks += [(row, window.area(), window_min, window_max, 1.0)
                       for window, row in zip(self.window_list, weights)]

        def planned(key):
            need = targets[key] * tiles[key].area() - drawn_area[key]
            return drawn_area[key] + min(capacity[key], max(0.0, need))

        # A window short of its minimum fills its tiles to capacity, a short layer raises every
        # tile a step, and anything over its maximum lowers the tiles that still take fill.
        for _ in range(10):
            changed = False
            for row, area, low, high, raise_step in checks:
                ratio = sum(weight * planned(key) for key, weight in row) / area
                if low is not None and ratio < low + margin:
                    for key, _ in row:
                        if targets[key] < 1.0:
                            targets[key] = min(1.0, targets[key] + raise_step)
                            changed = True
                elif high is not None and ratio > high - margin:
                    for key, _ in row:
                        if targets[key] > 0.0 and drawn_area[key] < targets[key] * tiles[key].area():
                            targets[key] = max(0.0, targets[key] - 0.1)
                            changed = True
            if not changed:
                break
        return targets

    def record(self, name, limits, tiles, drawn_area, filled):
        chip_area = self.chip.area()
        total = sum(drawn_area.values()) + sum(filled.values())
        weights = window_weights(tiles, self.window_list)
        ratios = []
        for window, row in zip(self.window_list, weights):
            ratios.append(sum(weight * (drawn_area[key] + filled[key]) for key, weight in row) / window.area())
        self.report.append((name, limits, total / chip_area, min(ratios), max(ratios),
                            sum(drawn_area.values()) / chip_area))

    # Write every fill box in um, one line each: layer, left, bottom, right, top
    def write_boxes(self, path):
        counts = {}
        with open(path, "w") as out:
            for holder, layers in self.holders:
                for name, layer in layers:
                    index = self.layout.find_layer(layer, FILL_DATATYPE)
                    if index is None:
                        continue
                    iterator = holder.begin_shapes_rec(index)
                    while not iterator.at_end():
                        box = iterator.shape().bbox().transformed(iterator.trans()).to_dtype(self.dbu)
                        out.write(f"{name} {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}\n")
                        counts[name] = counts.get(name, 0) + 1
                        iterator.next()
        log(f"wrote {path}: " + ", ".join(f"{name} {count}" for name, count in counts.items()))

    def check(self):
        failed = []
        log("estimated density (drawn, final global, window minimum and maximum):")
        for name, limits, ratio, low, high, before in self.report:
            global_min, global_max, window_min, window_max = limits
            line = f"  {name:10s} {100 * before:5.1f}%  {100 * ratio:5.1f}%  {100 * low:5.1f}%  {100 * high:5.1f}%"
            problems = []
            if global_min is not None and ratio < global_min:
                problems.append("global below minimum")
            if global_max is not None and ratio > global_max:
                problems.append("global above maximum")
            if window_min is not None and low < window_min:
                problems.append("window below minimum")
            if window_max is not None and high > window_max:
                problems.append("window above maximum")
            if problems:
                failed.append(name)
                line += "  " + ", ".join(problems)
            log(line)
        return failed


def main():
    parser = argparse.ArgumentParser(description="Tiled Activ, GatPoly and metal fill for SG13G2.")
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--top", help="top cell (default: the only top cell)")
    parser.add_argument("--threads", type=int, default=2, help="threads for the tiled steps")
    parser.add_argument("--core-margin", type=float, default=10.0,
                        help="distance from the die edge to the filled core in um")
    parser.add_argument("--macro", default=r"^RM_IHPSG13_",
                        help="regular expression for macro cells, kept free of fill on the layers they draw on")
    parser.add_argument("--layers", default="FEOL," + ",".join(metal.name for metal in METALS),
                        help="comma-separated list of FEOL and metal names to fill")
    parser.add_argument("--margin", type=float, default=0.03,
                        help="density margin kept from the window limits")
    parser.add_argument("--boxes", help="also write the fill boxes to this text file, for the final database")
    parser.add_argument("--keepout", help="wire shapes of near-critical nets, kept clear of fill")
    parser.add_argument("--keepout-space", type=float, default=2.0,
                        help="distance in um from a near-critical wire to fill on its own layer")
    parser.add_argument("--keepout-cover", type=float, default=0.5,
                        help="distance in um from a near-critical wire to fill on the layers above and below")
    args = parser.parse_args()

    # Read the design
    start = time.time()
    layout = db.Layout()
    layout.read(args.input)
    top = layout.cell(args.top) if args.top else layout.top_cell()
    log(f"read {args.input} ({top.name}) in {time.time() - start:.1f} s")

    # Fill the selected layers
    filler = Filler(layout, top, args)
    log(f"chip {filler.chip.to_dtype(layout.dbu)}, fill area {filler.core.to_dtype(layout.dbu)}")
    selected = args.layers.split(",")
    if "FEOL" in selected:
        filler.fill_feol()
    for metal in METALS:
        if metal.name in selected:
            filler.fill_metal(metal)

    # Write the result and check the estimates
    layout.write(args.output)
    log(f"wrote {args.output}, {time.time() - start:.1f} s in total")
    if args.boxes:
        filler.write_boxes(args.boxes)
    failed = filler.check()
    if failed:
        log("density rules not met on " + ", ".join(failed))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
