Margin runs for release 1.1
===========================

Release 1.0 passed sign-off at the top with setup +2.3 ps, the lane 0 fabric
inputs at +0.4 ps against the hand-off constraints and ``VDD`` at 1.9979% of
the top's 2%. These runs looked for the causes and changed the top's flow
and grid. The partitions stayed as signed off at release 1.0: their final
DEFs out of the changed flow are equal byte for byte to those of commit
``1b0cdd8``. Layout trials ran in scratch copies on 2 to 6 pinned threads,
on 2026-12-23 between 07:20 and 08:55 UTC. Router figures are the flow's
own (setup at SS, hold at FF, functional mode).

Lane inputs and hold repair on global routes
--------------------------------------------

The worst path of the top's whole sign-off at release 1.0 was a lane input::

  lane0_wr_pixels[7] (in)        0.7751
  strip_buffer_372/Y  BUFx2      0.8042
  hold14016/Y         BUFx4      0.8440
  hold19951/Y         BUFx4      0.8851
  hold19952/Y         BUFx4      0.9258
  hold19953/Y         BUFx4      0.9685
  u_lane0/wr_pixels[7]           0.9687   slack 0.0023 (MET)

Four hold buffers carried 165 ps of the path, and the same inputs had 45 to
58 ps of hold in hand at FF. The lanes' clock pins arrive within 4 ps of each
other at SS, so the clock pins were not the cause. We read the lane 0 clock
pin and the lane inputs' worst slack on the top's database after the tree,
once on the placement estimate and once on the global routes' estimate:

.. list-table::
   :header-rows: 1

   * - parasitics
     - lane 0 clock pin, FF early (ps)
     - lane 0 clock pin, SS late (ps)
     - lane 0 inputs, hold (ps)
   * - placement estimate, after the tree
     - 180.0
     - 291.0
     - +12.8
   * - global routes' estimate
     - 213.5
     - 331.9
     - -23.3
   * - extracted, routed top
     - 169.3
     - 275.0
     - 

The global routes' estimate put the clock pins 33 ps later at FF, and hold
repair on it inserted 8,888 buffers on 1,425 endpoints that the extracted top
did not need. The top now repairs hold after the tree and on the extracted
wires only (``GLOBAL_ROUTE_HOLD = 0``), with 15 ps in hand (``HOLD_MARGIN``)
so that the ports keep 10 ps after sign-off's extraction. A trial that kept
the repair on global routes, in a copy whose partitions were laid out again
as well, read -33.5 ps of setup at the router.

The top's placed miss
---------------------

Placement read -256.0 ps at the five AXI handshake outputs. The AXI reset
synchronizer's second stage stood among its loads after global placement
(510.3, 283.7 um). The step that moves band cells under their pins then led
it through its reset pin to ``rst_n`` and moved it to x = 285.6 um, repair
buffered its output from there, and legalization put it back into its band
at x = 504.8 um, which left the buffers 218 um away. Skipping the reset pin
alone moved it to x = 237.0 um, under the ``test_mode`` pin, which its
bypass gate leads to (-362 ps). The
synchronizers' flops are now not moved at all at the top
(``PORT_MOVES_SKIP_SYNCHRONIZERS``). Placed WNS went to -12.2 ps, on scan
inputs of lane 0. The partitions keep their moves, since their layouts are
the signed-off ones.

The top's clock spread
----------------------

The own clock check holds every register of the top and of the partitions,
behind their views' tree, within 60 ps at SS and at FF. With the partitions
of release 1.0 and the changes above, it read 63.2 ps at SS. The ECO had put
a delay buffer in front of lane 3's clock pin, 11.3 ps before the latest
pin, and the smallest buffer made it 8.3 ps the latest instead. The ECO now
inserts a buffer only where the pin stays at or before the latest one.

