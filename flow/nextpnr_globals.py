# Run by nextpnr-ecp5 before placement and before routing. It replays the global network
# assignment of route_globals on the packed design and stops the run if a buffer would be left
# off the global networks or a clock would be left to general routing.

GLOBALS = 16
FABRIC_GLOBALS = 8
CLOCK_PINS = {("TRELLIS_FF", "CLK"), ("TRELLIS_COMB", "WCK"), ("IOLOGIC", "CLK"), ("SIOLOGIC", "CLK")}
MIN_CLOCK_LOADS = 5

free = list(range(GLOBALS))
problems = []
buffered = set()

for name, cell in ctx.cells:
    if str(cell.type) != "DCCA":
        continue
    net = cell.ports["CLKO"].net
    if net is None:
        problems.append("%s drives nothing" % name)
        continue
    buffered.add(str(net.name))
    drives_fabric = False
    for user in net.users:
        if (str(user.cell.type), str(user.port)) not in CLOCK_PINS:
            drives_fabric = True
    choices = [number for number in free if number < FABRIC_GLOBALS] if drives_fabric else free
    if not choices:
        problems.append("%s (%s) finds no free global network" % (net.name, "logic" if drives_fabric else "clock"))
        continue
    number = choices[0]
    free.remove(number)
    print("globals: %s takes global %d%s" % (net.name, number, " (logic)" if drives_fabric else ""))

for name, net in ctx.nets:
    if str(name) in buffered or net.driver.cell is None:
        continue
    loads = 0
    for user in net.users:
        if (str(user.cell.type), str(user.port)) in CLOCK_PINS:
            loads += 1
    if loads >= MIN_CLOCK_LOADS:
        problems.append("clock %s with %d loads has no global buffer" % (name, loads))

if problems:
    raise RuntimeError("globals: " + "; ".join(problems))
