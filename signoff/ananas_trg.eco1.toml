# Ananas-TRG sign-off configuration, ECO 1 on the final revision

include = ["signoff/ananas_trg.toml"]

# A metal-only change: the same cells in the same places as final's routed layout, fill included. The wires
# and vias of Metal1 to Metal5 may change, so only the layers above them are held.
[frozen]
start = "build/final/final/ananas_trg.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["spare_6_2_flop1"]
reason = "ECO 1 is made after tapeout on final's layout, in metal only, on the spare cells that it carries; the spare flop that it uses joins a core_clk leaf, as the specification's Spare cells section plans"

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
