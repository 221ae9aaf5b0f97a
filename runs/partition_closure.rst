Closing the partitions
======================

This record covers the runs that took the lane and the rate partition from
routed with open timing to a whole sign-off run. Router figures are the
flow's own, after fill, on the router's extraction: setup at SS and hold at FF
in functional mode. Sign-off figures come from ``signoff run``. Every run
starts from synthesis of the commit named, on 8 or fewer pinned threads.

Results
-------

=====  ==========================================  =============  =============  ===========  ===========  ===
run    change                                      lane WNS/hold  rate WNS/hold  lane placed  rate placed  DRC
=====  ==========================================  =============  =============  ===========  ===========  ===
P1     link inputs 464 ps, 1.08 um memory gap      +12.3 / +10.1  -1.7 / +11.1   +8.6         +6.7         0
P2     ECO stage after routing (rate)                             -1.7 / +12.7                             0
P3     own buffer at outputs that feed inner                      -0.3 / +12.0                             0
       logic (rate)
P4     OR-form reset bypass, resynthesized         +2.1 / +10.9   -9.7 / +10.7   +14.3        -5.9         0
P5     port cells moved under their pins           +2.8           -2.9           +10.0        -12.2        0
P6     bypass from kit cells, resynthesized        +4.3 / +11.6   -60.2 / +12.9  +18.6        -35.2        0
P7     only point-to-point cells moved             -83.7 / +9.0   not finished   -124.6       -106.5
P8     gates feeding several cells kept            -3.3 / +12.4   -9.7 / +11.4   -76.6        -13.4        0
P9     link inputs 444 ps                          +2.1 / +10.1   -7.1 / +10.6   -76.3        -13.7        0
P10    only gates kept, registers moved            +1.6 / +11.3   -4.1 / +12.8   +11.7        -21.3        0
P11    test_mode slew repair, port buffers sized   +1.6 / +10.9   -6.4 / +12.8                             0
       in the ECO
P12    port cells free during slew repair, ECO     +1.6 / +10.9   -6.4 / +12.8                             0
       setup margin 10 ps
=====  ==========================================  =============  =============  ===========  ===========  ===

Hold was not read from the logs of P5. P11 and P12 start from P10's
placement, and P12, on commit ``6081d1f``, is the build that the last
sign-off runs judge. Its lane covers 66% of the core in cells and the rate partition
63%, with the tree, port and hold buffers. P4 and P5 ran with the OR-form
bypass, which was later dropped (see below).

Link inputs
-----------

Routed on the first cut of the port budget, both partitions missed setup on
their link inputs (lane -48.6 ps, rate -79.9 ps), with 124 ps from the pin to
the port register. We moved 106 ps from the top's wire to the receiver (P1).
After P8 the sign-off's slack check still failed by a few ps on the same kind
of path::

  fail setup/func/SS: -0.001378 ns (at least 0), sr_r_data[174] to u_read.u_buffer.beat_data[174]$_DFF_P_/D
  fail setup/func/SS: -0.00408 ns (at least 0), mw0_req_error[23] to g_write_port[0].u_port.request_q[63]$_DFF_P_/D; 24 of 23258 endpoints miss

Each of these inputs carries two or three hold buffers, since its minimum
input delay is zero and the capturing register's clock arrives up to 40 ps
after the clock's mean arrival. A larger setup margin in the ECO (12 ps
against 5 ps) made the lane worse (-5.8 ps) and was dropped. The receiver now
takes 250 ps and the top 230 ps, which the top's measured 198 ps for the
farthest lane-to-rate wire allows (P9).

Outputs far from their pins
---------------------------

In P1 the rate partition's worst end was ``mw0_rsp_step[2]`` (-1.7 ps), which
the ECO could not fix: the port's cell was a held INVx2 placed 87 um from its
pin, beside the inner loads that its net also fed, and it drove 24 fF. The
tree step now gives every such output a BUFx4f of its own at the pin (359 in
the rate partition, 236 in the lane).

