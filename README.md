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

## Targets and measured results

Every figure comes from one `make signoff` run on a fresh clone of commit
`1b0cdd8` (2026-12-23, 03:40 to 06:23 UTC), which built every level
from its RTL to GDS and then ran the whole `signoff run --record` on the
lane, the rate partition and the top, and the own checks. Sign-off figures
stand in `runs/signoff.csv` and `runs/signoff/LEVEL.txt`, router figures are
the flow's own (setup at SS, hold at FF, functional mode). Figures that rest
on the memories' typical-only timing views are estimates.

| target | specification | measured | state |
|---|---|---|---|
| clock, sign-off | 714 ps (1.40 GHz); setup and hold in both modes at SS, TT, FF, 5% OCV | lane +13.8 / +10.8 ps; rate +18.8 / +9.2 ps; top +2.3 / +8.6 ps | met |
| clock, routed (router) | as above, at SS and FF | lane +10.0 / +11.6 ps, rate +1.5 / +10.4 ps, top +6.7 / +10.5 ps | met |
| clock, placed | WNS within -36 ps at placement | lane -3.0 ps, rate -38.7 ps, top -256.0 ps (one reset net, see Open items; -12.2 ps in release 1.1) | rate and top open at 1.0 |
| streaming throughput | at least 1,800 tiles per 1,000 cycles | 1,866 | met |
| warm throughput | at least 1,900 tiles per 1,000 cycles | 1,984 | met |
| lookup latency | at most 10 cycles lane to lane on a hit | 7 (asserted in the rate partition's RTL) | met in simulation |
| cells, synthesis | lane 55,000, rate 40,000, top 30,000 (estimates) | 61,320, 44,854, 21,277 | lane 11% over, see below |
| SLVT share | at most 35% of cells | final netlists: 6.1%, 10.0%, 6.3% | met |
| utilization | lane 62%, rate 60% (cells and macros over the core) | 61.4%, 59.9% placed | met |
| outline | about 2:1, die area at most 176,000 um2 | 591.840 x 295.380 um (2.00:1, 174,818 um2) | met |
| static IR drop | 1% in partitions, 2% at the top, 2% on VDD_SNS | lane 0.91 / 0.90%, rate 0.53 / 0.46%; top 2.00 (1.9979) / 1.37%, VDD_SNS 0.10% (VDD / VSS) | met, VDD at the top with 0.002 points to spare |
| DRC, LVS | no marker beyond a stock block's; LVS clean | pass at every level (sign-off's drc and lvs groups) | met |
| coverage | 90% of lines and branches | 100% of lines at every level; branches 100%, 100%, 99.9% | met |
| mutants | 26 of 30, 14 of 20 in control logic | lane 27 and 18, rate 29 and 16, top 29 and 18 | met |
| sign-off | SIGNOFF PASS at every level | lane PASS, rate PASS, top PASS | met |

`LANE_PIXELS` stays at 16, the planned value. At 8 the lane synthesizes to
49,404 cells, nearer the 55,000 estimate, but codes a tile every eight cycles
and cannot reach the throughput targets, which are not relaxed. Synthesis
repeats exactly, and so does the layout: the run above gave the partitions
the same final DEFs as the `make signoff` run on commit `ab77fd8` at 01:23,
and the CI run below gave the same final DEFs at every level.

## State

**Release 1.0 is commit `1b0cdd8`, signed off at every level.** `make
signoff` on a fresh clone of that commit gave SIGNOFF PASS for the lane, the
rate partition and the top, and every own check passed: 24 steps, 0 failed
(`runs/signoff/LEVEL.txt`, `runs/signoff.csv`). The release bars then passed
on every level (`signoff run signoff/LEVEL.toml --release`, on a fresh clone
of commit `417ab05` whose flow rebuilt the layouts of `1b0cdd8` byte for
byte): the lane and the rate partition side by side from 07:12 to 07:37 UTC,
the top from 08:29 to 09:53 UTC on 2026-12-23, each SIGNOFF PASS with its
figures within the record (`runs/signoff/LEVEL_release.txt`). Every level is
routed to GDS with no router marker, and the hand-off views build and check
(`make handoff`, `doc/integration.rst`), the abstract now included.

Release 1.0's margins at the top are thin: setup +2.3 ps at sign-off, the lane
0 inputs +0.4 ps against the hand-off constraints, and the VDD drop 1.9979% of
2%. Release 1.1 works on them and changes only the top's flow and grid
(commits `f776891` to `26a928f`; the partitions come out equal byte for byte
to release 1.0, `runs/margin.rst`). `make signoff SIGNOFF_FLAGS="--record -j
12"` on a fresh clone of commit `7beb349` (10:25 to 12:23 UTC) gave SIGNOFF
PASS at every level and passed every own check, 24 steps, 0 failed
(`runs/signoff/LEVEL_1.1.txt`, `runs/signoff.csv` now holds its record):

