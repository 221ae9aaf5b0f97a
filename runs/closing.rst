Closing runs after RTL freeze
=============================

These runs took the design from the state of commit ``4186b52`` (lane
signed off, rate partition and top open) to RTL freeze and the sign-off runs
recorded in ``runs/signoff.csv``. Layout runs used 4 to 8 pinned threads. All
times are UTC on 2026-12-22.

Synthesis and layout repeat exactly
-----------------------------------

The README of commit ``4186b52`` said that synthesis of one RTL gave the rate
partition 45,244 cells at one time and 44,920 at another. We synthesized the
rate partition eight times on one input, five in sequence and three side by
side: every netlist had the same MD5 sum. We then synthesized the trees of
commits ``6ba564d`` and ``31e29db``, the last commits before and after the
two runs in question:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - rate partition cells
   * - ``6ba564d``
     - reset synchronizers' bypass from kit cells
     - 45,244
   * - ``31e29db``
     - link input budget 444 ps in ``constraints/rfc_rate.sdc``
     - 44,920

So the two figures came from two different constraint files, and synthesis
is repeatable. The real fault was that the layout did not rebuild its
netlist: the rate partition had been laid out from the netlist made before
``31e29db``. The layout now brings synthesis up to date before its floorplan,
and every stage depends on content stamps of its scripts, constraints and
views (``tools/stamps.mk``), so it is redone when their content changes and
not on a new date.

The layout repeats as well. The rate partition placed and routed on 6 and on 8
threads gave the same ``placed.def`` and ``final.def``, and reruns of the ECO
stage and of whole partition flows on unchanged inputs gave the same DEF (the
GDS differs only in its time stamp).

Rate partition: slack and slew
------------------------------

The whole run on commit ``6081d1f`` failed on two items::

  fail setup/func/SS: -0.0002 ns, mem_r_data[168] to u_miss.r_data_q[168]
  fail slew/func/SS: test_mode, 401 ps at the reset synchronizers' bypass gates (limit 320)

The link input carried five hold buffers. The layout tool pads endpoints that
meet hold by only a few ps, and every link input took a change at the mean
clock arrival itself (``-min 0``) as its earliest arrival, so all of them
looked narrow. We derived the links' hold budget in ``doc/spec.rst``: the
earliest link output of a routed partition changes 36 ps after its mean
clock arrival at FF, and with 20 ps allowed between the levels' mean
arrivals a link input takes ``-min 15``. The test_mode net was hidden from
slew repair by its case analysis after routing. The route and ECO stages now
lift the case around ``repair_design``, as the tree step already did.

.. list-table::
   :header-rows: 1

   * - rfc_rate, sign-off
     - commit ``6081d1f``
     - commit ``55597c6``
   * - setup
     - -0.2 ps
     - +18.8 ps
   * - hold
     - +12.4 ps
     - +9.2 ps
   * - electrical
     - slew 401 ps on test_mode
     - passes
   * - verdict
     - FAIL
     - SIGNOFF PASS

Lane: hold in shift mode
------------------------

The lane's first whole run after the change above failed one item::

  fail hold/shift/FF: -0.004175 ns (at least 0), sr_r_data[146] to u_read.u_buffer.beat_data[146]$_DFF_P_/D; 19 of 30726 endpoints miss

The flow repairs hold against the functional constraints, where link inputs
now take 15 ps, while the shift constraints still gave them 0 ps. The
senders of the links shift on the same clock trees, so the derivation holds
in shift mode too, and the shift constraints of both partitions now give link
inputs ``-min 15``. Inputs from the tester keep 0 ps.

Top: clock tree against the partitions
--------------------------------------

The top's own check of its clock (``make clock-tree``) read its sinks, the
partitions' registers included through their views, 90.3 ps apart at SS on
commit ``6081d1f``. The top's own registers were 73 ps apart: the tree
reached the core registers (``u_regs``) in the control column through a
313 um wire that routing took round the rate partition, 40 ps later than the
rest. Rebuilt on the new netlists, the tree came out at 60.9 ps: the top's
registers 47.8 ps apart, and the partitions' clock pins 269 to 292 ps after
the clock port. The ECO stage now puts a delay buffer in front of a partition
clock pin that routing left more than 9 ps early, the variant whose delay
comes nearest to the gap (``flow/eco.tcl``).

