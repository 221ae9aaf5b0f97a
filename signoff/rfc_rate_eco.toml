include = ["signoff/rfc_rate.limits.toml", "signoff/rfc_rate.common.toml"]
name = "rfc_rate_eco"
design = "designs/rfc_rate_eco.json"

# The patched RTL's synthesis, and the release 1.1 layout patched by flow/eco_patch.tcl.
[files]
synth = "build/eco/syn/rfc_rate/synth.v"
def = "build/pnr/rfc_rate_eco/final.def"
gds = "build/pnr/rfc_rate_eco/final.gds"

[frozen]
start = "build/pnr/rfc_rate/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["rebuffer4876", "rebuffer4877", "rebuffer4882", "rebuffer4883", "rebuffer5130", "rebuffer5131",
          "remap3332", "remap3333", "_066415_", "_066416_", "_066417_", "_066418_", "_066419_", "_066420_",
          "_066421_", "_066422_", "_066423_", "_066424_", "_066425_", "_066426_", "_066427_", "_066428_", "_066429_",
          "_066430_", "_066431_", "_066432_", "_066433_", "_066436_", "_066437_", "_066438_", "_066439_", "_066440_",
          "_066441_", "_066442_", "_066443_", "_066444_", "_066445_", "_066446_", "_066447_", "_066460_", "_066461_",
          "_066462_"]
reason = "the old cones of the twelve changed read data registers, which nothing else reads, listed by flow/eco_patch.tcl"

# ECO TARGETS
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_removed"
max = 60

[[goal]]
figure = "nets_rerouted"
max = 300

[[goal]]
figure = "cells_moved"
max = 0

# Release 1.1's sign-off of the partition, less 2 ps: setup +18.8 ps, hold +9.2 ps.
[[goal]]
figure = "setup_slack_ns"
min = 0.0168

[[goal]]
figure = "hold_slack_ns"
min = 0.0072
