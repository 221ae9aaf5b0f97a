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

Every figure comes from the release 1.2 record run: one `make signoff
SIGNOFF_FLAGS="--record"` on a fresh clone of commit `8360530`, 05:19 to
09:29 UTC on 2026-12-24, which built every level from its RTL to GDS, built
release 1.2's ECO on those layouts, ran the whole `signoff run --record` on
all five configurations and the own checks on both builds
(`runs/signoff/LEVEL_1.2.txt`, `runs/signoff.csv`, `runs/release_1.2.rst`).
Its frozen levels are release 1.1: their netlists, DEFs, abstracts, timing
views and the top's SPEF matched release 1.1's checksums, and their sign-off
figures equal those of release 1.1's record run (fresh clone of `f303559`,
16:05 to 18:26 UTC on 2026-12-23) to the last digit. Release 1.2 replaces the
rate partition with its ECO (`rfc_rate_eco`) and signs off the top with it
(`gauze_rfc_eco`). Router figures are the flow's own (setup at SS, hold at
FF, functional mode). Figures that rest on the memories' typical-only timing
views are estimates.

| target | specification | release 1.1 (lane, rate, top) | release 1.2 (rate ECO, top with it) | state |
|---|---|---|---|---|
| clock, sign-off | 714 ps (1.40 GHz); setup and hold in both modes at SS, TT, FF, 5% OCV | lane +13.8 / +10.8 ps; rate +18.8 / +9.2 ps; top +43.0 / +13.9 ps | rate +18.8 / +9.5 ps; top +43.0 / +13.9 ps | met |
| clock, routed (router) | as above, at SS and FF | lane +10.0 / +11.6 ps, rate +1.5 / +10.4 ps, top +44.0 / +15.3 ps | rate +1.4 / +10.4 ps after the ECO; top as 1.1 | met |
| clock, placed | WNS within -36 ps at placement | lane -3.0 ps, rate -38.7 ps, top +42.3 ps | as 1.1 (the ECO starts from the routed layout) | rate open, see Open items |
| streaming throughput | at least 1,800 tiles per 1,000 cycles | 1,866 | 1,866 | met |
| warm throughput | at least 1,900 tiles per 1,000 cycles | 1,984 | 1,984 | met |
| lookup latency | at most 10 cycles lane to lane on a hit | 7 (asserted in the rate partition's RTL) | 7 | met in simulation |
| cells, synthesis | lane 55,000, rate 40,000, top 30,000 (estimates) | 61,320, 44,854, 21,277 | rate 44,907 | lane 11% over, see below |
| SLVT share | at most 35% of cells | final netlists: 6.1%, 10.0%, 5.8% | rate 10.1%, top 5.8% | met |
| utilization | lane 62%, rate 60% (cells and macros over the core) | 61.4%, 59.9% placed | as 1.1 | met |
| outline | about 2:1, die area at most 176,000 um2 | 591.840 x 295.380 um (2.00:1, 174,818 um2), every shape inside | same | met |
| static IR drop | 1% in partitions, 2% at the top, 2% on VDD_SNS | lane 0.91 / 0.90%, rate 0.53 / 0.46%; top 1.09 / 1.13%, VDD_SNS 0.10% (VDD / VSS) | rate 0.53% and top 1.13% (worst rail) | met |
| DRC, LVS | no marker beyond a stock block's; LVS clean | pass at every level (sign-off's drc and lvs groups) | pass | met |
| coverage | 90% of lines and branches | 100% of lines at every level; branches 100%, 100%, 99.9% | rate 100% and 100%; top 100% and 99.9% | met |
| mutants | 26 of 30, 14 of 20 in control logic | lane 27 and 18, rate 29 and 16, top 29 and 18 | rate 29 and 17; top 29 and 18 | met |
| sign-off | SIGNOFF PASS at every level | lane PASS, rate PASS, top PASS | rate ECO PASS, top PASS | met |

`LANE_PIXELS` stays at 16, the planned value. At 8 the lane synthesizes to
49,404 cells, nearer the 55,000 estimate, but codes a tile every eight cycles
and cannot reach the throughput targets, which are not relaxed. Synthesis
repeats exactly, and so does the layout: release 1.1's commit rebuilt from a
fresh clone on 7 and 14 threads, the record run's clone on the same counts,
and CI's build on 2 and 4 threads gave the same netlists, DEFs, views and
SPEF, and a second build of the lane on 10 threads the same lane.