.. list-table::
   :header-rows: 1

   * - top clock sinks, spread
     - SS
     - FF
   * - commit ``6081d1f``
     - 90.3 ps
     - 68.9 ps
   * - new netlists, no ECO step
     - 60.9 ps
     - 47.2 ps
   * - commit ``3d769dc``, ECO step
     - 51.5 ps
     - 58.0 ps

On the last build the ECO step put one BUFx2 in front of ``u_rate/clk``,
which routing had left 11.5 ps early.

The issue behind this work asked for expected latencies before the tree, on
the premise that the top's placed timing (-282 ps) came from ideal clocks
that ignore the partitions' insertion delay. The timer already handles that:
under an ideal clock the placed report starts a partition's path at
``-232.95 clock network delay (ideal)`` on ``u_lane0/clk``, so the
partition's own registers are clocked at the ideal latency like the top's.
The placed miss is one path::

  u_axi_reset.second_stage$_DFF_PN0_/QN (DFFASRHQNx1)   41.2 fF   331.9 ps slew
  rebuffer7136/Y (INVx4)                                  ...
  axi_wvalid (output)                                      -280.1 ps

Placement's setup repair puts the first inverter of that flop's output next
to the flop's tie cell, 218 um away. A second round of slew and setup repair
changed nothing. The tree step's repair closes it, and the row stands in
``signoff/pending`` as ``placed_slack_gauze_rfc``. Every other placed
endpoint of the top meets timing.

Top: ports that meet a partition pin
------------------------------------

The top's whole run on commit ``6081d1f`` failed ``electrical`` on
``scan_out[57]``, a port wired to a partition pin 1 um or more to one side,
which the strip step left without a buffer. Every port that leads to a
partition pin now gets its own buffer in the strip: 1,650 ports, 50 of them
to one side of their partition pin.

Flat timing
-----------

``make flat-timing`` read -206.0 ps on commit ``6081d1f``. The flat
constraints (``constraints/gauze_rfc_flat_*.sdc``) now carry the
partitions' reset exceptions to every instance, and shift mode has no
unconstrained endpoint. Read flat, the partitions' registers joined the mean clock arrival that the
top's port budgets count from and moved it by about 9 ps, so the flat run
takes that mean from the top's own registers, as the top's sign-off does. A
first version picked the reference register by its late arrival alone; the
reference now is the top register whose latency, midway between early and
late, lies nearest the top registers' mean at every corner.

.. list-table::
   :header-rows: 1

   * - flat timing, builds of commit ``3d769dc``
     - setup SS
     - hold FF
   * - func, mean over all registers
     - +4.4 ps
     - -4.7 ps (14 AXI outputs)
   * - func, top registers, late arrival only
     - -3.8 ps (``lane0_wr_pixels[68]``)
     - +4.7 ps
   * - func, top registers, every corner
     - +9.2 ps
     - +10.2 ps
   * - shift, top registers, every corner
     - +238.7 ps
     - +10.2 ps

Flat timing now passes in both modes with no unconstrained endpoint.

Top: static IR drop
-------------------

The first whole sign-off of the top ran in ``make signoff`` on a fresh clone
of commit ``ab77fd8`` (2026-12-23, 02:05 to 03:33 UTC). It passed 28 groups,
drc and lvs among them, and failed ir alone::

  FAIL  ir           1 of 3 items passed, 4910 s
        fail drop/VDD: 2.2425 % (at most 2), 14.1 mV at u_lane3 (468.504, 165.144)
        fail drop/VSS: 4.0183 % (at most 2), 25.3 mV at u_lane0 (41.256, 164.76)
  SIGNOFF FAIL gauze_rfc (not signed off): 28 passed; failed: ir