In P4 the worst end was ``mw1_rsp_sectors[1]`` (-9.7 ps): its register stood
at x = 87 um in the band and its pin at x = 23 um. After global placement each
band cell is now moved along the edge to the pin that it serves (P5).

That step also moved each reset synchronizer's bypass gate to one of the four
reset ANDs that it feeds, and in P6 the rate partition's handshake outputs
missed by 60 ps (``g_lane_pair[1].u_reset_sync.second_stage`` to
``mw3_rsp_valid``, four buffer and inverter pairs on the way). Restricting the
move to point-to-point nets (P7) left input registers away from the logic
they fan out to, and the lane's placement fell to -124.6 ps. P8 kept every cell
that feeds more than one inner cell, which also kept input registers in place
(lane placed -76.6 ps, ``request_tile`` to the lookup table). P10 keeps only
such gates in place and moves registers, which gives the best placement of the
series and routed figures within a few ps of zero.

First whole sign-off of the lane
--------------------------------

The lane's first whole run (on P1) passed 24 groups and failed four:

* structure: ``mr_rsp_mode`` and ``sr_r_last`` are unread. The read path takes
  the mode from the tile header and places beats in reservation order, so
  both are listed under ``[[allow]]`` with those reasons.
* crossings: ``rst_n reaches u_read.u_rebuild.u_out_gate.u_icg.ENA, which is no
  flip-flop`` and reaches ``lane_enable`` and ``beat_valid`` as first stages.
  Synthesis had mapped the bypass mux as an OA222 with a consensus term, so in
  functional mode the raw reset still reached the synchronized reset's loads.
  The bypass is now an OAI22 and two inverters from the kit, held as written.
  An OR-form bypass (P4, P5) passed the crossing structure but failed the
  bench's ``resets`` run ("AXI handshake output not low while rst_n is
  asserted") in simulation, and was dropped.
* gatesim: every run that starts from all ones failed at time 0 in
  ``rfc_top_gated_fifo`` before any reset had acted. The bench now asserts
  both resets from time 0 and turns the design's assertions on after two
  clock edges.
* record: no row in ``runs/signoff.csv`` yet.

The second whole run (on P9) passed 27 groups, failing only record.

Whole sign-off on P12
---------------------

The lane gives SIGNOFF PASS on P12, with +27.5 ps of setup and +12.3 ps of
hold slack at sign-off (``runs/signoff/rfc_lane.txt``). Its RTL and bench are
those of commit ``e756b44``, with the bridge fix and its bench case.

The rate partition passes 24 groups. Two stand open in ``signoff/pending``::

  fail slew/func/SS: 9 pins over; worst g_lane_pair[1].u_reset_sync.u_bypass/A1 0.4013 ns (at most 0.32)
  fail setup/func/SS: -0.000196 ns (at least 0), mem_r_data[168] to u_miss.r_data_q[168]$_DFF_P_/D; 1 of 23258 endpoints miss

The flow holds test_mode at 0 for timing, and neither lifting the case
analysis around the tree step's slew repair (P11) nor freeing the port cell
that drives the net (P12) changed the net: the slew appears only on the
routed wire, and the routing stages repair with the case in force. The link
input carries five hold buffers, which the layout tool adds to endpoints
whose hold margin it finds narrow; sign-off reads 37 ps of hold slack left on
that path at FF. Both want a rerun from the tree with the case lifted in the
routing stages and a smaller hold padding on link inputs, which we have not
made.

The rate run also failed gatesim: from random starts, with the lanes in RTL,
the bench's quiet-in-reset check read a lane's handshake output high at the
first clock edge, before a synchronizer whose rst_n starts low has been
cleared. The check now starts at the second edge, and
``signoff run signoff/rfc_rate.toml --only gatesim`` then passed 24 of 24.

Not run
-------

* A whole sign-off of the rate partition with the mended bench. Its slack
  group passed on P5 (+0.6 ps setup, +13.3 ps hold) and on P9 (+0.2 ps,
  +11.7 ps).
* Any check of P7, which was stopped after the lane's placement.
