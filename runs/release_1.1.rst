Release 1.1 runs
================

Release 1.1 keeps the partitions of release 1.0 and the top's flow changes of
``margin.rst``, and adds one change to the top's floorplan: every shape now
lies inside the block's outline. These notes record that change, the whole
sign-off run that the release rests on, the two findings that the candidate's
sign-off left open, and the release bars. Times are UTC on 2026-12-23.

Shapes outside the outline
--------------------------

The top's core started at the die's south edge. The bottom row's cells, the
M1 and M2 rails on its lower boundary and the grid's M2 to M5 via stacks onto
those rails reach 23 nm below their row, so the top's GDS reached
(0, -0.023) um against a DIEAREA from (0, 0). The partitions keep their cores
1.08 um inside their outlines and had none.

We moved the top's core 1.08 um above the south edge (``CORE_MARGIN``, commit
``7d3ec95``) and kept the die. The first layout then left 68 router markers,
all M5 spacing at the sensor's 17 pins. The grid's horizontal straps count
their offsets from the core's edge, so they had moved up with it, and an M6
``VDD`` strap now covered the tops of the sensor's pins. The router entered
the pins from below, where the sensor's M5 obstruction stands 0.048 um away.
Placing the M6 and M8 straps from the die's edge, where they stood before
(commit ``5c22723``), left no marker.

``make handoff`` now checks that every shape of the hand-off GDS, on every
layer, lies inside the abstract's outline (``scripts/gds_outline.py``). On the
hand-off GDS of release 1.0, rebuilt from a fresh clone of ``417ab05`` with
the flow of that commit, it failed on 13 of 48 layers::

    FAIL layer 10/0: shapes from (0.000, -0.022) to (591.840, 293.242) um; 16440 across the south edge
    FAIL layer 50/0: shapes from (0.048, -0.023) to (591.672, 295.380) um; 824 across the south edge
    GDS OUTLINE FAIL: 13 of 48 layers reach outside the outline

On release 1.1 it passes: ``GDS OUTLINE PASS: every shape of 48 layers lies
inside the outline``. The die stays 591.840 x 295.380 um (174,818 um2, goal
176,000 um2), and the core loses four rows under the corridor.

.. list-table::
   :header-rows: 1

   * - figure, router (setup at SS, hold at FF)
     - release 1.0 rebuilt
     - release 1.1
   * - top placed WNS (ps)
     - -256.0
     - +42.3
   * - top routed setup / hold (ps)
     - +6.7 / +10.5
     - +44.0 / +15.3
   * - router markers
     - 0
     - 0
   * - own clock check, top, SS / FF (ps, limit 60)
     - 52.3 / 58.8
     - 52.3 / 36.1

The candidate of ``margin.rst`` (commit ``7beb349``) read +27.7 / +15.0 ps
and 54.6 / 59.2 ps on the machine of that session. Its placement and tree
moved with the four lost rows, and the clock spread at FF fell by 23 ps; we
did not look for a cause beyond that.

Whole sign-off
--------------

``make signoff SIGNOFF_FLAGS="--record -j 10" SIGNOFF_THREADS=10`` on a fresh
clone of commit ``f303559`` ran from 16:05 to 18:26 and passed all 24 steps
(``runs/signoff/LEVEL_1.1.txt``, ``runs/signoff.csv``). The lane and the rate
partition gave release 1.0's figures to the last digit, and their final DEFs
equal those of the ``make signoff`` run of release 1.0.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - release 1.0
     - candidate ``7beb349``
     - release 1.1
   * - top setup / hold, sign-off (ps)
     - +10 / +8
     - +2.3 / +8.6
     - +17.4 / +13.0
     - +43.0 / +13.9
   * - static drop ``VDD`` / ``VSS`` / ``VDD_SNS``
     - 1.8% / 1.8% / 2%
     - 2.00% / 1.37% / 0.10%
     - 1.09% / 1.13% / 0.10%
     - 1.09% / 1.13% / 0.10%
   * - flat timing setup at SS, functional (ps)
     - +10
     - +6.8
     - +9.2
     - +9.2 by the old check, +13.8 corrected (below)
   * - unjudged DRC markers
     - 
     - 364,193
     - 464,727
     - 461,729 in 15 rules

Flat timing against the partition's sign-off
--------------------------------------------

The rate partition's sign-off read +18.8 ps and the project's flat check
+9.2 ps on the same path, from ``g_bank[1].u_bank.u_data.u_macro/rd_out[44]``
to its own ``wd_in[47]``. Both sides, line by line:

* Clock. Launch and capture are the same memory clock pin, so the whole clock
  path is common. Sign-off credited 34.0 ps of pessimism removal, which is
  its whole launch-capture difference (260.7 ps late, 226.7 ps early). The
  flat check credited 67.8 ps, its whole difference through the top's tree
  (541.8 ps late, 474.0 ps early). Neither side keeps any clock pessimism.
* Derates. Both apply 5% to every cell and net and 10% to the typical-only
  memories, and both read the memory's clock-to-output as 239.8 ps.
* Data path. From ``rd_out[44]`` to ``wd_in[47]`` sign-off read 625.2 ps and
  the flat check 634.8 ps. The 9.6 ps are the whole difference.

We timed the partition alone, with its own constraints, four ways:

.. list-table::
   :header-rows: 1

   * - timer
     - parasitics
     - slack (ps)
     - ``OA33x2`` on the path (ps)
   * - OpenSTA
     - sign-off's extraction
     - +18.8
     - 65.7
   * - OpenSTA
     - the router's ``final.spef``
     - +15.6
     - 65.9
   * - the router's timer
     - the router's ``final.spef``
     - +9.2
     - 72.0

