diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -17,7 +17,9 @@
 ``tb/rfc_ref_codec.sv``     tile format: the six candidates, field widths,
                             sector counts, errors and drift units, packing, and
                             the decoder with its robustness rules
-``tb/rfc_ref_meta.sv``      mode decision, drift and refresh, cache geometry
+``tb/rfc_ref_meta.sv``      mode decision, drift and refresh, cache geometry,
+                            the pressure flag's hysteresis and the fields of
+                            ``PRESS_ON``
 ``tb/rfc_tb_pkg.sv``        random numbers, tile content, transaction records
 ``tb/gauze_rfc_tb.sv``      clocks, resets, memory model, AXI slave, APB master,
                             lane drivers, scoreboard and the runs
@@ -145,6 +147,34 @@
   ``PRESS_ON`` then reads the written value
 * the read that follows completes without ``pslverr``
 
+Pressure level in ``PRESS_ON``
+------------------------------
+
+From release 1.2 ``PRESS_ON`` also reads the pressure level in bits 26 to 16
+and the pressure flag in bit 31. Every read of it in ``pressure`` must show
+the written threshold in bits 10 to 0 and zero in bits 15 to 11 and 30 to 27.
+
+The level is not seen at the ports, so the bench bounds it in every cycle. The
+lower bound is the lowest ``cong_level`` of the last 32 cycles plus the lane
+sectors whose AW was seen and whose W beats were not. The upper bound is the
+highest ``cong_level`` of those cycles plus three sectors for every tile
+taken, less the W beats accepted 32 cycles before. Along with the bounds the
+bench runs the hysteresis, one cycle behind the level, and keeps whether the
+flag may be high and whether it may be low. A rewritten threshold allows both
+until the level leaves the band. A read is held to the bounds of every cycle
+from the start of its setup phase to its completion, since the level is
+sampled somewhere in that window.
+
+Where the level is known the read must equal it exactly:
+
+* At rest, 32 cycles after ``cong_level`` last changed, the level is
+  ``cong_level`` and the flag follows from the sequence of levels.
+* With W held by the slave and the AW of every tile taken seen, the backlog is
+  the sum of the decided sectors. The bench keeps these tiles lossless, so
+  that the reference codec gives their sector counts.
+* After a pulse of ``rst_n`` the level is ``cong_level``, the threshold 64 and
+  the flag the one that a cleared flag and that level give.
+
 Memory model and AXI slave
 --------------------------
 
@@ -257,6 +287,20 @@
                                   misses evict dirty lines and install new ones in them, over all
                                   256 rows, up and down, at different paces and fill times, each
                                   followed by lookups that must all hit the installed lines.
