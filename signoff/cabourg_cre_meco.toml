include = "signoff/cabourg_cre.toml"

# Results folder of the release that the change starts from
# make meco passes it with -D release=..., and the change's own folder with -D results=...
[vars]
release = "build/cabourg_cre/results"

# Hold the cells, pins and outline of the release, and the layers that signals never use
# Signals are routed on M2 to M7 and reach the cell pins on M1 through V1, so those layers and the vias
# between them may change. M8 and M9 carry only the power grid, which V7 and V8 join to the M7 straps.
# The logic is not kept, because a change of the function gives the netlist new gates and connections.
# equiv then proves the layout against the synthesized netlist of the changed RTL, and rtl against its sources.
[frozen]
start = "$release/6_final.odb"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a metal-only ECO reconnects released cells in place and routes the touched nets again on M1 to M7"

# No cell may be added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
