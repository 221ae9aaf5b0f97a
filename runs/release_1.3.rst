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
