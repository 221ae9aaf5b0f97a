# Gauze-RFC

Gauze-RFC is the reference-frame compressor of a multi-stream transcoder SoC.
It codes 16 x 4 tiles of 10-bit samples from four fabric lanes into one to
three 32-byte sectors, stores them over one 256-bit AXI4 port to LPDDR5X, and
decodes them back. A rate partition keeps each tile's mode, sector count and
drift in a metadata cache and picks lossless, bounded or fixed-ratio coding
from memory-port pressure. The block runs at 1.40 GHz in ASAP7 and is built
as three levels: the lane partition (placed four times), the rate partition
and the top, with the analog team's thermal sensor as a black box.

![Routed top level](runs/gauze_rfc_final.png)

**State: not signed off.** All three levels are routed to GDS with no router
marker. The lane partition gives SIGNOFF PASS. The rate partition and the top
are open on the items below; the top's whole run had not finished when this
commit landed. RTL freeze is not declared, because one fault of
the APB bridge is still open (see Open items).

## Targets and measured results

Layout figures come from the builds of commit `6081d1f` (flow on 6 or 7
pinned threads), whose RTL and bench are those of commit `e756b44`. Sign-off
figures come from whole `signoff run` runs on those builds, recorded in
`runs/signoff.csv` and `runs/signoff/LEVEL.txt`. Router figures are the flow's own, setup at SS
and hold at FF in functional mode. `runs/partition_closure.rst` and
`runs/top_routing.rst` record the runs that led there. Figures that rest on
the memories' typical-only timing views are estimates.

