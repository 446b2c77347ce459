// Lock-step comparison of ftr_top with release 1.2's RTL under one random stimulus
`timescale 1ns/1ps

`define SRAM_MEMORY(DESIGN, PATH) DESIGN.PATH.u_macro.i_SRAM_1P_behavioral_bm_bist.memory

module lockstep_tb;

  // run settings
  int unsigned run_cycles = 300000;
  int unsigned report_limit = 20;
  int unsigned scan_bursts = 2;
  int unsigned mbist_runs = 2;
  bit          qualified = 1'b0;
  bit          trace = 1'b0;

  // clocks, asynchronous to one another; clk slows to 25 MHz for scan shift
  real  clk_half_ns = 4.1665;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic tap_tck = 1'b0;

  initial begin
    #1.37;
    forever #(clk_half_ns) clk = ~clk;
  end

  initial begin
    #6.91;
    forever #20.0 reg_clk = ~reg_clk;
  end

  initial begin
    #23.3;
    forever #50.0 tap_tck = ~tap_tck;
  end

  // shared inputs
  logic        rst_n = 1'b1;
  logic        slope_valid = 1'b0;
  logic [31:0] slope_data = '0;
  logic        slope_last = 1'b0;
  logic        phase_ready = 1'b1;
  logic        reg_rst_n = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        tap_tms = 1'b1;
  logic        tap_tdi = 1'b0;
  logic        tap_trst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;

  // outputs, index 0 the new design and 1 the released one
  logic        slope_ready [2];
  logic        phase_valid [2];
  logic [15:0] phase_data  [2];
  logic        phase_last  [2];
  logic        reg_ack     [2];
  logic [31:0] reg_rdata   [2];
  logic        tap_tdo     [2];
  logic [7:0]  scan_out    [2];

