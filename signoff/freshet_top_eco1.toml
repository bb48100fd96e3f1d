include = ["signoff/freshet_top.limits.toml", "signoff/freshet_top_common.toml", "signoff/freshet_top_$views.toml", "flow/top/bumps.toml"]
name = "freshet_top_eco1"
design = "eco/design.json"
patience = 8

[vars]
views = "built"
partition = "build/partition/results/asap7/freshet_partition/clocked"

[files]
synth = "build/top/results/asap7/freshet_top/eco1/1_2_yosys.v"
odb = "build/top/results/asap7/freshet_top/eco1/6_final.odb"
gds = "build/top/results/asap7/freshet_top/eco1/6_final.gds"

# Release 1.1's final top is the start. The patch removes no cell. The
# fillers and decaps that the new cells took (eco_places.txt in the ECO's
# reports) are not compared, so none is listed.
[frozen]
start = "build/top/results/asap7/freshet_top/shallow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# Goals of the planned change: 6 registers and 22 gates (21 placed), each on free
# sites of fillers and decaps, which sign-off does not count. No start cell
# is removed, moved or given another master.
[[goal]]
figure = "cells_added"
max = 56

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# every signal net is routed again, as in the top's routed ECO stage
[[goal]]
figure = "nets_rerouted"
