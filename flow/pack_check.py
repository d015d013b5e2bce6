# Packs the design, replays the global network assignment and fixes the block RAMs by the
# floorplan, then stops.
ctx.pack()
exec(open("flow/nextpnr_globals.py").read())
__file__ = "flow/nextpnr_floorplan.py"
exec(open("flow/nextpnr_floorplan.py").read())
