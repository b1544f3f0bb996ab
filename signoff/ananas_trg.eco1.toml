# Ananas-TRG sign-off configuration, ECO 1 on the final revision

include = ["signoff/ananas_trg.toml"]

# A metal-only change: the same cells in the same places as final's routed layout, fill included, with only
# the wires and vias of Metal1 to Metal5 changed
[frozen]
start = "build/final/final/ananas_trg.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5"]
reason = "ECO 1 is made after tapeout on final's layout, in metal only, on the spare cells that it carries"

# Targets of the change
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