`define LOCKSTEP_DESIGN(MODULE, NAME, INDEX) \
  MODULE NAME ( \
    .clk        (clk), \
    .rst_n      (rst_n), \
    .slope_valid(slope_valid), \
    .slope_ready(slope_ready[INDEX]), \
    .slope_data (slope_data), \
    .slope_last (slope_last), \
    .phase_valid(phase_valid[INDEX]), \
    .phase_ready(phase_ready), \
    .phase_data (phase_data[INDEX]), \
    .phase_last (phase_last[INDEX]), \
    .reg_clk    (reg_clk), \
    .reg_rst_n  (reg_rst_n), \
    .reg_req    (reg_req), \
    .reg_we     (reg_we), \
    .reg_addr   (reg_addr), \
    .reg_wdata  (reg_wdata), \
    .reg_ack    (reg_ack[INDEX]), \
    .reg_rdata  (reg_rdata[INDEX]), \
    .tap_tck    (tap_tck), \
    .tap_tms    (tap_tms), \
    .tap_tdi    (tap_tdi), \
    .tap_tdo    (tap_tdo[INDEX]), \
    .tap_trst_n (tap_trst_n), \
    .scan_en    (scan_en), \
    .test_mode  (test_mode), \
    .scan_in    (scan_in), \
    .scan_out   (scan_out[INDEX]) \
  );

  `LOCKSTEP_DESIGN(ftr_top, new_top, 0)
  `LOCKSTEP_DESIGN(r12_ftr_top, old_top, 1)

  // activity counts for the summary
  int unsigned cycles;
  int unsigned words_sent;
  int unsigned bursts [4];
  int unsigned phase_words;
  int unsigned phase_nonzero;
  int unsigned frames_out;
  int unsigned core_resets;
  int unsigned reg_resets;
  int unsigned reg_cut_resets;
  int unsigned tap_resets;
  int unsigned mbist_started;
  int unsigned scans_done;
  int unsigned accesses [8];
  int unsigned mismatches;
  int unsigned host_timeouts;
  int unsigned part_mismatches;

  localparam int BURST_GOOD = 0;
  localparam int BURST_SHORT = 1;
  localparam int BURST_OVERRUN = 2;
  localparam int BURST_PAUSED = 3;

  // Stimulus processes finish their current step and wait while quiet is set
  bit quiet = 1'b0;
  bit sender_idle = 1'b1;
  bit host_idle = 1'b1;
  bit tap_idle = 1'b1;
  bit tap_lost = 1'b1;
  bit host_started = 1'b0;
  bit powered = 1'b0;

  function automatic logic [15:0] weight_part();
    int value;
    value = $urandom_range(4095) - 2048;
    if ($urandom_range(9) == 0) begin
      value = $urandom_range(65535) - 32768;
    end
    return 16'(value);
  endfunction

  function automatic logic [63:0] weight_entry();
    return {weight_part(), weight_part(), weight_part(), weight_part()};
  endfunction

  function automatic logic [15:0] mask_word();
    return 16'($urandom | $urandom);
  endfunction

  // Weights and mask, the same in both designs. March C- leaves them at zero, so they are
  // set again after every MBIST run, as a host would reload them.
  task automatic fill_weights_and_mask();
    logic [63:0] entry;
    logic [15:0] mask;
    for (int a = 0; a < 512; a++) begin
      entry = weight_entry(); `SRAM_MEMORY(new_top, u_weight_store.g_bank[0].u_sram)[a] = entry; `SRAM_MEMORY(old_top, u_weight_store.g_bank[0].u_sram)[a] = entry;
      entry = weight_entry(); `SRAM_MEMORY(new_top, u_weight_store.g_bank[1].u_sram)[a] = entry; `SRAM_MEMORY(old_top, u_weight_store.g_bank[1].u_sram)[a] = entry;
    end
    for (int a = 0; a < 256; a++) begin
      mask = mask_word(); `SRAM_MEMORY(new_top, u_mask_store.u_sram)[a] = mask; `SRAM_MEMORY(old_top, u_mask_store.u_sram)[a] = mask;
    end
  endtask

  int unsigned reloads;

  initial begin : reload_after_mbist
    forever begin
      @(posedge new_top.u_mbist_ctrl.status_done);
      @(negedge clk);
      fill_weights_and_mask();
      reloads++;
    end
  end

  // SRAM contents, the same in both designs
  task automatic fill_memories();
    logic [31:0] word;
    for (int a = 0; a < 512; a++) begin
      word = $urandom; `SRAM_MEMORY(new_top, u_part0.g_bank[0].u_sram)[a] = word; `SRAM_MEMORY(old_top, u_part0.g_bank[0].u_sram)[a] = word;
      word = $urandom; `SRAM_MEMORY(new_top, u_part0.g_bank[1].u_sram)[a] = word; `SRAM_MEMORY(old_top, u_part0.g_bank[1].u_sram)[a] = word;
      word = $urandom; `SRAM_MEMORY(new_top, u_part0.g_bank[2].u_sram)[a] = word; `SRAM_MEMORY(old_top, u_part0.g_bank[2].u_sram)[a] = word;
      word = $urandom; `SRAM_MEMORY(new_top, u_part0.g_bank[3].u_sram)[a] = word; `SRAM_MEMORY(old_top, u_part0.g_bank[3].u_sram)[a] = word;
      word = $urandom; `SRAM_MEMORY(new_top, u_part1.g_bank[0].u_sram)[a] = word; `SRAM_MEMORY(old_top, u_part1.g_bank[0].u_sram)[a] = word;
      word = $urandom; `SRAM_MEMORY(new_top, u_part1.g_bank[1].u_sram)[a] = word; `SRAM_MEMORY(old_top, u_part1.g_bank[1].u_sram)[a] = word;
      word = $urandom; `SRAM_MEMORY(new_top, u_part1.g_bank[2].u_sram)[a] = word; `SRAM_MEMORY(old_top, u_part1.g_bank[2].u_sram)[a] = word;
      word = $urandom; `SRAM_MEMORY(new_top, u_part1.g_bank[3].u_sram)[a] = word; `SRAM_MEMORY(old_top, u_part1.g_bank[3].u_sram)[a] = word;
      word = $urandom; `SRAM_MEMORY(new_top, u_part2.g_bank[0].u_sram)[a] = word; `SRAM_MEMORY(old_top, u_part2.g_bank[0].u_sram)[a] = word;
      word = $urandom; `SRAM_MEMORY(new_top, u_part2.g_bank[1].u_sram)[a] = word; `SRAM_MEMORY(old_top, u_part2.g_bank[1].u_sram)[a] = word;
      word = $urandom; `SRAM_MEMORY(new_top, u_part2.g_bank[2].u_sram)[a] = word; `SRAM_MEMORY(old_top, u_part2.g_bank[2].u_sram)[a] = word;
      word = $urandom; `SRAM_MEMORY(new_top, u_part2.g_bank[3].u_sram)[a] = word; `SRAM_MEMORY(old_top, u_part2.g_bank[3].u_sram)[a] = word;
      word = $urandom; `SRAM_MEMORY(new_top, u_part3.g_bank[0].u_sram)[a] = word; `SRAM_MEMORY(old_top, u_part3.g_bank[0].u_sram)[a] = word;
      word = $urandom; `SRAM_MEMORY(new_top, u_part3.g_bank[1].u_sram)[a] = word; `SRAM_MEMORY(old_top, u_part3.g_bank[1].u_sram)[a] = word;
      word = $urandom; `SRAM_MEMORY(new_top, u_part3.g_bank[2].u_sram)[a] = word; `SRAM_MEMORY(old_top, u_part3.g_bank[2].u_sram)[a] = word;
      word = $urandom; `SRAM_MEMORY(new_top, u_part3.g_bank[3].u_sram)[a] = word; `SRAM_MEMORY(old_top, u_part3.g_bank[3].u_sram)[a] = word;
    end
    fill_weights_and_mask();
  endtask

  // Comparison of the top's outputs on both clk edges
  function automatic string output_text(int index);
    return $sformatf("slope_ready %b phase_valid %b phase_data %h phase_last %b reg_ack %b reg_rdata %h tap_tdo %b scan_out %h",
                     slope_ready[index], phase_valid[index], phase_data[index], phase_last[index], reg_ack[index],
                     reg_rdata[index], tap_tdo[index], scan_out[index]);
  endfunction

  function automatic bit outputs_differ();
    bit data_seen;
    data_seen = !qualified || phase_valid[0] || phase_valid[1];
    return slope_ready[0] !== slope_ready[1] || phase_valid[0] !== phase_valid[1] || phase_last[0] !== phase_last[1] ||
           (data_seen && phase_data[0] !== phase_data[1]) || reg_ack[0] !== reg_ack[1] || reg_rdata[0] !== reg_rdata[1] ||
           tap_tdo[0] !== tap_tdo[1] || scan_out[0] !== scan_out[1];
  endfunction

  always @(clk) begin
    if (powered && !scan_en && !test_mode && outputs_differ()) begin
      mismatches++;
      if (mismatches <= report_limit) begin
        $display("MISMATCH %0.3f ns, clk cycle %0d", $realtime, cycles);
        $display("  new      %s", output_text(0));
        $display("  release  %s", output_text(1));
      end
    end
  end

  // Partition ports, each value only where its valid says it is used
`define PART_PORTS(DESIGN, PART) \
  {DESIGN.PART.seq_done, DESIGN.PART.xo_valid, DESIGN.PART.wt_req, DESIGN.PART.bist_done, \
   DESIGN.PART.xo_valid ? {DESIGN.PART.xo_dest, DESIGN.PART.xo_data0, DESIGN.PART.xo_data1} : 66'd0, \
   DESIGN.PART.wt_req ? DESIGN.PART.wt_addr : 9'd0, \
   DESIGN.PART.bist_done ? DESIGN.PART.bist_fail : 4'd0}

  logic [82:0] part_new [4];
  logic [82:0] part_old [4];

  assign part_new[0] = `PART_PORTS(new_top, u_part0);
  assign part_new[1] = `PART_PORTS(new_top, u_part1);
  assign part_new[2] = `PART_PORTS(new_top, u_part2);
  assign part_new[3] = `PART_PORTS(new_top, u_part3);
  assign part_old[0] = `PART_PORTS(old_top, u_part0);
  assign part_old[1] = `PART_PORTS(old_top, u_part1);
  assign part_old[2] = `PART_PORTS(old_top, u_part2);
  assign part_old[3] = `PART_PORTS(old_top, u_part3);

  always @(negedge clk) begin
    cycles++;
    if (powered && !scan_en && !test_mode) begin
      for (int p = 0; p < 4; p++) begin
        if (part_new[p] !== part_old[p]) begin
          part_mismatches++;
          if (part_mismatches <= report_limit) begin
            $display("PARTITION MISMATCH %0.3f ns, clk cycle %0d, partition %0d: new %h, release %h", $realtime, cycles, p,
                     part_new[p], part_old[p]);
          end
        end
      end
    end
  end

  // With +trace, the first differing SRAM write of each partition and every pass start
`define BANK_WRITES(DESIGN, PART) \
  {DESIGN.PART.pin_wr_en, \
   DESIGN.PART.pin_wr_en[0] ? {DESIGN.PART.pin_wr_addr[0], DESIGN.PART.pin_wr_data[0]} : 41'd0, \
   DESIGN.PART.pin_wr_en[1] ? {DESIGN.PART.pin_wr_addr[1], DESIGN.PART.pin_wr_data[1]} : 41'd0, \
   DESIGN.PART.pin_wr_en[2] ? {DESIGN.PART.pin_wr_addr[2], DESIGN.PART.pin_wr_data[2]} : 41'd0, \
   DESIGN.PART.pin_wr_en[3] ? {DESIGN.PART.pin_wr_addr[3], DESIGN.PART.pin_wr_data[3]} : 41'd0}

  logic [167:0] writes_new [4];
  logic [167:0] writes_old [4];
  bit           writes_seen [4];

  assign writes_new[0] = `BANK_WRITES(new_top, u_part0);
  assign writes_new[1] = `BANK_WRITES(new_top, u_part1);
  assign writes_new[2] = `BANK_WRITES(new_top, u_part2);
  assign writes_new[3] = `BANK_WRITES(new_top, u_part3);
  assign writes_old[0] = `BANK_WRITES(old_top, u_part0);
  assign writes_old[1] = `BANK_WRITES(old_top, u_part1);
  assign writes_old[2] = `BANK_WRITES(old_top, u_part2);
  assign writes_old[3] = `BANK_WRITES(old_top, u_part3);

  always @(negedge clk) begin
    if (trace && !scan_en) begin
      for (int p = 0; p < 4; p++) begin
        if (writes_new[p] !== writes_old[p] && !writes_seen[p]) begin
          writes_seen[p] = 1'b1;
          $display("TRACE cycle %0d: partition %0d SRAM writes differ: new %h, release %h", cycles, p, writes_new[p], writes_old[p]);
        end
      end
      if (new_top.seq_start[0]) begin
        $display("TRACE cycle %0d: pass %0d first %b", cycles, new_top.seq_pass, new_top.seq_first);
      end
    end
  end

  // Phase stream: ready stalls of random length. A word is counted at the falling edge
  // before the rising edge that takes it.
  always @(negedge clk) begin
    logic ready;
    ready = phase_ready;
    if ($urandom_range(99) < 3) begin
      ready = !ready;
    end else if (!ready && $urandom_range(99) < 10) begin
      ready = 1'b1;
    end
    phase_ready = ready;
    if (powered && phase_valid[0] && ready) begin
      phase_words++;
      phase_nonzero += (phase_data[0] != 16'd0);
      if (phase_last[0]) begin
        frames_out++;
      end
    end
  end

  // What the new design did with the stimulus
  int unsigned frames_dropped;
  int unsigned overruns_ended;
  int unsigned mbist_begun;
  int unsigned weights_written;
  int unsigned masks_written;
  int unsigned refusals;
  int unsigned edge_passes;
  int unsigned core_resets_busy;

  always @(negedge clk) begin
    if (powered && !scan_en && !test_mode) begin
      frames_dropped  += new_top.dropped;
      overruns_ended  += (new_top.u_slope_in.state == 3'd4 && new_top.u_slope_in.take && new_top.slope_last);
      mbist_begun     += new_top.u_mbist_ctrl.top_start;
      weights_written += new_top.u_weight_store.g_bank[0].wr_en + new_top.u_weight_store.g_bank[1].wr_en;
      masks_written   += new_top.u_mask_store.wr_en;
      refusals        += (new_top.u_reg_core.state == 3'd2 && new_top.u_reg_core.refuse);
      edge_passes     += new_top.edge_start;
    end
  end

  always @(negedge rst_n) begin
    if (powered && !test_mode && new_top.u_seq.state != 3'd0) begin
      core_resets_busy++;
    end
  end

  // Slope stream. A word is presented at a falling clk edge and is taken at the next rising
  // edge if slope_ready, a flop output, is high until then.
  task automatic present_word(input logic [31:0] data, input bit last);
    bit ready_before;
    slope_data  = data;
    slope_last  = last;
    slope_valid = 1'b1;
    do begin
      ready_before = slope_ready[0];
      @(negedge clk);
    end while (!ready_before && !quiet);
    if (ready_before) begin
      words_sent++;
    end
    slope_valid = 1'b0;
  endtask

  task automatic idle_clk(input int count);
    repeat (count) @(negedge clk);
  endtask

  initial begin : slope_sender
    int kind;
    int length;
    int last_at;
    int pause_at;
    int scale;
    int gap_percent;
    wait (host_started);
    forever begin
      sender_idle = 1'b1;
      while (quiet) @(negedge clk);
      sender_idle = 1'b0;
      kind = $urandom_range(99);
      kind = kind < 55 ? BURST_GOOD : (kind < 70 ? BURST_SHORT : (kind < 90 ? BURST_OVERRUN : BURST_PAUSED));
      bursts[kind]++;
      if (trace) $display("TRACE cycle %0d: burst kind %0d", cycles, kind);
      length = 4096;
      last_at = 4095;
      pause_at = -1;
      if (kind == BURST_SHORT) begin
        last_at = $urandom_range(4094);
        length = last_at + 1;
      end else if (kind == BURST_OVERRUN) begin
        length = 4096 + 1 + $urandom_range(300);
        last_at = length - 1;
      end else if (kind == BURST_PAUSED) begin
        pause_at = $urandom_range(4095);
      end
      scale = $urandom_range(4);
      gap_percent = $urandom_range(3) == 0 ? 0 : $urandom_range(60);
      for (int n = 0; n < length && !quiet; n++) begin
        if (n == pause_at) begin
          idle_clk($urandom_range(20, 3000));
        end
        while ($urandom_range(99) < gap_percent) begin
          @(negedge clk);
        end
        present_word({16'($signed(16'($urandom)) >>> scale), 16'($signed(16'($urandom)) >>> scale)}, n == last_at);
      end
      idle_clk($urandom_range(9) < 7 ? $urandom_range(0, 200) : $urandom_range(1000, 15000));
    end
  end

  // Register port host, driving at falling reg_clk edges
  localparam logic [15:0] ADDR_CONTROL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_WEIGHT = 16'h1000;
  localparam logic [15:0] ADDR_MASK = 16'h2000;

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data);
    int waited;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack[0] !== 1'b1 && waited < 20000);
    reg_req = 1'b0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack[0] !== 1'b0 && waited < 20000);
    if (waited >= 20000) begin
      host_timeouts++;
      $display("HOST %0.3f ns: no acknowledge for address %h", $realtime, address);
    end
    reg_we    = $urandom;
    reg_addr  = 16'($urandom);
    reg_wdata = $urandom;
  endtask

  // reg_rst_n alone, with the next request raised in the first reg_clk cycle after release
  task automatic reg_port_reset(input bit cut_request);
    if (cut_request) begin
      reg_we    = 1'b1;
      reg_addr  = ADDR_WEIGHT + 16'($urandom_range(2047));
      reg_wdata = $urandom;
      reg_req   = 1'b1;
      #($urandom_range(10, 400) * 1.0);
      reg_cut_resets++;
    end else begin
      #($urandom_range(1, 39) * 1.0);
      reg_resets++;
    end
    reg_rst_n = 1'b0;
    reg_req   = 1'b0;
    #($urandom_range(45, 200) * 1.0);
    reg_rst_n = 1'b1;
    @(negedge reg_clk);
  endtask

  // The weight staging register has no reset, and a WEIGHT_HI write after a refused WEIGHT_LO
  // takes whatever it holds, so it is written once while the block is idle
  task automatic set_staging();
    reg_access(1'b1, ADDR_WEIGHT + 16'(2 * $urandom_range(1023)), $urandom);
  endtask

  initial begin : register_host
    int choice;
    int entry;
    wait (powered);
    set_staging();
    host_started = 1'b1;
    forever begin
      host_idle = 1'b1;
      while (quiet) @(negedge reg_clk);
      host_idle = 1'b0;
      choice = $urandom_range(99);
      entry = $urandom_range(1023);
      if (choice < 22) begin
        reg_access(1'b0, $urandom_range(7) == 0 ? 16'($urandom) : 16'($urandom_range(6)), $urandom);
        accesses[0]++;
      end else if (choice < 32) begin
        reg_access(1'b1, ADDR_CONTROL, {28'd0, $urandom_range(9) == 0, $urandom_range(4) == 0 ? 3'($urandom) : 3'($urandom_range(1, 2))});
        accesses[1]++;
      end else if (choice < 36) begin
        reg_access(1'b1, ADDR_STATUS, $urandom);
        accesses[2]++;
      end else if (choice < 62) begin
        reg_access(1'b1, ADDR_WEIGHT + 16'(2 * entry), weight_entry());
        reg_access(1'b1, ADDR_WEIGHT + 16'(2 * entry + 1), weight_entry());
        accesses[3]++;
      end else if (choice < 72) begin
        reg_access(1'b0, ADDR_WEIGHT + 16'(2 * entry + $urandom_range(1)), $urandom);
        accesses[4]++;
      end else if (choice < 84) begin
        reg_access(1'b1, ADDR_MASK + 16'($urandom_range(255)), {16'($urandom), mask_word()});
        accesses[5]++;
      end else if (choice < 94) begin
        reg_access(1'b0, ADDR_MASK + 16'($urandom_range(255)), $urandom);
        accesses[6]++;
      end else if (choice < 97) begin
        reg_port_reset($urandom_range(1));
        reg_access(1'b0, 16'($urandom_range(6)), $urandom);
        accesses[7]++;
      end else begin
        repeat ($urandom_range(1, 400)) @(negedge reg_clk);
      end
      repeat ($urandom_range(0, 12)) @(negedge reg_clk);
    end
  end

  // TAP driver, driving TMS and TDI at falling tap_tck edges
  task automatic tap_step(input bit tms, input bit tdi);
    tap_tms = tms;
    tap_tdi = tdi;
    @(negedge tap_tck);
  endtask

  task automatic tap_to_idle();
    repeat (5) tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_lost = 1'b0;
  endtask

  task automatic tap_scan(input bit instruction, input int length, input logic [63:0] data);
    tap_step(1'b1, 1'b0);
    if (instruction) begin
      tap_step(1'b1, 1'b0);
    end
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data[i]);
    end
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  // tap_trst_n alone; the controller moves again from the third rising edge after release
  task automatic tap_reset();
    #($urandom_range(1, 99) * 1.0);
    tap_trst_n = 1'b0;
    #($urandom_range(30, 400) * 1.0);
    tap_trst_n = 1'b1;
    tap_tms = 1'b1;
    repeat (3) @(negedge tap_tck);
    tap_resets++;
    tap_lost = 1'b1;
  endtask

  initial begin : tap_driver
    int choice;
    int mbist_gap;
    wait (powered);
    mbist_gap = run_cycles / (mbist_runs + 1);
    @(negedge tap_tck);
    forever begin
      tap_idle = 1'b1;
      while (quiet) @(negedge tap_tck);
      tap_idle = 1'b0;
      if (tap_lost) begin
        tap_to_idle();
      end
      choice = $urandom_range(99);
      if (mbist_started < mbist_runs && cycles > (mbist_started + 1) * mbist_gap) begin
        tap_scan(1'b1, 4, 64'b1000);
        tap_scan(1'b0, 19, $urandom_range(2) == 0 ? 64'(1) << $urandom_range(18) : 64'd0);
        mbist_started++;
      end else if (choice < 30) begin
        tap_scan(1'b1, 4, 64'b1001);
        tap_scan(1'b0, 20, {$urandom, $urandom});
      end else if (choice < 45) begin
        tap_scan(1'b1, 4, 64'($urandom_range(15)));
        tap_scan(1'b0, $urandom_range(1, 40), {$urandom, $urandom});
      end else if (choice < 55) begin
        fork
          tap_scan(1'b1, 4, 64'b0001);
          if ($urandom_range(3) == 0) begin
            repeat ($urandom_range(1, 6)) @(negedge tap_tck);
            tap_reset();
          end
        join
        tap_lost = 1'b1;
      end else if (choice < 60) begin
        tap_reset();
      end else begin
        repeat ($urandom_range(1, 60)) tap_step(1'b0, 1'b0);
      end
    end
  end

  // Core reset alone, asserted and released between clk edges at random offsets
  initial begin : core_reset
    wait (powered);
    forever begin
      repeat ($urandom_range(5000, 120000)) @(negedge clk);
      if (!quiet) begin
        #($urandom_range(0, 8) * 1.0);
        rst_n = 1'b0;
        if (trace) $display("TRACE cycle %0d: core reset", cycles);
        #($urandom_range(1, 400) * 1.0);
        rst_n = 1'b1;
        core_resets++;
      end
    end
  end

  // Scan shift with every domain quiet, then the resets a tester gives before functional use
  task automatic scan_burst();
    quiet = 1'b1;
    wait (sender_idle && host_idle && tap_idle);
    @(negedge clk);
    if (trace) $display("TRACE cycle %0d: scan burst", cycles);
    clk_half_ns = 20.0;
    $assertoff;
    test_mode = 1'b1;
    scan_en = 1'b1;
    repeat ($urandom_range(50, 2000)) begin
      scan_in = 8'($urandom);
      @(negedge clk);
    end
    scan_en = 1'b0;
    @(negedge clk);
    if (trace) $display("TRACE cycle %0d: scan burst ends", cycles);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    tap_trst_n = 1'b0;
    #1.0;
    test_mode = 1'b0;
    clk_half_ns = 4.1665;
    idle_clk(40);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    tap_trst_n = 1'b1;
    tap_lost = 1'b1;
    $asserton;
    idle_clk(40);
    set_staging();
    scans_done++;
    quiet = 1'b0;
  endtask

  // power-on, run and verdict
  initial begin
    int seed;
    if ($value$plusargs("cycles=%d", run_cycles)) begin
    end
    if ($value$plusargs("scan_bursts=%d", scan_bursts)) begin
    end
    if ($value$plusargs("mbist_runs=%d", mbist_runs)) begin
    end
    qualified = $test$plusargs("qualified");
    trace = $test$plusargs("trace");
    // Power-on. The resets stay high until every synchronizer has settled, so that their
    // assertion is an edge for every asynchronously reset flop even from a random start,
    // and the designs' own assertions wait for the reset. The SRAM pin registers have no
    // reset and may write at power-up, so the contents are set in reset.
    $assertoff;
    #350.0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    tap_trst_n = 1'b0;
    idle_clk(8);
    fill_memories();
    #100.5;
    rst_n = 1'b1;
    #31.3;
    reg_rst_n = 1'b1;
    #57.9;
    tap_trst_n = 1'b1;
    powered = 1'b1;
    $asserton;
    for (int s = 1; s <= scan_bursts; s++) begin
      wait (cycles > s * run_cycles / (scan_bursts + 1));
      scan_burst();
    end
    wait (cycles >= run_cycles);
    $display("clk cycles %0d, slope words taken %0d, bursts good %0d short %0d overrun %0d paused %0d",
             cycles, words_sent, bursts[BURST_GOOD], bursts[BURST_SHORT], bursts[BURST_OVERRUN], bursts[BURST_PAUSED]);
    $display("phase words %0d (%0d not zero), frames sent %0d", phase_words, phase_nonzero, frames_out);
    $display("register reads %0d, CONTROL writes %0d, STATUS writes %0d, weight pairs written %0d, weight reads %0d, mask writes %0d, mask reads %0d",
             accesses[0], accesses[1], accesses[2], accesses[3], accesses[4], accesses[5], accesses[6]);
    $display("resets alone: core %0d (%0d during a frame), register port %0d (%0d of them cutting a write), TAP %0d; scan bursts %0d",
             core_resets, core_resets_busy, reg_resets + reg_cut_resets, reg_cut_resets, tap_resets, scans_done);
    $display("MBIST starts planned %0d, runs begun %0d, reloads after a run %0d; frames dropped %0d, skips ended by slope_last %0d, edge passes %0d",
             mbist_started, mbist_begun, reloads, frames_dropped, overruns_ended, edge_passes);
    $display("weight entries written %0d, mask words written %0d, accesses refused %0d",
             weights_written, masks_written, refusals);
    $display("top output mismatches %0d, partition port mismatches %0d, register accesses without acknowledge %0d",
             mismatches, part_mismatches, host_timeouts);
    if (mismatches != 0 || part_mismatches != 0 || host_timeouts != 0) begin
      $display("LOCKSTEP FAIL");
      $fatal(1, "the designs differ");
    end
    $display("LOCKSTEP PASS");
    $finish;
  end

endmodule
