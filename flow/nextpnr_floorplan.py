# Run by nextpnr-ecp5 before placement. It fixes every block RAM on the sites of
# flow/block_ram_plan.tsv, so that each port's logic is drawn to its own half row.

import os
import re

PLAN = os.path.join(os.path.dirname(os.path.abspath(__file__)), "block_ram_plan.tsv")
CENTRE = 66

# ORDER WITHIN A PORT, OUTER FIRST
# The three store rows are interleaved by width slice, so that each data bit is written to
# and read from three neighbouring sites instead of three sites up to eight apart.
PORT_ORDER = [
    r"u_core\.g_port\[{p}\]\.u_tx\.",
    r"u_core\.u_time\.u_gate_engine\.g_port\[{p}\]\.",
    r"u_core\.g_port\[{p}\]\.u_cls\.",
    r"u_core\.g_port\[{p}\]\.u_buf\.(frame_table|hdr_mem)",
    r"u_core\.g_port\[{p}\]\.u_buf\.g_row\[\d\]\.row_mem\.0\.0$",
    r"u_core\.g_port\[{p}\]\.u_buf\.g_row\[\d\]\.row_mem\.0\.1$",
    r"u_core\.g_port\[{p}\]\.u_buf\.g_row\[\d\]\.row_mem\.0\.2$",
    r"u_core\.g_port\[{p}\]\.u_buf\.g_row\[\d\]\.row_mem\.0\.3$",
    r"u_core\.g_port\[{p}\]\.u_buf\.u_voq\.",
    r"u_core\.g_port\[{p}\]\.u_buf\.u_freelist\.",
]
TIME_BASE = [r"u_core\.u_time\.u_time_base\."]
SHARED = {
    "time_base": TIME_BASE,
    "frer": [r"u_core\.u_frer\."],
    "host_rx": [r"u_core\.u_host_frames\.rx_mem"],
    "host_tx": [r"u_core\.u_host_frames\.tx_mem"],
}

# SITES
rows = {}
for bel in ctx.getBels():
    if str(ctx.getBelType(bel)) == "DP16KD":
        loc = ctx.getBelLocation(bel)
        rows.setdefault(loc.y, []).append((loc.x, str(bel)))

free = {}
for y, sites in rows.items():
    sites.sort()
    free[(y, "left")] = [name for x, name in sites if x < CENTRE]
    free[(y, "right")] = [name for x, name in reversed(sites) if x >= CENTRE]

# CELLS
rams = []
for name, cell in ctx.cells:
    if str(cell.type) == "DP16KD":
        rams.append(str(name))
rams.sort()
taken = set()
problems = []


def assign(group, patterns, row, side):
    sites = free.get((row, side))
    if sites is None:
        problems.append("%s: no block RAM row at Y%d" % (group, row))
        return
    count = 0
    for pattern in patterns:
        for name in rams:
            if name in taken or not re.match(pattern, name):
                continue
            if not sites:
                problems.append("%s: half row Y%d %s is full at %s" % (group, row, side, name))
                return
            ctx.bindBel(sites.pop(0), ctx.cells[name], STRENGTH_USER)
            taken.add(name)
            count += 1
    print("floorplan: %s takes %d block RAMs of row Y%d %s" % (group, count, row, side))


# The shared units go last, on the inner sites left over by the ports.
plan = []
with open(PLAN) as handle:
    for line in handle:
        fields = line.split()
        if not fields or fields[0].startswith("#") or fields[0] == "group":
            continue
        plan.append((fields[0], int(fields[1]), fields[2]))

for group, row, side in plan:
    match = re.fullmatch(r"port(\d)", group)
    if match:
        patterns = [p.format(p=match.group(1)) for p in PORT_ORDER]
    elif group in SHARED:
        patterns = SHARED[group]
    else:
        problems.append("unknown group %s" % group)
        continue
    assign(group, patterns, row, side)

left = [name for name in rams if name not in taken]
if left:
    problems.append("%d block RAMs without a plan, first %s" % (len(left), left[0]))
if problems:
    raise RuntimeError("floorplan: " + "; ".join(problems))
