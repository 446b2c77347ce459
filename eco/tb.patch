--- a/tb/ftr_top_tb.sv
+++ b/tb/ftr_top_tb.sv
@@ -29,6 +29,48 @@
   // Cycles allowed for an MBIST start to cross from tap_tck into the core and stop slope_ready
   localparam int START_GRACE_CYCLES = 16;
 
+  // slope_ready stays low for this many cycles after word 4095 of an overrun burst
+  localparam int OVERRUN_SETTLE_CYCLES = 9;
+
+  // slope_ready low from the cycle after word 4095 when MBIST is pending at that word: the
+  // settling cycles and an MBIST run that begins after them (9 + 5,128)
+  localparam int OVERRUN_MBIST_CYCLES = 5137;
+  localparam int OVERRUN_MBIST_OFFSET = -24;
+
+  // slope_ready low while the core serves a register request in IDLE or SKIP. The run begins
+  // two cycles after the request reaches the core, which the bench cannot see. The request
+  // crosses a two-flop synchronizer after the reg_clk edge that takes reg_req, so the bench
+  // sees the run at the 5th rising clk edge after that edge at the earliest. The port may hold
+  // a request raised just after the previous ack fell for another reg_clk cycle. The latest
+  // start follows from the ack, which crosses back through two reg_clk edges after the request
+  // has reached the core.
+  localparam int SERVE_CYCLES = 3;
+  localparam int SERVE_ARRAY_READ_CYCLES = 6;
+  localparam int SERVE_FIRST_EDGE = 5;
+
+  // Requests swept around word 4095 of an overrun burst and around the slope_last that ends
+  // its skip. An offset counts clk cycles from the word's transfer to the request, which is
+  // the rise of reg_req or the falling tap_tck edge in Update-DR. A register request acts in
+  // the core about 5 cycles after reg_req rises and an MBIST request about 11 cycles after
+  // the update, so each window reaches from requests that act before the word to requests
+  // that act after the 9 settling cycles. The run visits every 4th offset of the first window
+  // and every 5th of the second unless +sweep_step or +sweep_mbist_step says otherwise.
+  localparam int SWEEP_FIRST = -8;
+  localparam int SWEEP_LAST = 12;
+  localparam int MBIST_SWEEP_FIRST = -16;
+  localparam int MBIST_SWEEP_LAST = 4;
+  localparam int SWEEP_TAIL = 48;
+  localparam int SWEEP_SKIPPED = 64;
+  localparam int SWEEP_CLOSE = 9;
+  localparam int SWEEP_HOLD_CYCLES = 24;
+  localparam int SWEEP_ENTRY = 300;
+  localparam logic [31:0] SWEEP_LOW = 32'h5A5A_0F0F;
+
+  localparam int REQUEST_NONE = 0;
+  localparam int REQUEST_HOLD = 1;
+  localparam int REQUEST_WEIGHT = 2;
+  localparam int REQUEST_MBIST = 3;
+
   localparam logic [15:0] ADDR_ID = 16'h0000;
   localparam logic [15:0] ADDR_CONTROL = 16'h0001;
   localparam logic [15:0] ADDR_STATUS = 16'h0002;
@@ -194,6 +236,7 @@
   int burst_first = 0;
   int burst_count = 0;
   bit burst_last = 1'b0;
+  int burst_inner_last = -1;
 
   // Phase stream
   localparam int READY_ALWAYS = 0;
@@ -250,6 +293,17 @@
   logic [63:0] tap_op_out = '0;
   event tap_update_ahead;
 
+  // Overrun bursts and the requests swept around them
+  bit overrun_seen = 1'b0;
+  realtime overrun_ns = 0;
+  int sweep_step = 4;
+  int sweep_mbist_step = 5;
+  bit sweep_settled = 1'b0;
+  bit sweep_refused = 1'b0;
+  logic [31:0] sweep_high = '0;
+  logic [63:0] sweep_value = '0;
+  string sweep_notes = "";
+
   // Bench steps. They are class methods so that the simulator keeps them as functions
   // instead of expanding every call in place.
   class ftr_top_steps;
@@ -472,6 +526,14 @@
       wait (!burst_pending);
     endtask
 
