# Run by nextpnr-ecp5 before routing a placement read back from JSON. Without it the routing run
# stopped on an arc into a LUT input (X40/Y12/B7, seed 3) that a one-run route of the same
# placement reaches. Binding every logic cell again makes nextpnr set the slice's rule for
# permuting LUT inputs from the bound cell.

count = 0
for name, cell in ctx.cells:
    if str(cell.type) != "TRELLIS_COMB" or cell.bel is None:
        continue
    bel = cell.bel
    strength = cell.belStrength
    ctx.unbindBel(bel)
    ctx.bindBel(bel, cell, strength)
    count += 1

if count == 0:
    raise RuntimeError("rebind: no placed logic cell found")
print("rebind: %d logic cells bound again" % count)
