include = ["signoff/gauze_rfc.limits.toml", "signoff/gauze_rfc.common.toml"]
design = "designs/gauze_rfc.json"

[files]
synth = "build/syn/gauze_rfc/synth.v"
def = "build/pnr/gauze_rfc/final.def"
gds = "build/pnr/gauze_rfc/final.gds"

# HARDENED PARTITIONS
[[macro]]
name = "rfc_lane"
lef = "build/pnr/rfc_lane/rfc_lane.lef"
gds = "build/pnr/rfc_lane/final.gds"
lib = { slow = "build/pnr/rfc_lane/rfc_lane_slow.lib", typical = "build/pnr/rfc_lane/rfc_lane_typical.lib", fast = "build/pnr/rfc_lane/rfc_lane_fast.lib" }

[[macro]]
name = "rfc_rate"
lef = "build/pnr/rfc_rate/rfc_rate.lef"
gds = "build/pnr/rfc_rate/final.gds"
lib = { slow = "build/pnr/rfc_rate/rfc_rate_slow.lib", typical = "build/pnr/rfc_rate/rfc_rate_typical.lib", fast = "build/pnr/rfc_rate/rfc_rate_fast.lib" }
