include = ["signoff/gauze_rfc.limits.toml", "signoff/gauze_rfc.common.toml"]
name = "gauze_rfc_eco"
design = "designs/gauze_rfc_eco.json"

# The top keeps its release 1.1 layout, with the patched rate partition inside.
[files]
synth = "build/syn/gauze_rfc/synth.v"
def = "build/pnr/gauze_rfc_eco/final.def"
gds = "build/pnr/gauze_rfc_eco/final.gds"

# HARDENED PARTITIONS
[[macro]]
name = "rfc_lane"
lef = "build/pnr/rfc_lane/rfc_lane.lef"
gds = "build/pnr/rfc_lane/final.gds"
lib = { slow = "build/pnr/rfc_lane/rfc_lane_slow.lib", typical = "build/pnr/rfc_lane/rfc_lane_typical.lib", fast = "build/pnr/rfc_lane/rfc_lane_fast.lib" }

[[macro]]
name = "rfc_rate"
lef = "build/pnr/rfc_rate_eco/rfc_rate.lef"
gds = "build/pnr/rfc_rate_eco/final.gds"
report = "build/signoff/rfc_rate_eco/report.json"
lib = { slow = "build/pnr/rfc_rate_eco/rfc_rate_slow.lib", typical = "build/pnr/rfc_rate_eco/rfc_rate_typical.lib", fast = "build/pnr/rfc_rate_eco/rfc_rate_fast.lib" }

# FROZEN TOP
# The top's layout files are release 1.1's own, copied by the ECO build (tools/eco.mk) only after their checksums
# match those of release 1.1's build (eco/release_1.1.sha256): placement, wires and parasitics therefore equal
# release 1.1's. A start equal to the final layout file is refused by sign-off ('frozen.start is the final layout
# itself'), so the start here is release 1.1's routed netlist of the top, which sign-off holds for ports, every cell
# and connection, and the clock tree.
[frozen]
start = "build/pnr/gauze_rfc/final.v"
keep = ["ports", "netlist", "clock_tree"]

# ECO TARGETS OF THE TOP (doc/spec.rst, Release 1.2 functional ECO)
# Nothing of the top's own is added, removed or resized.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Release 1.1's sign-off of the top, less 2 ps: setup +43.0 ps, hold +13.9 ps.
[[goal]]
figure = "setup_slack_ns"
min = 0.0410

[[goal]]
figure = "hold_slack_ns"
min = 0.0119
