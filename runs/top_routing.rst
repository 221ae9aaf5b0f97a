Top-level placement and routing
===============================

The top (``gauze_rfc``) failed global routing in every earlier run. We traced
the crowding to two placements: the AXI block held in a region that its own
gates did not fit, and the corridor logic packed under the partitions' south
pins. With both changed the top routes with no detailed-routing violation and
reaches the GDS. In r10 it met setup and hold at sign-off, by 16.7 and 3.2 ps, and failed
only the port buffer item of the electrical group, which the strip of port
buffers in r11 answers.

All runs below start from ``floorplan`` in a scratch build folder, on 4
threads. r9 and r10 read copies of the partitions' abstracts, views and GDS
of 14:45 (rate) and 14:46 (lane), since these were rewritten every 15
minutes or so while we worked. Timing figures are the router's (setup at SS, hold at SS and FF,
functional mode): after the tree on placement parasitics, and after routing
on the extracted, filled layout.

Cause
-----

The last run with the old scripts (r0 below) stopped with::

  [WARNING GRT-1285] 7441 nets must cross the edge of the area from (512.4, 229.1) to
  (595.3, 292.1) um, but at these settings the router counts 3460 tracks across it
  [INFO GRT-9011] Tightest area (510.7, 226.9) (513.0, 229.1) um: 752% of what detailed
  routing can fill; 6.6% of the die is above 100%.

The congestion report, summed in 20 um bins, put 120,000 tracks of vertical
overflow in the band y = 220 to 260 um of the east column and 41,000 of
horizontal overflow along the north edge and over lanes 2 and 3. The
placement showed the east column empty below y = 220 um (1 to 10% of its
rows) and 63 to 81% full above it.

The guide region held only the AXI block's named cells, its registers, at
the placement density (82 x 50 um at 61%). The netlist is flat, so the
gates between those registers carry no block name and were free. The beat
buffer's 17-way read select (about 10,000 pins of OA331 and OA332 gates)
found no room in the full region and stood in a strip under it, and the words of all 17 entries
ran down into that strip. Repair then added 6,000 buffers and 1,400 hold
buffers inside the region.

In the corridor, each bus stage sat about 70 um east of its partition, pulled
towards the AXI block, and the link flops stood in the channels on the
diagonal from their lane to the AXI block. Once those were held in place
(r2), the crowding moved to the 10 um under the partitions' south pins
(727 pins on M5 along each lane, 1,025 along the rate partition), where the
placement density of 0.60 had packed all corridor cells.

Fix
---

``flow/gauze_rfc/regions.tcl`` now makes three kinds of guide regions:

* each bus stage and each link flop stays in the corridor under the
  partition of its position, the position it takes its reset from;
* the AXI block stays under its port band, across the column, at
  ``AXI_DENSITY`` = 0.45 (82 x 80 um);
* every region takes the gates in the fan-in of its registers, back to the
  next register, port or partition pin.

``PLACE_DENSITY`` drops from 0.60 to 0.15, since the top's own cells fill a
few percent of the free core, and the corridor logic then spreads over the
whole 40 um.

We also tried the AXI region over the whole column height (r1). The beat
buffer spread over 280 um, and placement missed by 1,620 ps on its read
select.

After global routing, repair added 40,000 to 70,000 buffers for crosstalk
("20428 net(s) into or over blocks that need sharper edges"). Those buffers
overflowed the incremental route in r2 and left r3 at -281 ps. No sign-off
limit asks for them. From r4 on they are turned off by a setting of the
layout tool, which ``tools/top_settings.tcl`` writes into the top's
floorplan database.

Runs
----

==== ======================================================== ================ ======================== ======================== =====
run  change                                                   first global     after tree               after route              DRC
                                                              route overflow   WNS / TNS / hold (ps)    WNS / TNS / hold (ps)
==== ======================================================== ================ ======================== ======================== =====
r0   last scripts (T5 again)                                  195,514 tracks   -15.9 / -76 / -28.5      not reached              n/a
r1   AXI region over the whole column height                  not run          placement -1,620         not reached              n/a
r2   stages and links under their positions, cones, AXI 0.45  31,286 *         +1.5 / 0 / -7.1          repair's route failed    n/a
r3   placement density 0.20                                   1,001 *          +22.4 / 0 / -22.1        stopped (-281 on GR)     n/a
r4   crosstalk buffering off                                  12 *             +25.6 / 0 / -16.6        +6.7 / 0 / -16.8         0
r6   placement density 0.15, new port-cell step               26 *             +33.4 / 0 / -17.0        +17.9 / 0 / -12.8        0
r8   partitions, netlist and place.tcl of 14:35 to 14:46      8,571 (failed)   placement -1,819         not reached              n/a
r9   r8 without the port-cell step's fan-out test             15 *             +21.6 / 0 / -20.3        +15.7 / 0 / -15.3        0
r10  place.tcl of 15:18 (fan-out test through one gate)       15 *             +15.1 / 0 / -10.6        +8.4 / 0 / +0.2          0
==== ======================================================== ================ ======================== ======================== =====

