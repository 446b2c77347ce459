// Wenatchee-FTR top level
//
// Four partitions hold the grid and run the transforms and the filter, each pass started by
// the sequencer on all four at once. The top feeds them masked slopes, routes the corner
// turns and boundary rows through the crossbar, returns the edge update, delivers the filter
// weights and streams the phase out. The register port, the TAP and MBIST sit on their own
// clocks and reach the core through synchronizers.
module ftr_top (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        slope_valid,
  output logic        slope_ready,
  input  logic [31:0] slope_data,
  input  logic        slope_last,

  output logic        phase_valid,
  input  logic        phase_ready,
  output logic [15:0] phase_data,
  output logic        phase_last,

  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        tap_tck,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,
  input  logic        tap_trst_n,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Chain k enters partition k/2 at its scan_in[k%2]; the flow stitches the top's flops
  // after that partition chain's scan_out and drives scan_out[k] from the last of them
  assign scan_out = '0;

  // resets
  logic core_rst_n;
  logic part_rst_q;
  logic part_rst_n;
  logic parts_ready;
  logic reg_rst_sync_n;
  logic tap_rst_n;

  ftr_reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  ftr_reset_sync u_reg_reset (
    .clk      (reg_clk),
    .rst_n_in (reg_rst_n),
    .test_mode(test_mode),
    .rst_n_out(reg_rst_sync_n)
  );

  ftr_reset_sync u_tap_reset (
    .clk      (tap_tck),
    .rst_n_in (tap_trst_n),
    .test_mode(test_mode),
    .rst_n_out(tap_rst_n)
  );

  // The partitions take their synchronous reset one stage after the top's, and the top
  // counts them ready one cycle after that, when their first flops have left reset.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      part_rst_q  <= 1'b0;
      parts_ready <= 1'b0;
    end else begin
      part_rst_q  <= 1'b1;
      parts_ready <= part_rst_n;
    end
  end

  assign part_rst_n = test_mode ? rst_n : part_rst_q;

  // partition buses
  logic [3:0]  seq_start;
  logic [3:0]  seq_pass;
  logic        seq_first;
  logic        seq_hold;
  logic [3:0]  seq_done;
  logic [3:0]  xo_valid;
  logic [1:0]  xo_dest [4];
  logic [31:0] xo_data0 [4];
  logic [31:0] xo_data1 [4];
  logic [3:0]  xi_valid;
  logic [31:0] xi_data0 [4];
  logic [31:0] xi_data1 [4];
  logic [3:0]  wt_req;
  logic [8:0]  wt_addr [4];
  logic [63:0] wt_data [4];
  logic [3:0]  part_bist_start;
  logic [3:0]  part_bist_inject [4];
  logic [3:0]  part_bist_done;
  logic [3:0]  part_bist_fail [4];

  ftr_part u_part0 (
    .clk        (clk),
    .rst_n      (part_rst_n),
    .part_id    (2'd0),
    .seq_start  (seq_start[0]),
    .seq_pass   (seq_pass),
    .seq_first  (seq_first),
    .seq_hold   (seq_hold),
    .seq_done   (seq_done[0]),
    .xo_valid   (xo_valid[0]),
    .xo_dest    (xo_dest[0]),
    .xo_data0   (xo_data0[0]),
    .xo_data1   (xo_data1[0]),
    .xi_valid   (xi_valid[0]),
    .xi_data0   (xi_data0[0]),
    .xi_data1   (xi_data1[0]),
    .wt_req     (wt_req[0]),
    .wt_addr    (wt_addr[0]),
    .wt_data    (wt_data[0]),
    .bist_start (part_bist_start[0]),
    .bist_inject(part_bist_inject[0]),
    .bist_done  (part_bist_done[0]),
    .bist_fail  (part_bist_fail[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[1:0]),
    .scan_out   ()
  );

  ftr_part u_part1 (
    .clk        (clk),
    .rst_n      (part_rst_n),
    .part_id    (2'd1),
    .seq_start  (seq_start[1]),
    .seq_pass   (seq_pass),
    .seq_first  (seq_first),
    .seq_hold   (seq_hold),
    .seq_done   (seq_done[1]),
    .xo_valid   (xo_valid[1]),
    .xo_dest    (xo_dest[1]),
    .xo_data0   (xo_data0[1]),
    .xo_data1   (xo_data1[1]),
    .xi_valid   (xi_valid[1]),
    .xi_data0   (xi_data0[1]),
    .xi_data1   (xi_data1[1]),
    .wt_req     (wt_req[1]),
    .wt_addr    (wt_addr[1]),
    .wt_data    (wt_data[1]),
    .bist_start (part_bist_start[1]),
    .bist_inject(part_bist_inject[1]),
    .bist_done  (part_bist_done[1]),
    .bist_fail  (part_bist_fail[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:2]),
    .scan_out   ()
  );

  ftr_part u_part2 (
    .clk        (clk),
    .rst_n      (part_rst_n),
    .part_id    (2'd2),
    .seq_start  (seq_start[2]),
    .seq_pass   (seq_pass),
    .seq_first  (seq_first),
    .seq_hold   (seq_hold),
    .seq_done   (seq_done[2]),
    .xo_valid   (xo_valid[2]),
    .xo_dest    (xo_dest[2]),
    .xo_data0   (xo_data0[2]),
    .xo_data1   (xo_data1[2]),
    .xi_valid   (xi_valid[2]),
    .xi_data0   (xi_data0[2]),
    .xi_data1   (xi_data1[2]),
    .wt_req     (wt_req[2]),
    .wt_addr    (wt_addr[2]),
    .wt_data    (wt_data[2]),
    .bist_start (part_bist_start[2]),
    .bist_inject(part_bist_inject[2]),
    .bist_done  (part_bist_done[2]),
    .bist_fail  (part_bist_fail[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[5:4]),
    .scan_out   ()
  );

  ftr_part u_part3 (
    .clk        (clk),
    .rst_n      (part_rst_n),
    .part_id    (2'd3),
    .seq_start  (seq_start[3]),
    .seq_pass   (seq_pass),
    .seq_first  (seq_first),
    .seq_hold   (seq_hold),
    .seq_done   (seq_done[3]),
    .xo_valid   (xo_valid[3]),
    .xo_dest    (xo_dest[3]),
    .xo_data0   (xo_data0[3]),
    .xo_data1   (xo_data1[3]),
    .xi_valid   (xi_valid[3]),
    .xi_data0   (xi_data0[3]),
    .xi_data1   (xi_data1[3]),
    .wt_req     (wt_req[3]),
    .wt_addr    (wt_addr[3]),
    .wt_data    (wt_data[3]),
    .bist_start (part_bist_start[3]),
    .bist_inject(part_bist_inject[3]),
    .bist_done  (part_bist_done[3]),
    .bist_fail  (part_bist_fail[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:6]),
    .scan_out   ()
  );

  // sequencer
  logic        frame_start;
  logic        load_finished;
  logic        load_good;
  logic        dropped;
  logic        frame_sent;
  logic [2:0]  iterations;
  logic        route_enable;
  logic        edge_active;
  logic        edge_start;
  logic        edge_stream;
  logic [3:0]  read_select;
  logic        seq_idle;
  logic        frame_busy;
  logic        frame_lock;
  logic        frame_end;
  logic [19:0] iter_cycles;
  logic [19:0] workload_cycles;

  ftr_seq u_seq (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .frame_start    (frame_start),
    .load_finished  (load_finished),
    .load_good      (load_good),
    .dropped        (dropped),
    .frame_sent     (frame_sent),
    .iterations     (iterations),
    .seq_start      (seq_start),
    .seq_pass       (seq_pass),
    .seq_first      (seq_first),
    .seq_done       (seq_done),
    .route_enable   (route_enable),
    .edge_active    (edge_active),
    .edge_start     (edge_start),
    .edge_stream    (edge_stream),
    .read_select    (read_select),
    .idle           (seq_idle),
    .frame_busy     (frame_busy),
    .frame_lock     (frame_lock),
    .frame_end      (frame_end),
    .iter_cycles    (iter_cycles),
    .workload_cycles(workload_cycles)
  );

  // slope input
  logic        frame_allowed;
  logic        slope_active;
  logic        slope_loading;
  logic        load_mask_rd;
  logic [7:0]  load_mask_addr;
  logic [15:0] mask_rdata;
  logic [3:0]  load_valid;
  logic [31:0] load_data;
  logic        hold;
  logic        mbist_active;
  logic        port_pending;

  assign frame_allowed = seq_idle && parts_ready && !hold && !mbist_active && !port_pending;

  ftr_slope_in u_slope_in (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .slope_valid  (slope_valid),
    .slope_ready  (slope_ready),
    .slope_data   (slope_data),
    .slope_last   (slope_last),
    .frame_allowed(frame_allowed),
    .frame_start  (frame_start),
    .load_finished(load_finished),
    .load_good    (load_good),
    .active       (slope_active),
    .loading      (slope_loading),
    .dropped      (dropped),
    .mask_rd_en   (load_mask_rd),
    .mask_rd_addr (load_mask_addr),
    .mask_rdata   (mask_rdata),
    .load_valid   (load_valid),
    .load_data    (load_data)
  );

  // edge update, clocked only around the boundary and edge passes
  logic        edge_clk;
  logic        edge_mask_rd;
  logic [7:0]  edge_mask_addr;
  logic [3:0]  z_valid;
  logic [31:0] z_data [4];

  ftr_clock_gate u_edge_gate (
    .clk        (clk),
    .enable     (edge_active || !core_rst_n),
    .test_enable(scan_en),
    .gclk       (edge_clk)
  );

  ftr_edge u_edge (
    .clk          (edge_clk),
    .rst_n        (core_rst_n),
    .start        (edge_start),
    .stream_enable(edge_stream),
    .xo_valid     (xo_valid),
    .xo_data0     (xo_data0),
    .xo_data1     (xo_data1),
    .mask_rd_en   (edge_mask_rd),
    .mask_rd_addr (edge_mask_addr),
    .mask_rdata   (mask_rdata),
    .z_valid      (z_valid),
    .z_data       (z_data)
  );

  // exchange
  logic [3:0]  local_valid;
  logic [31:0] local_data [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      local_valid[p] = load_valid[p] || (edge_stream && z_valid[p]);
      local_data[p]  = load_valid[p] ? load_data : z_data[p];
    end
  end

  ftr_xbar u_xbar (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .route_enable(route_enable),
    .xo_valid    (xo_valid),
    .xo_dest     (xo_dest),
    .xo_data0    (xo_data0),
    .xo_data1    (xo_data1),
    .local_valid (local_valid),
    .local_data  (local_data),
    .xi_valid    (xi_valid),
    .xi_data0    (xi_data0),
    .xi_data1    (xi_data1)
  );

  // phase output
  ftr_phase_out u_phase_out (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .read_select(read_select),
    .xo_valid   (xo_valid),
    .xo_data0   (xo_data0),
    .seq_hold   (seq_hold),
    .phase_valid(phase_valid),
    .phase_ready(phase_ready),
    .phase_data (phase_data),
    .phase_last (phase_last),
    .frame_sent (frame_sent)
  );

  // MBIST
  logic        bist_clk;
  logic        mbist_req;
  logic        mbist_ack;
  logic [18:0] mbist_inject;
  logic        mbist_done;
  logic [18:0] mbist_fail;
  logic        mbist_set_hold;
  logic        block_idle;
  logic        top_bist_start;
  logic [2:0]  top_bist_inject;
  logic [2:0]  top_bist_done;
  logic [2:0]  top_bist_fail;

  assign block_idle = seq_idle && !slope_active && !slope_ready && !port_pending && parts_ready;

  ftr_mbist_ctrl u_mbist_ctrl (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .req        (mbist_req),
    .ack        (mbist_ack),
    .inject     (mbist_inject),
    .block_idle (block_idle),
    .active     (mbist_active),
    .set_hold   (mbist_set_hold),
    .part_start (part_bist_start),
    .part_inject(part_bist_inject),
    .part_done  (part_bist_done),
    .part_fail  (part_bist_fail),
    .bist_clk   (bist_clk),
    .top_start  (top_bist_start),
    .top_inject (top_bist_inject),
    .top_done   (top_bist_done),
    .top_fail   (top_bist_fail),
    .status_done(mbist_done),
    .status_fail(mbist_fail)
  );

  ftr_tap u_tap (
    .tck         (tap_tck),
    .trst_n      (tap_rst_n),
    .tms         (tap_tms),
    .tdi         (tap_tdi),
    .tdo         (tap_tdo),
    .mbist_req   (mbist_req),
    .mbist_ack   (mbist_ack),
    .mbist_inject(mbist_inject),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  // register port
  logic        core_req;
  logic        core_ack;
  logic        hold_we;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;
  logic [31:0] core_rdata;
  logic        weight_rd;
  logic        weight_wr;
  logic        weight_bank;
  logic [8:0]  weight_addr;
  logic [63:0] weight_wdata;
  logic [63:0] weight_rdata;
  logic        port_mask_rd;
  logic        port_mask_wr;
  logic [7:0]  port_mask_addr;
  logic [15:0] port_mask_wdata;

  ftr_reg_port u_reg_port (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_sync_n),
    .scan_en   (scan_en),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .core_req  (core_req),
    .core_ack  (core_ack),
    .hold_we   (hold_we),
    .hold_addr (hold_addr),
    .hold_wdata(hold_wdata),
    .core_rdata(core_rdata)
  );

  ftr_reg_core u_reg_core (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .req_async      (core_req),
    .ack            (core_ack),
    .hold_we        (hold_we),
    .hold_addr      (hold_addr),
    .hold_wdata     (hold_wdata),
    .rdata          (core_rdata),
    .pending        (port_pending),
    .lock           (frame_lock || slope_loading || mbist_active),
    .busy           (frame_busy || slope_loading),
    .mbist_active   (mbist_active),
    .core_ready     (parts_ready),
    .dropped        (dropped),
    .frame_end      (frame_end),
    .mbist_set_hold (mbist_set_hold),
    .iter_cycles    (iter_cycles),
    .workload_cycles(workload_cycles),
    .iterations     (iterations),
    .hold           (hold),
    .weight_rd      (weight_rd),
    .weight_wr      (weight_wr),
    .weight_bank    (weight_bank),
    .weight_addr    (weight_addr),
    .weight_wdata   (weight_wdata),
    .weight_rdata   (weight_rdata),
    .mask_rd        (port_mask_rd),
    .mask_wr        (port_mask_wr),
    .mask_addr      (port_mask_addr),
    .mask_wdata     (port_mask_wdata),
    .mask_rdata     (mask_rdata)
  );

  // weight and mask SRAMs
  ftr_weight_store u_weight_store (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .bist_clk   (bist_clk),
    .scan_en    (scan_en),
    .wt_req     (wt_req),
    .wt_addr    (wt_addr),
    .wt_data    (wt_data),
    .port_rd    (weight_rd),
    .port_wr    (weight_wr),
    .port_bank  (weight_bank),
    .port_addr  (weight_addr),
    .port_wdata (weight_wdata),
    .port_rdata (weight_rdata),
    .bist_start (top_bist_start),
    .bist_inject(top_bist_inject[1:0]),
    .bist_done  (top_bist_done[1:0]),
    .bist_fail  (top_bist_fail[1:0])
  );

  ftr_mask_store u_mask_store (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .bist_clk   (bist_clk),
    .scan_en    (scan_en),
    .port_rd    (port_mask_rd),
    .port_wr    (port_mask_wr),
    .port_addr  (port_mask_addr),
    .port_wdata (port_mask_wdata),
    .load_ready (slope_ready),
    .load_rd    (load_mask_rd),
    .load_addr  (load_mask_addr),
    .edge_rd    (edge_active && edge_mask_rd),
    .edge_addr  (edge_mask_addr),
    .rdata      (mask_rdata),
    .bist_start (top_bist_start),
    .bist_inject(top_bist_inject[2]),
    .bist_done  (top_bist_done[2]),
    .bist_fail  (top_bist_fail[2])
  );

endmodule