+``+test=pressure``                The level and flag in ``PRESS_ON`` (see Pressure level in
+                                  ``PRESS_ON``). At rest with ``cong_level`` 0, 255 and at, below
+                                  and above both thresholds, up and down, with the reset
+                                  thresholds and with 200 and 120. Writes of all ones, with the
+                                  flag low, and of all ones but bit 31, with the flag high, both
+                                  leaving the level in the band. Three-sector tiles with W
+                                  stalled at random, the level passing both thresholds, and a
+                                  write of all ones among the reads. W held with 6 and 12
+                                  sectors decided and ``cong_level`` stepped through the band. A
+                                  flush whose writebacks pass W while the lane sectors behind
+                                  them are held. ``rst_n`` pulsed with W held and the flag high,
+                                  at ``cong_level`` 0, 40 and 100, with a read taken 0.25, 0.5
+                                  and 0.75 cycles after the rise, which must be refused, and the
+                                  first served read after it.
 ================================  ===============================================================
 
 Further plusargs: ``+seed=N``, ``+lines=N`` (lines per lane and direction in
@@ -366,6 +410,20 @@
   line.
 * The sensor check expects the codes of the sensor's behavioural model, which
   carry the channel in bits 5 and 4 above 0x800.
+* The pressure level follows a change of ``cong_level`` or a W beat within 32
+  cycles, the lag that the decision checks already allow.
+* An APB read of ``PRESS_ON`` taken in the first clk cycle after the rise of
+  ``rst_n`` must be refused. The interface note lets an access taken within a
+  few cycles of the rise complete either way, but the core side refuses a
+  request for four cycles after its own reset ends, which comes after the
+  rise.
+* With W held the top was seen to issue AWs for 18 sectors and hold the rest
+  back, so the exact cases with W held keep at most 12 lane sectors waiting.
+  A decided tile without its AW is not seen by the bench, and where one could
+  be waiting only the bounds are checked.
+* Thresholds are written in the order that keeps ``PRESS_ON`` at or above
+  ``PRESS_OFF``. A level at or above ``PRESS_ON`` and below ``PRESS_OFF`` at
+  once has no defined outcome.
 
 Results
 -------
@@ -475,6 +533,27 @@
 the effect. The writes reaching the core side in reset were refused there
 too. On the RTL of commit 3d769dc all 28 writes pass.
 
+Pressure level
+~~~~~~~~~~~~~~
+
+On the patched RTL of release 1.2 (``eco/rtl.patch``) ``pressure`` passes in
+both simulators in about 9,200 cycles, and the twelve other runs give the same
+output as before it was added. The sign-off bench has twelve runs at most, so
+the ``registers`` run starts with the pressure checks and then goes on as
+before; ``+test=pressure`` runs them alone. Of its 14 reads under traffic, 10 had a lower
+bound above ``cong_level`` and 9 showed the flag high, and the highest level
+read was 408. After each pulse of ``rst_n`` the read taken in the first cycle
+was refused and the next one, taken 34 cycles after the rise, was served.
+
+On the frozen RTL of commit 3d769dc, which reads bits 31 to 11 of
+``PRESS_ON`` as zero, the run fails with 113 errors. The first is the read at
+rest with ``cong_level`` 31, which shows level 0.
+
+The run does not reach a backlog of 1,023, so the saturation is not checked,
+and no level read had bit 9 or 10 set. The flag between the thresholds after
+a change of thresholds, and the cycle in which a read samples the level, are
+checked only within the bounds of the access window.
+
 Checks seen to fail
 ~~~~~~~~~~~~~~~~~~~
 
@@ -565,6 +644,14 @@
 set-up of the new cases                     the AW of lane 0, the fill's AR and lane 0's
                                             read request looked for under other IDs or
                                             lanes
+``PRESS_ON`` level under traffic            W beats never reported to the rate partition
+                                            (level 425 above the bound 422); a W beat
+                                            reported in every cycle with ``wvalid``,
+                                            taken or not (level 200 below the bound 215)
+``PRESS_ON`` level behind writebacks        metadata W beats reported as lane sectors
+                                            (level 18, expected 22)
+``PRESS_ON`` level at rest                  bit 7 of ``cong_level`` dropped at the top
+                                            (level 127 for 255)
 ==========================================  =============================================
 
 On the RTL of commit 5d3089f, with the flush row step's wait on a live MSHR
diff -ruN a/tb/gauze_rfc_tb.sv b/tb/gauze_rfc_tb.sv
--- a/tb/gauze_rfc_tb.sv
+++ b/tb/gauze_rfc_tb.sv
@@ -374,10 +374,12 @@
   int meta_b_latency;                            // added to metadata write responses
   int run_max;                                   // bursts of one ID in a row on R
   int interleave;                                // percent of beats that switch ID in a burst
+  bit w_lane_hold;                               // no W beat of a lane burst is taken
   bit read_error_tile [bit [TILE_BITS-1:0]];
   bit write_error_tile [bit [TILE_BITS-1:0]];
 
   initial begin
+    w_lane_hold = 1'b0;
     bench::slave_settings(0, 4, 20, 4, 0);
   end
 
@@ -535,7 +537,8 @@
       // next cycle
       awready_q <= !slave_random.chance(aw_stall);
       arready_q <= !slave_random.chance(ar_stall);
-      wready_q <= (aw_queue.size() > 0) && !slave_random.chance(w_stall);
+      wready_q <= (aw_queue.size() > 0) && !(w_lane_hold && aw_queue[0].id < LANES)
+                  && !slave_random.chance(w_stall);
       if (!axi_bvalid || axi_bready) begin
         present_b();
       end
@@ -566,6 +569,8 @@
   int apb_wait;
   bit apb_dead;                                  // a transfer timed out; later ones are not tried
   realtime apb_take_time;                        // the pclk edge at which the slave saw the last setup
+  longint apb_setup_cycle;                       // clk cycle in which the last setup phase began
+  longint apb_done_cycle;                        // clk cycle in which the last transfer completed
 
   initial begin
     apb_issued = 0;
@@ -574,6 +579,8 @@
     apb_wait = 0;
     apb_dead = 1'b0;
     apb_take_time = 0.0;
+    apb_setup_cycle = 0;
+    apb_done_cycle = 0;
     apb_psel = 1'b0;
     apb_penable = 1'b0;
     apb_pwrite = 1'b0;
@@ -598,6 +605,7 @@
             apb_pwrite <= apb_requests[0].write;
             apb_paddr <= apb_requests[0].address;
             apb_pwdata <= apb_requests[0].data;
+            apb_setup_cycle = cycle;
             if (apb_requests[0].write && apb_requests[0].address == REG_CTRL
                 && apb_requests[0].data[0]) begin
               lanes_may_open = 1'b1;
@@ -614,6 +622,7 @@
         default: begin
           apb_wait++;
           if (apb_pready === 1'b1) begin
+            apb_done_cycle = cycle;
             bench::apb_finish(apb_prdata, apb_pslverr, 1'b0);
             apb_psel <= 1'b0;
             apb_penable <= 1'b0;
@@ -769,6 +778,49 @@
     cong_level = 8'd0;
   end
 
+  // PRESSURE LEVEL
+  // Bounds on the level that PRESS_ON reads, for every cycle. The lower bound counts the lane sectors whose AW was
+  // seen and whose W beats were not, the upper bound three sectors for every tile taken less the W beats accepted
+  // PRESSURE_LAG cycles before, and cong_level counts at its lowest and highest over the lag. Along with them the
+  // bench keeps whether the hysteresis allows the flag high, or low, in that cycle.
+  localparam int LEVEL_HISTORY = 256;
+  longint level_taken;                           // at most three sectors a tile taken
+  longint level_issued;                          // sectors of lane AW bursts
+  longint level_sent;                            // lane sectors accepted on W
+  longint sent_history [LEVEL_HISTORY];
+  int cong_low_history [PRESSURE_LAG];           // zero while rst_n is low
+  int cong_high_history [PRESSURE_LAG];
+  int level_lower [LEVEL_HISTORY];
+  int level_upper [LEVEL_HISTORY];
+  bit flag_may_high [LEVEL_HISTORY];
+  bit flag_may_low [LEVEL_HISTORY];
+  int level_on_seen;
+  int level_off_seen;
+
+  initial begin
+    level_taken = 0;
+    level_issued = 0;
+    level_sent = 0;
+    level_on_seen = 64;
+    level_off_seen = 32;
+    for (int index = 0; index < LEVEL_HISTORY; index++) begin
+      sent_history[index] = 0;
+      level_lower[index] = 0;
+      level_upper[index] = 0;
+      flag_may_high[index] = 1'b0;
+      flag_may_low[index] = 1'b1;
+    end
+    for (int index = 0; index < PRESSURE_LAG; index++) begin
+      cong_low_history[index] = 0;
+      cong_high_history[index] = 0;
+    end
+  end
+
+  // Taken between the edges, when the handshakes of the edge before have all been counted.
+  always @(negedge clk) begin
+    bench::level_cycle();
+  end
+
   // SCOREBOARD
 
   always @(posedge clk) begin
@@ -991,6 +1043,8 @@
 
   // RANDOM
 
+  // PRESSURE
+
   // RUN
 
   // BENCH PROCEDURES
@@ -1373,6 +1427,7 @@
 
     static function void pressure_wbeat();
       pressure_release[(cycle + PRESSURE_LAG) % 64]++;
+      level_sent++;
     endfunction
 
     static function void pressure_reset();
@@ -1381,6 +1436,12 @@
       for (int index = 0; index < 64; index++) begin
         pressure_release[index] = 0;
       end
+      level_taken = 0;
+      level_issued = 0;
+      level_sent = 0;
+      for (int index = 0; index < LEVEL_HISTORY; index++) begin
+        sent_history[index] = 0;
+      end
     endfunction
 
     static function void pressure_cycle();
@@ -1419,6 +1480,56 @@
       end
     endfunction
 
+    // Bounds on this cycle's level, and the flag states that the cycle before allows. Until the thresholds that
+    // the bench last wrote are in its mirror the flag may have followed either, so a change allows both states.
+    static function void level_cycle();
+      int slot;
+      int previous;
+      int cong_lower;
+      int cong_upper;
+      longint sent_lagged;
+      longint backlog;
+
+      slot = int'(cycle % LEVEL_HISTORY);
+      previous = int'((cycle + LEVEL_HISTORY - 1) % LEVEL_HISTORY);
+      sent_history[slot] = level_sent;
+      cong_low_history[cycle % PRESSURE_LAG] = rst_n ? int'(cong_level) : 0;
+      cong_high_history[cycle % PRESSURE_LAG] = int'(cong_level);
+      cong_lower = 255;
+      cong_upper = 0;
+      for (int index = 0; index < PRESSURE_LAG; index++) begin
+        if (cong_low_history[index] < cong_lower) begin
+          cong_lower = cong_low_history[index];
+        end
+        if (cong_high_history[index] > cong_upper) begin
+          cong_upper = cong_high_history[index];
+        end
+      end
+
+      // level
+      backlog = level_issued - level_sent;
+      level_lower[slot] = press_level((backlog > 0) ? int'(backlog) : 0, cong_lower);
+      sent_lagged = (cycle >= PRESSURE_LAG) ? sent_history[(cycle - PRESSURE_LAG) % LEVEL_HISTORY] : 0;
+      backlog = level_taken - sent_lagged;
+      level_upper[slot] = press_level((backlog > 0) ? int'(backlog) : 0, cong_upper);
+
+      // flag
+      if (!rst_n) begin
+        flag_may_high[slot] = 1'b0;
+        flag_may_low[slot] = 1'b1;
+      end else if (press_on_value != level_on_seen || press_off_value != level_off_seen) begin
+        flag_may_high[slot] = 1'b1;
+        flag_may_low[slot] = 1'b1;
+      end else begin
+        flag_may_high[slot] = press_may_high(flag_may_high[previous], level_upper[previous], press_on_value,
+                                             press_off_value);
+        flag_may_low[slot] = press_may_low(flag_may_low[previous], level_lower[previous], press_on_value,
+                                           press_off_value);
+      end
+      level_on_seen = press_on_value;
+      level_off_seen = press_off_value;
+    endfunction
+
     static function void mark_overlaps(bit [TILE_BITS-1:0] tile, rfc_tb_write record);
       for (int lane = 0; lane < LANES; lane++) begin
         if (w_current[lane] != null && run_rows[lane] > 0 && tile_of(w_current[lane].address) == tile) begin
@@ -1484,6 +1595,7 @@
         record.expect_candidate = directed_candidate[tile].pop_front();
       end
       pressure_bound += TILE_MAX_SECTORS;
+      level_taken += TILE_MAX_SECTORS;
       w_outstanding[lane].push_back(record);
       w_current[lane] = null;
     endfunction
@@ -1550,6 +1662,7 @@
           record.burst = burst;
           trace(record.address, $sformatf("lane %0d AW, %0d beats", lane, burst.beats));
           pressure_bound -= TILE_MAX_SECTORS - burst.beats;
+          level_issued += burst.beats;
           return;
         end
       end
@@ -2119,15 +2232,23 @@
     endtask
 
     static task flush();
-      bit [31:0] status;
-      int polls;
-      tile_model_t entry;
+      flush_start();
+      flush_finish();
+    endtask
+
+    static task flush_start();
       flush_touched.delete();
       foreach (write_inflight[tile]) begin
         flush_touched[tile] = 1'b1;
       end
       flushing = 1'b1;
       reg_write(REG_FLUSH, 32'd1);
+    endtask
+
+    static task flush_finish();
+      bit [31:0] status;
+      int polls;
+      tile_model_t entry;
       polls = 0;
       status = 32'd1;
       while ((status[0] || !status[1]) && polls < 500) begin
@@ -4574,6 +4695,448 @@
       flush();
     endtask
 
+    // PRESSURE LEVEL IN PRESS_ON
+    // A read of PRESS_ON. Its threshold and zero fields are exact, and its level and flag must be ones that the
+    // bounds allow in some cycle from the start of its setup phase to its completion.
+    static task press_read(string where, output bit [31:0] value, output int lower, output int upper);
+      bit error;
+      bit cut;
+      bit may_high;
+      bit may_low;
+      longint first;
+      longint last;
+      int slot;
+      int level;
+
+      apb(1'b0, REG_PRESS_ON, '0, value, error, cut);
+      lower = 0;
+      upper = 0;
+      if (error) begin
+        fail($sformatf("PRESS_ON read %s answered with pslverr", where));
+        value = '0;
+        return;
+      end
+      first = apb_setup_cycle;
+      last = apb_done_cycle;
+
+      // fields
+      if (value[10:0] != 11'(press_on_value)) begin
+        fail($sformatf("PRESS_ON %s: threshold %0d, expected %0d", where, value[10:0], press_on_value));
+      end
+      if ((value & PRESS_ZERO_MASK) != 32'd0) begin
+        fail($sformatf("PRESS_ON %s reads %h, bits 15:11 and 30:27 not zero", where, value));
+      end
+
+      // access window
+      // The bounds of the window's last cycle are kept at its falling clk edge, which two falling edges from now
+      // has passed.
+      @(negedge clk);
+      @(negedge clk);
+      if (last - first >= LEVEL_HISTORY - 4) begin
+        fail($sformatf("PRESS_ON read %s took %0d cycles, longer than the bounds are kept", where, last - first));
+        return;
+      end
+      lower = 1 << 30;
+      may_high = 1'b0;
+      may_low = 1'b0;
+      for (longint index = first; index <= last; index++) begin
+        slot = int'(index % LEVEL_HISTORY);
+        lower = (level_lower[slot] < lower) ? level_lower[slot] : lower;
+        upper = (level_upper[slot] > upper) ? level_upper[slot] : upper;
+        may_high |= flag_may_high[slot];
+        may_low |= flag_may_low[slot];
+      end
+      level = int'(value[26:16]);
+      if (level < lower || level > upper) begin
+        fail($sformatf("PRESS_ON %s: level %0d, expected %0d to %0d in cycles %0d to %0d", where, level, lower,
+                       upper, first, last));
+      end
+      if (value[31] ? !may_high : !may_low) begin
+        fail($sformatf("PRESS_ON %s: flag %0b, which no cycle from %0d to %0d allows (level %0d to %0d, thresholds %0d and %0d)",
+                       where, value[31], first, last, lower, upper, press_on_value, press_off_value));
+      end
+    endtask
+
+    static task press_expect(string where, int level, bit flag);
+      bit [31:0] value;
+      bit [31:0] expected;
+      int lower;
+      int upper;
+      press_read(where, value, lower, upper);
+      expected = press_on_read(press_on_value, level, flag);
+      if (value != expected) begin
+        fail($sformatf("PRESS_ON %s reads %h (level %0d, flag %0b), expected %h (level %0d, flag %0b)", where,
+                       value, value[26:16], value[31], expected, level, flag));
+      end
+    endtask
+
+    static task set_cong(int level);
+      mid_cycle();
+      cong_level = 8'(level);
+      wait_cycles(PRESSURE_LAG);
+    endtask
+
+    // New thresholds, written in the order that keeps PRESS_ON at or above PRESS_OFF, with the flag that a level
+    // held at rest then has.
+    static task set_thresholds(int on, int off, int level, inout bit flag);
+      if (on >= press_off_value) begin
+        reg_write(REG_PRESS_ON, 32'(on));
+        flag = press_flag_next(flag, level, press_on_value, press_off_value);
+        reg_write(REG_PRESS_OFF, 32'(off));
+      end else begin
+        reg_write(REG_PRESS_OFF, 32'(off));
+        flag = press_flag_next(flag, level, press_on_value, press_off_value);
+        reg_write(REG_PRESS_ON, 32'(on));
+      end
+      flag = press_flag_next(flag, level, press_on_value, press_off_value);
+    endtask
+
+    static function bit writes_decided();
+      for (int lane = 0; lane < LANES; lane++) begin
+        if (write_rows[lane].size() > 0 || wr_valid[lane] || run_rows[lane] > 0) begin
+          return 1'b0;
+        end
+        for (int index = 0; index < w_outstanding[lane].size(); index++) begin
+          if (!w_outstanding[lane][index].decided) begin
+            return 1'b0;
+          end
+        end
+      end
+      return 1'b1;
+    endfunction
+
+    // Every tile taken has its AW, so its decision is made, and the level has had the lag to settle.
+    static task wait_decided();
+      int waited;
+      waited = 0;
+      while (!writes_decided() && waited < 4000) begin
+        @(posedge clk);
+        waited++;
+      end
+      if (!writes_decided()) begin
+        fail("lane tiles taken and still without their AW after 4000 cycles while W was held");
+      end
+      wait_cycles(PRESSURE_LAG);
+    endtask
+
+    // One noise tile on each of the given lanes, lossless on stream 0, and the sectors that their decisions add.
+    static task send_noise(bit [ADDR_BITS-1:0] region, int first_lane, int lanes, inout int next_tile,
+                           inout int backlog);
+      tile_t tile;
+      decision_t decision;
+      for (int lane = first_lane; lane < first_lane + lanes; lane++) begin
+        tile = sequence_random.make_tile(CONTENT_NOISE);
+        decision = decide(cfg_mirror[0], 0, 1'b0, encode_all(tile));
+        backlog += int'(decision.sectors);
+        send_tile(lane, tile_address(region, next_tile), 0, tile);
+        next_tile++;
+      end
+    endtask
+
+    // A PRESS_ON read that the APB slave takes the given fraction of a clk cycle after the end of a pulse of
+    // rst_n. The core side must refuse it, and the first read that it serves after it must show the held
+    // cong_level as the level, the reset threshold, and the flag that the cleared flag and that level give.
+    static task read_after_release(int hold, real after, int level);
+      realtime clock_edge;
+      realtime clock_period;
+      realtime take;
+      realtime assert_time;
+      realtime release_time;
+      real position;
+      bit [31:0] value;
+      bit [31:0] expected;
+      bit error;
+      bit cut;
+      string where;
+
+      // clock grids
+      wait (apb_requests.size() == 0 && apb_state == 0);
+      repeat (4) @(posedge pclk);
+      take = $realtime;
+      @(posedge clk);
+      clock_edge = $realtime;
+      @(posedge clk);
+      clock_period = $realtime - clock_edge;
+
+      // pulse placement
+      // Both edges of the pulse keep a fifth of a cycle away from the clk edges.
+      do begin
+        take += PCLK_PERIOD;
+        release_time = take - after * clock_period;
+        assert_time = release_time - hold * clock_period;
+        position = (release_time - clock_edge) / clock_period;
+        position -= $floor(position);
+      end while (assert_time < $realtime + clock_period || take < $realtime + 2.0 * PCLK_PERIOD
+                 || position < 0.2 || position > 0.8);
+
+      // The master raises psel at the pclk edge after the request is queued, one period before the take.
+      fork
+        begin
+          #(assert_time - $realtime);
+          rst_n = 1'b0;
+          scoreboard_reset();
+          #(release_time - $realtime);
+          rst_n = 1'b1;
+          release_cycle = cycle;
+        end
+        begin
+          #(take - 1.5 * PCLK_PERIOD - $realtime);
+          apb(1'b0, REG_PRESS_ON, '0, value, error, cut);
+        end
+      join
+      where = $sformatf("taken %0.2f cycles after the rise of a %0d-cycle rst_n (cong_level %0d)",
+                        (take - release_time) / clock_period, hold, level);
+      if (apb_take_time - take > 0.001 || take - apb_take_time > 0.001) begin
+        fail($sformatf("PRESS_ON read taken at %0.3f ns instead of %0.3f ns", apb_take_time, take));
+      end
+      if (cut) begin
+        fail($sformatf("PRESS_ON read %s got no answer", where));
+      end else if (!error) begin
+        fail($sformatf("PRESS_ON read %s completed without pslverr", where));
+      end
+
+      // first served read
+      error = 1'b1;
+      for (int attempt = 0; attempt < 4 && error; attempt++) begin
+        apb(1'b0, REG_PRESS_ON, '0, value, error, cut);
+        if (error && apb_take_time >= release_time + BRIDGE_SERVED_CYCLES * clock_period) begin
+          fail($sformatf("PRESS_ON read %0.2f cycles after the rise of rst_n was refused",
+                         (apb_take_time - release_time) / clock_period));
+          break;
+        end
+      end
+      if (error) begin
+        fail($sformatf("no PRESS_ON read served after the read %s", where));
+        return;
+      end
+      note($sformatf("PRESS_ON read %s refused, and the next one, taken %0.2f cycles after the rise, served",
+                     where, (apb_take_time - release_time) / clock_period));
+      expected = press_on_read(64, level, press_flag_next(1'b0, level, 64, 32));
+      if (value != expected) begin
+        fail($sformatf("PRESS_ON read %0.2f cycles after the rise of rst_n, the first served after the read %s, reads %h (level %0d, flag %0b), expected %h",
+                       (apb_take_time - release_time) / clock_period, where, value, value[26:16], value[31],
+                       expected));
+      end
+    endtask
+
+    static task run_pressure();
+      bit [31:0] cfg;
+      bit [31:0] value;
+      bit [ADDR_BITS-1:0] region;
+      int rest_levels [14];
+      int band_levels [9];
+      int reset_cong [3];
+      int reset_on [3];
+      int reset_off [3];
+      real reset_after [3];
+      int held_cong [3];
+      int writebacks;
+      int waited;
+      int next_tile;
+      int backlog;
+      int lower;
+      int upper;
+      int reads;
+      int raised;
+      int highest;
+      int high_reads;
+      bit flag;
+
+      slave_settings(0, 4, 20, 4, 0);
+      region = 32'h3000_0000;
+      clear_region(region, 4 * LINE_TILES);
+      cfg = stream_cfg(1'b0, 1'b0, 0, 15);
+      next_tile = 0;
+      flag = 1'b0;
+      wait_sweep();
+
+      // at rest, reset thresholds
+      rest_levels = '{0, 31, 32, 33, 63, 64, 65, 255, 63, 33, 32, 31, 63, 0};
+      for (int index = 0; index < 14; index++) begin
+        set_cong(rest_levels[index]);
+        flag = press_flag_next(flag, rest_levels[index], press_on_value, press_off_value);
+        press_expect($sformatf("at rest with cong_level %0d (thresholds 64 and 32)", rest_levels[index]),
+                     rest_levels[index], flag);
+      end
+
+      // at rest, programmed thresholds
+      set_thresholds(200, 120, 0, flag);
+      band_levels = '{119, 120, 199, 200, 201, 120, 119, 201, 0};
+      for (int index = 0; index < 9; index++) begin
+        set_cong(band_levels[index]);
+        flag = press_flag_next(flag, band_levels[index], press_on_value, press_off_value);
+        press_expect($sformatf("at rest with cong_level %0d (thresholds 200 and 120)", band_levels[index]),
+                     band_levels[index], flag);
+      end
+
+      // writes to the read-only fields
+      // Each write leaves the level between the thresholds, where only a write that reached the flag could
+      // change it.
+      set_cong(150);
+      flag = press_flag_next(flag, 150, press_on_value, press_off_value);
+      press_expect("at rest with cong_level 150", 150, flag);
+      reg_write(REG_PRESS_ON, 32'hFFFF_FFFF);
+      flag = press_flag_next(flag, 150, press_on_value, press_off_value);
+      press_expect("after a write of all ones with the flag low", 150, flag);
+      reg_write(REG_PRESS_ON, 32'd130);
+      flag = press_flag_next(flag, 150, press_on_value, press_off_value);
+      press_expect("after a write of 130", 150, flag);
+      reg_write(REG_PRESS_ON, 32'h7FFF_FFFF);
+      flag = press_flag_next(flag, 150, press_on_value, press_off_value);
+      press_expect("after a write of all ones but bit 31 with the flag high", 150, flag);
+      set_thresholds(200, 120, 150, flag);
+      press_expect("with thresholds 200 and 120 written back", 150, flag);
+      set_cong(0);
+      flag = press_flag_next(flag, 0, press_on_value, press_off_value);
+      press_expect("at rest with cong_level 0", 0, flag);
+
+      // lane ports
+      reg_write(REG_STREAM_CFG, cfg);
+      reg_write(REG_META_BASE, META_BASE_ADDRESS);
+      enable();
+
+      // moving traffic
+      // W is stalled at random while the lanes write three-sector tiles, and runs free once every row is taken,
+      // so that the level climbs through PRESS_ON and falls back through PRESS_OFF.
+      set_thresholds(320, 260, 0, flag);
+      set_cong(200);
+      flag = press_flag_next(flag, 200, press_on_value, press_off_value);
+      press_expect("before traffic with cong_level 200", 200, flag);
+      w_stall = 70;
+      backlog = 0;
+      for (int index = 0; index < 24; index++) begin
+        send_noise(region, 0, LANES, next_tile, backlog);
+      end
+      reads = 0;
+      raised = 0;
+      highest = 0;
+      high_reads = 0;
+      while (!lanes_idle()) begin
+        if (reads == 6) begin
+          reg_write(REG_PRESS_ON, 32'hFFFF_FFFF);
+        end else if (reads == 8) begin
+          reg_write(REG_PRESS_ON, 32'd320);
+        end
+        if (write_rows[0].size() == 0 && write_rows[1].size() == 0 && write_rows[2].size() == 0
+            && write_rows[3].size() == 0) begin
+          w_stall = 0;
+        end
+        press_read("under traffic with cong_level 200", value, lower, upper);
+        reads++;
+        raised += (lower > 200);
+        high_reads += value[31];
+        highest = (int'(value[26:16]) > highest) ? int'(value[26:16]) : highest;
+      end
+      note($sformatf("%0d PRESS_ON reads under traffic, %0d with a lower bound above cong_level, %0d with the flag high, highest level %0d",
+                     reads, raised, high_reads, highest));
+      if (raised == 0 || high_reads == 0) begin
+        fail("the traffic never raised the level's lower bound or the flag, so the reads under traffic checked little");
+      end
+      w_stall = 0;
+      wait_idle();
+      flag = press_flag_next(flag, 200, press_on_value, press_off_value);
+      press_expect("after the traffic drained", 200, flag);
+
+      // held W
+      // With W held and every decision's AW seen, the backlog is the sum of the decided sectors. The top was seen
+      // to hold AWs back once 18 sectors waited for W, so the bench holds back at most four three-sector tiles.
+      set_thresholds(40, 30, 200, flag);
+      set_cong(20);
+      flag = press_flag_next(flag, 20, press_on_value, press_off_value);
+      press_expect("with W held and no tiles", 20, flag);
+      w_stall = 100;
+      backlog = 0;
+      for (int batch = 0; batch < 2; batch++) begin
+        send_noise(region, 2 * batch, 2, next_tile, backlog);
+        wait_decided();
+        flag = press_flag_next(flag, 20 + backlog, press_on_value, press_off_value);
+        press_expect($sformatf("with W held, %0d sectors decided and cong_level 20", backlog), 20 + backlog, flag);
+      end
+      held_cong = '{30, 20, 10};
+      for (int index = 0; index < 3; index++) begin
+        set_cong(held_cong[index]);
+        flag = press_flag_next(flag, held_cong[index] + backlog, press_on_value, press_off_value);
+        press_expect($sformatf("with W held, %0d sectors decided and cong_level %0d", backlog, held_cong[index]),
+                     held_cong[index] + backlog, flag);
+      end
+      w_stall = 0;
+      wait_idle();
+      flag = press_flag_next(flag, 10, press_on_value, press_off_value);
+      press_expect("after W was released", 10, flag);
+
+      // metadata writebacks ahead of held lane sectors
+      // A flush starts with W held, so that its writebacks take AW ahead of lane tiles sent after it on a line of
+      // their own. W then runs for the writebacks alone, and the level must keep every lane sector.
+      w_stall = 100;
+      writebacks = writebacks_seen;
+      flush_start();
+      waited = 0;
+      while (writebacks_seen == writebacks && waited < 2000) begin
+        @(posedge clk);
+        waited++;
+      end
+      wait_cycles(2 * PRESSURE_LAG);
+      writebacks = writebacks_seen - writebacks;
+      if (writebacks == 0) begin
+        fail("the flush issued no writeback with W held");
+      end
+      backlog = 0;
+      next_tile = 3 * LINE_TILES;
+      send_noise(region, 0, LANES, next_tile, backlog);
+      wait_decided();
+      flag = press_flag_next(flag, 10 + backlog, press_on_value, press_off_value);
+      press_expect($sformatf("with W held behind %0d writebacks, %0d sectors decided and cong_level 10", writebacks,
+                             backlog), 10 + backlog, flag);
+      w_lane_hold = 1'b1;
+      w_stall = 0;
+      waited = 0;
+      while (aw_queue.size() > 0 && aw_queue[0].id == META_ID && waited < 2000) begin
+        @(posedge clk);
+        waited++;
+      end
+      if (aw_queue.size() == 0 || aw_queue[0].id == META_ID) begin
+        fail("the writebacks ahead of the lane tiles did not pass W");
+      end
+      wait_cycles(PRESSURE_LAG);
+      press_expect($sformatf("with lane W held after %0d writebacks passed, %0d sectors decided and cong_level 10",
+                             writebacks, backlog), 10 + backlog, flag);
+      w_lane_hold = 1'b0;
+      flush_finish();
+      wait_idle();
+      flush();
+      flag = press_flag_next(flag, 10, press_on_value, press_off_value);
+      press_expect("after the flush", 10, flag);
+
+      // rst_n in mid-pressure
+      // The flag is high from the held backlog when rst_n pulses, and a read is taken in the first cycle after
+      // the pulse.
+      reset_cong = '{0, 40, 100};
+      reset_on = '{10, 50, 64};
+      reset_off = '{5, 30, 32};
+      reset_after = '{0.25, 0.5, 0.75};
+      for (int index = 0; index < 3; index++) begin
+        if (index > 0) begin
+          wait_sweep();
+          reg_write(REG_STREAM_CFG, cfg);
+          reg_write(REG_META_BASE, META_BASE_ADDRESS);
+          enable();
+        end
+        set_thresholds(reset_on[index], reset_off[index], int'(cong_level), flag);
+        set_cong(reset_cong[index]);
+        flag = press_flag_next(flag, reset_cong[index], press_on_value, press_off_value);
+        w_stall = 100;
+        backlog = 0;
+        send_noise(region, 0, LANES, next_tile, backlog);
+        wait_decided();
+        flag = press_flag_next(flag, reset_cong[index] + backlog, press_on_value, press_off_value);
+        press_expect($sformatf("with W held, %0d sectors decided and cong_level %0d, before rst_n", backlog,
+                               reset_cong[index]), reset_cong[index] + backlog, flag);
+        read_after_release(4, reset_after[index], reset_cong[index]);
+        w_stall = 0;
+        flag = press_flag_next(1'b0, reset_cong[index], press_on_value, press_off_value);
+      end
+    endtask
+
     static task finish_run();
       if (!apb_dead) begin
         check_counters();
@@ -4619,11 +5182,15 @@
       "resets": bench::run_resets();
       "hazards": bench::run_hazards();
       "modes": bench::run_modes();
-      "registers": bench::run_registers();
+      "registers": begin
+        bench::run_pressure();
+        bench::run_registers();
+      end
       "random": bench::run_random();
       "coding": bench::run_coding();
       "cache": bench::run_cache();
       "flush": bench::run_flush();
+      "pressure": bench::run_pressure();
       default: bench::fail($sformatf("no run named %s", test_name));
     endcase
     bench::finish_run();
diff -ruN a/tb/rfc_ref_meta.sv b/tb/rfc_ref_meta.sv
--- a/tb/rfc_ref_meta.sv
+++ b/tb/rfc_ref_meta.sv
@@ -100,6 +100,40 @@
     return possible;
   endfunction
 
+  // PRESSURE
+  localparam int PRESS_BACKLOG_MAX = 1023;
+  localparam bit [31:0] PRESS_ZERO_MASK = 32'h7800_F800;
+
+  function automatic int press_level(int backlog, int cong);
+    return ((backlog > PRESS_BACKLOG_MAX) ? PRESS_BACKLOG_MAX : backlog) + cong;
+  endfunction
+
+  // The flag in the cycle after a cycle at this level.
+  function automatic bit press_flag_next(bit flag, int level, int on, int off);
+    if (level >= on) begin
+      return 1'b1;
+    end
+    if (level < off) begin
+      return 1'b0;
+    end
+    return flag;
+  endfunction
+
+  // Whether the flag may be high, or low, after a cycle whose level lies anywhere from lower to
+  // upper.
+  function automatic bit press_may_high(bit may_high, int upper, int on, int off);
+    return upper >= on || (may_high && upper >= off);
+  endfunction
+
+  function automatic bit press_may_low(bit may_low, int lower, int on, int off);
+    return lower < off || (may_low && lower < on);
+  endfunction
+
+  // PRESS_ON as read from release 1.2 on
+  function automatic bit [31:0] press_on_read(int threshold, int level, bit flag);
+    return {flag, 4'd0, 11'(level), 5'd0, 11'(threshold)};
+  endfunction
+
   // CACHE GEOMETRY
   function automatic bit [TILE_BITS-1:0] tile_of(bit [ADDR_BITS-1:0] address);
     return address[ADDR_BITS-1:7];
