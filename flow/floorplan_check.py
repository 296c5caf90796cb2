# ============================================================================
# floorplan_check.py    Pack and apply the floorplan without placing
# ============================================================================
# usage: nextpnr-ecp5 ... --run flow/floorplan_check.py
# floorplan.py stops the run when an exclusive region overlaps another, a
# region is overfull or empty, or a flip-flop share is above its limit.

ctx.pack()  # noqa: F821
with open("flow/floorplan.py") as source:
    exec(compile(source.read(), "flow/floorplan.py", "exec"))
