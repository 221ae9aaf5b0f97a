include = ["signoff/rfc_rate.limits.toml", "signoff/rfc_rate.common.toml"]
design = "designs/rfc_rate.json"

[files]
synth = "build/syn/rfc_rate/synth.v"
def = "build/pnr/rfc_rate/final.def"
gds = "build/pnr/rfc_rate/final.gds"
