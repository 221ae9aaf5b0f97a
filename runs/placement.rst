Placement of the three levels
=============================

We place each level from its synthesized netlist with the scripts in
``flow/``: floorplan (outline, macros, pins, taps, power grid, scan flops,
port bands and guide regions), placement (global placement, scan stitching,
reset copies, repair, legalization) and, for the partitions, the abstract and
the timing views that the top reads. The figures below are at SS in
functional mode, with ideal clocks and placement parasitics. No clock tree or
routing has been built yet. The lane and rate netlists are the ones
synthesized at 03:16 and 03:08, the top's is synthesized from the current RTL.

Results
-------

===========  ===================  ===========  =========  ==================  =========  ========  ====
level        die (um)             utilization  std cells  scan chains         WNS (ps)   TNS (ns)  SLVT
===========  ===================  ===========  =========  ==================  =========  ========  ====
rfc_lane     82.512 x 250.020     61.5%        67,385     12 (15,036 flops)   -12.4      -0.13     6.9%
rfc_rate     128.736 x 190.080    59.8%        48,253     10 (10,446 flops)   -22.8      -0.03     11.0%
gauze_rfc    587.520 x 292.140    (no target)  43,673     7 + 1 (11,351)      -2.3       -0.002    7.1%
===========  ===================  ===========  =========  ==================  =========  ========  ====

Utilization counts cells, taps and macros over the core. Std cells include
taps, end caps and repair buffers. The whole run of the three levels, views
included, takes about one minute on 8 threads. The target at placement is a
WNS no worse than -36 ps, and every level meets it.

Band height for a 2:1 outline
-----------------------------

The first placement used the plan's 208 um lanes. With the synthesized areas
the lane came out 99.4 um wide and the rate partition 164.2 um, which made the
top 690 x 250 um, 2.76:1 against the required 2:1.

The lanes and the rate partition's column share one band, so we chose its
height for a 2:1 top. With the core areas of that run (lane 20,440 um2, rate
23,935 um2) and a band of height ``h``, the top is
``4 * 20,440 / (h - 2.16) + 23,935 / (h - 62.1) + 5 * 11.66 + 70``
wide and ``h + 42.12`` tall, and the two agree at 2:1 near ``h = 250``. The
band is now 926 rows (250.02 um), the rate partition 704 rows (190.08 um)
under a sensor column of 222 rows, and the top 587.5 x 292.1 um (2.01:1).

Port registers drawn into the logic
-----------------------------------

At the taller band the lane missed by 138 ps on ``mw_frame_error``, the path
from the reset synchronizer through the reset AND to the pin. The AND that
drives the pin stood 75 um from it, and the gate that drives ``wr_ready`` 80 um
from its pin, because the placer pulls a port register towards its logic.

::

  u_reset_sync.second_stage$_DFF_PN0_/QN   50.6   50.6 ^
  _072768_/Y (NOR2x1)                      50.2  245.1 v
  rebuffer4505/Y, rebuffer4506/Y           81.2  326.3
  mw_frame_error (out)                     25.8  352.1 v   slack -138.1

We now hold every port register, with the buffer, gate or reset AND between it
and its pin, in a band 6 um deep along the pin's edge (``flow/port_bands.tcl``;
10 um at the top, where each run of pins gets its own band). The same path then
met with 60.7 ps to spare. An input captured behind a gate (``sw_b_valid``
through an AND into ``u_write.u_buffer.b_valid_q``, -121 ps) showed that gates
on inputs must count too, and they do now.

The AXI block at the top
------------------------

Before this work the top missed by 436 ps (TNS -163 ns). The worst path ran
from ``u_axi.w_reserved`` through the room check, the round-robin grant and the
address select into ``u_axi.u_aw_out.out_data``, some 20 gate levels and 17
repeaters, because the placer had spread the block's queues and beat buffer
along the corridor under lanes 2 and 3. An earlier netlist missed by 835 ps on
``axi_wready``, which drove the enables of all 256 ``axi_wdata`` flops.

We changed the RTL first:

* Each AXI output channel (AW, AR, W) leaves through ``rfc_top_port_register``:
  an output register clocked through ``rfc_clock_gate`` and a skid entry. The
  ready pin reaches the gate's enable and two flops, never a data enable, and
  the sender sees a registered ready.
* ``rfc_top_arbiter`` moves a queue head into an issue register, and the
  request leaves it for the channel register in the next cycle. The room in
  the beat buffer is kept as three registered flags, selected by the held
  request's length.
* The beat buffer and the request queues are ``rfc_top_gated_fifo``: each entry
  is written through its own clock gate, so the write data need no select,
  and the oldest word is read into a registered head. The top now
  synthesizes to 22,200 cells, against 27,100 with flop FIFOs behind a read
  select. A version that shifted its entries towards the head took 36,100
  cells and missed by 488 ps inside its entries.
* R beats cross the column in a second register after the pins, and the W
  beat count and ``cong_level`` reach the rate partition through one flop at
  each corridor position, like the other rate links.

A region that held the whole block over the column's full height made things
worse (-592 ps), because the beat buffer's entries spread over 280 um. The
block now hangs from the AXI pins: ``flow/gauze_rfc/regions.tcl`` holds it in
the column east of lane 3, right under the pins' port band, as high as its
cells need at the placement density (82 x 50 um). The region guides global
placement only and is removed before repair, whose buffers join no group.
Only flop-to-flop paths run down the column to the corridor's east end.

Reset assertion paths
---------------------