## State

**Release 1.1 is commit `20a472b`, signed off at every level** (below).

**Release 1.2 is commit `b86fd74`, signed off at every configuration.** It
rests on four runs. The record run, `make signoff SIGNOFF_FLAGS="--record"`
on a fresh clone of `8360530`, 05:19 to 09:29 UTC on 2026-12-24, gave
SIGNOFF PASS for all five configurations (`rfc_lane`, `rfc_rate`,
`gauze_rfc`, `rfc_rate_eco`, `gauze_rfc_eco`) and passed all 33 steps:
layouts, the ECO build (whose release 1.1 check passed on 18 files), the five
sign-offs and every own check on both builds
(`runs/signoff/make_signoff_1.2.txt`, `runs/signoff/LEVEL_1.2.txt`). The
frozen levels' figures equal release 1.1's record, and the rate ECO's equal
its first record. Commits after `8360530` change neither design nor flow.
The three release runs, `signoff run --release` on a fresh clone of
`b86fd74` later the same day, gave SIGNOFF PASS for `rfc_lane` (14:40 to
15:10 UTC), `rfc_rate_eco` (14:40 to 15:10) and `gauze_rfc_eco` (15:10 to
16:58), with every figure equal to the record
(`runs/signoff/LEVEL_1.2_release.txt`). That clone's build matched release
1.1's checksums and the record run's ECO DEFs (`runs/release_1.2.rst`).