+    // A burst with slope_last on its word inner only, so the words after that one follow it
+    // without a gap
+    static task automatic send_burst_through_last(input int slot, input int first, input int count, input int inner);
+      burst_inner_last = inner;
+      send_burst(slot, first, count, 1'b0);
+      burst_inner_last = -1;
+    endtask
+
     // Holds a word at the port for a number of cycles while slope_ready must stay low
     static task automatic offer_slope(input int cycles);
       @(negedge clk);
@@ -1488,6 +1550,780 @@
         fail($sformatf("MBIST started in the first cycles after rst_n: MBIST_STATUS %05h, expected %05h", status, {1'b1, masks[attempt % 2]}));
     endtask
 
+    // Overrun bursts. The watcher follows a burst from its first word, after the given number
+    // of words that still belong to a skip: words 1 to 4095 must be taken as they are offered,
+    // and slope_ready must stay low in the 9 cycles after word 4095. ready_after is
+    // slope_ready in the cycle after those.
+    static task automatic watch_overrun(input string context_text, input int skipped, output bit ready_after);
+      int taken;
+      int stalls;
+      taken = 0;
+      stalls = 0;
+      overrun_seen = 1'b0;
+      while (taken < POINTS) begin
+        @(posedge clk);
+        if (slope_valid === 1'b1 && slope_ready === 1'b1) begin
+          if (skipped > 0) skipped--;
+          else taken++;
+        end else if (slope_valid === 1'b1 && taken > 0) begin
+          stalls++;
+        end
+      end
+      overrun_ns = $realtime;
+      overrun_seen = 1'b1;
+      if (stalls > 0) fail($sformatf("%s: slope_ready low in %0d cycle(s) between words 1 and 4095", context_text, stalls));
+      for (int k = 1; k <= OVERRUN_SETTLE_CYCLES; k++) begin
+        @(posedge clk);
+        if (slope_ready !== 1'b0) begin
+          fail($sformatf("%s: slope_ready high %0d cycle(s) after word 4095, expected low for %0d cycles",
+                         context_text, k, OVERRUN_SETTLE_CYCLES));
+          break;
+        end
+      end
+      @(posedge clk);
+      ready_after = slope_ready === 1'b1;
+    endtask
+
+    // 4096 words without slope_last, then a number of skipped words, the last of them with
+    // slope_last if closing is set. Nothing may hold slope_ready low after the settling cycles.
+    static task automatic send_overrun(input int skipped, input bit closing, input string context_text);
+      bit ready_after;
+      fork
+        begin
+          watch_overrun(context_text, 0, ready_after);
+          if (!ready_after)
+            fail($sformatf("%s: slope_ready still low %0d cycles after word 4095", context_text, OVERRUN_SETTLE_CYCLES + 1));
+        end
+        send_burst(0, 0, POINTS + skipped, closing);
+      join
+    endtask
+
+    // Finishes a register access, counting the rising clk edges with slope_ready low
+    static task automatic reg_finish_counted(output logic [31:0] read_data, output int low_cycles);
+      int low;
+      logic [31:0] data;
+      low = 0;
+      fork
+        reg_finish(data);
+        while (reg_pending) begin
+          @(posedge clk);
+          if (slope_ready !== 1'b1) low++;
+        end
+      join
+      read_data = data;
+      low_cycles = low;
+    endtask
+
+    // Finishes a register access and finds the clk edges with slope_ready low, counted from
+    // the reg_clk edge that takes reg_req
+    static task automatic reg_finish_timed(output logic [31:0] read_data, output int low_cycles, output int runs, output int first_low,
+                                           output realtime first_low_ns);
+      int low;
+      int edges;
+      int starts;
+      int first;
+      bit was_low;
+      logic [31:0] data;
+      low = 0;
+      edges = 0;
+      starts = 0;
+      first = 0;
+      first_low_ns = 0;
+      was_low = 1'b0;
+      fork
+        reg_finish(data);
+        begin
+          @(posedge reg_clk);
+          while (reg_pending) begin
+            @(posedge clk);
+            edges++;
+            if (slope_ready !== 1'b1) begin
+              low++;
+              if (!was_low) starts++;
+              if (first == 0) begin
+                first = edges;
+                first_low_ns = $realtime;
+              end
+            end
+            was_low = slope_ready !== 1'b1;
+          end
+        end
+      join
+      read_data = data;
+      low_cycles = low;
+      runs = starts;
+      first_low = first;
+    endtask
+
+    static function automatic bit array_address(input logic [15:0] address);
+      return (address >= ADDR_WEIGHT && address < ADDR_WEIGHT + 2 * ENTRIES) || (address >= ADDR_MASK && address < ADDR_MASK + MASK_WORDS);
+    endfunction
+
+    // A register access while the block skips: performed, with slope_ready low for a fixed
+    // number of cycles while it is served
+    static task automatic skip_access(input bit write, input logic [15:0] address, input logic [31:0] data, output logic [31:0] read_data);
+      int low_cycles;
+      int runs;
+      int first_low;
+      int expected;
+      realtime first_low_ns;
+      realtime latest_ns;
+      string access;
+      if (write) access = "write";
+      else access = "read";
+      reg_start(write, address, data);
+      reg_finish_timed(read_data, low_cycles, runs, first_low, first_low_ns);
+      latest_ns = reg_ack_ns - 1.5 * REG_PERIOD_NS + 3.0 * clk_period_ns;
+      if (low_cycles == 0)
+        fail($sformatf("%s of %s while the block skips: slope_ready stayed high while it was served", access, reg_name(address)));
+      expected = (!write && array_address(address)) ? SERVE_ARRAY_READ_CYCLES : SERVE_CYCLES;
+      $display("%0.0f ns: %s of %s while the block skips: slope_ready low %0d cycle(s) in %0d run(s) from clk edge %0d, %0.1f ns before the latest start",
+               $realtime, access, reg_name(address), low_cycles, runs, first_low, latest_ns - first_low_ns);
+      if (runs != 1 || low_cycles != expected)
+        fail($sformatf("E5, %s of %s while the block skips: slope_ready low in %0d cycle(s) in %0d run(s), expected one run of %0d",
+                       access, reg_name(address), low_cycles, runs, expected));
+      else if (first_low < SERVE_FIRST_EDGE)
+        fail($sformatf("E5, %s of %s while the block skips: slope_ready first low at clk edge %0d after the reg_clk edge that took reg_req, expected %0d or later",
+                       access, reg_name(address), first_low, SERVE_FIRST_EDGE));
+      else if (first_low_ns > latest_ns)
+        fail($sformatf("E5, %s of %s while the block skips: slope_ready first low %0.1f ns after the latest start the ack at %0.1f ns allows",
+                       access, reg_name(address), first_low_ns - latest_ns, reg_ack_ns));
+    endtask
+
+    // CONTROL.hold written 1 while the block skips. The skipped words wait, and after hold is
+    // cleared the skip runs on to slope_last. The next overrun checks that word 0 followed it.
+    static task automatic check_hold_in_skip();
+      int transfers;
+      transfers = slope_transfers;
+      fork
+        send_overrun(400, 1'b1, "overrun before a hold");
+        begin
+          while (slope_transfers < transfers + POINTS + 40) @(negedge clk);
+          set_control(1, 1'b1);
+          slope_blocked = 1'b1;
+          slope_blocked_reason = "with CONTROL.hold written 1 while the block skips";
+          wait_cycles(300);
+          if (slope_valid !== 1'b1) fail("bench: no skipped word waited during the hold");
+          status_expect(6'h1F, 6'h14, "CONTROL.hold written 1 while the block skips");
+          release_hold(1);
+        end
+      join
+      status_expect(6'h1F, 6'h04, "after the skip that a hold interrupted");
+      clear_status();
+    endtask
+
+    // Weight and mask writes and reads while the block skips and the words keep coming
+    static task automatic check_access_in_skip();
+      logic [63:0] weight;
+      logic [15:0] mask_word;
+      logic [31:0] data;
+      int transfers;
+      weight = {32'($urandom), 32'($urandom)};
+      mask_word = 16'($urandom);
+      transfers = slope_transfers;
+      fork
+        send_overrun(1200, 1'b1, "overrun before weight and mask accesses");
+        begin
+          while (slope_transfers < transfers + POINTS + 20) @(negedge clk);
+          clear_status();
+          skip_access(1'b1, ADDR_WEIGHT + 16'(2 * 700), weight[31:0], data);
+          skip_access(1'b1, ADDR_WEIGHT + 16'(2 * 700 + 1), weight[63:32], data);
+          skip_access(1'b0, ADDR_WEIGHT + 16'(2 * 700), '0, data);
+          if (data !== weight[31:0]) fail($sformatf("WEIGHT_LO(700) read while the block skips gave %h, expected %h", data, weight[31:0]));
+          skip_access(1'b0, ADDR_WEIGHT + 16'(2 * 700 + 1), '0, data);
+          if (data !== weight[63:32]) fail($sformatf("WEIGHT_HI(700) read while the block skips gave %h, expected %h", data, weight[63:32]));
+          skip_access(1'b1, ADDR_MASK + 16'd37, {16'd0, mask_word}, data);
+          skip_access(1'b0, ADDR_MASK + 16'd37, '0, data);
+          if (data !== {16'd0, mask_word}) fail($sformatf("MASK(37) read while the block skips gave %h, expected %h", data, mask_word));
+          skip_access(1'b0, ADDR_ID, '0, data);
+          if (data !== ID_VALUE) fail($sformatf("ID read while the block skips gave %h, expected %h", data, ID_VALUE));
+          skip_access(1'b1, ADDR_CONTROL, 32'h0000_0001, data);
+          skip_access(1'b0, ADDR_CONTROL, '0, data);
+          if (data[3:0] !== 4'h1) fail($sformatf("CONTROL read while the block skips gave %h, expected 1", data));
+          status_expect(6'h07, 6'h00, "weight and mask accesses while the block skips");
+          if (!burst_pending) fail("bench: the skipped words ran out before the accesses ended");
+        end
+      join
+      status_expect(6'h1F, 6'h00, "after weight and mask accesses while the block skips");
+    endtask
+
+    // rst_n while the block skips. The rest of the burst then counts from point 0, so the
+    // 4096th word after the reset must end an overrun.
+    static task automatic check_reset_in_skip();
+      bit ready_after;
+      int transfers;
+      int remaining;
+      transfers = slope_transfers;
+      fork
+        begin
+          watch_overrun("overrun before a core reset", 0, ready_after);
+          if (!ready_after) fail("overrun before a core reset: slope_ready still low after the settling cycles");
+        end
+        begin
+          send_burst(0, 0, POINTS + 300, 1'b0);
+          send_burst(0, 0, POINTS - remaining + 40, 1'b1);
+        end
+        begin
+          while (slope_transfers < transfers + POINTS + 50) @(negedge clk);
+          #(clk_period_ns * 0.11);
+          rst_n = 1'b0;
+          wait_cycles(30);
+          #(clk_period_ns * 0.29);
+          rst_n = 1'b1;
+          remaining = POINTS + 300 - (slope_transfers - transfers);
+          fork
+            watch_overrun("overrun counted from the first word after rst_n in a skip", 0, ready_after);
+            begin
+              while (after_core_reset) @(negedge clk);
+              if (first_edge_after_reset > SLOPE_READY_EDGES)
+                fail($sformatf("the first slope word after rst_n in a skip was taken at rising edge %0d after release, expected by edge %0d",
+                               first_edge_after_reset, SLOPE_READY_EDGES));
+              reg_expect(ADDR_CONTROL, 32'h0000_000F, 32'h0000_0004, "after rst_n while the block skips");
+              reg_expect(ADDR_FRAME_COUNT, 32'hFFFF_FFFF, 32'd0, "after rst_n while the block skips");
+            end
+          join
+        end
+      join
+      status_expect(6'h1F, 6'h04, "after the overrun that followed rst_n in a skip");
+      clear_status();
+      set_control(1, 1'b0);
+    endtask
+
+    // MBIST requested so that it reaches the core a few words before word 4095, while the
+    // centroider sends on. The run begins after the settling cycles. Hold is cleared during the
+    // run, so slope_ready must rise exactly OVERRUN_MBIST_CYCLES after word 4095, and the skip
+    // then runs on to slope_last. The register port stays quiet from the hold write to the end
+    // of the run, because a request served as the run ends would lengthen the low time.
+    static task automatic check_mbist_pending_at_overrun();
+      realtime request_ns;
+      logic [19:0] status;
+      bit ready_after;
+      int low_cycles;
+      int ignored;
+      string context_text;
+
+      context_text = $sformatf("E1, overrun with MBIST_START %0d cycle(s) from word 4095", OVERRUN_MBIST_OFFSET);
+      tap_load_ir(IR_MBIST_START);
+      fork
+        begin
+          watch_overrun(context_text, 0, ready_after);
+          low_cycles = OVERRUN_SETTLE_CYCLES;
+          if (!ready_after) begin
+            low_cycles++;
+            forever begin
+              @(posedge clk);
+              if (slope_ready === 1'b1) break;
+              low_cycles++;
+              if (low_cycles > 2 * OVERRUN_MBIST_CYCLES) abort($sformatf("%s: slope_ready still low %0d cycles after word 4095", context_text, low_cycles));
+            end
+          end
+          $display("%0.0f ns: MBIST pending at word 4095 held slope_ready low for %0d cycles", $realtime, low_cycles);
+          if (low_cycles != OVERRUN_MBIST_CYCLES)
+            fail($sformatf("%s: slope_ready low for %0d cycles from the cycle after word 4095, expected %0d",
+                           context_text, low_cycles, OVERRUN_MBIST_CYCLES));
+        end
+        begin
+          send_burst(0, 0, POINTS - SWEEP_TAIL, 1'b0);
+          plan_request(REQUEST_MBIST, request_ns);
+          fork
+            begin
+              raise_request(REQUEST_MBIST, request_ns, ignored);
+              wait (overrun_seen);
+              wait_cycles(2 * START_GRACE_CYCLES);
+              status_expect(6'h1F, 6'h1C, $sformatf("%s, run begun", context_text));
+              set_control(1, 1'b0);
+            end
+            begin
+              wait_for_schedule(request_ns, OVERRUN_MBIST_OFFSET, SWEEP_TAIL - 1);
+              send_burst(0, POINTS - SWEEP_TAIL, SWEEP_TAIL + SWEEP_SKIPPED, 1'b1);
+            end
+          join
+        end
+      join
+
+      read_mbist_status(status);
+      if (status !== {1'b1, 19'h0}) fail($sformatf("%s: MBIST_STATUS %05h, expected %05h", context_text, status, {1'b1, 19'h0}));
+      status_expect(6'h1F, 6'h04, $sformatf("%s, after the skip", context_text));
+      clear_status();
+      foreach (loaded_weights[e]) loaded_weights[e] = '0;
+      foreach (loaded_mask[j]) loaded_mask[j] = '0;
+    endtask
+
+    // STATUS.dropped cleared while a hold stalls the skip. The slope_last that ends the skip
+    // must not set it again, and the good frame that follows checks that it was point 0.
+    static task automatic check_dropped_cleared_in_skip();
+      int transfers;
+      transfers = slope_transfers;
+      fork
+        send_overrun(400, 1'b1, "E3, overrun before STATUS.dropped is cleared in a held skip");
+        begin
+          while (slope_transfers < transfers + POINTS + 40) @(negedge clk);
+          set_control(1, 1'b1);
+          slope_blocked = 1'b1;
+          slope_blocked_reason = "with CONTROL.hold written 1 before STATUS.dropped is cleared in the skip";
+          wait_cycles(50);
+          status_expect(6'h1F, 6'h14, "E3, held skip");
+          clear_status();
+          status_expect(6'h1F, 6'h10, "E3, held skip with STATUS.dropped cleared");
+          if (slope_valid !== 1'b1) fail("bench: no skipped word waited while STATUS.dropped was cleared");
+          release_hold(1);
+        end
+      join
+      status_expect(6'h1F, 6'h00, "E3, after the slope_last that ends a skip in which STATUS.dropped was cleared");
+    endtask
+
+    // MBIST requested while the block skips and the centroider has stopped. The run must start
+    // as from idle and pass. The centroider then resumes, and its words wait through the run
+    // and the reload until hold is cleared.
+    static task automatic check_mbist_in_skip();
+      logic [63:0] ignored;
+      logic [31:0] data;
+      logic [19:0] status;
+      int waited;
+      int edges;
+      int transfers;
+      int polls;
+
+      send_overrun(30, 1'b0, "overrun before an MBIST request");
+      tap_load_ir(IR_MBIST_START);
+      if (slope_ready !== 1'b1) fail("slope_ready low while the block skips with nothing pending");
+      fork
+        tap_dr(19, 64'd0, ignored);
+        begin
+          @(tap_update_ahead);
+          waited = 0;
+          do begin
+            @(posedge clk);
+            waited++;
+            if (waited > 2 * START_GRACE_CYCLES) abort("slope_ready did not fall after an MBIST_START update while the block skips");
+          end while (slope_ready === 1'b1);
+        end
+        begin
+          @(tap_update_ahead);
+          @(posedge tap_tck);
+          @(posedge tap_tck);
+          edges = 0;
+          do begin
+            @(posedge clk);
+            edges++;
+          end while (slope_ready === 1'b1 && edges <= START_GRACE_CYCLES);
+          $display("%0.0f ns: MBIST requested while the block skips: slope_ready low at clk edge %0d after the tap_tck edge that leaves Update-DR",
+                   $realtime, edges);
+          if (edges > START_GRACE_CYCLES)
+            fail($sformatf("E1, MBIST_START while the block skips: slope_ready still high %0d clk cycles after the rising tap_tck edge that leaves Update-DR",
+                           START_GRACE_CYCLES));
+        end
+      join
+      $display("%0.0f ns: MBIST requested while the block skips stopped slope_ready %0d cycles after the update", $realtime,
+               waited - int'(TCK_PERIOD_NS / clk_period_ns));
+      slope_blocked = 1'b1;
+      slope_blocked_reason = "with MBIST started while the block skips";
+
+      // A full reload under hold takes about 80,000 cycles, longer than the sender's usual limit
+      slope_wait_limit = 4 * slope_wait_limit;
+      transfers = slope_transfers;
+      fork
+        send_burst(0, 0, 50, 1'b1);
+        begin
+          reg_read(ADDR_STATUS, data);
+          if (!data[STATUS_MBIST]) fail($sformatf("MBIST requested while the block skips: STATUS %h shows no run", data));
+          polls = 0;
+          while (data[STATUS_MBIST]) begin
+            wait_cycles(500);
+            reg_read(ADDR_STATUS, data);
+            polls++;
+            if (polls > 40) abort("MBIST requested while the block skips: still running after 20,000 cycles");
+          end
+          read_mbist_status(status);
+          if (status !== {1'b1, 19'h0}) fail($sformatf("MBIST run started while the block skips: MBIST_STATUS %05h, expected %05h", status, {1'b1, 19'h0}));
+          reg_expect(ADDR_CONTROL, 32'h0000_0008, 32'h0000_0008, "after an MBIST run started while the block skips");
+          status_expect(6'h1F, 6'h14, "after an MBIST run started while the block skips");
+          if (slope_transfers != transfers) fail("skipped words were taken during an MBIST run or the hold after it");
+
+          foreach (loaded_weights[e]) loaded_weights[e] = '0;
+          foreach (loaded_mask[j]) loaded_mask[j] = '0;
+          loaded_valid = 1'b1;
+          load_set(0);
+          status_expect(6'h1F, 6'h14, "after reloading weights and mask while the block skips");
+          release_hold(1);
+        end
+      join
+      slope_wait_limit = slope_wait_limit / 4;
+      status_expect(6'h1F, 6'h04, "after the skip that MBIST interrupted");
+      clear_status();
+    endtask
+
+    // The plain overrun: the centroider stops after word 4095, a lone word with slope_last is
+    // skipped, and the next word is point 0 of a good frame. CONTROL.hold is set during that
+    // frame's burst and takes effect only after its readout.
+    static task automatic check_overrun_frame();
+      logic [31:0] count_before;
+      bit ready_after;
+      int transfers;
+      int high_cycles;
+
+      reg_read(ADDR_FRAME_COUNT, count_before);
+      fork
+        watch_overrun("overrun with the centroider stopping after word 4095", 0, ready_after);
+        send_burst(0, 0, POINTS, 1'b0);
+      join
+      high_cycles = ready_after;
+      repeat (20) begin
+        @(posedge clk);
+        if (slope_ready === 1'b1) high_cycles++;
+      end
+      if (high_cycles != 21)
+        fail($sformatf("overrun with the centroider stopping: slope_ready high in %0d of the 21 cycles after the settling cycles, expected all",
+                       high_cycles));
+      status_expect(6'h1F, 6'h04, "after 4096 words without slope_last");
+      reg_expect(ADDR_FRAME_COUNT, 32'hFFFF_FFFF, count_before, "after 4096 words without slope_last");
+      clear_status();
+
+      send_burst(0, 0, 1, 1'b1);
+      status_expect(6'h1F, 6'h00, "after a skipped word with slope_last");
+      check_dropped_cleared_in_skip();
+
+      transfers = slope_transfers;
+      fork
+        run_frame(0, 6'h30);
+        begin
+          while (slope_transfers < transfers + 3000) @(negedge clk);
+          set_control(1, 1'b1);
+        end
+      join
+      slope_blocked = 1'b1;
+      slope_blocked_reason = "after a good frame with CONTROL.hold set during its burst";
+      offer_slope(100);
+      release_hold(1);
+      status_expect(6'h3F, 6'h20, "hold cleared after the good frame");
+    endtask
+
+    // Point 0 of a frame taken in the cycle after the slope_last that ends a skip. MASK(1) bit 0
+    // is set while MASK(0) bit 0 stays clear, so a point count that still holds a skip value
+    // there masks point 0 with the wrong word. Point 16 is sent as 0, which keeps the case's
+    // phase map valid for one iteration, because iteration 1 transforms M s only.
+    static task automatic check_point_zero_after_skip();
+      bit ready_after;
+      int limit;
+      string context_text;
+
+      if (case_iterations[0] != 1 || case_mask[0][0][0] !== 1'b0 || case_mask[0][1][0] !== 1'b0 || case_slopes[0][0] == 32'd0)
+        abort($sformatf("bench: case %s needs one iteration, points 0 and 16 outside the pupil and a slope at point 0", case_name[0]));
+
+      // case data with point 16 inside the pupil
+      case_iterations[1] = 1;
+      foreach (case_weights[0][e]) case_weights[1][e] = case_weights[0][e];
+      foreach (case_mask[0][j]) case_mask[1][j] = case_mask[0][j];
+      foreach (case_slopes[0][n]) case_slopes[1][n] = case_slopes[0][n];
+      foreach (case_phase[0][n]) case_phase[1][n] = case_phase[0][n];
+      case_mask[1][1][0] = 1'b1;
+      case_slopes[1][16] = 32'd0;
+      case_name[1] = $sformatf("%s with point 16 in the pupil at slope 0", case_name[0]);
+
+      set_control(1, 1'b1);
+      slope_blocked = 1'b1;
+      slope_blocked_reason = "with CONTROL.hold written 1 to change MASK(1)";
+      status_expect(6'h1F, 6'h10, "CONTROL.hold written 1 to change MASK(1)");
+      load_set(1);
+      status_expect(6'h1F, 6'h10, "after writing MASK(1) under hold");
+      release_hold(1);
+
+      // An overrun, 16 skipped words and the frame in one burst, so that point 0 follows the
+      // slope_last that ends the skip without a gap.
+      context_text = "overrun whose skip is followed at once by point 0";
+      arm_phase(1);
+      fork
+        begin
+          watch_overrun(context_text, 0, ready_after);
+          if (!ready_after) fail($sformatf("%s: slope_ready still low %0d cycles after word 4095", context_text, OVERRUN_SETTLE_CYCLES + 1));
+          do @(posedge clk); while (slope_valid !== 1'b1 || slope_ready !== 1'b1 || slope_last !== 1'b1);
+          @(posedge clk);
+          if (slope_valid !== 1'b1 || slope_ready !== 1'b1) fail($sformatf("%s: point 0 not taken in the cycle after the slope_last that ends the skip", context_text));
+        end
+        begin
+          burst_inner_last = POINTS + 15;
+          send_burst(1, POINTS - 16, 2 * POINTS + 16, 1'b1);
+          burst_inner_last = -1;
+        end
+      join
+      limit = case_iterations[1] * 40000 + 30000;
+      wait_phase_done(limit);
+      $display("%0.0f ns: case %s, point 0 right after a skip: %0d phase point(s) wrong", $realtime, case_name[1], phase_mismatches);
+      status_expect(6'h3F, 6'h24, $sformatf("case %s after its readout", case_name[1]));
+      clear_status();
+
+      // case mask back
+      set_control(1, 1'b1);
+      slope_blocked = 1'b1;
+      slope_blocked_reason = "with CONTROL.hold written 1 to restore MASK(1)";
+      load_set(0);
+      status_expect(6'h1F, 6'h10, "after restoring MASK(1) under hold");
+      release_hold(1);
+    endtask
+
+    // Sweep of requests around the two words that bound a skip
+    static function automatic string request_name(input int kind);
+      case (kind)
+        REQUEST_HOLD: return "CONTROL.hold = 1";
+        REQUEST_WEIGHT: return "WEIGHT_HI write";
+        REQUEST_MBIST: return "MBIST_START";
+        default: return "no request";
+      endcase
+    endfunction
+
+    // A time at which a request can be raised, far enough ahead for a timed burst. For MBIST,
+    // the DR scan must start at once, at the falling tap_tck edge this returns on.
+    static task automatic plan_request(input int kind, output realtime request_ns);
+      if (kind == REQUEST_MBIST) begin
+        @(negedge tap_tck);
+        request_ns = $realtime + 24 * TCK_PERIOD_NS;
+      end else begin
+        @(negedge reg_clk);
+        request_ns = $realtime + 16 * REG_PERIOD_NS;
+      end
+    endtask
+
+    // Waits for the falling clk edge from which a burst without gaps transfers its word index
+    // offset cycles before request_ns
+    static task automatic wait_for_schedule(input realtime request_ns, input int offset, input int index);
+      realtime start_ns;
+      @(negedge clk);
+      start_ns = request_ns - (offset + index + 1.5) * clk_period_ns;
+      if (start_ns < $realtime - clk_period_ns / 2.0) abort("bench: a timed burst cannot start early enough");
+      while ($realtime < start_ns - clk_period_ns / 2.0) @(negedge clk);
+    endtask
+
+    // Raises the request at request_ns and waits until it has been served
+    static task automatic raise_request(input int kind, input realtime request_ns, output int low_cycles);
+      logic [63:0] ignored;
+      logic [31:0] data;
+      low_cycles = 0;
+      if (kind == REQUEST_MBIST) begin
+        fork
+          tap_dr(19, 64'd0, ignored);
+          begin
+            @(tap_update_ahead);
+            if ($realtime + TCK_PERIOD_NS - request_ns > 0.01 || request_ns - $realtime - TCK_PERIOD_NS > 0.01)
+              abort("bench: MBIST_START update off its planned time");
+          end
+        join
+      end else begin
+        #(request_ns - $realtime - REG_PERIOD_NS / 2.0);
+        if (kind == REQUEST_HOLD) reg_start(1'b1, ADDR_CONTROL, 32'h0000_0009);
+        else reg_start(1'b1, ADDR_WEIGHT + 16'(2 * SWEEP_ENTRY + 1), sweep_high);
+        if ($realtime - request_ns > 0.01 || request_ns - $realtime > 0.01) abort("bench: register request off its planned time");
+        reg_finish_counted(data, low_cycles);
+      end
+    endtask
+
+    // Hold is in effect once its write is acknowledged. Near the slope_last that ends a skip,
+    // the next burst may have started a frame first, which then runs on.
+    static task automatic settle_hold(input string context_text, input bit frame_may_run);
+      logic [31:0] data;
+      reg_read(ADDR_STATUS, data);
+      if (!data[4]) fail($sformatf("%s: STATUS.hold 0 after the write", context_text));
+      if (data[0]) begin
+        if (!frame_may_run) fail($sformatf("%s: STATUS.busy 1 after the write", context_text));
+        sweep_notes = {sweep_notes, " hold after word 0,"};
+      end else begin
+        sweep_notes = {sweep_notes, " hold held the words,"};
+        slope_blocked = 1'b1;
+        slope_blocked_reason = $sformatf("with %s", context_text);
+        wait_cycles(SWEEP_HOLD_CYCLES);
+      end
+      release_hold(1);
+    endtask
+
+    // A WEIGHT_HI write may be refused only if a frame was in progress when it was decided
+    static task automatic settle_weight(input string context_text, input bit refusal_allowed, input int low_cycles);
+      logic [31:0] data;
+      reg_read(ADDR_STATUS, data);
+      if (data[STATUS_REFUSED]) begin
+        if (!refusal_allowed) fail($sformatf("%s: refused while no frame was in progress", context_text));
+        sweep_refused = 1'b1;
+        sweep_notes = {sweep_notes, " write refused,"};
+      end else begin
+        sweep_notes = {sweep_notes, $sformatf(" write performed with slope_ready low %0d cycles,", low_cycles)};
+        if (low_cycles == 0) fail($sformatf("%s: performed with slope_ready high throughout", context_text));
+        sweep_value = {sweep_high, SWEEP_LOW};
+      end
+    endtask
+
+    // Waits for an MBIST run of the sweep to end, checks that it passed and clears its hold
+    static task automatic finish_sweep_mbist(input string context_text);
+      logic [31:0] data;
+      logic [19:0] status;
+      int polls;
+      wait_cycles(MBIST_RUN_CYCLES / 2);
+      polls = 0;
+      do begin
+        wait_cycles(256);
+        reg_read(ADDR_STATUS, data);
+        polls++;
+        if (polls > 100) abort($sformatf("%s: no MBIST run ended (STATUS %h)", context_text, data));
+      end while (data[STATUS_MBIST] || !data[4]);
+      read_mbist_status(status);
+      if (status !== {1'b1, 19'h0}) fail($sformatf("%s: MBIST_STATUS %05h, expected %05h", context_text, status, {1'b1, 19'h0}));
+      tap_load_ir(IR_MBIST_START);
+      release_hold(1);
+    endtask
+
+    // An MBIST request near the slope_last that ends a skip. If the next burst's first word
+    // was taken first, the run waits for that frame, which ends at its word 4095.
+    static task automatic settle_close_mbist(input string context_text);
+      wait_cycles(START_GRACE_CYCLES);
+      if (!slope_discarding && slope_index > 0) begin
+        sweep_notes = {sweep_notes, " run after the next frame,"};
+        wait (slope_discarding);
+        wait_cycles(OVERRUN_SETTLE_CYCLES);
+      end
+      slope_blocked = 1'b1;
+      slope_blocked_reason = $sformatf("with %s", context_text);
+      finish_sweep_mbist(context_text);
+    endtask
+
+    // An MBIST request near word 4095: pending until the frame ends there, or started in the skip
+    static task automatic settle_overrun_mbist(input string context_text);
+      wait_cycles(START_GRACE_CYCLES);
+      wait (overrun_seen);
+      while ($realtime < overrun_ns + (OVERRUN_SETTLE_CYCLES - 0.5) * clk_period_ns - 0.01) @(negedge clk);
+      slope_blocked = 1'b1;
+      slope_blocked_reason = $sformatf("with %s", context_text);
+      finish_sweep_mbist(context_text);
+    endtask
+
+    // The overrun burst of a sweep step, after the SWEEP_CLOSE words that end the open skip.
+    // The first part runs at once. The last SWEEP_TAIL words up to word 4095 follow on a
+    // schedule that puts word 4095 offset cycles before the request, and SWEEP_SKIPPED skipped
+    // words come after them.
+    static task automatic sweep_overrun(input int kind, input int offset, input bit check_load);
+      realtime request_ns;
+      real measured;
+      bit ready_after;
+      int low_cycles;
+      string context_text;
+      context_text = $sformatf("%s %0d cycle(s) from word 4095", request_name(kind), offset);
+      fork
+        watch_overrun($sformatf("overrun with %s", context_text), SWEEP_CLOSE, ready_after);
+        begin
+          send_burst_through_last(0, 0, SWEEP_CLOSE + POINTS - SWEEP_TAIL, SWEEP_CLOSE - 1);
+          if (check_load) begin
+            wait (sweep_settled);
+            status_expect(6'h05, 6'h01, $sformatf("overrun burst before %s", context_text));
+          end
+          if (kind == REQUEST_NONE) begin
+            send_burst(0, POINTS - SWEEP_TAIL, SWEEP_TAIL + SWEEP_SKIPPED, 1'b0);
+          end else begin
+            plan_request(kind, request_ns);
+            fork
+              begin
+                raise_request(kind, request_ns, low_cycles);
+                wait (overrun_seen);
+                measured = (request_ns - overrun_ns) / clk_period_ns;
+                if (measured < offset - 0.51 || measured > offset + 0.51)
+                  abort($sformatf("bench: %s came %0.2f cycles from word 4095", context_text, measured));
+                case (kind)
+                  REQUEST_HOLD: settle_hold(context_text, 1'b0);
+                  REQUEST_WEIGHT: settle_weight(context_text, measured <= 0.0, low_cycles);
+                  default: begin
+                    settle_overrun_mbist(context_text);
+                    sweep_notes = {sweep_notes, ready_after ? " run started in the skip," : " run pending at the end of the settling cycles,"};
+                  end
+                endcase
+              end
+              begin
+                wait_for_schedule(request_ns, offset, SWEEP_TAIL - 1);
+                send_burst(0, POINTS - SWEEP_TAIL, SWEEP_TAIL + SWEEP_SKIPPED, 1'b0);
+              end
+            join
+          end
+        end
+      join
+    endtask
+
+    // One step: a request of close_kind near the slope_last that ends the open skip, then an
+    // overrun burst, whose exact 9 settling cycles after its own word 4095 show that the word
+    // after that slope_last was point 0, with a request of overrun_kind near its word 4095.
+    static task automatic sweep_step_run(input int close_kind, input int overrun_kind, input int offset);
+      realtime request_ns;
+      int low_cycles;
+      string context_text;
+      context_text = $sformatf("%s %0d cycle(s) from the slope_last that ends a skip", request_name(close_kind), offset);
+      sweep_settled = 1'b0;
+      sweep_refused = 1'b0;
+      sweep_notes = "";
+      if (close_kind != REQUEST_NONE) plan_request(close_kind, request_ns);
+      fork
+        begin
+          if (close_kind != REQUEST_NONE) begin
+            raise_request(close_kind, request_ns, low_cycles);
+            case (close_kind)
+              REQUEST_HOLD: settle_hold(context_text, 1'b1);
+              REQUEST_WEIGHT: settle_weight(context_text, !slope_discarding && slope_index > 0, low_cycles);
+              default: settle_close_mbist(context_text);
+            endcase
+          end
+          sweep_settled = 1'b1;
+        end
+        begin
+          if (close_kind != REQUEST_NONE) wait_for_schedule(request_ns, offset, SWEEP_CLOSE - 1);
+          sweep_overrun(overrun_kind, offset, close_kind != REQUEST_MBIST);
+        end
+      join
+      status_expect(6'h1F, {4'b0001, sweep_refused, 1'b0}, $sformatf("after the sweep step with %s and %s %0d cycle(s) from word 4095",
+                                                                  context_text, request_name(overrun_kind), offset));
+      if (close_kind == REQUEST_WEIGHT || overrun_kind == REQUEST_WEIGHT)
+        check_weight(SWEEP_ENTRY, sweep_value, $sformatf("after the sweep step at offset %0d", offset));
+      clear_status();
+      $display("%0.0f ns: offset %0d, %s near slope_last and %s near word 4095:%s", $realtime, offset, request_name(close_kind),
+               request_name(overrun_kind), sweep_notes.len() > 0 ? sweep_notes.substr(0, sweep_notes.len() - 2) : " nothing to note");
+    endtask
+
+    // Holds and WEIGHT_HI writes first, then MBIST requests, which clear the weights
+    static task automatic sweep_requests();
+      int steps;
+      steps = 0;
+      sweep_high = $urandom;
+      sweep_value = {sweep_high, SWEEP_LOW};
+      write_weight(SWEEP_ENTRY, sweep_value);
+      tap_load_ir(IR_MBIST_START);
+      send_overrun(SWEEP_SKIPPED, 1'b0, "overrun that opens the sweep");
+      status_expect(6'h1F, 6'h04, "overrun that opens the sweep");
+      clear_status();
+      for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset += sweep_step) begin
+        sweep_high = $urandom;
+        sweep_step_run(REQUEST_HOLD, REQUEST_WEIGHT, offset);
+        sweep_high = $urandom;
+        sweep_step_run(REQUEST_WEIGHT, REQUEST_HOLD, offset);
+        steps += 2;
+      end
+      for (int offset = MBIST_SWEEP_FIRST; offset <= MBIST_SWEEP_LAST; offset += sweep_mbist_step) begin
+        sweep_step_run(REQUEST_MBIST, REQUEST_NONE, offset);
+        sweep_step_run(REQUEST_HOLD, REQUEST_MBIST, offset);
+        steps += 2;
+      end
+      send_burst(0, 0, SWEEP_CLOSE, 1'b1);
+      reg_expect(ADDR_FRAME_COUNT, 32'hFFFF_FFFF, 32'd0, "after the sweep of requests around overruns");
+      $display("%0.0f ns: %0d sweep steps, hold and weight at offsets %0d to %0d every %0d cycle(s), MBIST at %0d to %0d every %0d",
+               $realtime, steps, SWEEP_FIRST, SWEEP_LAST, sweep_step, MBIST_SWEEP_FIRST, MBIST_SWEEP_LAST, sweep_mbist_step);
+    endtask
+
+    static task automatic test_overrun();
+      void'($value$plusargs("sweep_step=%d", sweep_step));
+      void'($value$plusargs("sweep_mbist_step=%d", sweep_mbist_step));
+      prepare_case(0, "short", 1);
+      set_control(1, 1'b0);
+      tap_reset_logic();
+      check_hold_in_skip();
+      check_access_in_skip();
+      check_reset_in_skip();
+      sweep_requests();
+      check_mbist_pending_at_overrun();
+      check_mbist_in_skip();
+      check_overrun_frame();
+      check_point_zero_after_skip();
+    endtask
+
   endclass
 
   // Watchdog
@@ -1534,7 +2370,7 @@
         @(negedge clk);
         slope_valid = 1'b1;
         slope_data = case_slopes[burst_slot][(burst_first + i) % POINTS];
-        slope_last = burst_last && i == burst_count - 1;
+        slope_last = (burst_last && i == burst_count - 1) || i == burst_inner_last;
         waited = 0;
         forever begin
           @(posedge clk);
@@ -1696,6 +2532,10 @@
         watchdog_ns = 3.0e6;
         ftr_top_steps::test_mbist();
       end
+      "overrun": begin
+        watchdog_ns = 8.0e6;
+        ftr_top_steps::test_overrun();
+      end
       "coupling": begin
         watchdog_ns = 0.2e6;
         ftr_top_steps::test_coupling();
--- /dev/null
+++ b/tb/models/sram_512x64_march.sv
@@ -0,0 +1,128 @@
+// Behavioral model of the kit's RM_IHPSG13_1P_512x64_c2_bm_bist for the benches, in place of
+// the kit's functional model, with a monitor that checks the March C- order on the BIST port.
+module RM_IHPSG13_1P_512x64_c2_bm_bist (
+  input  wire        A_CLK,
+  input  wire        A_MEN,
+  input  wire        A_WEN,
+  input  wire        A_REN,
+  input  wire [8:0]  A_ADDR,
+  input  wire [63:0] A_DIN,
+  input  wire        A_DLY,
+  output wire [63:0] A_DOUT,
+  input  wire [63:0] A_BM,
+  input  wire        A_BIST_CLK,
+  input  wire        A_BIST_EN,
+  input  wire        A_BIST_MEN,
+  input  wire        A_BIST_WEN,
+  input  wire        A_BIST_REN,
+  input  wire [8:0]  A_BIST_ADDR,
+  input  wire [63:0] A_BIST_DIN,
+  input  wire [63:0] A_BIST_BM
+);
+
+  // port selection, clock included
+  wire        clock   = A_BIST_EN ? A_BIST_CLK : A_CLK;
+  wire        enable  = A_BIST_EN ? A_BIST_MEN : A_MEN;
+  wire        write   = A_BIST_EN ? A_BIST_WEN : A_WEN;
+  wire        read    = A_BIST_EN ? A_BIST_REN : A_REN;
+  wire [8:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
+  wire [63:0] data    = A_BIST_EN ? A_BIST_DIN : A_DIN;
+  wire [63:0] mask    = A_BIST_EN ? A_BIST_BM : A_BM;
+
+  logic [63:0] memory [512];
+  logic [63:0] read_data;
+
+  // Write-through returns the word as written, and a cycle without a read keeps the output.
+  always @(posedge clock) begin
+    if (enable && write) begin
+      memory[address] <= (memory[address] & ~mask) | (data & mask);
+      if (read) begin
+        read_data <= (memory[address] & ~mask) | (data & mask);
+      end
+    end else if (enable && read) begin
+      read_data <= memory[address];
+    end
+  end
+
+  assign A_DOUT = read_data;
+
+  // March C- monitor
+  //
+  // Every access on the BIST port must be the next one of w0; up r0 w1; up r1 w0; down r0 w1;
+  // down r1 w0; up r0, a plain read or a plain write of a solid background with the whole mask.
+  // Word 0 of the first element may carry the inverted background, which is how an inject bit
+  // plants a failure. A run cut by a reset drops A_BIST_EN, and the next run starts afresh.
+  string      name;
+  int         element;
+  logic [8:0] expect_address;
+  bit         second;
+  bit         finished;
+
+  initial name = $sformatf("%m");
+
+  always @(posedge A_BIST_EN) begin
+    element        = 0;
+    expect_address = '0;
+    second         = 1'b0;
+    finished       = 1'b0;
+  end
+
+  function automatic string operation_name(input logic is_read, input logic is_write);
+    if (is_read === 1'b1 && is_write === 1'b1) return "write-through";
+    if (is_write === 1'b1) return "write";
+    if (is_read === 1'b1) return "read";
+    return "no operation";
+  endfunction
+
+  always @(posedge clock) begin
+    if (A_BIST_EN === 1'b1 && A_BIST_MEN === 1'b1) begin
+      bit          want_write;
+      logic [63:0] background;
+      bit          down;
+      string       kind;
+
+      if (finished) begin
+        $fatal(1, "%s: BIST access at word %0d after the last read of March C-", name, A_BIST_ADDR);
+      end
+
+      want_write = (element == 0) || second;
+      kind       = want_write ? "write" : "read";
+      down       = (element == 3) || (element == 4);
+      background = (element == 1 || element == 3) ? '1 : '0;
+
+      if (want_write ? !(A_BIST_WEN === 1'b1 && A_BIST_REN === 1'b0)
+                     : !(A_BIST_REN === 1'b1 && A_BIST_WEN === 1'b0)) begin
+        $fatal(1, "%s: March C- element %0d word %0d: %s on the BIST port, expected a plain %s", name,
+               element, expect_address, operation_name(A_BIST_REN, A_BIST_WEN), kind);
+      end
+      if (A_BIST_ADDR !== expect_address) begin
+        $fatal(1, "%s: March C- element %0d: %s of word %0d, expected word %0d", name,
+               element, kind, A_BIST_ADDR, expect_address);
+      end
+      if (want_write && A_BIST_BM !== '1) begin
+        $fatal(1, "%s: March C- element %0d word %0d: bit mask %h, expected all ones", name,
+               element, expect_address, A_BIST_BM);
+      end
+      if (want_write && A_BIST_DIN !== background
+          && !(element == 0 && expect_address == '0 && A_BIST_DIN === ~background)) begin
+        $fatal(1, "%s: March C- element %0d word %0d: write data %h, expected %h", name,
+               element, expect_address, A_BIST_DIN, background);
+      end
+
+      // next access
+      if ((element >= 1 && element <= 4) && !second) begin
+        second = 1'b1;
+      end else begin
+        second = 1'b0;
+        if (expect_address == (down ? 9'd0 : 9'd511)) begin
+          if (element == 5) finished = 1'b1;
+          element        = element + 1;
+          expect_address = (element == 3 || element == 4) ? 9'd511 : 9'd0;
+        end else begin
+          expect_address = down ? expect_address - 9'd1 : expect_address + 9'd1;
+        end
+      end
+    end
+  end
+
+endmodule