The second miss was the path from ``rst_n`` to the lanes' handshake pins
(``lane0_rd_req_ready`` -265 ps, ``u_lane0/rst_n`` -330 ps against the
lane's setup arc). ``rst_n`` enters in the control group on the north edge,
crossed the die to the lane's ``rst_n`` pin on its south edge, and came back
north through the lane to its reset AND. These handshakes must fall in the
cycle in which ``rst_n`` asserts, so the path has one cycle less the fabric's
250 ps.

* The lane's ``rst_n`` pin now lies on its north edge, on a free track between
  ``wr_done`` and ``rd_req_valid`` (``flow/rfc_lane/floorplan.tcl``). The
  lane gives each edge's handshakes a synchronizer of their own, and the port
  bands now take a reset AND's synchronizer and test bypass into the band of
  its pins, so the fabric synchronizer stands at the north edge and the link
  synchronizer at the south edge.
* At the top, the AXI handshake pins have their own synchronizer
  (``u_axi_reset``) in their band. The top's registers take their reset from
  copies of one flop after ``u_core_reset``, one for the registers and one
  at each corridor position and at the east end, so the asynchronous
  assertion stops there. The placer left those copies next to the
  synchronizer, because it weighs a wide net less, so ``flow/place.tcl`` moves
  each copy of a synchronized reset to the middle of its loads before repair.
* ``rst_n`` moved within the control group, from after ``pclk`` to between the
  scan inputs and outputs, where its paths to lane 0 and to the AXI pins are
  about equally long.

With one ``rst_n`` pin per lane, one edge's handshakes lie a partition's
height from it. We kept the one-cycle bound from ``rst_n`` to the block's own
handshake pins, and give two cycles (``set_max_delay 1428``) to a path that
ends in a register, in the top or in a partition, and to a partition's link
handshake pins. Such a register is itself in reset by the time the path
settles, provided ``rst_n`` stays low for at least two ``clk`` cycles: every
synchronizer then holds its reset for two more edges after ``rst_n`` rises,
and the receiver of a late link handshake is in reset when it arrives. The
interface note does not yet state that minimum width. For a shorter pulse a
register could leave reset before a two-cycle path has settled.

The worst reset paths of the final top:

=============================  =========  ===========
endpoint                       bound      slack (ps)
=============================  =========  ===========
``axi_awvalid``                714 - 320  15.3
``axi_wvalid``                 714 - 320  15.6
``axi_rready``                 714 - 320  20.3
``lane0_wr_ready``             714 - 250  65.3
``lane3_wr_ready``             714 - 250  100.5
``g_lane_link[0]`` valid       1428       246.4
=============================  =========  ===========

Scan and scan enable
--------------------

The top's chains were matched to their scan ports in the order of their
first flops, so the ``pclk`` chain could take any port (``scan_in[59]`` in
the last run) while the constraints clocked every scan port by ``clk``. That
showed as a cross-clock check on ``u_apb.bridge_wdata[17]/SI`` (-283 ps). The
stitch now gives each domain fixed ports in the order ``SCAN_CHAINS`` names
them, so the ``pclk`` chain always runs from ``scan_in[65]`` to
``scan_out[65]``, and both modes' constraints clock that pair by ``pclk``.

``scan_en`` has no setup path in functional mode, and the floorplan check then
found a net of its tree with 65 pins against 64. Placement now sets a fanout
limit of 64 before repair.

Runs that decided something
---------------------------

All figures are the top's, at SS in functional mode, after placement.

==========================================================  =========  ==========
run                                                         WNS (ps)   TNS (ns)
==========================================================  =========  ==========
placement as committed                                      -435.8     -163.4
channel registers, issue register, no region                -2,322     -358.4
region over the column's full height                        -592.3     -122.7
block under the pins, shifting beat buffer                  -381.5     -133.0
a reset flop at each corridor position                      -159.7     -9.5
gated beat buffer, reset copies moved to their loads        -408.1     -1.3
``rst_n`` moved in the control group                        -36.9      -0.14
gated request queues                                        +39.9      0
final (wlast low while empty, fanout limit)                 -2.3       -0.002
==========================================================  =========  ==========

A one-gate change in the W register alone moved the top from +39.1 to
-2.3 ps between the last two runs, so a placement moves by about 40 ps from
run to run.

Checks
------

* ``scripts/check_floorplan.tcl`` passes at the rate partition (13 items) and
  the top (29). At the lane it fails two items, both on the moved ``rst_n``
  pin: the script still expects it on the south edge, and its north-edge
  order has no place for it between ``wr_done`` and ``rd_req_valid``. The
  other 12 pass.
* The top's synthesized and placed netlists were proved equal to the RTL with
  ``scan_en`` held at 0.
* The top testbench passes all nine runs (``tiles_per_kcycle`` 1,833,
  ``warm_tiles_per_kcycle`` 1,984). The four-state reset check passes at all
  three levels. Before ``wlast`` was held low in an empty W register it
  failed, with ``axi_wlast`` unknown after reset.
* The early sign-off runs on the placed DEFs first failed ``exceptions`` at
  every level on the ``scan_en`` setup exception, which matched no path
  because both sign-off modes hold ``scan_en`` constant. It now applies only
  where ``scan_en`` is free, in the flow's own timing. The runs then passed
  lock, placement (taps), exceptions, constrained and sdc at both partitions.
  At the top ``constrained`` stays open on its pending row, the 28 corridor
  registers that capture the constant ``sw_aw_addr[6:0]``.

Not run
-------

Clock tree, routing, hold at FF, extraction and the sign-off drop check. The
partitions' timing views rest on ideal clocks, so the top's figures against
them are estimates. Hold repair at placement left ``u_tsensor/chan`` 82 ps
short of the sensor's 0.1 ns hold with 100 ps of ``pclk`` uncertainty, which
is left to hold repair after the clock tree.
