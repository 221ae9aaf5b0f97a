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

**State: not signed off.** The RTL, the testbench, the model checks and the
layout flow exist at full size for all three levels. Every level meets the
placement target. The partitions are routed to GDS with setup and hold still
open; the top stops at global route with overflow. No whole sign-off run has
been made yet.

## Targets and measured results

Bench figures come from `signoff run --only bench` (Verilator). Layout figures
come from the CI run on commit `2376249` (8 threads, SS, functional mode);
`runs/placement.rst` and `runs/routing.rst` record the runs that led there.
Figures that rest on the memories' typical-only timing views are estimates.

| target | specification | measured | state |
|---|---|---|---|
| clock, placed | 714 ps at SS, WNS within -36 ps at placement | lane -12.7 ps, rate -20.9 ps (after the flush fix), top +4.3 ps (ideal clocks) | met |
| clock, routed | 714 ps at SS, 0.63 V, 100 C, hold at FF | lane -48.6 ps setup, -9.5 ps hold; rate -80.9 ps setup, hold met; top not routed | open |
| streaming throughput | at least 1,800 tiles per 1,000 cycles | 1,833 | met |
| warm throughput | at least 1,900 tiles per 1,000 cycles | 1,984 | met |
| lookup latency | at most 10 cycles lane to lane on a hit | 7 (asserted in the rate partition's RTL) | met in simulation |
| cells, first synthesis | lane 55,000, rate 40,000, top 30,000 (estimates) | 62,113, 40,287, 26,812 | lane 13% over, see below |
| cells, synthesis on commit 2376249 | | 61,962, 44,283, 22,179 | |
| SLVT share | at most 35% of cells | synthesized: 9.7%, 7.3%, 0.4% | met |
| utilization | lane 62%, rate 60% | 61.3%, 59.9% | met |
| outline | about 2:1 | 594.9 x 292.1 um (2.04:1) | met |
| router markers | none | lane 6, rate 4 (abutting memories) | open |
| mutants | 26 of 30, 14 of 20 in control logic | lane 26 and 18, rate 27 and 14, top 28 and 18 (signoff --only mutants on the RTL of commit 99fff98 with the twelve-run bench) | met |
| static IR drop | 1% in partitions, 2% at the top | estimates only | open |
| sign-off | SIGNOFF PASS at every level | not run whole | open |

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
the layout flow to placement, the floorplan check, placed slack, early
sign-off and equivalence on each placed level, then routes the partitions to
GDS and takes the top as far as it goes. Open items that CI accepts stand in
`signoff/pending` with their figures. A CI run takes about 45 minutes, most of it in the top's mutants.

Other targets: `make syn`, `make eq`, `make xcheck`, `make model` (Murphi,
outside CI), `make -f tools/pnr.mk pnr-all`, `make -f tools/route.mk
route-all`, `make scan`.

## Open items

See `signoff/pending`. The main ones: routed setup and hold in the partitions
(mostly the link inputs' share of the port budget), the top's global route,
router markers between abutting memories, the whole sign-off
runs, IR drop and the hand-off views. `make signoff` is not written yet.
