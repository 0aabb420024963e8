# The kit-update ECO changes no logic, so the base's netlist stays the reference.
[files]
synth = "build/flow/synth.v"
odb = "build/eco/final.odb"
gds = "build/eco/final.gds"

# Only Vt swaps of logic cells in place: same logic, cells, places, clock tree, pins and outline.
[frozen]
start = "build/flow/final.odb"
keep = ["ports", "logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "kit update taken by ECO on the signed-off base"

# The updated extraction rules, written by eco/kit_update.py from the installed kit
[[corner]]
name = "SS"
rcx = "build/kit/rcx_patterns.rules"
[[corner]]
name = "TT"
rcx = "build/kit/rcx_patterns.rules"
[[corner]]
name = "FF"
rcx = "build/kit/rcx_patterns.rules"

# At most 10% of the standard cells changed. A cell both resized and moved counts twice here.
[[goal]]
figure = "changed_cells_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / placed_cells"
max = 10
