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

# The top's layout files are release 1.1's own, copied unchanged, so no [frozen] table is given: sign-off refuses
# a start equal to the final layout, as its first run showed (runs/signoff/gauze_rfc_eco.txt).