Overflow marked * is counted against the capacity less the 25% layer
adjustment, and every such gcell edge still has free tracks, so the route
does not stop. The incremental route after repair ended at 75 (r4), 437 (r6),
29 (r9) and 49 (r10) tracks. Hold TNS after routing is -4.20 ns (r4), -1.50 ns
(r6), -2.23 ns (r9) and 0 (r10).

r10 reaches the GDS (``final.gds``, 441 MB) with no marker from the
router's final check. Its cells and partitions cover 116,410 um2 of the
final layout (68% of the core), against 115,166 um2 after placement.

r8 failed again along the north edge, at 233% near (429.8, 285.0) um, and
its placement missed by 1,819 ps between ``u_axi.r_data`` and
``u_axi.bcast_data``. From 14:43 the port-cell step of ``flow/place.tcl``
left band cells whose output feeds more than one cell where global placement
put them. Every scan
register feeds its logic and the next SI, so the band registers of the AXI
pins no longer go under their pins. A copy of the step without that test
gave a placement identical to r6 (WNS -609.40 ps, TNS -4,295.69 ps, before
the tree), and r9 ran with it. r10 ran with the step as it stood at 15:18,
which also follows one gate outside the band. It moved 505 band cells, and
placement met setup by 49.8 ps. The step changed again at 15:22 (registers
always move), and that version has not been run at the top.

Sign-off
--------

We ran the sign-off groups slack and electrical on r9 and r10, from a copy of
``signoff/gauze_rfc.toml`` that names the scratch layout and the partitions'
views that it was built with:

=========================  ==========================================  ==========================================
item                       r9                                          r10
=========================  ==========================================  ==========================================
setup, all modes/corners   pass, +15.6 ps                              pass, +16.7 ps
hold/func/FF, shift/FF     -6.8 ps, 169 of 25,451 ends                 pass, +3.2 ps
port_buffers               fail, 1,604 ports                           fail, 1,603 ports
other electrical items     pass                                        pass
=========================  ==========================================  ==========================================

r10's electrical run reads::

  fail port_buffers: 1603 ports meet logic with no buffer or pad between: lane0_rd_error,
  lane0_rd_last, lane0_rd_pixels[0], lane0_rd_pixels[100], lane0_rd_pixels[101] and 1598 more

These are the 1,600 lane fabric ports and ``scan_out[55]`` to ``[57]``, all
wired straight to a partition pin, which the tree step leaves unbuffered on
purpose (T2 and T3). Sign-off counts the partition pin as logic.

An earlier sign-off run on r7 stopped in extraction ("cannot order" on 801
nets, then a SPEF syntax error), because r7's floorplan still held the lanes'
pins of an older abstract while sign-off read the new one. The lanes' pins
had moved in between.

Hold
----

Up to r9 all hold misses after routing are at the lanes' fabric inputs, for
example::

  u_lane3/wr_pixels[67] (rfc_lane)      315.06  302.25  -12.81 (VIOLATED)

These nets run straight from a top pin to the lane pin below it and are
held, so the top adds no hold buffer on them. The miss moves with the tree's
arrival at the lanes' clock pins, from -10.6 to -32.8 ps after the tree over
these runs. r10 meets hold after routing (+0.2 ps, and +3.2 ps at sign-off),
but only by that arrival, so the lanes' fabric inputs still need margin
inside the lane or in the link budget.

Port buffer strip (r11)
-----------------------

The 1,600 fabric ports and their straight wires fail the sign-off's rule of
a buffer at every port, and the specification's budget for these ports
already counts a port buffer at the top. In r11 the top's core reaches 3.24 um
(twelve rows) above the partitions, and the tree step puts one held buffer
(BUFx2 in, BUFx4f out) at each such pin in that strip. Its nets stay open to
hold repair, which the lanes' fabric inputs need: a first trial that also
held the nets ended at -3.65 ps of hold on ``u_lane3/wr_pixels[125]``.

r11 also reads the partitions of commit ``6081d1f`` and the committed
``flow/place.tcl`` (band registers always move to their pins), and is the
build in the README's table:

==============================  ============================================
stage                           figures (router)
==============================  ============================================
placement                       -282.5 ps, before the tree
after the tree                  +24.8 ps setup, +9.5 ps hold
first global route              129,351 tracks over the derated capacity,
                                29 after the router's passes
after routing, ECO and fill     +11.1 ps setup, +11.6 ps hold, no marker
cell area                       117,006 um2 with the partitions (67%)
==============================  ============================================

The die grows to 594.000 x 295.380 um (2.01:1).

Not checked
-----------

* The sign-off groups other than slack and electrical, among them drc,
  lvs, routing, clocks and antenna.
* The floorplan check passes on the placed layouts of r9 and r10 (29 of 29).
  On the final layout of r10 it fails one item, "chains per clock {{} 7 pclk
  1}": it follows a chain's clock back 16 cells at most, and the top's tree
  has up to 20 levels. On r9's final layout it also lost two chains, because
  it follows only cells whose names begin with BUF or INV, and repair put a
  CKINVDCx20 on the scan path of chain 59 after 942 flops. r6's placed
  layout failed the same way behind ``scan_in[61]``.
