Clock tree and routing of the three levels
==========================================

We take each level from its placed database through the clock tree, routing,
fill and the GDS merge with ``flow/cts.tcl``, ``flow/route.tcl`` and
``flow/finish.tcl``, and write the routed partitions' abstracts and timing
views with ``flow/views.tcl``. The partitions go first, because the top's
clock tree and timing read their routed views. Every run below starts from the
placed databases of 03:05 (partitions) and 03:06 (top), whose netlists were
synthesized at 02:43.

Figures marked "router" come from the router's own extraction, setup at SS and
hold at SS and FF, in functional mode. Figures marked "sign-off" come from the
sign-off command with the groups slack, electrical, routing, placement, macros
and grid. Paths that touch the kit's memories are estimates, since their
timing views are typical only.

Results
-------

The last run of each level:

===========  =============  ========  ========  =========  ================  =====  ====================
level        stage reached  WNS (ps)  TNS (ns)  hold (ps)  overflow          DRC    cell area
===========  =============  ========  ========  =========  ================  =====  ====================
rfc_lane     GDS, views     -53.8     -13.64    -5.0       0                 6      13,289 um2 (65%)
rfc_rate     GDS, views     -74.1     -39.33    -0.9       0                 0      14,906 um2 (63%)
gauze_rfc    global route   -1072.0   -178.26   -19.3      36,765 tracks     n/a    n/a
===========  =============  ========  ========  =========  ================  =====  ====================

The partitions' figures are the router's on the routed and filled layout, and
the lane's 6 DRC markers lie between its stacked memories (see below). The
top's timing is after the tree, on placement parasitics, since its global
route did not finish. Cell area counts every cell but fill, taps, tree and
repair buffers included, and the share is of the core. At placement the lane
stood at 62% and the rate partition at 60%. The tree, the port buffers and the
hold buffers (6,602 in the lane, 8,667 in the rate partition) added the rest.

Sign-off on the same layouts:

===========  ======================================================  ======================================================
group        rfc_lane                                                rfc_rate
===========  ======================================================  ======================================================
placement    pass                                                    pass
grid         pass                                                    pass
macros       pass                                                    pass
routing      pass (wire 463,260 um)                                  pass (wire 425,530 um)
electrical   pass                                                    pass
slack        setup/func/SS -54.9 ps, 324 of 30,071 ends              setup/func/SS -76.1 ps, 797 of 21,004 ends
             setup/func/TT -1.5 ps, 1 end                            setup/func/TT -7.3 ps, 12 ends
             hold/func/FF -2.7 ps, 17 ends                           output_setup/func/SS -37.2 ps, 16 ends
             hold/shift/FF -2.7 ps, 17 ends                          hold/func/FF and hold/shift/FF -0.04 ps, 1 end
===========  ======================================================  ======================================================

The partitions' configurations name the sensor as a macro for the top's bench
with a model only, and the layout groups then stop at once with "macro
rfc_tsensor: there is no file (no lef given)". We ran them from copies under
``build/route/`` that add the sensor's LEF and Liberty views to that entry.

Clock tree
----------

The tree is built from LVT and SLVT buffers (BUFx3 to BUFx16f) with the skew
bounded at 25 ps. We compared buffer sets on the rate partition, each time on
the placed database with the tree alone:

=========================================  ===============  =========  =======  ======
buffers                                    latency (ps)     skew (ps)  buffers  levels
=========================================  ===============  =========  =======  ======
BUFx4 to BUFx12 LVT, 45 ps at the sinks    332.5 to 344.8   12.3       982      10
the same in SLVT                           285.4 to 295.8   10.4       1,092    9
BUFx8 to BUFx16f LVT, 60 ps at the sinks   354.0 to 362.6   8.6        799      9
the builder's own choice                   252.0 to 266.4   14.4       720      9
BUFx3 to BUFx16f, LVT and SLVT             248.2 to 260.9   12.8       673      9
the same, skew bounded at 15 ps            278.4 to 287.1   8.8        886      9
=========================================  ===============  =========  =======  ======

We took the fifth row. Insertion delay matters here beyond the usual reasons,
as the section on link inputs shows. The routed trees now run from 260.6 to
274.9 ps in the lane and from 248.8 to 261.5 ps in the rate partition, with 14
and 13 ps of skew. The views give the top a clock tree delay of 251 to 271 ps
(SS), 193 to 207 ps (TT) and 163 to 173 ps (FF) into the lane.

