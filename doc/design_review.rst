Design review
=============

The plan was reviewed twice before the RTL was written, by working concrete
cases through it. Each fault below came with a failing case. The plan and the
specification carry the fixes, and the last column names the test or run that
covers each one. Bench runs are those of ``tb/README.rst``. Rows marked
"open" are not covered yet and are listed in ``signoff/pending``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With the bank taken from line bits, a raster stream stays on one bank
       for 16 tiles. Four lanes in step, or frames at aligned bases, put eight
       RMW slots on one bank every four cycles against four, so writes run at
       half rate. Aligned frames also share rows with different tags and
       evict each other on every tile.
     - serious
     - Bank is tile bits 1 to 0, lines are spread over the four banks with
       the tag copied per bank, the row index is hashed with tag bits, each
       bank has a four-entry queue and the lane stages about eight tiles.
     - Bench run ``workload`` (lanes in step on aligned bases) and run
       ``hazards`` (frame F-1 read while frame F is written).
   * - R2
     - Metadata fills share the R channel. A cold streaming frame misses on
       every line, and a blocking miss stalls the lane for a memory round
       trip, about 41% of full rate.
     - serious
     - Misses do not block hits, each lane stream prefetches the next line,
       fills are 64 bytes. The port budget counts metadata beats (1,882 tiles
       per 1,000 cycles at most). Two throughput figures, cold and warm.
     - ``FIGURE tiles_per_kcycle`` and ``FIGURE warm_tiles_per_kcycle``.
   * - R3
     - Pressure taken as the backlog at the top stays near zero while lanes
       are throttled behind their own links, so fixed ratio never engages.
     - serious
     - Pressure counts sectors decided and not yet accepted on AXI W, plus
       ``cong_level``, with two thresholds and hysteresis.
     - Bench run ``modes`` (lossless-heavy content, ``cong_level`` low).
   * - R4
     - A clamped fixed-ratio tile can be off by up to 975 codes while drift
       added only the step's worst case, so no refresh followed. The first
       sample shared the row's width. A limit of 15 never fired against a
       drift that saturates at 15.
     - serious
     - First sample in its own 10-bit field, each candidate's measured error
       travels with the request and drift adds it, refresh when drift reaches
       the limit (1 to 15).
     - Bench run ``modes`` (checkerboard at fixed ratio rewritten until the
       refresh, a stream with limit 15).
   * - R5
     - Per-lane 64-bit sector links add up exactly to the AXI rate. A run of
       eight R beats for one lane fills its buffer and stalls ``axi_rready``
       for the other lanes.
     - serious
     - Two shared 256-bit buses in the south corridor with a flop at each
       partition. Each lane takes its beats at full rate and reserves read
       space before its AXI read, so R is never stalled.
     - The bench's memory model returns long same-ID runs and reorders
       across IDs, in every run.
   * - R6
     - A handshake register with a synchronous reset still completes a
       transfer at the edge after the reset asserts.
     - serious
     - Every handshake output is ANDed with its domain's asynchronously
       asserted reset.
     - Bench run ``resets`` (reset between edges during each port kind).
   * - R7
     - A core reset in mid-tile misaligned every later tile, and accepted
       requests vanished without a rule.
     - serious
     - ``wr_last`` framing with a framing check. The AXI slave is reset with
       the block, and accepted unfinished requests are dropped without a
       response.
     - Bench run ``resets`` (fabric resuming mid-tile and restarting).
   * - R8
     - A core reset lost dirty metadata, and the ports reopened before
       software could reprogram the backing-store base.
     - serious
     - An APB flush command with a done bit. Lane ports stay closed after
       the sweep until software sets the enable bit.
     - Bench run ``resets`` (flush, reset, reprogram, enable, read back).
   * - R9
     - Utilization taken without the macros left 0.047 um2 a cell in the rate
       partition, and the lane had no room for taps, tree and hold buffers.
     - serious
     - Utilization is cells and macros over the core, with sizes set from
       the first synthesis.
     - ``scripts/check_floorplan`` at placement, figures in ``runs/``.
   * - R10
     - 694 AXI and congestion pins on a 40 um east column overfill M5 and M7.
     - serious
     - East column of 70 um, pins alternating on M5 and M7.
     - Top pin placement and the pin-order check.
   * - R11
     - A 30 um corridor had to carry about 1,070 signals of per-lane links.
     - serious
     - Shared buses cut the worst cut to about 900 signals in a 40 um
       corridor.
     - Top global route with no overflow (open until the top is routed).
   * - R12
     - The drift loop came to about 690 ps of 714 unless the new entry is
       precomputed.
     - minor
     - The new entry is precomputed for all 16 old drift values, so the loop
       is a compare, a 16:1 select and the merge.
     - Placed timing of the rate partition at SS.
   * - R13
     - The warm workload rewrote tiles, so forced refreshes fell in its
       window.
     - minor
     - The workload writes each tile once in its window.
     - Bench run ``warm``.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Bounded step 16 and fixed ratio shared one step-16 candidate. A tile
       with row 0 at zero and later rows alternating 1023 and 0 needs two
       sectors unclamped and one clamped, with an error above 900 when
       clamped. One size and one error cannot serve both modes.
     - serious
     - Five unclamped candidates and a sixth, clamped step 16, with its own
       size and error, used only by fixed ratio when no unclamped step fits.
       The answer carries mode and step.
     - Bench run ``modes`` (that tile under bounded step 16 and under fixed
       ratio).
   * - S2
     - A write that hits a line during its eviction is lost: the fill
       overwrites the row and the backing store still holds the old entry.
     - serious
     - The row is locked when the miss is taken. Every request to a locked
       row waits in the miss buffer until the new line is installed in all
       banks.
     - Cache model (``model/``) and bench runs ``hazards`` and ``flush``.
   * - S3
     - Answers from different banks can overtake each other, which mixes up
       decisions, and a read that waits for buffer space behind later hits
       can hang the lane.
     - serious
     - Answers return in request order on each link. The lane reserves read
       space and issues AXI reads in acceptance order.
     - Cache model and bench run ``hazards`` (one miss followed by
       three-sector hits).
   * - S4
     - With the tag bits XORed straight into the row, two lanes on frames
       2 MB apart evict each other's current line with their prefetches.
     - serious
     - The tag bits are XORed into the row in reversed order.
     - Bench run ``workload`` (frames at adjacent 2 MB bases).
   * - S5
     - Metadata writebacks were subtracted from the pressure count but never
       added, so the count drifts low.
     - serious
     - Only W beats of lane sectors are reported to the pressure count.
     - Bench run ``modes`` (pressure released once lane writes drain).
   * - S6
     - Nothing initializes the backing store, so an unwritten tile can read
       back random sectors with ``rd_error`` low.
     - serious
     - Software must zero the backing store for all tiles in use before the
       first enable, as ``doc/interface.rst`` states.
     - Every bench run starts the memory with random data and zeroes the
       store as software would.