| figure | release 1.0 (`1b0cdd8`) | release 1.1 candidate (`7beb349`) |
|---|---|---|
| top sign-off setup / hold | +2.3 / +8.6 ps | +17.4 / +13.0 ps |
| top static drop VDD / VSS / VDD_SNS | 2.00% / 1.37% / 0.10% | 1.09% / 1.13% / 0.10% |
| top placed WNS | -256.0 ps | -12.2 ps |
| lane inputs' setup against the hand-off constraints (scratch layout, equal flow) | 0.4 to 39.3 ps | 20.3 to 51.1 ps |
| flat timing setup at SS, functional / shift | +6.8 / +238.7 ps | +9.2 / +277.0 ps |
| own clock check, top, SS / FF (limit 60) | 52.3 / 58.8 ps | 54.6 / 59.2 ps |
| unjudged DRC markers | 364,193 | 464,727 (V7.M8.AUX.2 on the denser M8, `runs/margin.rst`) |

The partitions' figures are those of release 1.0. Release 1.1 is not yet
declared: its `signoff run --release` runs have not been made, and two of its
own targets are missed (flat setup +9.2 ps against 10, the rate partition's
placed -38.7 ps).

Open: the rate partition's placed slack, release 1.1's release bars and flat
setup margin, and the items under Open items.

## Release 1.0

Release 1.0 is commit `1b0cdd8`. It rests on four runs: `make signoff
SIGNOFF_FLAGS="--record -j 8"` on a fresh clone of `1b0cdd8` (03:40 to 06:23
UTC), and `signoff run --release` on `rfc_lane`, `rfc_rate` and `gauze_rfc`
(above), all SIGNOFF PASS. Commits after it up to `d0660a6` add only records,
documentation and the abstract's check; the released commit builds from its
own checkout with `make`, and later work goes on from it.

## RTL freeze

The RTL is frozen at commit `3d769dc`. Its last changes were the APB bridge's
outcome near `rst_n` (commit `ab9c1aa`, a fault found by a bench probe), link
fields without constant bits (commit `ab9c1aa`) and the AXI master's address in
64-byte units (commit `3d769dc`, constant flops seen in the sign-off's
structure check). Any later change of `rtl/` names in its commit the report,
review finding or failing test that calls for it; there has been none. The
frozen netlists give an outline of 591.840 x 295.380 um (`doc/spec.rst`),
within the specification's goal of 176,000 um2 on the top's die area. After
the freeze only the top's power grid changed (commit `1b0cdd8`, for the IR
drop that the top's first whole sign-off showed, `runs/closing.rst`).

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
Verilator, OpenROAD, KLayout and the ASAP7 platform in `$FLOW_HOME`; for
`make model` also the Murphi model checker Rumur (Debian package `rumur`).

The test command, which CI runs:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks
at every level, the four-state reset check, synthesis and equivalence of every
level, the layout flow to placement with the floorplan check, placed slack and
early sign-off at each level, then the partitions to GDS with their views and
the top to GDS, each judged for router markers and routed slack, then
equivalence of every routed netlist with the RTL and the scan shift
simulation of the routed levels. Open items that CI accepts stand in
`signoff/pending` with their figures. The two partitions are laid out side
by side. `.ci/run` on a fresh clone of commit `1b0cdd8` with an empty HOME,
on 4 and 3 threads beside the rate partition's whole sign-off, took 26.5
minutes and gave 31 passed, 3 of them open (the placed slacks), 0 failed;
its routed DEFs equal those of the release build at every level.

`make signoff` rebuilds every level from a clean checkout to GDS, runs the
whole `signoff run` on the lane, the rate partition and the top in turn, and
then the own checks: the floorplan check, the SLVT share of the final
netlists, flat timing across the hierarchy at SS and FF in both modes, skew
and insertion delay at every level, the sensor supply, the scan shift
simulation and the four-state reset check. It keeps going after a failure and
prints a summary. It runs outside CI, for about three hours on 8 threads
(on 2026-12-23: builds 7 minutes, the lane 22, the rate partition 25, the top 103 with its drc group, own checks 6). `make signoff SIGNOFF_FLAGS="--record -j 8"` records the
figures in `runs/signoff.csv`.

