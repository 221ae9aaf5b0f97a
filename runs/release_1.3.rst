Release 1.3 runs
================

Release 1.3 mends three faults seen at the block's ports: W waited for the AW
handshake, a flush against misses on one row never ended, and a metadata fill
answered with an error lost the stored entries of its line
(``doc/design_review.rst``, B5 to B7). The changes are in the top's AXI
master (``rfc_top_axi``) and the rate partition's miss handler
(``rfc_rate_miss``), so both are laid out again from ``rtl/``, which now also
holds release 1.2's change (the pressure level and flag in ``PRESS_ON``). The
lane's RTL is unchanged, and its layout comes out equal byte for byte to
release 1.1's. These notes record the layout runs of the changed levels, the
two fixes to the ECO stage that they called for, and the whole sign-off run.
Times are UTC on 2026-12-25.

Layout from the changed RTL
---------------------------

Synthesis gives 45,053 cells in the rate partition (release 1.2's ECO netlist
44,907) and 21,415 at the top (21,277). The first layout of the working tree
(commit ``2873a06``) gave these router figures, setup at SS and hold at FF:

.. list-table::
   :header-rows: 1

   * - level
     - placed WNS (ps)
     - routed setup / hold (ps)
     - router DRC
   * - ``rfc_lane``
     - -3.0
     - +10.0 / +11.6
     - 0
   * - ``rfc_rate``
     - -32.9
     - -17.9 / +12.6
     - 0
   * - ``gauze_rfc``
     - +76.1
     - +30.5 / +15.0
     - 0

The rate partition's placement now meets the placement target of -36 ps,
which release 1.0's layout missed by 2.7 ps. Its routed figure is worse than
release 1.1's (+1.5 ps). The router's failing endpoints are 66, nearly all
output ports (``reg_ready`` -17.9 ps, ``scan_out[4]``, ``mem_wdata``, the
response valids), whose launching registers hang on the tree's later leaves
about 60 ps after the registers' mean clock arrival that the port budgets
count from. The tree step grew the rate partition's insertion delay from
250-263 ps to 264-278 ps against release 1.1.

Hold buffers on the drift merge
-------------------------------

Sign-off's slack check on that layout (``--only slack,electrical``) failed
with 4 of 23,274 endpoints:

::

   fail setup/func/SS: -0.005189 ns (at least 0), g_bank[1].u_bank.u_data.u_macro/rd_out[28]
     to g_bank[1].u_bank.u_data.u_macro/wd_in[31]; 4 of 23274 endpoints miss, by 0.01175 ns in all

The four paths are the drift merge from a data memory's read data back into
its write data. Each carried two hold buffers from the tree step's hold
repair (``hold12681``, ``hold12682``, 57 ps at SS), which that step placed on
placement estimates. On the routed wires the same endpoint keeps 35.9 ps of
hold at FF with them and about 12 ps without. The ECO stage on the routed
database (``flow/eco.tcl``) now takes out the hold buffers that sit on paths
with negative setup (10 in the rate partition, none in the lane or the top),
and its hold repair puts back only what the routed wires need. Sign-off's
slack check then read setup +3.4 ps (``u_miss.mshr_waiting[5]``) and hold
+11.6 ps, and the other physical checks of the partition (size, equivalence,
RTL, structure, crossings, placement, macros, grid, routing, power, IR, DRC,
LVS, corners, parasitics, clocks, electrical, SDC, constraints, exceptions)
passed on it (``--only``, working tree, not a record).

The partition's minimum period
------------------------------

The top's slack check on the top laid out with that partition failed once
more, on the partition's clock pin:

::

   fail min_period/func/SS: -0.004564 ns (at least 0), u_rate/clk; 1 of 1 endpoints miss

A partition's timing view takes its minimum period from its worst register
path in the router's extraction, which read ``u_miss.mshr_waiting[5]`` at
-4.6 ps, where sign-off's extraction reads +3.4 ps, so the view asked for
718.6 ps. The setup repair of the ECO stage had stopped there, weighing area
against period. The ECO stage now swaps the combinational cells of every path
within 5 ps of setup to SLVT of the same size, which moves no cell or pin,
after its setup repair: 114 cells in the rate partition, none in the lane or
the top. Every register path of the rate partition then meets setup in the
router, and the view's minimum period is 711.4 ps. The output ports keep the
router's -17.9 ps, since a registered output with a held port buffer has no
cell to swap; sign-off reads them positive, and ``signoff/pending`` lists the
router's figure for CI.

.. list-table::
   :header-rows: 1

   * - figure (``rfc_rate``)
     - first layout
     - hold buffers out
     - and SLVT swap
   * - router setup / hold (ps)
     - -17.9 / +12.6
     - -17.9 / +12.3
     - -17.9 / +12.3
   * - router failing endpoints
     - 66
     - 63
     - 51, all output ports
   * - sign-off setup / hold (ps)
     - -5.2 / +12.1
     - +3.4 / +11.6
     - see the record run
   * - view minimum period (ps)
     - 
     - 718.6
     - 711.4

The first layout's view was not read for its minimum period.

The record run
--------------

``make signoff SIGNOFF_FLAGS="--record"`` on a fresh clone of ``e9bc082``
ran from 05:35 to 07:43 (``runs/signoff/make_signoff_1.3.txt``). Its layouts
equal the working tree's builds byte for byte. It gave SIGNOFF PASS for
``rfc_lane`` (05:40 to 06:12, 7 threads), ``rfc_rate`` (05:40 to 06:11, 7
threads) and ``gauze_rfc`` (06:12 to 07:33, 13 threads), and 20 of its 21
steps passed. CI ran on another fresh clone of the same commit beside the
partitions' sign-off and passed; together they used up to 44.8 GiB.

.. list-table::
   :header-rows: 1

   * - figure
     - ``rfc_lane``
     - ``rfc_rate``
     - ``gauze_rfc``
   * - sign-off setup / hold (ps)
     - +13.8 / +10.8
     - +6.6 / +11.3
     - +19.2 / +13.7
   * - IR drop VDD / VSS
     - 0.91 / 0.90%
     - 0.27 / 0.27%
     - 1.14 / 1.13%, VDD_SNS 0.10%
   * - mutants caught, all / control
     - 28 / 18
     - 30 / 18
     - 28 / 18
   * - own clock check, SS / FF (ps, limit 60)
     - 33.7 / 24.1
     - 45.4 / 30.7
     - 66.9 / 40.1, failed

The failed step is the top's own clock check:

::

   FAIL: clk skew 66.9 ps at slow, over 60 ps
   u_lane3/clk    clk    pin  256.2 to  263.8 ps, inside  209.0 to  241.5 ps, registers  465.1 to  505.3 ps
   u_rate/clk     clk    pin  255.8 to  263.0 ps, inside  224.6 to  269.1 ps, registers  480.4 to  532.1 ps

The partitions' clock pins lie within 15.7 ps of each other, as the top's
ECO stage balances them, but the rate partition's tree behind its pin now
reaches its registers up to 27.6 ps later than the lanes' do (its own spread
grew from 33.5 to 45.4 ps at SS). The check is the project's proxy for the
60 ps that the port budgets leave between levels. Sign-off's timing of the
top and the flat timing check (functional setup +6.6 ps at SS, on the rate
partition's drift merge, hold +11.3 ps at FF, shift +230.5 / +11.2 ps), which
both read the same trees, passed. The fix, balancing each pin's arrival plus
its partition's inside latency in the top's ECO stage, was not tried in this
run, since it needs the top laid out and signed off again.