The memories' clock pins are taken off the clock net before the tree and hung
on it afterwards. Hung straight on the nearest leaf, a memory pin (25 fF)
slowed that leaf to a 96 ps slew, the memory was clocked at 440 ps against 362
ps for the latest register, and hold before repair stood at -112.3 ps. Each
memory now gets a leaf buffer of its own beside the nearest leaf, driven from
that leaf's input. In the same trial the memory clock fell to 393 ps and hold
before repair to -83.1 ps, a figure that the port inputs set from then on.

At the top the tree balances the top's registers against the partitions'
clock tree delay from their views. The builder reports 293.3 to 527.3 ps for
clk, with the partitions' clock pins early by design, and 70.8 to 72.3 ps for
pclk.

Port buffers
------------

The first sign-off run of the rate partition failed electrical::

  fail port_buffers: 25 ports meet logic with no buffer or pad between: mem_ar_valid,
  mem_aw_valid, mem_b_valid, mem_r_valid, mem_slot and 20 more

These were the valid and ready outputs on their reset AND and inputs that
enter an AND gate. The tree step now puts a buffer at every port that meets a
cell other than a buffer, an inverter or a tie (BUFx2 on inputs, BUFx4f on
outputs). Clock ports and ports wired straight to a partition's pin are left
out.

The first version of this step also buffered the lane's clock port, because
the database does not mark the clock net as a clock. That BUFx2 sat in the
tree's root and took 56 ps at SS, and the lane's tree ran from 303.9 to 312.6
ps against 260.6 to 274.9 ps once clock sources were left out.

The next sign-off run still found 2 bare ports in the lane (rd_ready, rst_n)
and 12 in the rate partition, because setup repair takes out buffers that gain
it nothing. The cell at each port is now held, and both partitions pass
electrical. Holding a BUFx2 on the outputs cost the rate partition's reset
outputs 68 ps into 13 fF, which is why outputs get a BUFx4f. Those outputs
still miss by 37 ps on 16 ends, from ``u_output_reset_sync.second_stage``
through its fanout tree and the reset AND.

Hold after routing
------------------

In the first run hold was repaired after the tree and again on global routes,
with 10 ps in hand, and the router then read +0.8 ps. Sign-off found::

  fail hold/func/SS: -0.007871 ns (at least 0), scan_in[4] to u_miss.install_rows[1][43]$_DFF_P_/SI;
  2 of 21002 endpoints miss

We added a round of repair on the extracted parasitics after detailed routing,
followed by an incremental route. With 5 ps in hand the rate partition still
missed hold at FF by 4.7 ps on 67 ends. With 10 ps it misses by 0.04 ps on one
end, and the lane by 2.7 ps on 17 ends, all of which are link inputs (next
section).

Link inputs
-----------

Most setup misses left in the partitions, and nearly all of their total, are
on paths from an input port to its register:

===========  ==============================  ===============================  ==========================
level        port to register                register to register             other
===========  ==============================  ===============================  ==========================
rfc_lane     287 ends, -53.8 ps, -12.6 ns    134 ends, -19.9 ps, -1.0 ns      none
rfc_rate     686 ends, -74.1 ps, -35.3 ns    160 ends, -52.8 ps, -2.4 ns      98 ends to ports or memories
===========  ==============================  ===============================  ==========================

The figures are the router's. A link input has 570 ps of input delay, taken
from the register nearest the mean clock arrival, and 0 ps at least. In the
lane, ``sr_r_data[180]`` reads, at SS::

  263.4   reference register's clock, late
  833.4   input external delay (570.0)
  942.4   data at u_read.u_buffer.beat_data[180]/D, through the port buffer and two hold buffers
  888.6   required: capture clock 222.9 early, -20.0 uncertainty, -28.3 setup
  -53.8   slack

and ``sr_r_data[250]`` at FF::

  143.3   reference register's clock, early
  180.5   data at u_read.u_buffer.beat_data[250]/D, through one hold buffer and the port buffer
  185.5   required: capture clock 169.8 late, +8.0 uncertainty, +7.7 hold
  -5.0    slack

The path inside the lane may take 55 ps at SS and must take 42 ps at FF, and
its cells are about twice as slow at SS as at FF. The 5% derates act on the
whole insertion delay of the reference register and of the capturing one,
since no clock reconvergence credit is given between a reference pin and a
register (we saw the same in OpenSTA on a two-register example). At 250 ps of
insertion that is about 25 ps on each side. No placement of these registers
meets both checks, so the flow keeps hold and these ends miss setup. The
budget needs more than 124 ps inside the partition for link inputs, a
smaller insertion delay or the derates' credit along the shared tree.

