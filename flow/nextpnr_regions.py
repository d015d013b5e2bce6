# Run by nextpnr-ecp5 before placement, after flow/nextpnr_floorplan.py. It holds the logic of each
# unit to its region of flow/regions.tsv.

import os

TABLE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "regions.tsv")
LOGIC = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")
FILL_LIMIT = 0.80                           # logic cells of a region over its LUT positions

# TABLE
rectangles = {}
units = []
problems = []
with open(TABLE) as handle:
    for number, line in enumerate(handle, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "region" and len(fields) == 6:
            x0, y0, x1, y1 = (int(value) for value in fields[2:])
            if fields[1] in rectangles or x0 > x1 or y0 > y1:
                problems.append("line %d: region %s repeated or empty" % (number, fields[1]))
            rectangles[fields[1]] = (x0, y0, x1, y1)
        elif fields[0] == "unit" and len(fields) == 3:
            units.append((fields[1], fields[2]))
        else:
            problems.append("line %d not understood: %s" % (number, line.strip()))
for region, prefix in units:
    if region not in rectangles:
        problems.append("unit %s names region %s, which is not defined" % (prefix, region))
if problems:
    raise RuntimeError("regions: " + "; ".join(problems))

# LOGIC POSITIONS PER TILE
positions = {}
for bel in ctx.getBels():
    if str(ctx.getBelType(bel)) == "TRELLIS_COMB":
        loc = ctx.getBelLocation(bel)
        positions[(loc.x, loc.y)] = positions.get((loc.x, loc.y), 0) + 1


def inside(region, x, y):
    x0, y0, x1, y1 = rectangles[region]
    return x0 <= x <= x1 and y0 <= y <= y1


for name, (x0, y0, x1, y1) in sorted(rectangles.items()):
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

# ASSIGNMENT
matched = [0] * len(units)
region_of = {}
outside = []
for name, cell in ctx.cells:
    name = str(name)
    row = next((index for index, (_, prefix) in enumerate(units) if name.startswith(prefix)), None)
    if row is None:
        continue
    matched[row] += 1
    region = units[row][0]
    kind = str(cell.type)
    if kind in LOGIC:
        region_of[name] = region
    elif kind == "DP16KD" and cell.bel is not None:
        loc = ctx.getBelLocation(cell.bel)
        if not inside(region, loc.x, loc.y):
            outside.append("%s at X%d/Y%d" % (name, loc.x, loc.y))

# PACKED BLOCKS
# The packer ties a carry chain, a LUT RAM, and a LUT with the flip-flop its output feeds into
# one block, and the legaliser tests every member against its own region. A block split between
# two regions that do not overlap is never placed and the legaliser loops without end, so every
# member takes the region that most of its block has. The packer's own cells join their block.
parent = {}


def ties(net, driver):
    kind, port = str(driver.type), str(net.driver.port)
    if kind == "TRELLIS_RAMW" or (kind == "TRELLIS_COMB" and port == "FCO"):
        return True
    if kind == "TRELLIS_COMB" and port == "F":
        for user in net.users:
            if str(user.cell.type) == "TRELLIS_FF" and str(user.port) == "DI":
                return True
    return False


def root(name):
    while parent.get(name, name) != name:
        name = parent[name]
    return name


for _, net in ctx.nets:
    driver = net.driver.cell
    if driver is None:
        continue
    if not ties(net, driver):
        continue
    for user in net.users:
        if str(driver.type) == "TRELLIS_COMB" and str(net.driver.port) == "F" and str(user.port) != "DI":
            continue
        a, b = root(str(driver.name)), root(str(user.cell.name))
        parent.setdefault(a, a)
        if a != b:
            parent[b] = a

blocks = {}
for name in parent:
    blocks.setdefault(root(name), []).append(name)
moved = 0
for members in blocks.values():
    votes = {}
    for name in members:
        if name in region_of:
            votes[region_of[name]] = votes.get(region_of[name], 0) + 1
    if not votes:
        continue
    region = max(sorted(votes), key=lambda key: votes[key])
    for name in members:
        if region_of.get(name) != region:
            region_of[name] = region
            moved += 1

logic = {name: 0 for name in rectangles}
for name, region in region_of.items():
    ctx.constrainCellToRegion(name, region)
    if str(ctx.cells[name].type) == "TRELLIS_COMB":
        logic[region] += 1
print("regions: %d cells take the region of their packed block" % moved)

for count, (region, prefix) in zip(matched, units):
    if count == 0:
        problems.append("prefix %s of region %s matches no cell" % (prefix, region))
if outside:
    problems.append("%d block RAMs lie outside their region, first %s" % (len(outside), outside[0]))

# FILL
for region in sorted(rectangles):
    capacity = sum(count for (x, y), count in positions.items() if inside(region, x, y))
    fill = logic[region] / capacity if capacity else 1.0
    print("regions: %-7s %5d logic cells on %5d positions, %3.0f%%" % (region, logic[region], capacity, 100 * fill))
    if fill > FILL_LIMIT:
        problems.append("region %s is %.0f%% full, above %.0f%%" % (region, 100 * fill, 100 * FILL_LIMIT))

if problems:
    raise RuntimeError("regions: " + "; ".join(problems))
print("regions: %d cells held to %d regions" % (len(region_of), len(rectangles)))