So the difference lies in the check's method, not in the design: 3.2 ps from
reading the router's extraction in place of sign-off's, and 6.4 ps from the
router's timer, which gives one ``OA33x2`` 6.3 ps more delay at the same slew
and load. The top's clock at the partition's pin plays no part.

The check now reads sign-off's own extraction of every level (its runs'
``parasitics/SS.spef`` and ``FF.spef``) and runs in OpenSTA, one mode and one
corner a session, as sign-off does (commits ``8bd314b`` and ``4f1fc64``). Two
traps came up on the way. With several corners in one session the timer took
fast cells' arcs that the slow cells lack. And ``read_spef -corner`` replaced
every SPEF read before it, so that all but the last level lost their
parasitics; the check failed on that (339,927 loaded drivers without
parasitics), and it now reads each file without naming the corner. OpenSTA
also passes no edge through a clock gate whose test enable is held at 1, which
left 35,652 endpoints of shift mode untimed; the check failed on that too, and
shift mode, with about 280 ps of setup in hand, is timed in the layout tool
(commit ``20a472b``). It failed once more on a missing input, with no sign-off
run to read::

    FAIL: missing file /work/main/build/signoff/gauze_rfc/parasitics/SS.spef

On the release 1.1 build the corrected check reads:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - hold (ps)
   * - functional, SS
     - +13.8 (inside lane 1, equal to the lane's sign-off)
     - +29.2
   * - functional, FF
     - +192.9
     - +10.6
   * - shift, SS
     - +290.6
     - +29.2
   * - shift, FF
     - +511.5
     - +10.6

The rate partition's path reads +18.8 ps, as in its sign-off. Flat setup at
SS is +13.8 ps against the release target of 10, so the finding is closed.
These figures come from the check run on the release build's layouts with
the sign-off parasitics of that build, between 18:13 and 18:53.

Unjudged DRC markers
--------------------

The candidate's record said that the rise from 364,193 to 464,727 markers
lay in ``V7.M8.AUX.2``, without counting by rule. Release 1.0's drc report
was not kept, so we ran sign-off's drc group again on release 1.0's top,
rebuilt from a fresh clone of ``417ab05`` (router figures equal to release
1.0's, +6.7 / +10.5 ps and no marker). That run was stopped after 32 of its
360 windows to free the machine for the release runs. The deck's windows are
the same in both runs, since the die is. The table counts the markers by rule
in those 32 windows, from each run's window reports
(``scripts/drc_rule_counts.py``), beside the whole release 1.1 run.

.. list-table::
   :header-rows: 1

   * - rule
     - release 1.0, 32 windows
     - release 1.1, same 32 windows
     - release 1.1, all 360 windows
   * - ``V7.M8.AUX.2``
     - 14,346
     - 28,679
     - 309,428
   * - ``V5.M6.AUX.2``
     - 18,534
     - 21,183
     - 160,935
   * - ``V4.M5.AUX.2``
     - 8,826
     - 10,368
     - 109,957
   * - ``V2.M3.AUX.2``
     - 4,413
     - 5,144
     - 53,244
   * - unnamed rule of the deck
     - 2,901
     - 3,719
     - 18,925
   * - ``LIG.S.4-5``
     - 2,895
     - 3,706
     - 18,769
   * - ``V6.M7.AUX.2``
     - 1,160
     - 1,370
     - 14,180
   * - ``M4.S.5``
     - 908
     - 752
     - 7,422
   * - ``M5.S.5``
     - 302
     - 342
     - 2,128
   * - ``GATE.S.1``
     - 146
     - 316
     - 987
   * - 15 other rules
     - 124
     - 132
     - 1,445
   * - all
     - 54,555
     - 75,711
     - 697,420

In the common windows the markers rose by 21,156, and ``V7.M8.AUX.2``
doubled with the M8 straps, which repeat every 6 um in place of 10: that rule
carries 14,333 of the rise, two thirds. The rest lies on the via rules of
every layer pair below and on ``LIG.S.4-5`` in the cells, each 14% to 28%
more, and ``GATE.S.1`` doubled. The grid below M8 is the same but for the four
rows the core lost, so that part follows from the cells and wires of a
different placement under the windows; we did not trace it further. The record's text was right about
the main rule and wrong to put the whole rise there.

The window reports count every marker, 697,420 in all. Sign-off's note
counts 461,729 in the 15 rules it does not judge; which markers it leaves out
of that note, and why, is traced in ``runs/release_1.2.rst`` (Unjudged DRC
markers): those whose box does not touch their window, and those on a
macro's pin shapes.

Release bars
------------

``signoff run signoff/LEVEL.toml --release`` ran on a fresh clone of commit
``20a472b``, whose builds were copied from a second fresh clone and
checked equal to the record run's: final DEFs, netlists, timing views and
abstracts byte for byte, GDS files cell by cell. The two partitions ran side
by side on 7 threads each, the top after them on 12.

.. list-table::
   :header-rows: 1

   * - level
     - run (UTC)
     - verdict
   * - ``rfc_lane``
     - 18:53 to 19:22
     - SIGNOFF PASS, 28 checks, figures within the record
   * - ``rfc_rate``
     - 18:53 to 19:16
     - SIGNOFF PASS, 28 checks, figures within the record
   * - ``gauze_rfc``
     - 19:27 to 21:17
     - SIGNOFF PASS, 30 checks, figures within the record

A first start of the partitions' release runs, at 18:42 on a clone of commit
``a2ae90d``, was stopped after ten minutes: the flat check of that commit left
shift mode's gated registers untimed, and the release runs were moved to the
commit that mends it, whose flat check passes on the release build (above).
``make signoff`` as a whole was not run again on ``20a472b``; its steps other
than the flat check are those of the record run. The outputs stand in
``runs/signoff/LEVEL_1.1_release.txt``.
