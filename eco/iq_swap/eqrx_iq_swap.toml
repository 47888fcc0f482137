include = ["signoff/eqrx.limits.toml", "signoff/eqrx.common.toml"]
design = "build/eco/iq_swap/design.json"

# AFE_CFG.IQ_SWAP, a metal-only change on the signed-off base layout. The
# patched RTL and bench are a copy that make eco-source writes, and its
# synthesis is the reference for equivalence.
[files]
synth = "build/eco/iq_swap/flow/results/ihp-sg13g2/eqrx/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/eqrx/iq_swap/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/eqrx/iq_swap/6_final.gds"

[frozen]
start = "build/flow/results/ihp-sg13g2/eqrx/eco/6_final.odb"
keep = ["base_layers", "clock_tree", "pins", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the change reconnects spare cells of the base on Metal1 to Metal5 and their vias, which may change; cells, fill, the clock tree, the pins and every shape on the top layers stay as they are"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