Later finding
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - A probe of the bench found that an APB write which the slave takes
       just after ``rst_n`` rises, while the core's synchronized reset is
       still low, can take effect while APB answers ``apb_pslverr``: the APB
       side judged the core closed from a stale synchronized copy of its
       reset state.
     - serious
     - The core side answers every request, in reset too, with an error bit
       held beside the acknowledge, and refuses requests for four cycles
       after its reset. ``doc/interface.rst`` gives the outcome near each
       edge of ``rst_n``.
     - Bench run ``resets`` (the sweep of write moments around ``rst_n``,
       and the writes placed to reach the core side in reset and in each of
       cycles 1 to 5 after it).
   * - B2
     - The bench never placed a request into the core side's four-cycle
       refusal window: in zero-delay simulation a request raised during
       ``rst_n`` reaches the core side while it is still in reset, and
       writes taken just after the rise could complete either way. A copy of
       the RTL without the window passed every run. ``doc/interface.rst``
       gave no latency from the take to the core side, so the window could
       not be checked from the ports.
     - serious
     - ``doc/interface.rst`` gives the bridge's timing in ``clk`` edges. The
       bench places writes to reach the core side in reset and in each of
       cycles 1 to 5 after its reset ends, and requires refusal without
       effect through cycle 4 and service in cycle 5.
     - Bench run ``resets`` (bridge refusal window).
   * - B3
     - No run pulsed ``presetn`` or ``rst_n`` alone with the other domain
       checked, so a sensor controller that ``rst_n`` also reset passed every
       run.
     - minor
     - ``presetn`` alone, with a ``SENSOR`` read in the first pclk cycle
       after it, and ``rst_n`` alone, which must keep ``SENSOR``.
     - Bench run ``resets`` (resets alone).
   * - B4
     - Release 1.2's record run left 13 mutants alive over its five
       configurations. Six of them change the ports: the lane's port enable
       without reset opens every port for a cycle after a test-mode pulse, and
       four changes in the rate partition's miss logic fetch a line twice,
       lose a write during an eviction, let a flush step take a row that an
       MSHR holds, or issue a refill ahead of its writeback's B. The sixth,
       the flush step's settle time, only delays a miss, which the
       specification does not bound.
     - serious
     - A test for each of the first five, written from the interface note's
       rules. The other survivors change nothing at the ports, and each has
       its argument in ``tb/README.rst`` and a proof in ``tests/mutants/``.
     - Bench runs ``resets``, ``cache``, ``hazards`` and ``flush``;
       ``make mutant-proofs``.
   * - B5
     - A slave that raises ``awready`` only with ``wvalid``, as AXI allows,
       hung the block. W beats left the beat buffer only after their burst's
       AW handshake.
     - serious
     - W beats leave the buffer as soon as the W register is free. W keeps
       AW order.
     - Bench run ``hazards`` (slave mode with ``awready`` behind ``wvalid``).
   * - B6
     - Flushes against four lanes' traffic on two lines of one row never
       ended. Misses that met the row's released flush step were looked up
       again at once and missed again, and their retries kept the step's own
       replay from the bank, so the step was never freed and the flush steps
       filled the MSHR table.
     - serious
     - A miss that meets a released flush row step parks on it and is
       replayed when the step is freed.
     - Bench run ``flush`` (contended flushes).
   * - B7
     - A metadata fill answered with an error installed its line as never
       written, and the line's writeback then overwrote the store's entries
       of all 64 tiles with zero.
     - serious
     - A metadata writeback sets the strobes of the entries whose mode is
       not 0 only, so the store keeps the entries that were never read.
     - Bench run ``modes`` (fill in error); strobes checked on every W beat.

