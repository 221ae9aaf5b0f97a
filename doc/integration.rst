Integration notes
=================

Gauze-RFC is delivered as one hard block, placed twice on the SoC, once beside
each LPDDR5X controller. Its wide interfaces all leave through the north edge,
which abuts the fabric. The south edge faces the DRAM PHY and carries no
signal.

Outline and levels
------------------

The block is 594.86 x 292.14 um (2.04:1) in the CI run on commit 2376249. It
contains four copies of the lane partition (``u_lane0`` to ``u_lane3``,
250.02 um tall, placed R0 from the west), the rate partition (``u_rate``,
190.08 um tall) under the sensor column between lanes 1 and 2, the 70 um AXI
column at the east end and the 40 um south corridor. Channels between
partitions are 11.66 um. The partitions' widths follow their synthesized
areas, so the outline is final only at RTL freeze.

North-edge pins
---------------

``flow/pins/north_pins.csv`` lists the north-edge pins in the fabric's
order, west to east: lane 0, lane 1, the control group (APB, clocks, resets,
test), lane 2, lane 3, then AXI4 and ``cong_level``. Within each group bit 0 is
westmost. The table is generated from the RTL port list by
``flow/pins/make_north_pins.tcl`` and is the single source of the pin
placement. The layout check (``scripts/check_floorplan.tcl``) holds the placed
pins to it.

The AXI4 group has 690 pins: the full AW, W, B, AR and R channels with
``awlock``, ``awcache``, ``awprot`` and ``awqos`` and their AR twins, and no
region or user signals.

Supplies and bumps
------------------

=========  ==================================  =====================================
net        feeds                               bumps
=========  ==================================  =====================================
VDD        core cells, SRAMs, partitions       4 um pads on the M9 straps, 40 um pitch
VSS        ground of all of the above          4 um pads on the M9 straps, 40 um pitch
VDD_SNS    the thermal sensor only, 0.5 mA     two pads over the sensor
=========  ==================================  =====================================

The partitions carry their grid to M6 and their supply pins on M6. The top
routes signals up to M7 and carries the mesh on M8 and M9. ``VDD_SNS`` runs on
its own M7 and M9 straps over the sensor and touches no core strap. The
sensor's ``VSS`` joins the core ground. ``VDD_SNS`` is at the core voltage and
must come from two dedicated bumps, apart from the core grid.

The static IR budget is 3% on VDD and VSS, shared as 1% inside each
partition and 2% at the top, and 2% on ``VDD_SNS``, all at SS.

Thermal sensor
--------------

``rfc_tsensor`` (instance ``u_tsensor``) is a 30 x 24 um black box placed 30 um
inside the north edge, centred between lanes 1 and 2, with a 5 um placement
keep-out and routing blockages on M1 to M5 over it. Its views are in
``views/``: the LEF abstract, Liberty at SS, TT and FF, and a behavioural
model. It runs on ``pclk``. Its 12-bit code and ``valid`` launch 1.5 ns after
the clock pin, and ``en`` and ``chan`` need 0.5 ns setup and 0.1 ns hold.

Hand-off views
--------------

The block is handed over as GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and
SDC, built by ``make`` from a clean checkout. The partitions' own views are
built on the way and are not needed by the SoC.