Setup and hold passed there at +5.4 and +8.5 ps. The drop at a lane is that
of its supply pins, so it is the top's share alone: the lanes' own sign-offs
read 0.91% and 0.90% inside. ``VSS`` dropped about three times as much as
``VDD`` on average (8.1 against 2.4 mV). Its M8 straps ended 20 um below the
north edge, where ``VDD`` had one 10 um away, and its first M9 strap lay at
x = 26 um, so the west edge of lane 0 and the top rows above the lanes were
fed from one side over 20 to 30 um. The project's IR estimate had not shown
this: it gave M8 and M9 the extraction rules' wire resistance, far below the
grid's 0.401 ohm a square. With the sheet resistances that the sign-off
prints and the partitions' recorded power, the estimate read the old grid at
1.86% and 3.26%, in the same ratio as the sign-off. Halving one layer's
resistance at a time showed where the drop lay:

.. list-table::
   :header-rows: 1

   * - estimate on the placed top, VDD / VSS
     - old grid
     - M8 every 10 um
   * - as drawn
     - 1.86 / 3.26%
     - 1.59 / 1.87%
   * - M9 at half resistance
     - 1.55 / 2.73%
     - 1.23 / 1.44%
   * - M8 at half resistance
     - 1.62 / 2.84%
     - 1.45 / 1.60%
   * - M7 at half resistance
     - 1.60 / 2.73%
     - 1.36 / 1.62%

The deck bars M8 wider than 2 um, and the M9 straps already stand at the
4 um that passed it. So the grid got more straps rather than wider ones, in
three steps judged by the estimate: M8 of 2 um every 10 um (1.48 / 1.73%), a
second M9 strap of each net 10 um beside each bump column (1.30 / 1.58%),
and the seven bump rows centred on the die's height, 27.69 um from each
edge instead of 20 and 35.4 (1.03 / 1.18%). The bumps keep their number and
columns. Placement is the same cell for cell, and the router read +6.7 ps
setup and +10.5 ps hold with no marker, against +9.5 and +10.2 on the old
grid. ``runs/signoff/gauze_rfc.txt`` gives the whole sign-off of the new
grid.

Sign-off's ir, grid, slack and electrical groups ran on the new grid before
the whole run, in a scratch checkout with the same scripts whose top layout
equals the release build's DEF (2026-12-23, 03:38 to 04:16 UTC)::

  PASS  ir           3 of 3 items passed, 2253 s
  drop/VDD 0.61397 % (at most 2), 3.87 mV at clkbuf_16_13__f_clk (569.052, 282.69)
  drop/VSS 0.48206 % (at most 2), 3.04 mV at clkbuf_16_13__f_clk (569.052, 282.96)
  figures: period_ns=0.714 setup_slack_ns=0.002303 hold_slack_ns=0.008561

Those drop figures do not hold: that checkout had no sign-off runs of the
partitions, so the partitions drew less than the 96.06 and 57.97 mW that
the whole run gives them from their own runs. The whole run of the release
(``runs/signoff/gauze_rfc.txt``) read::

  PASS  ir           3 of 3 items passed, 5632 s
  drop/VDD 1.9979 % (at most 2), 12.6 mV at u_lane3 (468.504, 165.144)
  drop/VDD_SNS 0.10413 % (at most 2), 0.656 mV at u_tsensor (254.904, 249.908)
  drop/VSS 1.3716 % (at most 2), 8.64 mV at u_lane0 (41.256, 164.76)

So ``VSS`` fell from 25.3 to 8.6 mV, and ``VDD`` only from 14.1 to 12.6 mV,
which passes with 0.002 points to spare. The worst ``VDD`` point stays at
lane 3's supply pins; the new straps served the edges, where ``VSS`` was
weak, more than the lanes' middle. A grid with more margin on ``VDD`` over
the lanes has not been tried. The estimate, which gives every top input a
toggle rate of 0.2, had read 1.03% and 1.18% on this grid; it ranked the
grids, and did not predict the sign-off's figures. The top's setup slack
fell from +5.4 to +2.3 ps: the placement is the same cell for cell, and the
routing changed with the new grid. The drc group passed again; the markers
in rules that stock blocks break too, which it does not judge, rose from
277,640 to 364,193 on the 360 windows that the deck ran; the window reports
put the rise in ``V7.M8.AUX.2``, a rule on the M7 to M8 vias (63,888 markers
before, 186,451 after).