Results
-------

Bench runs are those of the whole sign-off runs recorded in
``runs/signoff/``: every run passes at RTL (``bench``) and on the final
netlist (``gatesim``). Layout figures come from the builds of commit
``3d769dc``.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - #
     - result
   * - R1
     - ``workload`` and ``hazards`` pass. 1,866 tiles per 1,000 cycles with
       lanes in step on aligned bases (at least 1,800).
   * - R2
     - ``FIGURE tiles_per_kcycle`` 1,866 (at least 1,800),
       ``FIGURE warm_tiles_per_kcycle`` 1,984 (at least 1,900).
   * - R3
     - ``modes`` passes, fixed ratio engages and the rate recovers.
   * - R4
     - ``modes`` passes, with the forced refresh and a stream at limit 15.
   * - R5
     - Every run passes against the memory model's same-ID runs and
       reordering. The bench checks that ``axi_rready`` is high outside
       reset.
   * - R6, R7, R8
     - ``resets`` passes.
   * - R9
     - Placed utilization 61.4% in the lane (target 62%) and 59.9% in the
       rate partition (target 60%), by the floorplan check.
   * - R10
     - The floorplan check finds the 2,517 north-edge pins in the fabric's
       order and none off its side.
   * - R11
     - The top's last global route left 1 track of overflow on one gcell
       edge, at the corridor's top edge under lane 3. Detailed routing
       finished with no violation.
   * - R12
     - The rate partition meets setup by 18.8 ps at sign-off. Its placed
       misses (-38.7 ps) are on the register port's outputs, not in the drift
       loop.
   * - R13
     - ``warm`` passes, 1,984 tiles per 1,000 cycles.
   * - S1
     - ``modes`` passes.
   * - S2, S3
     - ``hazards`` and ``flush`` pass. The cache model (``make model``) was
       not rerun for this table.
   * - S4
     - ``workload`` passes.
   * - S5
     - ``modes`` passes.
   * - S6
     - Every run zeroes the store before its first enable and passes.
   * - B1
     - ``resets`` passes. The same test run against the RTL before the fix
       failed with 107 errors, such as a PRESS_ON write taken 1.8 cycles
       after the rise of a 2-cycle ``rst_n`` that took effect while the
       access completed with ``apb_pslverr``.
   * - B2
     - ``resets`` passes. On a copy of the RTL whose core side serves a
       request as soon as its reset ends, the 16 writes that reach it in
       cycles 1 to 4 complete without ``apb_pslverr``.
   * - B3
     - ``resets`` passes. A copy whose sensor controller ``rst_n`` also
       resets fails it.
   * - B4
     - With the bench of release 1.3, the draws of release 1.2's record run
       catch 28, 30 and 29 of 30 over all modules in ``rfc_lane``,
       ``rfc_rate`` and ``gauze_rfc`` (was 27, 29 and 29), and 18, 19 and 18
       of 20 in control logic (was 18, 16 and 18); see ``tb/README.rst``.
   * - B5
     - ``hazards`` passes. On the RTL before the fix it failed with lane 0's
       tile 0x00091A00 without ``wr_done`` 3,000 cycles after its rows,
       ``awvalid`` high and ``wvalid`` low.
   * - B6
     - ``flush`` passes. On the RTL before the fix the first contended
       flush never ended, and no lane port answered for 2,200 cycles with
       ``FLUSH`` reading busy.
   * - B7
     - ``modes`` passes. On the RTL before the fix the read of tile A at the
       end of the fill-error sequence was answered as never written, and
       the store held 0 for A and C after the final flush.