`make handoff` builds the views that go to SoC integration into
`build/handoff` (`HANDOFF_DIR`): the merged GDS with the sensor as an empty
cell, the top's LEF abstract, Liberty at SS, TT and FF, netlists, SPEF of each
level at SS and FF, standalone SDC by mode, the pin table checked against the
fabric's order, and the sensor's stand-in views. `doc/integration.rst` describes
them, and it compares its GDS with the one that sign-off checks. It took 4
minutes on 3 threads from the release build.

Other targets: `make syn`, `make eq`, `make xcheck`, `make scan`,
`make flat-timing`, `make clock-tree`, `make sensor-supply`, `make model`
(Murphi models, outside CI; both models pass and their ten mutants fail, run
2026-12-23), `make -f tools/pnr.mk PNR_LEVEL=LEVEL ir` (IR estimate), `make -f tools/pnr.mk pnr-all`,
`make -f tools/route.mk route-all`.

## Own checks

| check | what it holds | result in `make signoff` on commit 1b0cdd8 |
|---|---|---|
| floorplan (`scripts/check_floorplan.tcl`) | utilization, pin sides and north pin order, macro orientation, channels, sensor keep-out and blockages, chains (clock traced through the whole tree), layers | pass at every level placed (14, 13 and 29 items) and on the routed top (29) |
| SLVT share (`scripts/vt_share.tcl`) | at most 35% of the final netlist's cells | pass: 6.1%, 10.0%, 6.3% |
| flat timing (`scripts/flat_timing.tcl`) | top, four lanes and rate partition linked flat with each level's SPEF (`read_spef -path`), the partitions' exceptions carried to every instance, the top's budgets from the top's own registers, SS and FF, both modes | pass: setup +6.8 ps at SS, hold +10.5 ps at FF in functional mode; shift +238.7 / +10.5 ps; no unconstrained endpoint |
| clock trees (`scripts/clock_tree.tcl`) | insertion and skew at registers and memories at every level, the partitions' registers through their views at the top; spread within 60 ps | pass: lane 33.7 / 24.1 ps, rate 33.5 / 22.6 ps, top 52.3 / 58.8 ps (SS / FF) |
| sensor supply (`scripts/sensor_supply.tcl`) | VDD_SNS on its own net, no shape shared with VDD or VSS, two bumps of its own | pass (16 items) |
| scan shift (`make scan`) | a pattern through every chain of every level, checked at `scan_out` | pass |
| four-state reset (`make xcheck`) | no control output unknown after reset | pass at every level |
| hand-off GDS (`scripts/gds_compare.py`, in `make handoff`) | the hand-off GDS equal to the signed-off GDS cell by cell outside the stand-in cells | pass (hand-off run of 03:52 on commit `1b0cdd8`) |
| hand-off abstract (`scripts/lef_compare.py`, in `make handoff`) | outline, every pin's direction, layer and rectangles, bumps on their own net's M9 straps, obstructions against the routed DEF | pass (hand-off run of 09:07 on commit `d0660a6` with the release build) |

Each of these checks was seen to fail on a bad input: a missing file, a
stripped SDC, a dropped exception of the flat constraints, a VDD bar across
the VDD_SNS straps, a removed bump, a CKINVDC cell on a chain, a loop wired
into the top's clock tree, the rate partition's tree at 60.9 ps of skew, and
for the GDS comparison an added box, a missing cell and a missing file; the
abstract's check on a moved pin, a missing M3 obstruction, a missing bump, a
bump off its strap, a closed pin column, a wrong size and a missing file.

## Open items

`signoff/pending` lists every miss that CI accepts, with its figure. The main
ones and the known weaknesses:

* Release 1.0's top placement reads -256 ps on the five AXI handshake
  outputs, from the AXI reset synchronizer that placement moved away from
  its loads; the tree step closes it, and release 1.1 removes the cause
  (-12.2 ps). The rate partition's placement reads -38.7 ps, 2.7 ps beyond
  the placement target, on two register-port outputs; three trials did not
  mend it (`runs/margin.rst`).
* Release 1.1's flat timing reads +9.2 ps at SS inside the rate partition
  (a memory's read port to its write port, on typical-only memory views),
  short of that release's own 10 ps target.
* Release 1.0's top margins are thin: setup +2.3 ps at sign-off, the VDD drop at
  1.9979% against 2% at lane 3's supply pins, and the lane inputs' setup
  against the hand-off constraints +0.4 ps (`doc/integration.rst`).
* The four-cycle refusal window of the APB bridge after `rst_n` is not
  exercised by the bench: in zero-delay simulation a request raised during
  `rst_n` always reaches the core while it is still in reset, so a copy
  without the window passes too.
* Release 1.1's hand-off views and integration notes have not been made
  again from its release build; `doc/integration.rst` describes release 1.0.
