# Baradero-BRU release 2.1: the 1.2 GHz speed grade's first metal-only ECO. Sign-off limits of the specification:
# the speed grade's limits, and the base layers, clock tree, ports and outline of release 2.0's layout kept.
include = ["signoff/bru_1200.limits.toml"]

[frozen]                           # the start database, the layers held and any reason belong to the configuration
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]

[[goal]]                           # metal-only: no cell added
figure = "cells_added"
max = 0

[[goal]]                           # metal-only: no cell removed
figure = "cells_removed"
max = 0

[[goal]]                           # metal-only: no cell moved
figure = "cells_moved"
max = 0

[[goal]]                           # metal-only: no cell resized or swapped
figure = "cells_resized"
max = 0
