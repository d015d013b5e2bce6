# Packs the design, replays the global network assignment, fixes the block RAMs by the
# floorplan and the broadcast line stages half way, then stops.
ctx.pack()
exec(open("flow/nextpnr_globals.py").read())
__file__ = "flow/nextpnr_floorplan.py"
exec(open("flow/nextpnr_floorplan.py").read())
exec(open("flow/nextpnr_relays.py").read())
