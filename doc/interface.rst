Gauze-RFC interface
===================

This note gives what the fabric, the memory system and software see at the
ports of ``gauze_rfc``. It is complete enough to verify the block from. The
coded tile format, the mode decision and the cache geometry are in
``doc/links.rst``.

Ports
-----

All ports except the APB group and ``pclk``/``presetn`` are on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 34 8 8 50

   * - port
     - dir
     - bits
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.40 GHz
   * - ``pclk``
     - in
     - 1
     - APB clock, 250 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion, low for at least two
       ``clk`` cycles
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous assertion
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 66
     - scan chains
   * - ``lane{k}_wr_valid``, ``_wr_ready``
     - in, out
     - 1
     - row handshake of lane k's write port
   * - ``lane{k}_wr_pixels``
     - in
     - 160
     - one row, sample i at bits 10i+9 to 10i
   * - ``lane{k}_wr_last``
     - in
     - 1
     - marks row 3 of a tile
   * - ``lane{k}_wr_addr``, ``_wr_stream``
     - in
     - 32, 3
     - tile address and stream, taken with row 0
   * - ``lane{k}_wr_done``
     - out
     - 1
     - one pulse per tile whose B response came, an error response included
       (it counts in ``AXIERR``)
   * - ``lane{k}_rd_req_valid``, ``_rd_req_ready``
     - in, out
     - 1
     - read request handshake
   * - ``lane{k}_rd_req_addr``, ``_rd_req_stream``
     - in
     - 32, 3
     - tile address and stream
   * - ``lane{k}_rd_valid``, ``_rd_ready``
     - out, in
     - 1
     - row handshake of the read data
   * - ``lane{k}_rd_pixels``
     - out
     - 160
     - one reconstructed row
   * - ``lane{k}_rd_last``
     - out
     - 1
     - row 3 of the tile
   * - ``lane{k}_rd_error``
     - out
     - 1
     - tile never written, or an AXI error on one of its beats
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - 
     - 690
     - AXI4 master, 256-bit data, 4-bit ID
   * - ``cong_level``
     - in
     - 8
     - congestion level of the memory controller
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - APB control
   * - ``apb_paddr``, ``apb_pwdata``
     - in
     - 12, 32
     - APB address and write data
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - APB read data, ready, error

Lane ports
----------

A tile address is the byte address of the tile's 128-byte slot (bits 6 to 0
are ignored), and the tile number is address bits 31 to 7. Rows are accepted
one per cycle while ``wr_ready`` is high, framed as ``doc/links.rst`` states.
A framing error drops the tile, gives no ``wr_done`` and counts in
``FRAMEERR``. Each accepted read request returns exactly four rows, in
acceptance order, with ``rd_last`` on the fourth and the same ``rd_error`` on
all four. ``rd_valid`` and the row stay steady until ``rd_ready`` is high.

Clearing ``CTRL.enable`` lowers ``wr_ready`` and ``rd_req_ready``. Requests
already accepted complete, and a tile cut between its rows continues when the
ports open again.

AXI4
----

.. list-table::
   :header-rows: 1

   * - field
     - value
   * - ``awid``, ``arid``
     - lane number 0 to 3, or 4 for metadata
   * - ``awlen``, ``arlen``
     - beats minus one: 0 to 2 for tiles, 1 for metadata
   * - ``awsize``, ``arsize``
     - 5 (32 bytes)
   * - ``awburst``, ``arburst``
     - 1 (INCR)
   * - ``awcache``, ``arcache``
     - 3
   * - ``awprot``, ``awqos``, ``awlock`` and their AR twins
     - 0
   * - ``wstrb``
     - all ones on tile sectors. On a metadata line, set for each entry
       whose mode is not 0 (never written).
   * - ``bready``, ``rready``
     - 1 outside reset

A tile's sectors are stored from the start of its slot. Sector k of a tile at
address A is at A + 32k. The metadata backing store holds one byte per tile at
``META_BASE`` + tile number. W beats follow the order of their AW requests.
A W beat can be offered before its AW is accepted, so a slave may wait for
``wvalid`` before it raises ``awready``. The block never stalls R or B.

Registers
---------

The register map is in ``doc/links.rst``. Registers at 0x000 to 0x1FF are on
``clk`` and are reached through the APB-to-core bridge. Registers at 0x800
and 0x804 are on ``pclk``. Every access completes with ``apb_pready``. An
access to an unmapped address, or to a ``clk`` register while the core is in
reset, completes with ``apb_pslverr`` and has no effect. From release 1.2,
``PRESS_ON`` also reads the pressure level (bits 26:16) and flag (bit 31),
which are read only. ``doc/links.rst`` gives the cycle whose values a read
returns.

