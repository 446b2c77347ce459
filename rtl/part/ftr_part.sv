// One quarter of the reconstructor: four SRAM banks, the butterfly and filter datapath, and the
// address units that run one pass per sequencer command.
// A pass command starts one address unit. Every unit issues read and write commands one cycle
// ahead of the SRAM pins; they are merged here into the pin registers of the four banks, and the
// datapath, the exchange output register and the write-data select follow the same fixed
// latencies. The datapath and the MBIST engines run on gated clocks that are off while idle,
// and wide registers that hold on most cycles, such as the banks' write data, have gates of
// their own.
module ftr_part #(
  parameter int MULTIPLIERS = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  part_id,
  input  logic        seq_start,
  input  logic [3:0]  seq_pass,
  input  logic        seq_first,
  input  logic        seq_hold,
  output logic        seq_done,
  output logic        xo_valid,
  output logic [1:0]  xo_dest,
  output logic [31:0] xo_data0,
  output logic [31:0] xo_data1,
  input  logic        xi_valid,
  input  logic [31:0] xi_data0,
  input  logic [31:0] xi_data1,
  output logic        wt_req,
  output logic [8:0]  wt_addr,
  input  logic [63:0] wt_data,
  input  logic        bist_start,
  input  logic [3:0]  bist_inject,
  output logic        bist_done,
  output logic [3:0]  bist_fail,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  import ftr_pkg::*;
  import ftr_part_pkg::*;

  assign scan_out = 2'b00;

  // pass command
  logic       start_pending;
  logic [3:0] pass;
  logic       first;
  logic       hold;
  logic [1:0] segment;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      pass          <= PASS_LOAD;
      first         <= 1'b0;
      hold          <= 1'b0;
    end else begin
      start_pending <= seq_start;
      hold          <= seq_hold;
      if (seq_start) begin
        pass  <= seq_pass;
        first <= seq_first;
      end
    end
  end

  logic start_fft;
  logic start_turn;
  logic start_filter;
  logic start_load;
  logic start_edge;
  logic start_read;
  logic start_unknown;
  logic pass_forward;
  logic pass_columns;
  logic [5:0][1:0] pass_schedule;

  assign start_fft     = start_pending && (pass == PASS_ROW_FWD || pass == PASS_COL_FWD || pass == PASS_COL_INV || pass == PASS_ROW_INV);
  assign start_turn    = start_pending && (pass == PASS_TURN_FWD || pass == PASS_TURN_INV || pass == PASS_BOUNDARY);
  assign start_filter  = start_pending && (pass == PASS_FILTER);
  assign start_load    = start_pending && (pass == PASS_LOAD);
  assign start_edge    = start_pending && (pass == PASS_EDGE);
  assign start_read    = start_pending && (pass == PASS_READ);
  assign start_unknown = start_pending && (pass > PASS_READ);
  assign pass_forward  = (pass == PASS_ROW_FWD || pass == PASS_COL_FWD || pass == PASS_TURN_FWD);
  assign pass_columns  = (pass == PASS_COL_FWD || pass == PASS_COL_INV);

  always_comb begin
    case (pass)
      PASS_ROW_FWD: pass_schedule = SHIFT_ROW_FWD;
      PASS_COL_FWD: pass_schedule = SHIFT_COL_FWD;
      PASS_COL_INV: pass_schedule = SHIFT_COL_INV;
      default:      pass_schedule = SHIFT_ROW_INV;
    endcase
  end

  // address units
  logic [3:0]      fft_rd_en;
  logic [3:0][8:0] fft_rd_addr;
  logic [3:0]      fft_wr_en;
  logic [3:0][8:0] fft_wr_addr;
  logic [3:0][2:0] fft_wr_sel;
  logic            fft_finish;
  logic            bf_valid;
  logic [1:0]      bf_bank_a;
  logic [1:0]      bf_bank_b;
  logic [4:0]      bf_twiddle;
  logic [1:0]      bf_shift;
  logic [12:0]     bf_tag;
  logic            bf_out_valid;
  logic [12:0]     bf_out_tag;

  ftr_part_fft_address u_fft_address (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start_fft),
    .forward   (pass_forward),
    .columns   (pass_columns),
    .schedule  (pass_schedule),
    .segment   (segment),
    .rd_en     (fft_rd_en),
    .rd_addr   (fft_rd_addr),
    .bf_valid  (bf_valid),
    .bf_bank_a (bf_bank_a),
    .bf_bank_b (bf_bank_b),
    .bf_twiddle(bf_twiddle),
    .bf_shift  (bf_shift),
    .bf_tag    (bf_tag),
    .ret_valid (bf_out_valid),
    .ret_tag   (bf_out_tag),
    .wr_en     (fft_wr_en),
    .wr_addr   (fft_wr_addr),
    .wr_sel    (fft_wr_sel),
    .finish    (fft_finish)
  );

  logic [3:0]      turn_rd_en;
  logic [3:0][8:0] turn_rd_addr;
  logic [3:0]      turn_wr_en;
  logic [3:0][8:0] turn_wr_addr;
  logic [3:0][2:0] turn_wr_sel;
  logic            turn_finish;
  logic            turn_xo_valid;
  logic [1:0]      turn_xo_dest;
  logic [1:0]      turn_xo_bank0;
  logic [1:0]      turn_xo_bank1;
  logic            turn_is_boundary;

  assign turn_is_boundary = (pass == PASS_BOUNDARY);

  ftr_part_turn_address u_turn_address (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (start_turn),
    .boundary (turn_is_boundary),
    .forward  (pass_forward),
    .part     (part_id),
    .segment  (segment),
    .rd_en    (turn_rd_en),
    .rd_addr  (turn_rd_addr),
    .xo_valid (turn_xo_valid),
    .xo_dest  (turn_xo_dest),
    .xo_bank0 (turn_xo_bank0),
    .xo_bank1 (turn_xo_bank1),
    .xi_valid (xi_valid),
    .wr_en    (turn_wr_en),
    .wr_addr  (turn_wr_addr),
    .wr_sel   (turn_wr_sel),
    .finish   (turn_finish)
  );

  logic [3:0]      filter_rd_en;
  logic [3:0][8:0] filter_rd_addr;
  logic [3:0]      filter_wr_en;
  logic [3:0][8:0] filter_wr_addr;
  logic [3:0][2:0] filter_wr_sel;
  logic            filter_finish;
  logic            ft_take_a;
  logic            ft_take_b;
  logic            ft_self;
  logic            ft_conj_y;
  logic [1:0]      ft_bank;
  logic            ft_take_p0;
  logic [1:0]      ft_p0_bank;
  logic            weight_load;
  logic            wt_request;
  logic [8:0]      wt_address;

  logic            weight_stage_load;
  filter_command_t lane1_command;

  if (MULTIPLIERS == 2) begin : g_dual_filter
    filter_command_t [1:0] lane;

    ftr_part_dual_filter_address u_filter_address (
      .clk              (clk),
      .rst_n            (rst_n),
      .start            (start_filter),
      .first            (first),
      .part             (part_id),
      .segment          (segment),
      .rd_en            (filter_rd_en),
      .rd_addr          (filter_rd_addr),
      .lane             (lane),
      .weight_load      (weight_load),
      .weight_stage_load(weight_stage_load),
      .wt_request       (wt_request),
      .wt_address       (wt_address),
      .wr_en            (filter_wr_en),
      .wr_addr          (filter_wr_addr),
      .wr_sel           (filter_wr_sel),
      .finish           (filter_finish)
    );

    assign ft_take_a     = lane[0].take_a;
    assign ft_take_b     = lane[0].take_b;
    assign ft_self       = lane[0].self_pair;
    assign ft_conj_y     = lane[0].conj_y;
    assign ft_bank       = lane[0].bank;
    assign ft_take_p0    = lane[0].take_p0;
    assign ft_p0_bank    = lane[0].p0_bank;
    assign lane1_command = lane[1];
  end else begin : g_single_filter
    ftr_part_filter_address u_filter_address (
      .clk        (clk),
      .rst_n      (rst_n),
      .start      (start_filter),
      .first      (first),
      .part       (part_id),
      .segment    (segment),
      .rd_en      (filter_rd_en),
      .rd_addr    (filter_rd_addr),
      .ft_take_a  (ft_take_a),
      .ft_take_b  (ft_take_b),
      .ft_self    (ft_self),
      .ft_conj_y  (ft_conj_y),
      .ft_bank    (ft_bank),
      .ft_take_p0 (ft_take_p0),
      .ft_p0_bank (ft_p0_bank),
      .weight_load(weight_load),
      .wt_request (wt_request),
      .wt_address (wt_address),
      .wr_en      (filter_wr_en),
      .wr_addr    (filter_wr_addr),
      .wr_sel     (filter_wr_sel),
      .finish     (filter_finish)
    );

    assign weight_stage_load = 1'b0;
    assign lane1_command     = '0;
  end

  // Load words pass an input register, so that a word arriving with the start command is
  // taken with the registered command. The data register loads only with xi_valid.
  logic        load_valid;
  logic [31:0] load_data;
  logic        load_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= xi_valid;
    end
  end

  ftr_clock_gate u_load_gate (
    .clk        (clk),
    .enable     (xi_valid),
    .test_enable(scan_en),
    .gclk       (load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_data <= xi_data0;
  end

  logic [3:0]      stream_rd_en;
  logic [3:0][8:0] stream_rd_addr;
  logic [3:0]      stream_wr_en;
  logic [3:0][8:0] stream_wr_addr;
  logic [3:0][2:0] stream_wr_sel;
  logic            stream_finish;
  logic            stream_xo_valid;
  logic [1:0]      stream_xo_bank0;
  logic [1:0]      stream_xo_bank1;

  ftr_part_stream_address u_stream_address (
    .clk       (clk),
    .rst_n     (rst_n),
    .start_load(start_load),
    .start_edge(start_edge),
    .start_read(start_read),
    .hold      (hold),
    .segment   (segment),
    .load_valid(load_valid),
    .xi_valid  (xi_valid),
    .scan_en   (scan_en),
    .rd_en     (stream_rd_en),
    .rd_addr   (stream_rd_addr),
    .xo_valid  (stream_xo_valid),
    .xo_bank0  (stream_xo_bank0),
    .xo_bank1  (stream_xo_bank1),
    .wr_en     (stream_wr_en),
    .wr_addr   (stream_wr_addr),
    .wr_sel    (stream_wr_sel),
    .finish    (stream_finish)
  );

  // pass end, window segment, datapath clock enable
  logic finish;
  logic finish_d1;
  logic datapath_busy;

  assign finish = fft_finish || turn_finish || filter_finish || stream_finish || start_unknown;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish_d1     <= 1'b0;
      seq_done      <= 1'b0;
      segment       <= 2'd0;
      datapath_busy <= 1'b0;
    end else begin
      finish_d1 <= finish;
      seq_done  <= finish_d1;
      if (start_load) begin
        segment <= 2'd0;
      end else if (turn_finish && !turn_is_boundary) begin
        segment <= segment_after_turn(segment);
      end
      if (start_fft || start_filter) begin
        datapath_busy <= 1'b1;
      end else if (finish) begin
        datapath_busy <= 1'b0;
      end
    end
  end

  // weight request port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wt_req <= 1'b0;
    end else begin
      wt_req <= wt_request;
    end
  end

  always_ff @(posedge clk) begin
    if (wt_request) begin
      wt_addr <= wt_address;
    end
  end

  // datapath on its own gated clock
  logic datapath_clk;
  logic datapath_enable;
  logic [3:0][31:0] rdata;
  logic [1:0][31:0] res0;
  logic [1:0][31:0] res1;
  logic [1:0][31:0] res2;
  logic [1:0][31:0] res3;

  assign datapath_enable = datapath_busy || !rst_n;

  ftr_clock_gate u_datapath_gate (
    .clk        (clk),
    .enable     (datapath_enable),
    .test_enable(scan_en),
    .gclk       (datapath_clk)
  );

  ftr_part_datapath #(
    .MULTIPLIERS(MULTIPLIERS),
    .TAG_W      (13)
  ) u_datapath (
    .clk              (datapath_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .bf_valid         (bf_valid),
    .bf_bank_a        (bf_bank_a),
    .bf_bank_b        (bf_bank_b),
    .bf_forward       (pass_forward),
    .bf_twiddle       (bf_twiddle),
    .bf_shift         (bf_shift),
    .bf_tag           (bf_tag),
    .ft_take_a        (ft_take_a),
    .ft_take_b        (ft_take_b),
    .ft_self          (ft_self),
    .ft_conj_y        (ft_conj_y),
    .ft_bank          (ft_bank),
    .ft_take_p0       (ft_take_p0),
    .ft_p0_bank       (ft_p0_bank),
    .ft_first         (first),
    .weight_load      (weight_load),
    .weight_stage_load(weight_stage_load),
    .weight_data      (wt_data),
    .lane1_command    (lane1_command),
    .rdata            (rdata),
    .bf_out_valid     (bf_out_valid),
    .bf_out_tag       (bf_out_tag),
    .res0             (res0),
    .res1             (res1),
    .res2             (res2),
    .res3             (res3)
  );

  // SRAM pin registers
  logic [3:0]       pin_rd_en;
  logic [3:0][8:0]  pin_rd_addr;
  logic [3:0]       pin_wr_en;
  logic [3:0][8:0]  pin_wr_addr;
  logic [3:0][31:0] pin_wr_data;
  logic [3:0]       next_rd_en;
  logic [3:0][8:0]  next_rd_addr;
  logic [3:0]       next_wr_en;
  logic [3:0][8:0]  next_wr_addr;
  logic [3:0][2:0]  next_wr_sel;

  // Only one unit runs at a time and an idle unit drives zeros, so the commands merge by OR.
  assign next_rd_en   = fft_rd_en | turn_rd_en | filter_rd_en | stream_rd_en;
  assign next_rd_addr = fft_rd_addr | turn_rd_addr | filter_rd_addr | stream_rd_addr;
  assign next_wr_en   = fft_wr_en | turn_wr_en | filter_wr_en | stream_wr_en;
  assign next_wr_addr = fft_wr_addr | turn_wr_addr | filter_wr_addr | stream_wr_addr;
  assign next_wr_sel  = fft_wr_sel | turn_wr_sel | filter_wr_sel | stream_wr_sel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_rd_en <= '0;
      pin_wr_en <= '0;
    end else begin
      pin_rd_en <= next_rd_en;
      pin_wr_en <= next_wr_en;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      pin_rd_addr[b] <= next_rd_addr[b];
      pin_wr_addr[b] <= next_wr_addr[b];
    end
  end

  // Write data is clocked only in the cycle before a write to its bank, since the macro
  // ignores A_DIN otherwise.
  for (genvar b = 0; b < 4; b++) begin : g_write_data
    logic write_clk;

    ftr_clock_gate u_gate (
      .clk        (clk),
      .enable     (next_wr_en[b]),
      .test_enable(scan_en),
      .gclk       (write_clk)
    );

    always_ff @(posedge write_clk) begin
      case (next_wr_sel[b])
        WSEL_RES0: pin_wr_data[b] <= res0[b/2];
        WSEL_RES1: pin_wr_data[b] <= res1[b/2];
        WSEL_RES2: pin_wr_data[b] <= res2[b/2];
        WSEL_RES3: pin_wr_data[b] <= res3[b/2];
        WSEL_XI0:  pin_wr_data[b] <= xi_data0;
        WSEL_XI1:  pin_wr_data[b] <= xi_data1;
        WSEL_LOAD: pin_wr_data[b] <= load_data;
        default:   pin_wr_data[b] <= 32'd0;
      endcase
    end
  end

  // exchange output register, three cycles behind the read command
  logic [2:0]      xo_pipe_valid;
  logic [2:0][1:0] xo_pipe_dest;
  logic [2:0][1:0] xo_pipe_bank0;
  logic [2:0][1:0] xo_pipe_bank1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xo_pipe_valid <= '0;
      xo_valid      <= 1'b0;
    end else begin
      xo_pipe_valid <= {xo_pipe_valid[1:0], turn_xo_valid || stream_xo_valid};
      xo_valid      <= xo_pipe_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    xo_pipe_dest  <= {xo_pipe_dest[1:0], turn_xo_dest & {2{turn_xo_valid}}};
    xo_pipe_bank0 <= {xo_pipe_bank0[1:0], turn_xo_valid ? turn_xo_bank0 : stream_xo_bank0};
    xo_pipe_bank1 <= {xo_pipe_bank1[1:0], turn_xo_valid ? turn_xo_bank1 : stream_xo_bank1};
    xo_dest       <= xo_pipe_dest[2];
    xo_data0      <= rdata[xo_pipe_bank0[2]];
    xo_data1      <= rdata[xo_pipe_bank1[2]];
  end

  // MBIST engines on their own gated clock
  logic       bist_clk;
  logic       bist_start_q;
  logic [3:0] bist_inject_q;
  logic       bist_running;
  logic [3:0] bist_engine_done;
  logic       bist_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_start_q <= 1'b0;
      bist_running <= 1'b0;
    end else begin
      bist_start_q <= bist_start;
      if (bist_start_q) begin
        bist_running <= 1'b1;
      end else if (&bist_engine_done) begin
        bist_running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bist_start) begin
      bist_inject_q <= bist_inject;
    end
  end

  assign bist_enable = bist_start_q || bist_running || !rst_n;
  assign bist_done   = &bist_engine_done;

  ftr_clock_gate u_bist_gate (
    .clk        (clk),
    .enable     (bist_enable),
    .test_enable(scan_en),
    .gclk       (bist_clk)
  );

  // banks, b = 2 * class + member
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic        bist_en;
    logic        bist_men;
    logic        bist_wen;
    logic        bist_ren;
    logic [8:0]  bist_addr;
    logic [31:0] bist_din;
    logic [31:0] bist_dout;

    ftr_sram_512x32 u_sram (
      .clk      (clk),
      .rd_en    (pin_rd_en[b]),
      .rd_addr  (pin_rd_addr[b]),
      .wr_en    (pin_wr_en[b]),
      .wr_addr  (pin_wr_addr[b]),
      .wr_data  (pin_wr_data[b]),
      .rdata    (rdata[b]),
      .bist_en  (bist_en),
      .bist_men (bist_men),
      .bist_wen (bist_wen),
      .bist_ren (bist_ren),
      .bist_addr(bist_addr),
      .bist_din (bist_din),
      .bist_dout(bist_dout),
      .scan_en  (scan_en)
    );

    ftr_mbist #(
      .ADDR_W(9),
      .DATA_W(32)
    ) u_mbist (
      .clk      (bist_clk),
      .rst_n    (rst_n),
      .start    (bist_start_q),
      .inject   (bist_inject_q[b]),
      .done     (bist_engine_done[b]),
      .fail     (bist_fail[b]),
      .bist_en  (bist_en),
      .bist_men (bist_men),
      .bist_wen (bist_wen),
      .bist_ren (bist_ren),
      .bist_addr(bist_addr),
      .bist_din (bist_din),
      .bist_dout(bist_dout)
    );
  end

  // part_id is tied at the top; its hold check is cut in the constraints on that ground
  logic [1:0] part_id_seen;

  always_ff @(posedge clk) begin
    part_id_seen <= part_id;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (part_id === part_id_seen)
        else $error("ftr_part: part_id changed while out of reset");
    end
  end

  // one request a cycle at each bank's pins
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((pin_rd_en & pin_wr_en) == 4'b0000)
        else $error("ftr_part: read and write requested in one cycle at banks %b", pin_rd_en & pin_wr_en);
    end
  end

endmodule