**Release 1.3 (bench and documents only) is under way and not declared.**
The bench now tests the APB bridge's four-cycle refusal window after `rst_n`,
`presetn` and `rst_n` alone, and the survivors of release 1.2's draws that
change the ports (`tb/README.rst`, `doc/design_review.rst` B2 to B4);
`make mutant-proofs` proves six of the rest harmless at their block's ports.
`rtl/`, the constraints, the flow and the layouts are those of release 1.2.
Sign-off's bench, coverage, gate-level and mutants checks passed at all five
configurations with the new bench on release 1.2's sources and netlists
(working trees, 2026-12-24, not a record). Release 1.3's record run (`make
signoff SIGNOFF_FLAGS="--record"`) and its release runs have not run.

## Release 1.2

Release 1.2 made the pressure level and flag readable in `PRESS_ON`
(`doc/links.rst`) as a functional ECO on the rate partition's routed
database of release 1.1. At release 1.2's commits `rtl/`, `tb/` and the
scripts rebuild release 1.1; the change stands in `eco/rtl.patch` and
`eco/tb.patch`, and `make -f tools/eco.mk` builds it on release 1.1's build,
after checking that build against release 1.1's checksums
(`eco/release_1.1.sha256`). Release 1.3 lays the rate partition out again
from `rtl/`, which now holds the change, so the ECO build and its
configurations (`tools/eco.mk`, `eco/`, `flow/eco_patch.tcl`,
`signoff/rfc_rate_eco.toml`, `signoff/gauze_rfc_eco.toml`) stay in the tree
outside `make signoff` and CI. They run at commit `e555641`, the last with
release 1.2's `rtl/` and `tb/`. `doc/spec.rst` (Release 1.2 functional ECO)
gives its targets and which check shows each.

* The bench's new checks (`+test=pressure`, and at the start of the
  `registers` run) pass on the patched RTL and fail on the frozen RTL with
  113 errors, the first at the read with `cong_level` 31, which shows level 0
  (run on 2026-12-23).
* The changed module's two syntheses differ in exactly the twelve expected
  `rdata_q` registers; their cones (114 cells, 29 of whose inverters the
  layout already had) and 23 repair buffers replaced 42 old cells
  (`runs/rfc_rate_eco_cells.png`). The ECO netlist is EQUIVALENT to the
  patched RTL (eqcheck, in the record run and in CI) and NOT-EQUIVALENT to
  the frozen RTL (run on 2026-12-23).
* Record run, `rfc_rate_eco`: SIGNOFF PASS, 29 checks; its goals hold: 108
  cells added (at most 150), 42 removed (60), 257 nets routed again (300),
  none moved, setup +18.8 ps and hold +9.5 ps against release 1.1's +18.8 /
  +9.2 ps. Its figures equal those of its first record (2026-12-23). The
  read data paths that the change widens read +63.6 ps in the router after
  the ECO against +69.8 ps before.
* Record run, `gauze_rfc_eco`: SIGNOFF PASS, 30 checks, among them frozen (ports,
  netlist and clock tree against release 1.1's routed netlist: 0 cells added,
  removed or resized), levels with the patched partition's run, drc and lvs;
  its goals hold (setup +43.0 ps and hold +13.9 ps against at least +41.0 /
  +11.9 ps), and its figures equal release 1.1's top.
* `make handoff HANDOFF_RELEASE=1.2` passed its checks (HAND-OFF, LEF
  COMPARE, GDS OUTLINE, GDS COMPARE, PIN TABLE) in the working checkout
  (03:54 UTC) and on the record run's build (09:38 to 09:42 UTC), with the
  same views but for the GDS file header and the SDC's date line. Against release 1.1 the rate
  partition's netlist, SPEF and Liberty, the merged GDS and the top's Liberty
  on the rate partition's scan ports changed; the top's LEF, netlist, SPEF,
  pin table and constraints did not (`doc/integration.rst`, Release 1.2).
* The first ECO sign-off of the top (2026-12-23, `runs/signoff/gauze_rfc_eco.txt`)
  failed its frozen check on a start equal to the final layout; the
  configuration now freezes the top's ports, netlist and clock tree against
  release 1.1's routed netlist and holds its cells and slack by goals.

## Release 1.1

**Release 1.1 is commit `20a472b`, signed off at every level.** It rests on
four runs:

* `make signoff SIGNOFF_FLAGS="--record -j 10" SIGNOFF_THREADS=10` on a
  fresh clone of commit `f303559`, 16:05 to 18:26 UTC on 2026-12-23: SIGNOFF
  PASS for the lane, the rate partition and the top, and all 24 steps passed
  (`runs/signoff/LEVEL_1.1.txt`, `runs/signoff.csv`).
* `signoff run signoff/LEVEL.toml --release` on `rfc_lane` and `rfc_rate`
  side by side (7 threads each), 18:53 to 19:22 UTC, and on `gauze_rfc` (12
  threads), 19:27 to 21:17 UTC, on a fresh clone of `20a472b` whose builds
  equal those of the record run (`runs/signoff/LEVEL_1.1_release.txt`):
  SIGNOFF PASS at every level, figures within the record.

Commits `8bd314b` to `20a472b` between the record run and the release change
only the project's flat timing check and add the record; the design, its
constraints and its flow are those of `f303559`. The hand-off views of
release 1.1 pass their checks (`make handoff`, 19:47 to 19:52 UTC on the
release build), and `doc/integration.rst` carries their figures.

Release 1.1 keeps release 1.0's partitions and changes only the top: its
flow and grid (`runs/margin.rst`) and its core, which now starts 1.08 um
inside the south edge so that every shape lies inside the block's outline
(`runs/release_1.1.rst`).

| figure | release 1.0 (`417ab05`) | release 1.1 (`20a472b`) | release target |
|---|---|---|---|
| top sign-off setup / hold | +2.3 / +8.6 ps | +43.0 / +13.9 ps | +10 / +8 ps |
| top static drop VDD / VSS / VDD_SNS | 2.00% / 1.37% / 0.10% | 1.09% / 1.13% / 0.10% | 1.8% / 1.8% / 2% |
| top placed WNS | -256.0 ps | +42.3 ps | within -36 ps |
| interfaces against the hand-off constraints, setup / hold | +0.4 / +12.8 ps | +41.2 / +14.9 ps | +10 / +10 ps |
| flat timing setup at SS, functional / shift | +6.8 / +238.7 ps (old check) | +13.8 / +290.6 ps | +10 ps |
| flat timing hold at FF | +10.5 ps (old check) | +10.6 ps | +10 ps |
| own clock check, top, SS / FF (limit 60) | 52.3 / 58.8 ps | 52.3 / 36.1 ps | 60 ps |
| GDS inside the outline | no, 23 nm below the south edge | yes, all 48 layers | |
| unjudged DRC markers (sign-off's note) | 364,193 | 461,729 in 15 rules (traced in `runs/release_1.2.rst`) | |

The flat timing check now reads sign-off's own extraction and times
functional mode in OpenSTA, one corner a session, as sign-off does; its
release 1.0 figures come from the old check, which read the router's
extraction in the router's timer and gave the candidate of release 1.1
+9.2 ps on a path that sign-off reads at +18.8 ps (`runs/release_1.1.rst`).
The release 1.1 figures of the flat check come from the corrected check on
the release build's layouts and sign-off parasitics.

## Release 1.0

Release 1.0 is commit `417ab05`, whose design is that of `1b0cdd8` and which
holds that design's record (`runs/signoff.csv`) and the README's figures. It
rests on `make signoff SIGNOFF_FLAGS="--record -j 8"` on a fresh clone of
`1b0cdd8` (03:40 to 06:23 UTC on 2026-12-23) and on `signoff run --release`
on `rfc_lane`, `rfc_rate` (07:12 to 07:37 UTC) and `gauze_rfc` (08:29 to
09:53 UTC), all SIGNOFF PASS, made on a fresh clone of `417ab05` whose flow
rebuilt the layouts of `1b0cdd8` byte for byte (`runs/signoff/LEVEL.txt`,
`runs/signoff/LEVEL_release.txt`). `1b0cdd8` itself lacks the top's record,
so its own `make signoff` ends in SIGNOFF FAIL on the check `record` for the
top while every other check passes.

## RTL freeze

The RTL was frozen at commit `3d769dc`, and release 1.1 was built from it.
Release 1.2 changed it only as a functional ECO, whose patch `rtl/` took in
for release 1.3 (commit `0f5115f`). Release 1.3 then mended the three faults
of `doc/design_review.rst` B5 to B7 (commit `a74705e`), each first shown by a
bench case that fails on the RTL before the fix (`hazards`, `flush` and
`modes`, `tb/README.rst`). No other change of `rtl/` was made after the
freeze. The outline of 591.840 x 295.380 um (`doc/spec.rst`), within the
specification's goal of 176,000 um2 on the top's die area, has stayed the
same through all releases.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | reference model and self-checking top-level testbench |
| `eco/` | release 1.2's functional ECO, run at commit `e555641`: patches on `rtl/` and `tb/`, the ports its cones read, and the checksums of releases 1.1 and 1.2's builds |
| `model/` | model checks of the metadata cache protocol |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, pins, power grid, scan and placement scripts |
| `tools/` | the make includes and scripts that name the synthesis, layout, simulation and equivalence tools, with their versions |
| `views/` | sensor views and memory models |
| `signoff/` | sign-off configurations, the specification's limits, open items |
| `tests/` | own checks: four-state reset check, scan shift simulation, proofs of surviving mutants |
| `scripts/` | CI steps, own checks of the floorplan, flat timing, clock trees, sensor supply, cell counts |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run records and layout pictures |

## Building and testing

Required tools: the `signoff` command (the project's sign-off), the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`,
Verilator, OpenROAD, KLayout, Yosys with SymbiYosys (for `make
mutant-proofs`) and the ASAP7 platform in `$FLOW_HOME`; for `make model` also the Murphi model checker Rumur (Debian package `rumur`).