Macro abutment
--------------

The router's final check reports 6 spacing markers on M4 between abutting
register files in the lane (for example ``u_write.u_buffer.memory[0]`` and
``memory[1]`` at y = 29.1 um) and 4 between the VDD and VSS bars of abutting
memories in the rate partition. In the lane the router counts them and ends
with "6 violations are left after 2 rounds; this layout does not close". The
sign-off routing check finds no violation at either level. The markers come
from the memories' own shapes, which no wire can mend, and a gap between
stacked memories would remove them.

Top-level global route
----------------------

The top does not finish global routing in any run:

====  ==============================================================  ===============  =============
run   change                                                          overflow         die over 100%
====  ==============================================================  ===============  =============
T1    first run, a buffer at every top port that meets no buffer      181,587 tracks   15.3%
T2    ports wired straight to a partition's pin left unbuffered       not kept         14.1%
T3    placement's buffers on 591 of those straight nets taken out     33,303 tracks    2.2%
T4    last scripts, routed partition views                            36,765 tracks    3.0%
====  ==============================================================  ===============  =============

In T1 the tightest spot (79.8, 285.0) um stood at 1949% of capacity, above
lane 0 in the 2.16 um between the lanes and the north edge. Placement's
repair, which saw the lanes' clock tree delay without a tree, had buffered 591
of the 1,600 nets from a north pin down to the lane pin right under it. Those
buffers stood in the channels, and each such wire ran along the north edge to
reach one. The tree step now takes them out and leaves those nets alone.

In T4 the congestion map has 11,420 crowded gcells, 6,498 of them over lane 3,
1,713 over lane 2, 886 along the north edge and 2,256 in the corridor. Over a
lane the top has only vertical M7, so these are horizontal wires with no room
at all. About 236 nets join cells between x = 209 and 421 um to cells in the
east column, mostly ``u_axi.u_aw_out`` logic and ``u_axi.press_cong`` that the
placer put in the channel between lanes 2 and 3. In the corridor the router
reports::

  1464 nets must cross the edge of the area from (0.0, 0.0) to (421.2, 292.1) um, but at these
  settings the router counts 1351 tracks across it

Of the nets across x = 421.2 um, 364 are lane 3's outputs (223 of them
``sw_wdata``) and 289 are ``g_stage[3]``'s, so the stage that lane 3 feeds
stands west of lane 3 and its bus crosses that line twice. Both need a
placement change, such as keeping the AXI logic in the east column and the
channels free of logic, and keeping each lane's stage under its lane.

The top's timing after the tree is far from closed. Its worst ends are
``scan_out[65]`` (-1072 ps), the end of the pclk chain timed against the core
clock, the AW skid registers of ``u_axi.u_aw_out`` (-458 ps) and the lanes'
ready and valid outputs through the lanes' reset path (-272 ps). Hold misses by
19 ps at the lanes' fabric inputs (``u_lane3/wr_pixels[7]``), which now run
straight from the pins and get no hold buffer at the top.

Trial on later placements
-------------------------

We also ran the whole flow, unchanged, on a later set of placed databases
(partitions of 04:07, top of 04:23) in a scratch folder. The partitions routed
with no marker again:

===========  ========  ========  =========
level        WNS (ps)  TNS (ns)  hold (ps)
===========  ========  ========  =========
rfc_lane     -33.3     -5.85     -14.6
rfc_rate     -70.3     -27.95    +0.7
===========  ========  ========  =========

The lane's misses are again link inputs, this time on the hold side
(``u_read.u_buffer.beat_data[249]``, -14.6 ps at FF), since hold repair does
not break setup. The top met setup after the tree (+20.1 ps on placement
parasitics, hold -11.4 ps) but failed global routing with 192,806 tracks of
overflow over 6.3% of the die. Its crowding moved to the east column, where
7,465 nets must enter the area from (504.4, 229.1) to (587.5, 292.1) um across
3,481 tracks, at 739% near (502.7, 226.9) um.

Not run
-------

* Detailed routing, fill, the GDS, the picture and the sign-off groups at the
  top, which stop at global routing.
* The sign-off groups beyond the six above, among them clocks, drc, lvs,
  antenna, power and ir, and equivalence of the routed netlists.
* The antenna check finds nothing at both partitions, but ASAP7's LEF states
  no antenna rules, so it cannot find anything.

Runtime on 8 threads: about 2 minutes from the placed database to the filled
layout for each partition, 12 s for the GDS merge and 30 s for the three
views. At the top the tree and repair take 34 s and the failing global route
about a minute.
