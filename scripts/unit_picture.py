# Placement picture coloured by unit
#
# Run as: openroad -python -no_splash scripts/unit_picture.py DATABASE.odb PICTURE.png
import re
import struct
import sys
import zlib

import odb

WIDTH = 1600

# unit colours
UNITS = [
    ("lane 0", re.compile(r"g_lane\[0\]\."), (205, 50, 50)),
    ("lane 1", re.compile(r"g_lane\[1\]\."), (40, 150, 40)),
    ("lane 2", re.compile(r"g_lane\[2\]\."), (235, 145, 20)),
    ("inverter", re.compile(r"u_inverter\."), (145, 50, 190)),
    ("registers and APB", re.compile(r"u_(regs|apb|apb_reset|core_reset)\."), (0, 160, 170)),
    ("BIST", re.compile(r"u_mbist\."), (120, 90, 30)),
]
CLOCK = (0, 0, 0)
OTHER = (150, 150, 150)
MACRO = (110, 140, 200)


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                      + chunk(b"IEND", b""))


def unit_of_name(name):
    for index, (_, pattern, _) in enumerate(UNITS):
        if pattern.match(name):
            return index
    return None


database_path, picture_path = sys.argv[1], sys.argv[2]
print(f"unit_picture: reading {database_path}")
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = WIDTH / die.dx()
height = int(die.dy() * scale) + 1

# Name each cell's unit from its instance name (flat synthesis keeps the registers' names)
cells = []
unit = {}
for instance in block.getInsts():
    master = instance.getMaster()
    if master.getName().startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")):
        continue
    cells.append(instance)
    unit[instance.getName()] = unit_of_name(instance.getName().replace("\\", ""))


def is_clock(instance):
    for iterm in instance.getITerms():
        net = iterm.getNet()
        if net is not None and net.getSigType() == "CLOCK":
            return True
    return False


# Connect cells through their signal nets, leaving out wide nets such as resets and enables
neighbours = {instance.getName(): [] for instance in cells}
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
        continue
    names = [iterm.getInst().getName() for iterm in net.getITerms()]
    if len(names) > 16:
        continue
    for name in names:
        if name in neighbours:
            neighbours[name] += [other for other in names if other != name]

# Give every other cell the unit that most of its nearest named neighbours belong to, one logic level a round
for _ in range(40):
    found = {}
    for name, others in neighbours.items():
        if unit[name] is not None:
            continue
        votes = {}
        for other in others:
            neighbour = unit.get(other)
            if neighbour is not None:
                votes[neighbour] = votes.get(neighbour, 0) + 1
        if votes:
            found[name] = max(votes, key=votes.get)
    if not found:
        break
    unit.update(found)

# Sum each unit's cell area in each pixel
area = [[None] * WIDTH for _ in range(height)]
macro = [[False] * WIDTH for _ in range(height)]
counts = {}
for instance in cells:
    box = instance.getBBox()
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = min(WIDTH - 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((die.yMax() - box.yMax()) * scale)
    y1 = min(height - 1, int((die.yMax() - box.yMin()) * scale))
    if instance.getMaster().isBlock():
        for y in range(y0, y1 + 1):
            for x in range(x0, x1 + 1):
                macro[y][x] = True
        continue
    if is_clock(instance) and instance.getMaster().getName().startswith(("sg13g2_buf", "sg13g2_inv", "sg13g2_slgcp", "sg13g2_dly")):
        key = "clock"
    else:
        key = unit[instance.getName()]
    counts[key] = counts.get(key, 0) + 1
    if area[y0][x0] is None:
        area[y0][x0] = {}
    area[y0][x0][key] = area[y0][x0].get(key, 0.0) + box.getDX() * box.getDY() * scale * scale

# Colour each pixel by the unit with most area in it, lighter where the cells are sparse
rows = []
for y in range(height):
    row = []
    for x in range(WIDTH):
        if macro[y][x]:
            row += list(MACRO)
            continue
        cell = area[y][x]
        if not cell:
            row += [255, 255, 255]
            continue
        key = max(cell, key=cell.get)
        colour = CLOCK if key == "clock" else OTHER if key is None else UNITS[key][2]
        weight = 0.45 + 0.55 * min(1.0, sum(cell.values()))
        row += [int(255 - (255 - channel) * weight) for channel in colour]
    rows.append(row)
write_png(picture_path, WIDTH, height, rows)

# Report the legend with each unit's cell count
for index, (name, _, colour) in enumerate(UNITS):
    print(f"unit_picture: {name:18s} rgb{colour} {counts.get(index, 0)} cells")
print(f"unit_picture: {'clock tree':18s} rgb{CLOCK} {counts.get('clock', 0)} cells")
print(f"unit_picture: {'unassigned':18s} rgb{OTHER} {counts.get(None, 0)} cells")
print(f"unit_picture: wrote {picture_path} ({WIDTH} x {height})")