The test command, which CI runs:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks
at every level, the proofs of the surviving mutants, the four-state reset
check, synthesis and equivalence of every
level, the layout flow to placement with the floorplan check, placed slack and
early sign-off at each level, then the partitions to GDS with their views and
the top to GDS, each judged for router markers and routed slack, then
equivalence of every routed netlist with the RTL and the scan shift
simulation of the routed levels, and release 1.2's ECO: its configuration's
lock, design and bench checks, the ECO stage on the routed rate partition and
the ECO netlist's equivalence with the patched RTL, after checking the
layouts it built against release 1.1's checksums, and then the whole ECO
build against release 1.2's checksums (`eco/release_1.2.sha256`, 11 files). Open items that CI accepts
stand in `signoff/pending` with their figures. The two partitions are laid
out side by side. `.ci/run` on a fresh clone of commit `6cbc82c` with an
empty HOME, on 4 and 2 threads, took 25 minutes and gave 38 passed, one of
them open (the rate partition's placed slack), 0 failed; its ECO build
matched release 1.2's checksums on 11 files.

`make signoff` rebuilds every level from a clean checkout to GDS, builds
release 1.2's ECO on those layouts, runs the whole `signoff run` on all five
configurations (`rfc_lane`, `rfc_rate`, `gauze_rfc`, `rfc_rate_eco`,
`gauze_rfc_eco`) and the own checks on both builds: the floorplan check,
the SLVT share of the final netlists, flat timing across the hierarchy at SS
and FF in both modes, skew and insertion delay at every level, the sensor
supply, the scan shift simulation, the four-state reset check and the ECO's
equivalence. Independent runs go side by side with their thread counts
pinned (`scripts/signoff_all.sh`): the partitions' layouts; the partitions'
sign-off (7 threads each); the top's (11) beside the rate ECO's (4) and the
own checks; the top ECO's (13) beside flat timing; then the ECO build's flat
timing. It keeps going after a failure, prints a summary with each step's
times and the peak memory in use, and runs outside CI. The record run took
249 minutes (layouts and ECO build 8, partitions 29, top 106 beside
the rate ECO's 37, top ECO 95, last flat timing 12), with at most
36.6 GiB in use (at 06:13, the top's sign-off beside the rate ECO's). `make signoff SIGNOFF_FLAGS="--record"` records the figures in
`runs/signoff.csv`.

`make handoff` builds the views that go to SoC integration into
`build/handoff` (`HANDOFF_DIR`): the merged GDS with the sensor as an empty
cell, the top's LEF abstract, Liberty at SS, TT and FF, netlists, SPEF of each
level at SS and FF, standalone SDC by mode, the pin table checked against the
fabric's order, and the sensor's stand-in views. `doc/integration.rst` describes
them, and it compares its GDS with the one that sign-off checks. It took 4
minutes on 3 threads from the release build. `make handoff
HANDOFF_RELEASE=1.2` writes release 1.2's views, from the ECO build, into
`build/handoff_1.2` (about 6 minutes on one thread).

Other targets: `make syn`, `make eq`, `make xcheck`, `make scan`,
`make mutant-proofs` (proofs that five surviving mutants change no port, 4 to 6
minutes, `tests/mutants/README.rst`),
`make flat-timing`, `make clock-tree`, `make sensor-supply`, `make model`
(Murphi models, outside CI; both models pass and their ten mutants fail, run
2026-12-23), `make -f tools/pnr.mk PNR_LEVEL=LEVEL ir` (IR estimate), `make -f tools/pnr.mk pnr-all`,
`make -f tools/route.mk route-all`.

## Own checks

| check | what it holds | result in the release 1.2 record run (fresh clone of `8360530`), frozen build and ECO build |
|---|---|---|
| floorplan (`scripts/check_floorplan.tcl`) | utilization, pin sides and north pin order, macro orientation, channels, sensor keep-out and blockages, chains (clock traced through the whole tree), layers | pass at every level placed and on the routed top, on both builds |
| SLVT share (`scripts/vt_share.tcl`) | at most 35% of the final netlist's cells | pass: 6.1%, 10.0%, 5.8%; ECO build rate 10.1%, top 5.8% |
| flat timing (`scripts/flat_timing.tcl`) | top, four lanes and rate partition linked flat with sign-off's extraction of each level (`read_spef -path`), the partitions' exceptions carried to every instance, the top's budgets from the top's own registers, one mode and corner a session, functional mode in OpenSTA | pass on both builds: setup +13.8 ps at SS, hold +10.6 ps at FF in functional mode, shift +290.6 / +10.6 ps, no unconstrained endpoint (ECO build: functional setup at FF +193.4 ps against +192.9, the rest equal) |
| clock trees (`scripts/clock_tree.tcl`) | insertion and skew at registers and memories at every level, the partitions' registers through their views at the top; spread within 60 ps | pass: lane 33.7 / 24.1 ps, rate 33.5 / 22.6 ps, top 52.3 / 36.1 ps (SS / FF); ECO build rate 33.7 / 22.5 ps, top 52.3 / 36.1 ps |
| sensor supply (`scripts/sensor_supply.tcl`) | VDD_SNS on its own net, no shape shared with VDD or VSS, two bumps of its own | pass (16 items) |
| scan shift (`make scan`) | a pattern through every chain of every level, checked at `scan_out` | pass on both builds |
| four-state reset (`make xcheck`) | no control output unknown after reset | pass at every level, on the frozen and the patched RTL |
| hand-off GDS (`scripts/gds_compare.py`, in `make handoff`) | the hand-off GDS equal to the signed-off GDS cell by cell outside the stand-in cells | pass (hand-off runs of releases 1.1 and 1.2) |
| hand-off abstract (`scripts/lef_compare.py`, in `make handoff`) | outline, every pin's direction, layer and rectangles, bumps on their own net's M9 straps, obstructions against the routed DEF | pass (hand-off runs of releases 1.1 and 1.2) |
| GDS inside the outline (`scripts/gds_outline.py`, in `make handoff`) | every shape of the hand-off GDS, on every layer, inside the abstract's outline | pass on all 48 layers (hand-off runs of releases 1.1 and 1.2) |
| release 1.1 build (`make -f tools/eco.mk eco-release-check`, first step of the ECO build and in CI) | netlists, DEFs, abstracts, timing views and the top's SPEF equal to release 1.1's checksums (`eco/release_1.1.sha256`), before the ECO build copies the top's layout | pass (18 files) in the record run and in CI |
| ECO equivalence (`make -f tools/eco.mk eco-eq`) | the patched partition's routed netlist against the patched RTL (eqcheck) | EQUIVALENT |
| DRC markers by place (`scripts/drc_marker_places.py`, run by hand) | each drc window marker matched to sign-off's counted markers, sorted by rule and place | run on the record run's top (`runs/signoff/gauze_rfc_drc_places_1.2.txt`) |

Each of these checks was seen to fail on a bad input: a missing file, a
stripped SDC, a dropped exception of the flat constraints, a VDD bar across
the VDD_SNS straps, a removed bump, a CKINVDC cell on a chain, a loop wired
into the top's clock tree, the rate partition's tree at 60.9 ps of skew, and
for the GDS comparison an added box, a missing cell and a missing file; the
abstract's check on a moved pin, a missing M3 obstruction, a missing bump, a
bump off its strap, a closed pin column, a wrong size and a missing file; the
outline check on release 1.0's GDS (13 layers below the south edge), a shape
across an edge, a missing file, macro or size; the corrected flat check on
missing sign-off parasitics, on SPEF files that replaced each other and on
shift mode's untimed gated registers; the ECO's cone script on two equal
netlists and on an unmapped port; the release 1.1 build check on a changed
checksum of the top's DEF; the DRC marker script on a missing
`violations.txt` and on counted markers without their window; the ECO
picture script (`scripts/eco_picture.py`) on a DEF against itself and on a
missing LEF.

## Open items

`signoff/pending` lists every miss that CI accepts, with its figure. The main
ones and the known weaknesses:

* The rate partition's placement reads -38.7 ps, 2.7 ps beyond the
  placement target, on two register-port outputs; three trials did not mend
  it (`runs/margin.rst`). The tree step closes it (sign-off +18.8 ps), and a
  fix belongs to a release that lays the rate partition out again.
* The flat timing check times shift mode in the layout tool, whose timer read
  one cell 6.3 ps slower than sign-off's; OpenSTA leaves the gated registers
  of shift mode untimed. Shift mode keeps about 280 ps of setup.
* Unjudged DRC markers: the by-rule comparison between releases 1.0 and 1.1
  covers 32 of the deck's 360 windows only (`runs/release_1.1.rst`). The
  markers that sign-off leaves out of its note are traced on one run
  (`runs/release_1.2.rst`), by an approximate box for each window: that
  none of the ten rules missing from the note has a marker touching its own
  window points to the windows' cut, but does not prove the surroundings
  clean.
* Surviving mutants of release 1.2's draws with release 1.3's bench (sign-off's
  mutants check on release 1.2's sources and layouts, `tb/README.rst`): the
  lane's `rfc_lane_wr_measure.sv:151`, `rfc_lane_wr_buffer.sv:144`,
  `rfc_lane_wr_encoder.sv:90` and `rfc_lane_rd_unpack.sv:92`, and the top's
  `rfc_lane_rd_rebuild.sv:253` and `rfc_rate_port.sv:333`, are proved to change
  no output of their block in any cycle after a reset (`make mutant-proofs`,
  `tests/mutants/`); `rfc_lane_rd_unpack.sv:92` holds under the loader's rule
  that only a free tile buffer is loaded, which is argued from the loader's RTL
  and not proved. The top's `rfc_rate_pressure.sv:46` (the backlog's bound read
  as 511) has an argument that the backlog never exceeds 378 sectors and a
  measurement of 213, but no proof. The rate partition's
  `rfc_rate_miss.sv:458` (the flush step's settle time) only delays a miss, which
  the specification does not bound; no test or proof covers it.
* Release 1.3 is not declared: its record run and release runs have not run.
