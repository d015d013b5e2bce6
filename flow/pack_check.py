# Packs the design and replays the global network assignment, then stops.
ctx.pack()
exec(open("flow/nextpnr_globals.py").read())
