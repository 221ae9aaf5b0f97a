include flow/rfc_rate/config.mk

# ECO
# The register port's read data registers, whose read multiplexer the change widens.
export ECO_WATCH_PINS = u_registers.rdata_q*/D
# The placement's estimate read the new read multiplexer's paths up to 25 ps better than the extracted wires.
export ECO_SETUP_MARGIN = 30
# The router's timer reads these paths 6 to 10 ps worse than sign-off's. 15 ps here keeps the sign-off slack of
# the partition, 18.8 ps on a memory path, the worst.
export ECO_SETUP_TARGET = 15
