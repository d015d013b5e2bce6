# Packs the design, replays the global network assignment and fixes the block RAMs by the
# floorplan, then checks that every kind of packed cell fits the sites of the device.
import collections

ctx.pack()
exec(open("flow/nextpnr_globals.py").read())
__file__ = "flow/nextpnr_floorplan.py"
exec(open("flow/nextpnr_floorplan.py").read())

# UTILISATION
cells = collections.Counter()
modes = collections.Counter()
for name, cell in ctx.cells:
    cells[str(cell.type)] += 1
    if str(cell.type) == "TRELLIS_COMB":
        modes[str(cell.params["MODE"]) if "MODE" in cell.params else "LOGIC"] += 1
sites = collections.Counter()
for bel in ctx.getBels():
    sites[str(ctx.getBelType(bel))] += 1

over = []
print("pack_check: cell type, used, sites, use")
for kind in sorted(cells):
    used, total = cells[kind], sites.get(kind, 0)
    print("pack_check: %-14s %7d %7d %6.1f%%" % (kind, used, total, 100.0 * used / total if total else float("inf")))
    if used > total:
        over.append(kind)
for mode in sorted(modes):
    print("pack_check: TRELLIS_COMB %-10s %7d" % (mode, modes[mode]))
if over:
    raise RuntimeError("more cells than sites on the device: " + ", ".join(over))
