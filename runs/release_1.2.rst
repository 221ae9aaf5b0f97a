Release 1.2 runs
================

Release 1.2 makes the pressure level and flag readable in ``PRESS_ON`` as a
functional ECO on the rate partition's routed database of release 1.1; the
top keeps release 1.1's layout with the patched partition inside
(``doc/spec.rst``, Release 1.2 functional ECO). These notes record what
changed in the configurations since the first ECO runs, the whole sign-off
run that the release rests on, the ECO before and after, the unjudged DRC
markers, and the hand-off. Times are UTC on 2026-12-24.

The top's ECO configuration
---------------------------

The first sign-off of ``signoff/gauze_rfc_eco.toml`` froze the top against
its own final DEF and failed: sign-off refuses a start that equals the final
layout file (``runs/signoff/gauze_rfc_eco.txt``). The configuration now
freezes ports, every cell and connection, and the clock tree against release
1.1's routed netlist of the top (``build/pnr/gauze_rfc/final.v``), which
sign-off takes as a start for those kinds, and holds the top's own cells to
none added, removed or resized, and its setup and hold to release 1.1's less
2 ps (+41.0 / +11.9 ps). A first run of the frozen check alone on the working
build (``--only frozen``, 03:45) passed its three items with 0 cells added,
removed and resized.

The placement and wires of the top cannot be frozen against a netlist. The
ECO build copies them from the frozen build, and it now first checks that
build against checksums of release 1.1's (``eco/release_1.1.sha256``: the
netlists of synthesis and layout, the DEFs, the partitions' abstracts and
timing views, and the top's SPEF, 18 files), and stops where one differs
(``make -f tools/eco.mk eco-release-check``). The checksums were written by
``eco-release-sums`` from a fresh clone of release 1.1's commit ``20a472b``,
built with 7 threads for each partition and 14 for the top; a second build of
the lane with 10 threads gave the same files. The check was seen failing on
a changed checksum of the top's DEF. CI runs it on the layouts it builds.

``make signoff`` now runs independent steps side by side with their thread
counts pinned (``scripts/signoff_all.sh``): the partitions' layouts, then
the partitions' sign-off (7 threads each), then the top's sign-off (10)
beside the rate ECO's (4) and the own checks, then the top ECO's (12) beside
the frozen build's flat timing, and last the ECO build's flat timing. It logs
the memory in use every 30 s. A first start stalled after the partitions'
layouts, because a bare ``wait`` also waited for the memory logger; it was
stopped and started again from a fresh clone after the fix (commit
``1eb5e0e``).

The ECO, before and after
-------------------------

The rate partition before (release 1.1's record, ``rfc_rate``) and after the
ECO (``rfc_rate_eco``), from sign-off's figures in ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup / hold, sign-off (ps)
     - +18.8 / +9.2
     - +18.8 / +9.5
   * - cells of synthesis
     - 44,854
     - 44,907
   * - cell area (um2)
     - 8,593.58
     - 8,598.58
   * - wire length (um)
     - 476,406
     - 477,983
   * - power (mW)
     - 57.971
     - 57.976
   * - cells added / removed / moved
     - 
     - 108 / 42 / 0
   * - nets routed again
     - 
     - 257

Of the 108 added cells, 85 are the new cones of the twelve ``rdata_q``
registers and 23 are repair buffers on the nets that the patch touched; the
42 removed cells are the old cones, which nothing else read. In the router,
the read data paths that the change widens read +63.6 ps after the ECO
against +69.8 ps before. ``runs/rfc_rate_eco_cells.png`` shows the added
cells in red over the partition: most in a cluster west of the middle
memory of the lower row, the rest in the channels up to the north edge
(``scripts/eco_picture.py`` drew it from the two DEFs and counted 108 added
and 42 removed cells, fill aside). ``runs/rfc_rate_eco_final.png`` is the
routed partition after the ECO.

At the top nothing of its own changed: sign-off's frozen check finds no cell
added, removed or resized against release 1.1's netlist. Through the rate
partition's new timing views, the top's own timing views change only on the
rate partition's scan ports (``scan_in`` and ``scan_out`` 48 to 57), ``rst_n``
and ``clk``: up to 9.7 ps at SS on ``scan_out[50]`` and ``scan_out[52]``, 6.3
ps on ``scan_in[56]``'s setup. No functional port's arc moved.

Whole sign-off
--------------

RECORD RUN TO BE FILLED
