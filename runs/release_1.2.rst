Release 1.2 runs
================

Release 1.2 makes the pressure level and flag readable in ``PRESS_ON`` as a
functional ECO on the rate partition's routed database of release 1.1; the
top keeps release 1.1's layout with the patched partition inside
(``doc/spec.rst``, Release 1.2 functional ECO). These notes record what
changed in the configurations since the first ECO runs, the whole sign-off
run that the release rests on, the ECO before and after, the unjudged DRC
markers, and the hand-off. Times are UTC on 2026-12-24.

The top's ECO configuration
---------------------------

The first sign-off of ``signoff/gauze_rfc_eco.toml`` froze the top against
its own final DEF and failed: sign-off refuses a start that equals the final
layout file (``runs/signoff/gauze_rfc_eco.txt``). The configuration now
freezes ports, every cell and connection, and the clock tree against release
1.1's routed netlist of the top (``build/pnr/gauze_rfc/final.v``), which
sign-off takes as a start for those kinds, and holds the top's own cells to
none added, removed or resized, and its setup and hold to release 1.1's less
2 ps (+41.0 / +11.9 ps). A first run of the frozen check alone on the working
build (``--only frozen``, 03:45) passed its three items with 0 cells added,
removed and resized.

The placement and wires of the top cannot be frozen against a netlist. The
ECO build copies them from the frozen build, and it now first checks that
build against checksums of release 1.1's (``eco/release_1.1.sha256``: the
netlists of synthesis and layout, the DEFs, the partitions' abstracts and
timing views, and the top's SPEF, 18 files), and stops where one differs
(``make -f tools/eco.mk eco-release-check``). The checksums were written by
``eco-release-sums`` from a fresh clone of release 1.1's commit ``20a472b``,
built with 7 threads for each partition and 14 for the top; a second build of
the lane with 10 threads gave the same files. The check was seen failing on
a changed checksum of the top's DEF. CI runs it on the layouts it builds.

``make signoff`` now runs independent steps side by side with their thread
counts pinned (``scripts/signoff_all.sh``): the partitions' layouts, then
the partitions' sign-off (7 threads each), then the top's sign-off (10)
beside the rate ECO's (4) and the own checks, then the top ECO's (12) beside
the frozen build's flat timing, and last the ECO build's flat timing. It logs
the memory in use every 30 s. A first start stalled after the partitions'
layouts, because a bare ``wait`` also waited for the memory logger; it was
stopped and started again from a fresh clone after the fix (commit
``1eb5e0e``).

The ECO, before and after
-------------------------

