# ============================================================================
# stall_state.py    Placement state of a running nextpnr, for stall reports
# ============================================================================
# Run inside nextpnr by flow/stall_probe.sh through gdb, with STALL_OUTPUT set
# in the interpreter's globals by the probe.

import json

state = {}
for name, cell in ctx.cells:  # noqa: F821
    state[name] = cell.bel if cell.bel else None
with open(STALL_OUTPUT, "w") as handle:  # noqa: F821
    json.dump(state, handle)