The APB slave takes an access to a ``clk`` register at the rising edge of
``pclk`` that ends its setup phase. The bridge's core side samples the
request at the third rising edge of ``clk`` after that edge. The core side's
reset ends at the third rising edge of ``clk`` after ``rst_n`` rises. A
request sampled at the nth edge after that one reaches the core side in the
nth cycle after its reset ends, and a request sampled at that edge or earlier
reaches it in reset. An access taken in the nth ``clk`` cycle after the one
in which ``rst_n`` rises therefore reaches the core side in the nth cycle
after its reset ends. These counts hold for edges of ``pclk`` and ``rst_n``
that are clear of the rising edges of ``clk``. An edge that meets a rising
edge of ``clk`` may be counted from the next one, so either count can be one
larger.

Bring-up
--------

1. Release ``presetn`` and ``rst_n``.
2. Zero the backing store for every tile in use. The block's sweep only
   invalidates its cache. A random byte in the store would read back as a
   written tile.
3. Wait for ``STATUS`` bit 0 (sweep ended).
4. Program ``STREAM_CFG``, ``META_BASE``, ``PRESS_ON`` and ``PRESS_OFF``.
5. Set ``CTRL.enable``. The lane ports open.

Before a planned ``rst_n``, software writes ``FLUSH``, waits for its done bit
and then resets. Metadata that was not flushed is lost.

Collisions and their outcomes
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests that meet
     - outcome
   * - two overlapping writes of one tile, from one lane or two
     - Both complete with ``wr_done``. The metadata is that of one of them,
       which one is free. The stored samples are unspecified until a later
       write of the tile that overlaps nothing, because the two AXI writes
       may reach memory in either order. A read still returns exactly four
       rows. Two writes overlap when the second's row 0 is taken before the
       first's ``wr_done``.
   * - a read overlapping a write of the same tile
     - The read returns exactly four rows. Their samples are unspecified. The
       block stays consistent. A read overlaps a write when it is accepted
       before the write's ``wr_done`` and its last row comes after the write's
       row 0 is taken.
   * - a read accepted after the ``wr_done`` of the last write of a tile
     - Returns that write's tile.
   * - writes and reads on one lane
     - Complete in acceptance order (``wr_done`` in write order, rows in
       read order).
   * - requests of different lanes
     - Order between lanes is free.
   * - lookups from several lanes on one bank
     - Served in arrival order at the bank's queue, arbitration order among
       ports in one cycle is round-robin. Answers keep request order per lane.
   * - misses on one line, or on one row with different lines
     - The first miss fetches the line. Every request to that row waits and
       is replayed once the line is installed. None is lost.
   * - a write to a line while it is being evicted
     - Waits for the new line, then misses again and refetches its own line
       after the writeback. The write is never lost.
   * - a flush against lane traffic
     - The flush ends with its done bit set, and every lane request is
       answered. Every entry written before the flush started is in the
       store when the done bit is set. An entry written during the flush may
       or may not be.
   * - a metadata fill answered with an error
     - The line is installed with every entry never written, and the error
       counts in ``AXIERR``. A read waiting on the fill returns four zero
       rows with ``rd_error`` and makes no AXI read, and so does any later
       read of a tile of that line not written since, for as long as the line
       stays in the cache. A write waiting on the fill completes with
       ``wr_done`` and is decided as for a tile never written. The line's
       writeback stores only the entries written since the fill, so the
       stored entries of its other tiles are kept and return with the next
       fill that has no error.
   * - APB access to a ``clk`` register during ``rst_n``
     - Completes with ``apb_pslverr`` and no effect.
   * - APB access to a ``clk`` register near the edges of ``rst_n``
     - The core side decides the outcome and the APB side only reports it.
       The core side refuses every request that reaches it in reset or in
       the first four ``clk`` cycles after its reset ends, and serves every
       later one. A request that the APB slave raises while ``rst_n`` is low
       reaches the core side within that window, so every access taken during
       ``rst_n`` completes with ``apb_pslverr`` and has no effect, however
       short the reset. An access taken within a few cycles after ``rst_n``
       rises may complete either way, and its effect always matches its
       answer. An access taken at least three ``clk`` cycles before
       ``rst_n`` asserts (seven for the registers at 0x100 to 0x1FF)
       completes without ``apb_pslverr``, and the reset then returns the
       register to its reset value. A transfer never completes with
       ``apb_pslverr`` after it took effect.
   * - ``presetn`` during a bridge transfer
     - The APB side drops the transfer. A write that had already reached the
       core side takes effect there once, and no answer is returned.
   * - ``rst_n`` with transfers outstanding
     - Every accepted but unfinished request is dropped without a response.
       The AXI slave must be reset in the same window.
