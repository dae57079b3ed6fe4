--- a/rtl/code_ingress.sv
+++ b/rtl/code_ingress.sv
@@ -10,7 +10,8 @@
   output logic         code_credit,
   output logic         flit_valid,
   output logic [127:0] flit_data,
-  input  logic         flit_pop
+  input  logic         flit_pop,
+  output logic         overrun
 );
 
   // Eight slots cover the credit loop of seven cycles
@@ -108,4 +109,28 @@
     end
   end
 
+  // Keep the last two launches apart from the port register, so that the
+  // code_credit net gains no load. The keep stops synthesis from merging the
+  // copy with code_credit, whose next state is the same.
+  (* keep *) logic credit_launched;
+  (* keep *) logic credit_launched_before;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      credit_launched <= 1'b0;
+      credit_launched_before <= 1'b0;
+    end else begin
+      credit_launched <= credit_send;
+      credit_launched_before <= credit_launched;
+    end
+  end
+
+  // Flag a flit that no sender keeping the credit rule could have sent. A
+  // flit sampled at edge s may use only the credits launched through s-2, so
+  // the two latest launches count as not yet usable.
+  logic [4:0] unusable;
+
+  assign unusable = 5'(count) + 5'(credits_owed) + 5'(credit_launched) + 5'(credit_launched_before);
+  assign overrun = input_valid & (unusable >= 5'(DEPTH));
+
 endmodule
--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -24,6 +24,7 @@
   input  logic        vector_written,
   input  logic        sweep_reads_done,
   input  logic        vec_done,
+  input  logic        code_overrun_seen,
   output logic        configured,
   output logic        vec_loaded,
   output logic [6:0]  vec_beats,
@@ -43,6 +44,7 @@
   logic        rows_written;
   logic        bad_len;
   logic        bad_rows;
+  logic        code_overrun;
   logic [1:0]  vectors_open;
   logic        busy;
   logic        phase;
@@ -124,6 +126,18 @@
 
   assign configured = len_written & rows_written;
 
+  // Hold a code-link overrun until a core reset or a clear. A set wins over a
+  // clear in the same cycle, since the two come from different interfaces.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      code_overrun <= 1'b0;
+    end else if (code_overrun_seen) begin
+      code_overrun <= 1'b1;
+    end else if (write_status && access_wdata[10]) begin
+      code_overrun <= 1'b0;
+    end
+  end
+
   // Stage the low half of a sign word
   always_ff @(posedge clk) begin
     if (write_low_half) begin
@@ -182,7 +196,7 @@
       VEC_LEN_ADDR:   read_value[12:0] = vec_len;
       ROW_COUNT_ADDR: read_value[12:0] = row_count;
       SIGN_TILE_ADDR: read_value[0] = sign_tile;
-      STATUS_ADDR:    read_value[9:0] = {bad_rows, bad_len, 5'd0, configured, phase, busy};
+      STATUS_ADDR:    read_value[10:0] = {code_overrun, bad_rows, bad_len, 5'd0, configured, phase, busy};
       default:        read_value = 32'd0;
     endcase
   end
--- a/rtl/gemv_slice.sv
+++ b/rtl/gemv_slice.sv
@@ -150,6 +150,7 @@
   logic [6:0]  vec_beats;
   logic [12:0] vec_rows;
   logic        vec_tile;
+  logic        code_overrun_seen;
 
   csr u_csr (
     .clk             (core_clk),
@@ -169,6 +170,7 @@
     .vector_written  (vector_written),
     .sweep_reads_done(sweep_reads_done),
     .vec_done        (vec_done),
+    .code_overrun_seen(code_overrun_seen),
     .configured      (configured),
     .vec_loaded      (vec_loaded),
     .vec_beats       (vec_beats),
@@ -272,7 +274,8 @@
     .code_credit(code_credit),
     .flit_valid (flit_valid),
     .flit_data  (flit_data),
-    .flit_pop   (flit_pop)
+    .flit_pop   (flit_pop),
+    .overrun    (code_overrun_seen)
   );
 
   code_buffer u_code_buffer (
--- a/tb/gemv_slice_tb.sv
+++ b/tb/gemv_slice_tb.sv
@@ -164,6 +164,7 @@
     int pause_at;
     bit released;
     int accepted;
+    longint first_edge;
     longint last_edge;
     int results;
     longint first_result_edge;
@@ -228,6 +229,7 @@
       released = 1'b0;
       accepted = 0;
       results = 0;
+      first_edge = 0;
       last_edge = 0;
       first_result_edge = 0;
       last_result_edge = 0;
@@ -306,6 +308,7 @@
   longint fabric_offset_ps;
   longint core_edge = 0;
   longint fabric_edge = 0;
+  longint core_edge_ps = 0;
 
   // Core reset bookkeeping
   int core_reset_request;
@@ -344,6 +347,7 @@
   bit act_junk;
   int act_gap_percent;
   longint act_quiet_until;
+  longint act_start_edge;
   int next_job_id;
 
   // Code link sender
@@ -358,6 +362,20 @@
   longint credit_edges [$];
   bit flit_timing_on;
   longint flit_edges [$];
+  longint code_stray_edge;
+  longint code_stray_sent;
+  bit code_eager;
+  longint code_eager_edge;
+  bit code_extra;
+  longint code_extra_edge;
+  bit sender_breaks_rule;
+
+  // Overrun flag as the credit rule gives it
+  longint overrun_flits;
+  longint overrun_flit_edge;
+  bit overrun_model;
+  bit overrun_known;
+  longint overrun_change_ps;
 
   // Result sink
   expected_t expected_results [$];
@@ -366,6 +384,7 @@
   bit res_stop;
   bit res_was_stalled;
   result_t res_stalled_data;
+  bit results_undefined;
   longint results_total;
   longint last_progress_edge;
   int rows_owed;
@@ -515,6 +534,8 @@
 
   always @(posedge core_clk) core_edge <= core_edge + 1;
 
+  always @(posedge core_clk) core_edge_ps <= now_ps();
+
   always @(posedge fabric_clk) fabric_edge <= fabric_edge + 1;
 
   // Core side, driven and sampled between edges
@@ -571,6 +592,7 @@
       core_quiet_until = t + 3;
       credits_received = 0;
       flits_sent = 0;
+      overrun_flits = 0;
       credit_edges.delete();
     end
     if (!core_checks_on && t >= core_quiet_from)
@@ -589,6 +611,14 @@
     code_usable = 0;
     for (int i = 0; i < 8; i++)
       code_arrivals[i] = 0;
+    code_eager = 1'b0;
+    code_extra = 1'b0;
+    sender_breaks_rule = 1'b0;
+
+    // The flag is held clear from edge k+3
+    overrun_model = 1'b0;
+    overrun_known = 1'b1;
+    overrun_change_ps = now_ps() + core_high_ps + 3 * (core_high_ps + core_low_ps);
     vec_len_model = 128;
     row_count_model = 1;
     sign_tile_model = 0;
@@ -649,6 +679,7 @@
       if (results_flush_due && t >= core_quiet_from) begin
         expected_results.delete();
         results_flush_due = 1'b0;
+        results_undefined = 1'b0;
       end
       if (!res_valid && res_data != '0)
         fail($sformatf("res_data is %h while res_valid is low", res_data));
@@ -663,7 +694,11 @@
         if (rows_owed > 0)
           rows_owed--;
         last_progress_edge = t;
-        if (expected_results.size() == 0) begin
+        if (results_undefined) begin
+          // After a flit sent without a credit the row sums are not defined until the core reset
+          if (expected_results.size() > 0)
+            void'(expected_results.pop_front());
+        end else if (expected_results.size() == 0) begin
           fail($sformatf("unexpected result %h", res_data));
         end else begin
           expected = expected_results.pop_front();
@@ -680,7 +715,8 @@
             job.last_result_edge = t;
           end
         end
-      end else if (res_valid && expected_results.size() == 0 && !core_quiet(t) && t >= core_quiet_from) begin
+      end else if (res_valid && expected_results.size() == 0 && !results_undefined && !core_quiet(t) &&
+                   t >= core_quiet_from) begin
         fail($sformatf("res_valid high with no result due (%h)", res_data));
       end
       res_was_stalled = res_valid && !res_ready;
@@ -706,7 +742,7 @@
         act_pending = 1'b1;
       end else if (act_jobs.size() > 0) begin
         job = act_jobs[0];
-        if (job.released && job.pause_at != act_beat && !chance(act_gap_percent)) begin
+        if (job.released && job.pause_at != act_beat && t >= act_start_edge && !chance(act_gap_percent)) begin
           act_valid = 1'b1;
           act_data = job.beats[act_beat];
           act_pending = 1'b1;
@@ -731,6 +767,8 @@
           fail("a beat was taken while no vector was being sent");
       end else begin
         job = act_jobs[0];
+        if (job.accepted == 0)
+          job.first_edge = t;
         job.accepted++;
         act_beat++;
         last_progress_edge = t;
@@ -750,6 +788,7 @@
   task automatic code_step();
     longint t;
     int delay;
+    bit eager;
     t = core_edge + 1;
     if (code_credit && t >= core_reset_edge && t < core_quiet_from)
       transfers_in_reset[LINK_CREDIT]++;
@@ -757,8 +796,10 @@
       code_usable = 0;
       for (int i = 0; i < 8; i++)
         code_arrivals[i] = 0;
-      code_valid = 1'b0;
+      code_valid = t == code_stray_edge;
       code_data = random_flit();
+      if (code_valid)
+        code_stray_sent = t;
       if (core_checks_on && core_quiet(t) && code_credit)
         fail($sformatf("code_credit pulse at edge k+%0d of a core reset sampled at edge k", t - core_reset_edge));
       return;
@@ -768,7 +809,31 @@
 
     code_usable += code_arrivals[int'(t % 8)];
     code_arrivals[int'(t % 8)] = 0;
-    if (code_usable > 0 && code_queue.size() > 0 && !code_hold && !chance(code_gap_percent)) begin
+
+    // Break the credit rule on request, by using a credit in the cycle it arrives or by running one flit ahead,
+    // in a cycle with no usable credit while one is still on its way
+    eager = code_eager && code_credit && core_checks_on && !core_quiet(t) && credits_received == flits_sent &&
+            code_queue.size() > 0;
+    if (eager) begin
+      code_usable++;
+      code_eager = 1'b0;
+      code_eager_edge = t;
+    end
+    if (code_extra && code_usable == 0 && credits_received > flits_sent && code_queue.size() > 0 && !code_hold) begin
+      code_usable++;
+      code_extra = 1'b0;
+      code_extra_edge = t;
+    end
+
+    if (t == code_stray_edge) begin
+      code_valid = 1'b1;
+      code_data = random_flit();
+      code_stray_sent = t;
+      if (t >= core_release_edge + 3)
+        flits_sent++;
+      overrun_sample(t);
+    end else if (code_usable > 0 && code_queue.size() > 0 &&
+                 (eager || (!code_hold && !chance(code_gap_percent)))) begin
       code_valid = 1'b1;
       code_data = code_queue.pop_front();
       code_usable--;
@@ -776,6 +841,7 @@
       last_progress_edge = t;
       if (flit_timing_on)
         flit_edges.push_back(t);
+      overrun_sample(t);
     end else begin
       code_valid = 1'b0;
       code_data = random_flit();
@@ -785,13 +851,41 @@
       credits_received++;
       if (longint'(credit_edges.size()) < CREDITS)
         credit_edges.push_back(t);
-      delay = (code_delay == 0) ? random_range(1, 4) : code_delay;
-      code_arrivals[int'((t + longint'(delay)) % 8)]++;
+      if (!eager) begin
+        delay = (code_delay == 0) ? random_range(1, 4) : code_delay;
+        code_arrivals[int'((t + longint'(delay)) % 8)]++;
+      end
       if (credits_received - flits_sent > CREDITS)
         fail($sformatf("sender holds %0d credits", credits_received - flits_sent));
     end
   endtask
 
+  // Count a flit against the credits seen up to the last step, which were launched by edge t-2
+  task automatic overrun_sample(longint t);
+    if (t < core_release_edge + 3)
+      return;
+    overrun_flits++;
+    if (overrun_flits > credits_received) begin
+      if (!sender_breaks_rule)
+        fail($sformatf("the bench's sender broke the credit rule at edge %0d", t));
+      if (overrun_flit_edge < 0)
+        overrun_flit_edge = t;
+
+      // Set at edge t+1
+      overrun_model = 1'b1;
+      overrun_known = 1'b1;
+      overrun_change_ps = now_ps() + core_high_ps + (core_high_ps + core_low_ps);
+    end
+  endtask
+
+  // A clear that met no set in its window leaves the flag at 0, one that did leaves it unknown
+  task automatic overrun_clear(ahb_request r, bit performed);
+    overrun_known = performed && overrun_change_ps + 2 * (core_high_ps + core_low_ps) < r.address_ps;
+    overrun_model = 1'b0;
+    if (r.done_ps > overrun_change_ps)
+      overrun_change_ps = r.done_ps;
+  endtask
+
   // AHB-Lite master and bus monitor
   function automatic bit address_mapped(logic [11:0] address);
     return address <= STATUS_ADDRESS || (address >= SIGN_WINDOW_ADDRESS && address <= 12'hBFC);
@@ -896,6 +990,7 @@
         if (r.address == ROW_COUNT_ADDRESS) row_count_known = 1'b0;
         if (r.address == SIGN_TILE_ADDRESS) sign_tile_known = 1'b0;
         if (r.address == STATUS_ADDRESS || r.address <= ROW_COUNT_ADDRESS) flags_known = 1'b0;
+        if (r.address == STATUS_ADDRESS && r.wdata[10]) overrun_clear(r, 1'b0);
         if (r.address <= ROW_COUNT_ADDRESS) configured_known = 1'b0;
         if (r.address >= SIGN_WINDOW_ADDRESS && !r.address[2]) staging_known = 1'b0;
         if (r.address >= SIGN_WINDOW_ADDRESS && r.address[2]) sign_known[word] = 1'b0;
@@ -919,6 +1014,7 @@
         STATUS_ADDRESS: begin
           if (r.wdata[8]) bad_len_model = 1'b0;
           if (r.wdata[9]) bad_rows_model = 1'b0;
+          if (r.wdata[10]) overrun_clear(r, 1'b1);
         end
         default: begin
           if (!r.address[2]) begin
@@ -956,8 +1052,14 @@
         end
         STATUS_ADDRESS: begin
           model_known = 1'b0;
-          if (r.rdata[31:10] != 0 || r.rdata[7:3] != 0)
+          if (r.rdata[31:11] != 0 || r.rdata[7:3] != 0)
             fail($sformatf("STATUS reads %h, undefined bits set", r.rdata));
+
+          // Only a read whose whole window lies after the last change of the flag
+          if (overrun_known && overrun_change_ps + 2 * (core_high_ps + core_low_ps) < r.address_ps &&
+              r.rdata[10] != overrun_model)
+            fail($sformatf("STATUS.code_overrun reads %b, expected %b by the credit count", r.rdata[10],
+                           overrun_model));
           if (flags_known && r.rdata[9:8] != {bad_rows_model, bad_len_model})
             fail($sformatf("STATUS flags read %b, expected %b", r.rdata[9:8], {bad_rows_model, bad_len_model}));
           if (configured_known && r.rdata[2] != (vec_len_written && row_count_written))
@@ -1420,6 +1522,210 @@
       code_hold = 1'b0;
     endtask
 
+    // Until the step at which core_rst_n rises has run
+    static task wait_core_release();
+      do begin
+        @(negedge core_clk);
+        #1ps;
+      end while (core_reset_request > 0 || core_reset_left > 0 || !core_rst_n);
+    endtask
+
+    // STATUS.code_overrun, which the bench's count must give too where it is known
+    static task read_overrun(bit expected, string what);
+      if (overrun_known && overrun_model != expected)
+        fail($sformatf("%s: the bench's credit count gives %b, the case needs %b", what, overrun_model, expected));
+      read_masked(STATUS_ADDRESS, 32'(expected) << 10, 32'h400, what);
+    endtask
+
+    // Fill the landing FIFO and both code buffers with no vector, so that every credit is used
+    static task overrun_fill();
+      int stalled;
+      code_hold = 1'b0;
+      for (int i = 0; i < 300; i++)
+        code_queue.push_back(random_flit());
+      stalled = 0;
+      while (stalled < 64) begin
+        @(negedge core_clk);
+        if (code_credit)
+          stalled = 0;
+        else
+          stalled++;
+      end
+      if (code_queue.size() == 0)
+        fail("the code buffers took 300 flits without a vector");
+      if (credits_received != flits_sent)
+        fail($sformatf("sender holds %0d credits with the code buffers full", credits_received - flits_sent));
+      code_hold = 1'b1;
+    endtask
+
+    // One flit with no credit behind it, which the bench's count must flag
+    static task stray_flit();
+      longint planned;
+      @(negedge core_clk);
+      #1ps;
+      planned = core_edge + 3;
+      sender_breaks_rule = 1'b1;
+      overrun_flit_edge = -1;
+      code_stray_edge = planned;
+      wait_core(4);
+      if (overrun_flit_edge != planned)
+        fail($sformatf("the stray flit at edge %0d broke no credit rule in the bench's count", planned));
+    endtask
+
+    // Present an access whose address phase falls low to high ps after core edge base
+    static task timed_access(ahb_request r, longint low, longint high, output longint base, output longint planned);
+      longint period;
+      longint phase;
+      period = core_high_ps + core_low_ps;
+      base = -1;
+      planned = -1;
+      for (int tries = 0; tries < 64; tries++) begin
+        @(posedge fabric_clk);
+        #1ps;
+        planned = now_ps() - 1 + FABRIC_PERIOD_PS;
+        phase = (planned - core_edge_ps) % period;
+        if (phase >= low && phase <= high && ahb_address == null && ahb_data == null && ahb_queue.size() == 0) begin
+          base = core_edge + (planned - core_edge_ps) / period;
+          ahb_issue(r);
+          return;
+        end
+      end
+      fail($sformatf("no idle fabric edge came %0d to %0d ps after a core edge", low, high));
+    endtask
+
+    static task timed_done(ahb_request r, longint planned, string what);
+      ahb_wait(r);
+      if (r.response != OKAY)
+        fail($sformatf("%s: %s got %s", what, describe(r), response_name(r)));
+      if (r.address_ps != planned)
+        fail($sformatf("%s: address phase at %0d ps, planned at %0d ps", what, r.address_ps, planned));
+    endtask
+
+    // Calibration point: a STATUS read in the window and a first beat accepted offset edges after the base edge.
+    // busy is -1 when no read could be placed.
+    static task busy_sample(longint low, longint high, int offset, output int busy);
+      vector_job job;
+      ahb_request r;
+      longint base;
+      longint planned;
+      busy = -1;
+      job = new_job(128, 1, 0, PATTERN_RANDOM);
+      job.fresh_signs = 1'b0;
+      choose_signs(job);
+      write_job_signs(job);
+      code_hold = 1'b1;
+      act_start_edge = FOREVER;
+      queue_job(job);
+      configure(job);
+      job.released = 1'b1;
+      wait_fabric(16);
+
+      r = make_request(STATUS_ADDRESS, 1'b0, '0);
+      timed_access(r, low, high, base, planned);
+      if (base < 0) begin
+        act_start_edge = 0;
+        code_hold = 1'b0;
+        drain(core_epoch);
+        return;
+      end
+      act_start_edge = base + longint'(offset);
+      timed_done(r, planned, "crossing calibration");
+      busy = int'(r.rdata[0]);
+      code_hold = 1'b0;
+      drain(core_epoch);
+      if (job.first_edge != act_start_edge)
+        fail($sformatf("crossing calibration: first beat accepted at edge %0d, planned at %0d", job.first_edge,
+                       act_start_edge));
+      act_start_edge = 0;
+    endtask
+
+    // Smallest offset at which the read no longer sees busy, starting from one that must see it
+    static task crossing_point(longint low, longint high, int start, output int offset);
+      int busy;
+      offset = -1;
+      for (int j = start; j < start + 16; j++) begin
+        busy_sample(low, high, j, busy);
+        if (busy < 0)
+          return;
+        if (busy == 0 && j == start) begin
+          fail($sformatf("crossing calibration inconsistent: busy 0 with the first beat at base+%0d, phase %0d-%0d ps",
+                         j, low, high));
+          return;
+        end
+        if (busy == 0) begin
+          offset = j;
+          return;
+        end
+      end
+      fail($sformatf("crossing calibration: busy never reads 0, phase %0d to %0d ps", low, high));
+    endtask
+
+    static int crossing_offset;
+    static longint crossing_low;
+    static longint crossing_high;
+
+    // Find the core cycle of an access from the phase of its address phase. An access presented some ps after
+    // core edge b is performed in the cycle that ends at edge b + offset, and offset steps up by one at a single
+    // phase of the core period. Two candidate windows are measured on both sides, and the one without the step
+    // is used.
+    static task calibrate_crossing(output bit ok);
+      longint period;
+      longint centre [2];
+      int offsets [4];
+      int start;
+      int chosen;
+      ok = 1'b0;
+      period = core_high_ps + core_low_ps;
+      centre[0] = 200;
+      centre[1] = 600;
+      if (centre[1] + 200 > period) begin
+        fail($sformatf("core period of %0d ps is too short for the crossing calibration", period));
+        return;
+      end
+      start = 1;
+      for (int i = 0; i < 4; i++) begin
+        longint middle;
+        middle = centre[i / 2] + (i % 2 == 0 ? -120 : 120);
+        crossing_point(middle - 60, middle + 60, start, offsets[i]);
+        if (offsets[i] < 0)
+          return;
+        start = offsets[i] > 1 ? offsets[i] - 1 : 1;
+      end
+      note($sformatf("crossing: offsets %0d, %0d, %0d and %0d at phases 80, 320, 480 and 720 ps", offsets[0],
+                     offsets[1], offsets[2], offsets[3]));
+      chosen = offsets[0] == offsets[1] ? 0 : 1;
+      if (offsets[3] > offsets[0] + 1 || offsets[2 * chosen] != offsets[2 * chosen + 1]) begin
+        fail("crossing calibration inconsistent: the offset rises by more than one over a core period");
+        return;
+      end
+      crossing_offset = offsets[2 * chosen];
+      crossing_low = centre[chosen] - 60;
+      crossing_high = centre[chosen] + 60;
+
+      // Confirm inside the chosen window, in both orders, so that a latency that alternates between
+      // accesses cannot pass
+      for (int i = 0; i < 4; i++) begin
+        int offset;
+        int busy;
+        offset = crossing_offset - (i == 0 || i == 3 ? 1 : 0);
+        busy_sample(crossing_low, crossing_high, offset, busy);
+        if (busy < 0)
+          return;
+        if (busy != int'(offset < crossing_offset)) begin
+          fail($sformatf("crossing calibration inconsistent in its window: busy %0d with the first beat at base+%0d",
+                         busy, offset));
+          return;
+        end
+      end
+      if (crossing_offset < 3) begin
+        fail($sformatf("crossing offset %0d leaves no time to plan a flit", crossing_offset));
+        return;
+      end
+      note($sformatf("crossing: an access presented %0d to %0d ps after core edge b is performed by edge b+%0d",
+                     crossing_low, crossing_high, crossing_offset));
+      ok = 1'b1;
+    endtask
+
     // Tests
     static task test_workload();
       vector_job job;
@@ -2004,6 +2310,81 @@
       job.pause_at = -1;
       drain(core_epoch);
       status_idle(32'h004, "STATUS when idle");
+      overrun_registers();
+    endtask
+
+    // A STATUS access performed in the cycle that ends at edge e, and a stray flit sampled at edge e + shift
+    static task overrun_timed(bit write, int shift, bit expected, string what);
+      ahb_request r;
+      longint base;
+      longint planned;
+      core_reset_now();
+      wait_resets_done();
+      overrun_fill();
+      read_overrun(1'b0, "code_overrun with every credit used");
+      wait_fabric(16);
+      r = make_request(STATUS_ADDRESS, write, write ? 32'h400 : 32'h0);
+      timed_access(r, crossing_low, crossing_high, base, planned);
+      if (base < 0)
+        return;
+      sender_breaks_rule = 1'b1;
+      overrun_flit_edge = -1;
+      code_stray_edge = base + longint'(crossing_offset + shift);
+      timed_done(r, planned, what);
+      wait_core(4);
+      if (overrun_flit_edge != code_stray_edge)
+        fail($sformatf("%s: the flit at edge %0d was not the first to break the credit rule", what, code_stray_edge));
+      if (!write && r.rdata[10] != expected)
+        fail($sformatf("%s: STATUS reads %h", what, r.rdata));
+      if (write)
+        read_masked(STATUS_ADDRESS, 32'(expected) << 10, 32'h400, what);
+
+      // The outcome is settled now, so the monitor may go on from it
+      overrun_model = expected;
+      overrun_known = 1'b1;
+    endtask
+
+    static task overrun_registers();
+      int response;
+      bit calibrated;
+      note("code_overrun: set by a stray flit with every credit used, cleared by a write of 1");
+      core_reset_now();
+      wait_resets_done();
+      overrun_fill();
+      read_overrun(1'b0, "code_overrun with every credit used");
+      stray_flit();
+      read_overrun(1'b1, "code_overrun after a stray flit");
+      ahb_write(STATUS_ADDRESS, 32'hFFFF_FBFF, response);
+      read_overrun(1'b1, "code_overrun after a write of every other bit");
+      ahb_write(STATUS_ADDRESS, 32'h0000_0400, response);
+      read_overrun(1'b0, "code_overrun after a write of 1");
+      ahb_write(STATUS_ADDRESS, 32'h0000_0400, response);
+      read_overrun(1'b0, "code_overrun after a write of 1 while clear");
+      stray_flit();
+      read_overrun(1'b1, "code_overrun after a second stray flit");
+
+      note("code_overrun kept by a fabric reset alone, cleared by a core reset");
+      fabric_reset_request = FABRIC_RESET_CYCLES;
+      wait_resets_done();
+      read_overrun(1'b1, "code_overrun after a fabric reset alone");
+      core_reset_now();
+      wait_resets_done();
+      read_overrun(1'b0, "code_overrun after a core reset");
+
+      note("crossing latency from STATUS.busy around a first beat");
+      calibrate_crossing(calibrated);
+      if (!calibrated)
+        return;
+
+      note("STATUS accesses in the core cycles around a set");
+      overrun_timed(1'b0, -1, 1'b0, "read performed in the cycle of the set");
+      overrun_timed(1'b0, -2, 1'b1, "read performed one cycle after the set");
+      overrun_timed(1'b1, -1, 1'b1, "clear performed in the cycle of the set");
+      overrun_timed(1'b1, 0, 1'b1, "clear performed one cycle before the set");
+      overrun_timed(1'b1, -2, 1'b0, "clear performed one cycle after the set");
+      core_reset_now();
+      wait_resets_done();
+      read_overrun(1'b0, "code_overrun after the last core reset");
     endtask
 
     // Beats and sign words of pair k that put all its energy on the eight outputs of one lane group.
@@ -2259,6 +2640,89 @@
       res_stop = 1'b0;
       wait_resets_done();
       recovery_traffic();
+      overrun_gated();
+    endtask
+
+    static task overrun_gated();
+      vector_job job;
+      longint flits_before;
+      int stalled;
+      int epoch;
+      full_rate(4);
+
+      note("sender one flit over its credits in mid-vector, until the FIFO and code buffers fill");
+      job = new_job(4096, 12, 0, PATTERN_RANDOM);
+      job.pause_at = 0;
+      job_list.push_back(job);
+      run_job_list(1'b0);
+
+      // Fill the code buffers first, so that credits then come back only as the sweep frees room
+      stalled = 0;
+      while (stalled < 64) begin
+        @(negedge core_clk);
+        stalled = code_credit ? 0 : stalled + 1;
+      end
+      job.pause_at = -1;
+      epoch = core_epoch;
+      while (job.results < 2 && core_epoch == epoch)
+        @(negedge core_clk);
+      read_overrun(1'b0, "code_overrun in mid-vector");
+      results_undefined = 1'b1;
+      sender_breaks_rule = 1'b1;
+      overrun_flit_edge = -1;
+      for (int i = 0; i < 400; i++)
+        code_queue.push_back(random_flit());
+      code_extra = 1'b1;
+      for (int i = 0; i < 2000 && code_extra; i++)
+        @(negedge core_clk);
+      flits_before = flits_sent;
+      wait_core(4);
+      if (code_extra)
+        fail("the sender never waited for a credit on its way in mid-vector");
+      else if (overrun_flit_edge >= 0)
+        fail($sformatf("the flit sent ahead at edge %0d was flagged at once, with credits still owed",
+                       code_extra_edge));
+      read_overrun(1'b0, "code_overrun with the sender one flit ahead and credits still owed");
+      res_stop = 1'b1;
+      stalled = 0;
+      while (stalled < 64) begin
+        @(negedge core_clk);
+        stalled = code_credit ? 0 : stalled + 1;
+      end
+      if (overrun_flit_edge < 0)
+        fail("the sender one flit ahead never broke the credit rule");
+      else
+        note($sformatf("  flit sent ahead at edge %0d, the flit at edge %0d broke the rule, %0d flits later",
+                       code_extra_edge, overrun_flit_edge, flits_sent - flits_before));
+      read_overrun(1'b1, "code_overrun with the FIFO and code buffers full");
+      core_reset_request = CORE_RESET_CYCLES;
+      check_reset_credits();
+      res_stop = 1'b0;
+      wait_resets_done();
+      read_overrun(1'b0, "code_overrun after the core reset");
+
+      // The set lands at edges k+1 to k+3, the last as the core logic enters reset
+      for (int offset = 0; offset < 3; offset++) begin
+        longint reset_edge;
+        note($sformatf("core reset with every credit used and a stray flit at edge k+%0d", offset));
+        overrun_fill();
+        read_overrun(1'b0, "code_overrun with every credit used");
+        @(negedge core_clk);
+        #1ps;
+        reset_edge = core_edge + 2;
+        core_reset_request = CORE_RESET_CYCLES;
+        code_stray_edge = reset_edge + longint'(offset);
+        check_reset_credits();
+        if (core_reset_edge != reset_edge || code_stray_sent != code_stray_edge)
+          fail($sformatf("core reset at edge %0d and stray flit at %0d, planned at %0d and %0d", core_reset_edge,
+                         code_stray_sent, reset_edge, code_stray_edge));
+        wait_resets_done();
+        read_overrun(1'b0, $sformatf("code_overrun after a core reset with a stray flit at edge k+%0d", offset));
+      end
+      code_hold = 1'b0;
+      job_list.push_back(new_job(256, 3, 1, PATTERN_RANDOM));
+      run_job_list(1'b1);
+      read_overrun(1'b0, "code_overrun after recovery");
     endtask
 
     // Core reset in each cycle around a transfer on each link
@@ -2301,6 +2765,117 @@
         job_list.push_back(new_job(4096, 2, 1, PATTERN_RANDOM));
         run_job_list(1'b1);
       end
+      overrun_link_reset();
+    endtask
+
+    // Core reset with a stray flit at edge m + offset, the credits then held. A flit that the FIFO takes
+    // brings back one credit more, so the credit count is checked only for an ignored one.
+    static task reset_with_stray(int offset);
+      core_reset_request = CORE_RESET_CYCLES;
+      wait_core_release();
+      sender_breaks_rule = 1'b1;
+      overrun_flit_edge = -1;
+      code_stray_edge = core_release_edge + longint'(offset);
+      if (offset < 3) begin
+        check_reset_credits();
+      end else begin
+        code_hold = 1'b1;
+        wait_core(40);
+        code_hold = 1'b0;
+      end
+      if (code_stray_sent != code_stray_edge)
+        fail($sformatf("stray flit planned for edge m+%0d was not sent", offset));
+      wait_resets_done();
+    endtask
+
+    static task recover_after_overrun();
+      core_reset_request = CORE_RESET_CYCLES;
+      check_reset_credits();
+      wait_resets_done();
+      read_overrun(1'b0, "code_overrun after the core reset");
+      job_list.push_back(new_job(256, 3, 0, PATTERN_RANDOM));
+      run_job_list(1'b1);
+    endtask
+
+    // Senders that use a credit too early after a core reset and in mid-vector, and the fastest legal one
+    static task overrun_link_reset();
+      vector_job job;
+      full_rate(1);
+
+      note("stray flit at edge m+2 of a core reset is ignored");
+      reset_with_stray(2);
+      read_overrun(1'b0, "code_overrun after a flit at edge m+2");
+      job_list.push_back(new_job(256, 3, 0, PATTERN_RANDOM));
+      run_job_list(1'b1);
+      read_overrun(1'b0, "code_overrun after a vector behind a flit at edge m+2");
+
+      note("stray flit at edge m+3, before any credit could arrive");
+      reset_with_stray(3);
+      if (overrun_flit_edge != core_release_edge + 3)
+        fail("the flit at edge m+3 broke no credit rule in the bench's count");
+      read_overrun(1'b1, "code_overrun after a flit at edge m+3");
+      recover_after_overrun();
+
+      note("first credit after a core reset answered at edge f+1");
+      core_reset_request = CORE_RESET_CYCLES;
+      wait_core_release();
+      code_hold = 1'b0;
+      code_queue.push_back(random_flit());
+      sender_breaks_rule = 1'b1;
+      overrun_flit_edge = -1;
+      code_eager = 1'b1;
+      wait_core(40);
+      if (code_eager || code_eager_edge != credit_edges[0] || overrun_flit_edge != credit_edges[0])
+        fail($sformatf("the first credit, seen at edge %0d, was not answered in its own cycle as a rule break",
+                       credit_edges[0]));
+      wait_resets_done();
+      read_overrun(1'b1, "code_overrun after a flit at edge f+1");
+      recover_after_overrun();
+
+      note("fastest legal sender: each flit two edges after its credit, from the first credit on");
+      job = new_job(1024, 8, 0, PATTERN_RANDOM);
+      job.fresh_signs = 1'b0;
+      choose_signs(job);
+      write_job_signs(job);
+      core_reset_request = CORE_RESET_CYCLES;
+      wait_core_release();
+      code_hold = 1'b0;
+      flit_edges.delete();
+      flit_timing_on = 1'b1;
+      queue_job(job);
+      configure(job);
+      job.released = 1'b1;
+      wait_first_result(job, core_epoch);
+      read_overrun(1'b0, "code_overrun in mid-vector with the fastest legal sender");
+      drain(core_epoch);
+      flit_timing_on = 1'b0;
+      if (flit_edges.size() < CREDITS || credit_edges.size() < CREDITS)
+        fail("the fastest legal sender sent fewer than eight flits after the reset");
+      else
+        for (int i = 0; i < int'(CREDITS); i++)
+          if (flit_edges[i] != credit_edges[i] + 1)
+            fail($sformatf("flit %0d after the reset sampled at edge %0d, its credit seen at %0d", i, flit_edges[i],
+                           credit_edges[i]));
+      read_overrun(1'b0, "code_overrun after the fastest legal sender");
+
+      note("credit answered in the cycle it arrives, in mid-vector with every earlier credit used");
+      job = new_job(4096, 12, 1, PATTERN_RANDOM);
+      job_list.push_back(job);
+      run_job_list(1'b0);
+      wait_first_result(job, core_epoch);
+      read_overrun(1'b0, "code_overrun in mid-vector before the early flit");
+      results_undefined = 1'b1;
+      sender_breaks_rule = 1'b1;
+      overrun_flit_edge = -1;
+      code_eager = 1'b1;
+      for (int i = 0; i < 2000 && code_eager; i++)
+        @(negedge core_clk);
+      wait_core(4);
+      if (code_eager || overrun_flit_edge != code_eager_edge)
+        fail("no credit in mid-vector was answered in its own cycle as a rule break");
+      read_overrun(1'b1, "code_overrun after a flit one edge after its credit");
+      recover_after_overrun();
+      read_overrun(1'b0, "code_overrun after recovery");
     endtask
 
     // Resets in each cycle of an AHB access during a full-rate rotation
@@ -2543,6 +3118,12 @@
       wait_fabric(100);
     endtask
 
+    // A legal sender never sets code_overrun, so every run ends with it clear
+    static task final_overrun_check();
+      wait_resets_done();
+      read_overrun(1'b0, "code_overrun at the end of the run");
+    endtask
+
   endclass
 
   // Setup
@@ -2579,6 +3160,7 @@
     act_junk = 1'b1;
     act_gap_percent = 0;
     act_quiet_until = 0;
+    act_start_edge = 0;
     act_valid = 1'b0;
     act_data = '0;
     next_job_id = 0;
@@ -2591,12 +3173,25 @@
     credits_received = 0;
     flits_sent = 0;
     flit_timing_on = 1'b0;
+    code_stray_edge = -1;
+    code_stray_sent = -1;
+    code_eager = 1'b0;
+    code_eager_edge = -1;
+    code_extra = 1'b0;
+    code_extra_edge = -1;
+    sender_breaks_rule = 1'b0;
+    overrun_flits = 0;
+    overrun_flit_edge = -1;
+    overrun_model = 1'b0;
+    overrun_known = 1'b1;
+    overrun_change_ps = 0;
     code_valid = 1'b0;
     code_data = '0;
     res_ready_percent = 100;
     res_stop = 1'b0;
     res_was_stalled = 1'b0;
     res_stalled_data = '0;
+    results_undefined = 1'b0;
     results_total = 0;
     last_progress_edge = 0;
     rows_owed = 0;
@@ -2719,6 +3314,7 @@
       default: fail({"unknown test ", test_name});
     endcase
     bench_sequences::wait_core(20);
+    bench_sequences::final_overrun_check();
     note($sformatf("%0d results checked; %0d beats, %0d credits and %0d results met the first edges of a core reset",
                    results_total, transfers_in_reset[LINK_ACT], transfers_in_reset[LINK_CREDIT],
                    transfers_in_reset[LINK_RESULT]));
