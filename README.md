# Gauze-RFC

Gauze-RFC is the reference-frame compressor of a multi-stream transcoder SoC.
It codes 16 x 4 tiles of 10-bit samples from four fabric lanes into one to
three 32-byte sectors, stores them over one 256-bit AXI4 port to LPDDR5X, and
decodes them back. A rate partition keeps each tile's mode, sector count and
drift in a metadata cache and picks lossless, bounded or fixed-ratio coding
from memory-port pressure. The block runs at 1.40 GHz in ASAP7 and is built
as three levels: the lane partition (placed four times), the rate partition
and the top, with the analog team's thermal sensor as a black box.

![Placed top level](runs/gauze_rfc_placed.png)

**State: milestone 1 in progress, not signed off.** The RTL, the testbench,
the model checks and the layout flow to placement exist at full size for all
three levels. No level is routed yet, and no sign-off run has passed.

## Targets and measured results

Figures are from commit `COMMIT` unless a row says otherwise. Bench figures
come from `signoff run --only bench` (Verilator), layout figures from the
placement runs of `runs/placement.rst` at SS, functional mode, before the
clock tree.

| target | specification | measured | state |
|---|---|---|---|
| clock | 1.40 GHz (714 ps) at SS, 0.63 V, 100 C | placed WNS: lane -124 ps, rate -165 ps, top -436 ps | open |
| streaming throughput | at least 1,800 tiles per 1,000 cycles | 1,840 | met |
| warm throughput | at least 1,900 tiles per 1,000 cycles | 1,979 | met |
| cells (synthesized) | lane 55,000, rate 40,000, top 30,000 (estimates) | 62,113, 40,287, 26,812 | lane 13% over, see below |
| SLVT share | at most 35% of cells | placed: 6.7%, 9.8%, 18.9% | met |
| utilization | lane 62%, rate 60% | 61.7%, 60.0% | met |
| outline | about 2:1 | 585.36 x 292.14 um (2.00:1) | met |
| lookup latency | at most 10 cycles lane to lane on a hit | 7 (asserted in the rate partition's RTL) | met in simulation |
| static IR drop | 1% in partitions, 2% at the top | estimates only | open |
| sign-off | SIGNOFF PASS at every level | not run | open |

`LANE_PIXELS` stays at 16, the planned value. At 8 the lane synthesizes to
49,404 cells, nearer the 55,000 estimate, but codes a tile every eight cycles
and cannot reach the throughput targets, which are not relaxed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | reference model and self-checking top-level testbench |
| `model/` | model checks of the metadata cache protocol |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, pins, power grid, scan and placement scripts |
| `tools/` | the make includes and scripts that name the synthesis, layout, simulation and equivalence tools, with their versions |
| `views/` | sensor views and memory models |
| `signoff/` | sign-off configurations, the specification's limits, open items |
| `tests/` | own checks: four-state reset check, scan shift simulation |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run records and layout pictures |

## Building and testing

Required tools: the `signoff` command (the project's sign-off), the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`,
Verilator, OpenROAD and the ASAP7 platform in `$FLOW_HOME`.

The test command, which CI runs:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks at every
level, the four-state reset check, synthesis and equivalence of every level,
the layout flow to placement, the floorplan check, placed slack and early
sign-off on each placed DEF. Open items that CI accepts stand in
`signoff/pending` with their figures.

Other targets: `make syn`, `make eq`, `make xcheck`, `make model` (Murphi,
outside CI), `make -f tools/pnr.mk pnr-all`, `make scan`.

## Open items

See `signoff/pending`. The main ones: placed timing at every level, mutant
scores at every level, routing, clock trees, sign-off runs and IR drop.