The rate partition before (release 1.1's record, ``rfc_rate``) and after the
ECO (``rfc_rate_eco``), from sign-off's figures in ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup / hold, sign-off (ps)
     - +18.8 / +9.2
     - +18.8 / +9.5
   * - cells of synthesis
     - 44,854
     - 44,907
   * - cell area (um2)
     - 8,593.58
     - 8,598.58
   * - wire length (um)
     - 476,406
     - 477,983
   * - power (mW)
     - 57.971
     - 57.976
   * - cells added / removed / moved
     - 
     - 108 / 42 / 0
   * - nets routed again
     - 
     - 257

Of the 108 added cells, 85 are the new cones of the twelve ``rdata_q``
registers and 23 are repair buffers on the nets that the patch touched; the
42 removed cells are the old cones, which nothing else read. In the router,
the read data paths that the change widens read +63.6 ps after the ECO
against +69.8 ps before. ``runs/rfc_rate_eco_cells.png`` shows the added
cells in red over the partition: most in a cluster west of the middle
memory of the lower row, the rest in the channels up to the north edge
(``scripts/eco_picture.py`` drew it from the two DEFs and counted 108 added
and 42 removed cells, fill aside). ``runs/rfc_rate_eco_final.png`` is the
routed partition after the ECO.

At the top nothing of its own changed: sign-off's frozen check finds no cell
added, removed or resized against release 1.1's netlist. Through the rate
partition's new timing views, the top's own timing views change only on the
rate partition's scan ports (``scan_in`` and ``scan_out`` 48 to 57), ``rst_n``
and ``clk``: up to 9.7 ps at SS on ``scan_out[50]`` and ``scan_out[52]``, 6.3
ps on ``scan_in[56]``'s setup. No functional port's arc moved.

Unjudged DRC markers
--------------------

Release 1.1's record noted 461,729 markers in 15 rules where the top's drc
window reports held 697,420 in 25 rules, and the difference was not traced.
The release 1.2 record run's top (``gauze_rfc``, same layout) gives the same
counts, and its reports explain them.

Sign-off's drc group ran the kit's deck on 360 of the die's 1,800 windows of
about 10 um, drawn by its seed (``signoff help decks``). For each window it
cuts a GDS that carries the cells and wires touching the window whole, so that
shapes near the cut lack their neighbours, and the deck's report for that
window (``drc/windowN.lyrdb``) holds every marker of that GDS. Sign-off counts
a marker only when its box touches the window itself and does not lie on one
of a macro's pin shapes on its own layer, which it draws from the macro's LEF;
it lists the counted markers in ``drc/violations.txt``, fails on a counted
marker of any rule outside its list of rules that stock blocks break (STOCK in
``/opt/signoff/signoff/asap7.py``, whose drc code we read for this), and
counts the rest in its note.

``scripts/drc_marker_places.py`` matched every one of the 461,729 markers of
``violations.txt`` to a window marker by its box and sorted the 235,691 that
were not counted by place: inside the lanes 43,246, inside the rate partition
12,173, over the sensor 165, in the top's own area 180,107. 72,725 of them
lie at the side of their window (within 0.3 um of the box of the window's
vias, or beyond it); the rest lie between the window and that box, which
overstates the window since the vias of cut wires reach past it.

Ten rules have markers only among those not counted, 1,456 in all, and so are
missing from the note:

.. list-table::
   :header-rows: 1

   * - rule
     - markers
     - in lanes / rate partition / sensor / top's own area
   * - ``GATE.S.1`` (in the stock list)
     - 987
     - 356 / 87 / 0 / 544
   * - ``GCUT.AUX.1``
     - 374
     - 154 / 15 / 0 / 205
   * - ``M2.A.1``
     - 25
     - 9 / 1 / 0 / 15
   * - ``M4.W.5``
     - 20
     - 6 / 0 / 0 / 14
   * - ``M5.W.5``
     - 14
     - 2 / 2 / 0 / 10
   * - ``V1.M2.EN.2``
     - 13
     - 4 / 0 / 0 / 9
   * - ``M3.A.1``
     - 8
     - 2 / 0 / 0 / 6
   * - ``M6.W.5``
     - 8
     - 0 / 0 / 0 / 8
   * - ``M3.W.1``
     - 4
     - 0 / 0 / 0 / 4
   * - ``M6.W.2``
     - 3
     - 0 / 0 / 3 / 0

1,453 of them lie at the sides of their windows, where the cut left a gate
row, a cut-gate shape, a wire or a via without its neighbour or its other
end; sign-off does not count them. That none of these rules has a marker
touching its own window in 360 windows points to the cut as their cause, but
a marker in a window's surroundings is not proven clean by that. The
three ``M6.W.2`` markers are the sensor's M6 supply pins (two ``VDD_SNS`` and
one ``VSS`` bar of 1.024 um against the rule's 0.64 um), which sign-off
draws from the sensor's LEF and leaves out as pin shapes. None of the ten is
judged, and none of their markers stands in the note. The partitions' cells
and wires are part of the top's GDS and are cut and counted at the top like
the top's own, so the note counts markers of all levels inside the 360 windows
drawn, not of the whole die. The window counts of the by-rule comparison in
``runs/release_1.1.rst`` are those of the reports, counted or not.

``scripts/drc_marker_places.py`` was seen failing on a missing
``violations.txt`` and on counted markers without their window.

Whole sign-off
--------------

``make signoff SIGNOFF_FLAGS="--record"`` on a fresh clone of commit
``8360530`` ran from 05:19 to 09:29 (249 minutes) and passed all 33 steps
(``runs/signoff/make_signoff_1.2.txt``; each sign-off's output in
``runs/signoff/LEVEL_1.2.txt``; rows in ``runs/signoff.csv``). At most
37,515 MiB were in use, at 06:13, with the top's sign-off beside the rate
ECO's.

.. list-table::
   :header-rows: 1

   * - step
     - time (UTC)
     - result
   * - synthesis, layouts (partitions side by side on 7 threads, top on 14),
       ECO build on 14
     - 05:19 to 05:27
     - pass; the frozen build matched release 1.1's checksums (18 files)
   * - ``rfc_lane`` and ``rfc_rate``, 7 threads each
     - 05:27 to 05:52 and 05:56
     - SIGNOFF PASS, figures equal to release 1.1's record
   * - ``gauze_rfc``, 11 threads
     - 05:56 to 07:42
     - SIGNOFF PASS, setup +43.0 ps, hold +13.9 ps, as release 1.1
   * - ``rfc_rate_eco``, 4 threads, then the own checks that read no
       sign-off output, on both builds
     - 05:56 to 06:33, 06:33 to 06:35
     - SIGNOFF PASS (29 checks, goals held, figures equal to its first
       record); every own check passed, ECO netlist EQUIVALENT to the
       patched RTL
   * - ``gauze_rfc_eco``, 13 threads, beside flat timing of the frozen build
     - 07:42 to 09:17, 07:42 to 07:53
     - SIGNOFF PASS (30 checks): frozen 0 cells added, removed or resized,
       goals held (+43.0 / +13.9 ps against +41.0 / +11.9), levels with the
       patched partition's run; flat timing pass
   * - flat timing of the ECO build
     - 09:17 to 09:29
     - pass

A first start from a fresh clone of ``6873eff`` stalled after the partitions'
layouts (a bare ``wait`` also waited for the memory logger) and was stopped;
a second, from ``1eb5e0e`` at 04:02, was stopped at about 05:19, after the
rate ECO's sign-off had failed (05:11) ``size``, ``equiv`` and ``gatesim`` on
its missing
``files.synth``, which only the equivalence step had made before the steps
ran side by side. The ECO build now makes it (commit ``d31834c``). Neither
run is part of the record.

Flat timing gave the same figures on both builds: setup +13.8 ps at SS and
hold +10.6 ps at FF in functional mode, shift +290.6 / +10.6 ps, no
unconstrained endpoint; only the functional setup at FF moved, +192.9 to
+193.4 ps, on a path inside the rate partition's memory. The own clock
check read 33.7 / 22.5 ps on the rate ECO (release 1.1: 33.5 / 22.6) and
52.3 / 36.1 ps at the top on both builds.

The frozen levels rebuilt release 1.1 byte for byte (checksums), and the
record rows of ``rfc_lane``, ``rfc_rate``, ``gauze_rfc`` and
``rfc_rate_eco`` came out unchanged, so ``runs/signoff.csv`` gains only the
rows of ``gauze_rfc_eco``. The ECO's DEFs equal those of an ECO build made
earlier the same day in the working checkout on release 1.1's rebuild; the
ECO build of 2026-12-23, on which the rate ECO's first record ran, was on
another machine and is gone, so only its figures could be compared, and they
are equal.

Release bars
------------

``signoff run signoff/LEVEL.toml --release`` ran on a fresh clone of the
record commit ``b86fd74`` on 2026-12-24. The clone first built the layouts
and the ECO with the commands of ``make signoff``'s layout phase (7 threads a
partition, 14 for the top and the ECO, 14:32 to 14:40 UTC). Its ECO build
found the frozen levels equal to ``eco/release_1.1.sha256`` (18 files), and
the ECO's DEFs, netlists, abstract and timing views came out byte for byte
equal to the record run's. Its ECO GDS files are equal to the record run's
cell by cell (``scripts/gds_compare.py``, stand-in cells emptied) and differ
only in the file header. The two partition runs ran side by side on 6
threads each, and the top's after them on 12, since its levels check reads
the rate ECO's report.

.. list-table::
   :header-rows: 1

   * - configuration
     - run (UTC)
     - threads
     - verdict
   * - ``rfc_lane``
     - 14:40 to 15:10
     - 6
     - SIGNOFF PASS, 28 checks
   * - ``rfc_rate_eco``
     - 14:40 to 15:10
     - 6
     - SIGNOFF PASS, 30 checks
   * - ``gauze_rfc_eco``
     - 15:10 to 16:58
     - 12
     - SIGNOFF PASS, 31 checks (frozen 0 added, removed or resized; goals 8 of 8)

Every figure line equals the record run's, and each run's record check
compared its figures with ``runs/signoff.csv`` and passed. Peak memory in use
was 36,520 MiB with the two partitions side by side, and 35,409 MiB during
the top's run, which shared the machine with bench and mutant simulations of
the next release's testbench on up to 3 threads. The top's run took 107 minutes against the record's 95
on 13 threads. The outputs stand in ``runs/signoff/LEVEL_1.2_release.txt``.