| target | specification | measured | state |
|---|---|---|---|
| clock, placed | 714 ps at SS, WNS within -36 ps at placement | lane +11.7 ps, rate -21.3 ps; top -282 ps before the tree (see Open items) | partitions met |
| clock, routed (router) | 714 ps at SS, 0.63 V, 100 C, hold at FF | lane +1.6 / +10.9 ps, rate -6.4 / +12.8 ps, top +11.1 / +11.6 ps | rate open |
| clock, sign-off | setup and hold in both modes at SS, TT, FF, 5% OCV | lane +27.5 / +12.3 ps; rate -0.2 / +12.4 ps (one link input misses setup); top passes slack in both modes at SS, TT and FF (42 of 42 items) | rate open |
| streaming throughput | at least 1,800 tiles per 1,000 cycles | 1,833 | met |
| warm throughput | at least 1,900 tiles per 1,000 cycles | 1,984 | met |
| lookup latency | at most 10 cycles lane to lane on a hit | 7 (asserted in the rate partition's RTL) | met in simulation |
| cells, first synthesis | lane 55,000, rate 40,000, top 30,000 (estimates) | 62,113, 40,287, 26,812 | lane 13% over, see below |
| cells, synthesis of the layouts | | 61,879, 45,244, 22,186 | |
| SLVT share | at most 35% of cells | final netlists: 10.5%, 11.4%, 7.3% | met |
| utilization | lane 62%, rate 60% (cells and macros over the core) | 61.4%, 59.8% placed | met |
| outline | about 2:1 | 594.000 x 295.380 um (2.01:1), derived in `doc/spec.rst` | met |
| router markers | none | 0 at every level | met |
| coverage | 90% of lines and branches | 100% of lines at every level; branches 100%, 100%, 99.8% | met |
| mutants | 26 of 30, 14 of 20 in control logic | lane 27 and 18, rate 28 and 15, top 28 and 17 (`--only mutants` on the bench before the bridge case) | met |
| static IR drop | 1% in partitions, 2% at the top | lane passes sign-off's ir group; rate passes; top not reported yet | |
| sign-off | SIGNOFF PASS at every level | lane PASS; rate FAIL (24 groups pass; slack and electrical open; gatesim failed on a bench check, and passes 24 of 24 with the mended bench in an `--only gatesim` run); top: the whole run was still in its drc group at landing; 12 groups had passed and crossings and electrical failed (`runs/signoff/gauze_rfc.txt`) | open |

`LANE_PIXELS` stays at 16, the planned value. At 8 the lane synthesizes to
49,404 cells, nearer the 55,000 estimate, but codes a tile every eight cycles
and cannot reach the throughput targets, which are not relaxed.

Synthesis of the same RTL is not always repeatable: the rate partition gave
45,244 cells at 14:35 and 44,920 at 16:40 on the same inputs, while the lane
gave 61,879 both times. The rate layout was built from the first netlist, and
sign-off's equivalence check compares it with the second.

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
| `scripts/` | CI steps, own checks of the floorplan, flat timing, clock trees, sensor supply, cell counts |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run records and layout pictures |

## Building and testing

Required tools: the `signoff` command (the project's sign-off), the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`,
Verilator, OpenROAD, KLayout and the ASAP7 platform in `$FLOW_HOME`.

The test command, which CI runs:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks
at every level, the four-state reset check, synthesis and equivalence of every
level, the layout flow to placement with the floorplan check, placed slack and
early sign-off at each level, then the partitions to GDS with their views and
the top to GDS, each judged for router markers and routed slack, then
equivalence of every routed netlist with the RTL and the scan shift
simulation of the routed levels. Open items that CI accepts stand in
`signoff/pending` with their figures. A CI run on a fresh clone of commit `94d64f3` took 33 minutes beside a sign-off run and gave 29 passed, 3 open, 0 failed.

`make signoff` rebuilds every level from a clean checkout to GDS, runs the
whole `signoff run` on the lane, the rate partition and the top in turn, and
then the own checks: the floorplan check, the SLVT share of the final
netlists, flat timing across the hierarchy at SS and FF in both modes, skew
and insertion delay at every level, the sensor supply, the scan shift
simulation and the four-state reset check. It keeps going after a failure and
prints a summary. It runs outside CI, for about two hours.

Other targets: `make syn`, `make eq`, `make xcheck`, `make scan`,
`make flat-timing`, `make clock-tree`, `make sensor-supply`, `make model`
(Murphi, outside CI), `make -f tools/pnr.mk pnr-all`,
`make -f tools/route.mk route-all`.

## Own checks

| check | what it holds | last result (builds of commit 6081d1f) |
|---|---|---|
| floorplan (`scripts/check_floorplan.tcl`) | utilization, pin sides and north pin order, macro orientation, channels, sensor keep-out and blockages, chains, layers | pass at every level (29, 14 and 13 items) |
| SLVT share (`scripts/vt_share.tcl`) | at most 35% of the final netlist's cells | pass: 10.5%, 11.4%, 7.3% |
| flat timing (`scripts/flat_timing.tcl`) | top, four lanes and rate partition linked flat with each level's SPEF (`read_spef -path`), SS and FF, both modes | fail: -206.0 ps from rst_n through a partition exception that the flat run does not read, 7 unconstrained flops in shift; hold +11.1 ps at FF |
| clock trees (`scripts/clock_tree.tcl`) | insertion and skew at registers and memories at every level, the partitions' pins through their views at the top; skew within 60 ps | partitions pass (lane 34.2 ps, rate 31.0 ps at SS); top fails, 90.3 ps at SS and 68.9 ps at FF |
| sensor supply (`scripts/sensor_supply.tcl`) | VDD_SNS on its own net, no shape shared with VDD or VSS, two bumps of its own | pass (16 items) |
| scan shift (`make scan`) | a pattern through every chain of every level, checked at `scan_out` | pass |
| four-state reset (`make xcheck`) | no control output unknown after reset | pass at every level |

Each of these checks was seen to fail on a bad input: a missing file, a
stripped SDC, a VDD bar across the VDD_SNS straps, a removed bump, a CKINVDC
cell on a chain, and the rate partition's tree at 60.9 ps of skew.

## Open items

`signoff/pending` lists every miss with its figure. The main ones:

* The rate partition's test_mode net reaches its synchronizers' bypass gates
  with 401 ps of slew (limit 320 ps), and one link input misses setup by
  0.2 ps at sign-off. The flow holds test_mode at 0 for timing, and the
  layout tool's hold padding leaves five hold buffers on that input.
* Flat timing fails: the flat run reads only the top's SDC, so the
  partitions' max_delay on rst_n is missing, and the top's shift SDC leaves
  seven reset position flops unconstrained.
* The top's placement reads -282 ps before the tree, which the tree step's
  repair closes.
* The top's whole sign-off failed crossings on rst_n into the partitions'
  rst_n pins and on the lanes' tied-low sw_aw_addr[6:0]; with the entries of
  commit `91be909` an `--only crossings` run passes 10 of 10. Its electrical
  group fails on scan_out[57], which meets a partition pin with no buffer at
  the top. The rest of that run (drc, ir, clocks, levels and others) had not
  reported when this commit landed.
* APB bridge: a bench probe showed that a write which the APB slave takes
  just after rst_n is released, while the core's synchronized reset is still
  low, can take effect while APB answers pslverr. The interface allows
  pslverr near the release but not an access that then takes effect. This
  calls for an RTL change, so RTL freeze is not declared.
* The floorplan check follows a chain's clock back 16 cells at most, which is
  enough at placement, where CI runs it, but not on the top's routed tree.