Trials that also laid out the partitions again (with more setup margin in
the lane's ECO, or with sized scan flops in the rate partition) spread the
top's own registers over 58 to 69 ps at SS, against 52.4 ps with the
partitions of release 1.0, and failed the check at 66 to 86 ps. We kept the
partitions of release 1.0.

The rate partition's placed miss
--------------------------------

The rate partition's placed WNS is -38.7 ps at ``reg_rdata[20]``: its SDFHx1
port register drives an inverter, the enable's feedback and the scan path
to ``scan_out[5]`` 60 um west, in 146.5 ps, and the inverter drives the port
in another 99 ps, against 214 ps. Repair cannot size it, since the scan flops
are barred from its cell list. Three trials, none kept:

.. list-table::
   :header-rows: 1

   * - trial
     - placed (ps)
     - routed, router (ps)
     - why not kept
   * - no chain ends on a port register
     - -46.1
     - 
     - worse at ``reg_rdata[19]``
   * - repair may size scan flops (590 sized)
     - +2.5
     - +15.0
     - the partition's tree 12 to 22 ps longer; the top's clock check failed
   * - output port registers at x2 (391), 15 ps ECO setup margin
     - -24.7
     - -1.8
     - routed setup negative; the top's clock check failed at 68.2 ps (SS)

Static IR drop
--------------

At release 1.0 the top read 1.9979% on ``VDD``, worst at lane 3's supply
node (468.5, 165.1 um), midway between two bump columns and two bump rows.
The own estimate (``make -f tools/pnr.mk PNR_LEVEL=gauze_rfc ir``) read
1.03% there on the placed top and 1.30% on the routed one, so it gives about
half of sign-off's figure. Sign-off's ir group run alone gives the partitions
no power (0.61% and 0.48% on the same layout), since the partitions' power
comes with the levels check of a whole run, so grids were ranked with the
estimate, on lane 3's ``VDD`` node and lane 0's ``VSS`` node:

.. list-table::
   :header-rows: 1

   * - grid (changes against release 1.0)
     - lane 3, VDD (mV)
     - lane 0, VSS (mV)
   * - release 1.0: M8 every 10 um, two 4 um M9 straps of each net in 40 um
     - 6.46
     - 7.45
   * - a third 4 um M9 strap of each net
     - 6.25
     - 6.83
   * - M9 straps 6 um wide
     - 5.38
     - 6.48
   * - M7 straps twice as dense
     - 4.91
     - 
   * - M8 every 8 um
     - 5.37
     - 6.90
   * - M8 every 6 um
     - 4.85
     - 5.67

Most of the drop lies where the current leaves a bump's strap: a third M9
strap, joined only through M8, helped little, and wider bump straps or
denser M8 helped most. The deck bars M9 wider than 4 um (``M9.W.5``) and M8
wider than 2 um, and M7 carries the top's signals, so the grid now has M8
straps of each net every 6 um, 1 um apart. Scaled by the estimate, lane 3's
drop at sign-off would fall from 12.6 to about 9.5 mV (1.5%); the whole
sign-off run of release 1.1 gives the figure.

``V7.M8.AUX.2`` asks that a V7 cut be exactly as wide as the M8 wire that it
lands on, which holds for minimum-width M8 wires only. Every cut under a 2 um
M8 strap breaks it, so its markers follow the number of M7-to-M8 crossings:
186,451 at release 1.0 (M8 every 10 um), and about 1.7 times as many are
expected with M8 every 6 um. Sign-off counts it among the rules that stock
blocks break too and does not judge it.

Before and after
----------------

Release 1.0 is the ``make signoff`` run of commit ``1b0cdd8``; the right-hand
column is the layout of the candidate (commits ``f776891`` to ``26a928f``)
in a scratch copy, before its whole sign-off run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - candidate
   * - top placed WNS (ps)
     - -256.0
     - -12.2
   * - top router setup / hold (ps)
     - +6.7 / +10.5
     - +27.7 / +15.0
   * - hold buffers inserted at the top
     - 16,201
     - 13,227
   * - lane inputs' setup against the hand-off constraints, lanes 0 to 3 (ps)
     - 0.4, 4.7, 39.3, 12.4
     - 20.3, 21.3, 46.0, 51.1
   * - worst hold against the hand-off constraints (ps)
     - 12.8 (APB out)
     - 14.9 (APB in)
   * - flat timing, setup at SS, functional / shift (ps)
     - +6.8 / +238.7
     - +9.2 / +277.0
   * - flat timing, hold at FF (ps)
     - +10.5
     - +11.1
   * - own clock check, SS / FF (ps, limit 60)
     - 52.3 / 58.8
     - 54.6 / 59.2
   * - own IR estimate on the placed top, VDD / VSS
     - 1.03% / 1.18%
     - 0.78% / 0.90%

The flat check's worst setup path is now inside the rate partition, from a
data memory's read port to its write port (+9.2 ps). It rests on the
memories' typical-only views, so it is an estimate, and it misses the
release's 10 ps target. The partition, its own sign-off (+18.8 ps) and that
path are those of release 1.0.

A 64 x 46 um window over the sensor, where the sensor's own straps meet the
core grid, was clipped from the routed GDS of release 1.0 and of the
candidate and run through the kit's deck in KLayout (12 minutes each). The
candidate's window broke no M8 or M9 rule, and no rule above M4 that the
window of release 1.0 did not break too; ``V8.W.1`` rose from 34 to 104
markers, all at the window's edge, where the clip cuts the denser M8's via
arrays. Most other counts differ at the edge, where the clip cuts cells.

Not checked here: sign-off's drc group on the whole new grid, and every
sign-off figure of the top, which come from the whole run.

Whole sign-off of the candidate
-------------------------------

``make signoff SIGNOFF_FLAGS="--record -j 12"`` on a fresh clone of commit
``7beb349`` ran from 10:25 to 12:23 UTC and passed every step (24 passed,
0 failed, ``runs/signoff/LEVEL_1.1.txt``). The top's sign-off read setup
+17.4 ps and hold +13.0 ps, and a static drop of 1.09% on ``VDD``, 1.13% on
``VSS`` and 0.10% on ``VDD_SNS``, with the partitions drawing 96.1 mW and
58.0 mW each as at release 1.0. The grid's drop fell further than the
estimate's scaling gave (1.5%). The drc group passed, with 464,727 markers in
the rules that it does not judge against 364,193 at release 1.0, the growth
that the denser M8 was expected to bring to ``V7.M8.AUX.2``; the counts per
rule were not read. The own checks gave the candidate's figures above again.
