Placement of the three levels
=============================

We place each level from its synthesized netlist with the scripts in
``flow/``: floorplan (outline, macros, pins, taps, power grid, scan flops),
placement (global placement, scan stitching, repair, legalization) and, for
the partitions, the abstract and the timing views that the top reads. The
figures below are at SS in functional mode, with ideal clocks and placement
parasitics. No clock tree or routing has been built yet. The netlists are the
ones synthesized at 02:43 from the RTL of that time.

Results
-------

===========  ===================  ===========  =========  ==================  =========  ==========  =======
level        die (um)             utilization  std cells  scan chains         WNS (ps)   TNS (ns)    runtime
===========  ===================  ===========  =========  ==================  =========  ==========  =======
rfc_lane     82.512 x 250.020     61.7%        65,604     12 (14,703 flops)   -124.2     -22.8       21 s
rfc_rate     126.576 x 190.080    60.0%        43,231     10 (10,163 flops)   -165.0     -25.8       16 s
gauze_rfc    585.360 x 292.140    (no target)  43,655     7 + 1 (10,676)      -435.8     -163.4      12 s
===========  ===================  ===========  =========  ==================  =========  ==========  =======

Utilization counts cells, taps and macros over the core. Std cells include
taps and end caps. The runtime covers floorplan, placement and the three
timing views, on 8 threads. The target at placement is a WNS no worse than
-36 ps, and no level meets it (see the misses below). SLVT cells make up 6.7%,
9.8% and 18.9% of the three levels.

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
under a sensor column of 222 rows, and the top 585.4 x 292.1 um (2.00:1).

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

Remaining misses
----------------

The worst paths left come from the depth of the logic and, at the top, from
how far the AXI block's logic spreads:

=========  ================================================  =============================================
level      worst endpoint                                    cause
=========  ================================================  =============================================
rfc_lane   ``u_read.u_unpack.tile_width2[1][2]`` (-124 ps)   14 gate levels behind selects of fanout 24 to 32
rfc_rate   ``g_bank[0].u_bank.outcome_result[0]`` (-165 ps)  16 gate levels from ``read_entry``
gauze_rfc  ``u_axi.u_aw_out.out_data[16]`` (-436 ps)         AW arbitration across the corridor, 17 repeaters
gauze_rfc  ``lane0_rd_req_ready`` (-265 ps)                  ``rst_n`` to a lane's reset AND, across the die
=========  ================================================  =============================================

The reset path enters lane 0 at its south edge (``u_lane0/rst_n`` misses by
330 ps) and leaves it at the north edge through the reset synchronizer and the
reset AND. With the netlists synthesized before 02:43 the top's worst path was
``axi_wready`` to the enables of ``u_axi.axi_wdata[*]`` (-835 ps), and it
moves by several hundred ps between runs whose partitions differ only
slightly, because these paths are long wires through the AXI block.
In the first run of the rate partition repair at placement took its WNS from
-573 to -349 ps. The paths above need shorter logic in the RTL, or a pipeline
stage, to reach -36 ps.

Checks
------

* ``scripts/check_floorplan.tcl`` passes at all three levels (14, 13 and 29
  items). On a copy of the lane's DEF with two fabric pins swapped and one
  write-buffer macro turned from MY to R0 it failed, as it should::

    FAIL: north edge in the table's order (400 pins, first difference: wr_pixels[0]/wr_pixels[1])
    FAIL: memories whose pins face no logic: 1 {u_write.u_buffer.memory\[0\].u_sram.u_macro:R0}
    12 passed, 2 failed

* Each placed netlist (scan flops swapped, chains stitched, repaired) was
  proved equal to its synthesized netlist with ``scan_en`` held at 0, at all
  three levels. A top placed from an older netlist failed this proof on
  ``axi_wlast``, so the proof is not empty.
* The early sign-off run on each placed DEF passed lock, placement (taps),
  constraints, exceptions and SDC at both partitions (3 minutes each). At the
  top it left ``constrained`` open on its pending row: 28 registers of
  ``g_lane_link[*].u_request_data`` capture lane outputs (``sw_aw_addr[6:0]``)
  that are constant, so the lane's timing view has no arc for them.

Static drop estimate
--------------------

With every input toggling in one cycle of five and the memories at their
specified power, the lane draws 172 mW and the rate partition 81 mW at SS.
Fed at their M6 pins, their grids drop 0.71% (VDD) and 0.58% (VSS) in the
lane and 0.56% and 0.62% in the rate partition, against 1%. These rest on the
platform's layer resistances, not on those of the sign-off check. At the top
each partition's power enters the grid at one point, which gives drops of
several percent around those points, so the top's figure is not yet a measure
of its 2% share.

Not run
-------

Clock tree, routing, hold at FF, extraction and the sign-off drop check. The
timing views of the partitions come from the placed design with ideal clocks,
so the top's timing against them is an estimate.
