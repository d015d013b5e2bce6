# Run by nextpnr-ecp5 before placement, after flow/nextpnr_floorplan.py. A flip-flop of a port
# that takes its input straight from a flip-flop of the time unit's shared logic, or the other
# way round, is the first stage of a broadcast line. It is fixed half way between the time base
# and the port, so that neither hop of the line crosses the whole die. The placer's wirelength
# cost is the same anywhere along the line and left these stages next to their ports.

import re

MIN_SPAN = 50                               # tiles between the two anchors
SPREAD = 6                                  # tiles searched around the midpoint

PORT = re.compile(r"g_port\[(\d)\]")
UNIT = re.compile(r"^(.*?g_port\[\d\]\.[^.]+\.)")
SHARED = "u_core.u_time."
TIME_BASE = SHARED + "u_time_base."


def group(name):
    match = PORT.search(name)
    if match:
        return int(match.group(1))
    if name.startswith(SHARED):
        return "time"
    return None


def unit(name):
    match = UNIT.match(name)
    return match.group(1) if match else None


# ANCHORS FROM THE FIXED BLOCK RAMS
# A port unit's anchor is the centre of its own block RAMs, or of its port's when it has none.
sums = {}
for name, cell in ctx.cells:
    if str(cell.type) != "DP16KD" or cell.bel is None:
        continue
    name = str(name)
    key = group(name)
    if key is None or key == "time" and not name.startswith(TIME_BASE):
        continue
    loc = ctx.getBelLocation(cell.bel)
    for k in (key, unit(name)):
        if k is None:
            continue
        total = sums.setdefault(k, [0, 0, 0])
        total[0] += loc.x
        total[1] += loc.y
        total[2] += 1
anchor = {key: (x / n, y / n) for key, (x, y, n) in sums.items()}
missing = [key for key in ["time"] + list(range(8)) if key not in anchor]
if missing:
    raise RuntimeError("relays: no fixed block RAM for %s" % missing)

# FIRST FLIP-FLOP OF EACH LINE
relays = {}
for name, cell in ctx.cells:
    if str(cell.type) != "TRELLIS_FF":
        continue
    name = str(name)
    sink = group(name)
    if sink is None:
        continue
    # Only a flip-flop on its bypass input (M) can sit in a slice whose LUTs are not its own.
    source = None
    if "M" in cell.ports and cell.ports["M"].net is not None:
        driver = cell.ports["M"].net.driver.cell
        if driver is not None and str(driver.type) == "TRELLIS_FF":
            source = group(str(driver.name))
    if source is None or source == sink or "time" not in (source, sink):
        continue
    far = name if source == "time" else str(driver.name)
    far_anchor = unit(far) if unit(far) in anchor else (sink if source == "time" else source)
    (tx, ty), (px, py) = anchor["time"], anchor[far_anchor]
    if abs(tx - px) + abs(ty - py) < MIN_SPAN:
        continue
    relays.setdefault(far_anchor, []).append(name)

if not relays:
    raise RuntimeError("relays: no line stage between the time unit and a port found")

# FREE SLICES
# Stages go in pairs of equal clock, reset and enable into both flip-flops of a slice, so that
# the placer adds no flip-flop of its own to a slice with a fixed one.
flip_flops = {}
for bel in ctx.getBels():
    if str(ctx.getBelType(bel)) == "TRELLIS_FF":
        flip_flops[str(bel)] = bel
slices = {}
for name, bel in flip_flops.items():
    if name.endswith("FF0") and ctx.checkBelAvail(bel):
        loc = ctx.getBelLocation(bel)
        slices.setdefault((loc.x, loc.y), []).append((bel, flip_flops[name[:-1] + "1"]))


def control(name):
    cell = ctx.cells[name]
    nets = tuple(str(cell.ports[p].net.name) if p in cell.ports and cell.ports[p].net is not None else ""
                 for p in ("CLK", "LSR", "CE"))
    params = tuple(str(cell.params[k]) if k in cell.params else "" for k in ("SRMODE", "GSR", "CLKMUX", "LSRMUX", "CEMUX"))
    return nets + params


# PLACEMENT
for far_anchor in sorted(relays, key=str):
    (tx, ty), (px, py) = anchor["time"], anchor[far_anchor]
    mx, my = round((tx + px) / 2), round((ty + py) / 2)
    ring = sorted(((x, y) for x in range(mx - SPREAD, mx + SPREAD + 1) for y in range(my - SPREAD, my + SPREAD + 1)
                   if (x, y) in slices), key=lambda t: (abs(t[0] - mx) + abs(t[1] - my), t))
    free = [pair for tile in ring for pair in slices[tile] if ctx.checkBelAvail(pair[1])]
    groups = {}
    for name in sorted(relays[far_anchor]):
        groups.setdefault(control(name), []).append(name)
    pairs = []
    for names in groups.values():
        pairs += [names[i:i + 2] for i in range(0, len(names), 2)]
    placed = 0
    for site in free:
        if placed == len(pairs):
            break
        cells = pairs[placed]
        for bel, name in zip(site, cells):
            ctx.bindBel(bel, ctx.cells[name], STRENGTH_USER)
        if not all(ctx.isBelLocationValid(bel, False) for bel in site[:len(cells)]):
            for bel in site[:len(cells)]:
                ctx.unbindBel(bel)
            continue
        loc = ctx.getBelLocation(site[0])
        slices[(loc.x, loc.y)].remove(site)
        placed += 1
    if placed < len(pairs):
        raise RuntimeError("relays: %s has %d of %d slices on legal sites" % (far_anchor, placed, len(pairs)))
    print("relays: %s, %d line stages in %d slices around X%d/Y%d, anchors X%d/Y%d and X%d/Y%d"
          % (far_anchor, len(relays[far_anchor]), len(pairs), mx, my, tx, ty, px, py))
